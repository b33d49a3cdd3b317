# ECO 1: fault-injection lock on the release 1.0 layout

ECO1_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO1_BUILD ?= $(PROJECT_DIR)/build/eco1
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_CONFIG := signoff/jericho_pke_eco1.toml


.PHONY: eco1_sources eco1_bench eco1_mutants

# Patched copy of the released RTL and testbench
# The released rtl/ and tb/ stay as they are, so that make still builds
# release 1.0. The copy is made afresh whenever a patch or a source changes.
$(ECO1_SOURCES)/stamp: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(PROJECT_DIR)/tb/jericho_pke_tb.sv $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb
	cp $(PROJECT_DIR)/rtl/*.sv $(ECO1_SOURCES)/rtl/
	cp $(PROJECT_DIR)/tb/jericho_pke_tb.sv $(ECO1_SOURCES)/tb/
	cd $(ECO1_SOURCES) && patch -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	cd $(ECO1_SOURCES) && patch -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch
	touch $@

eco1_sources: $(ECO1_SOURCES)/stamp

# Sign-off checks on the patched sources
eco1_bench: eco1_sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco1_mutants: eco1_sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco1_mutants

# Synthesis of the patched RTL by the release's own settings
# Only the list of sources differs from the release's synthesis: it names the
# patched copy, in the order that flow/config.mk gives.
ECO1_VERILOG = $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO1_SOURCES)/rtl/%,\
  $(shell $(MAKE) -s -f $(FLOW_DIR)/config.mk --eval 'eco1_print_files: ; @echo $$(VERILOG_FILES)' eco1_print_files))
ECO1_ORFS = $(ECO1_BUILD)/orfs
ECO1_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO1_ORFS) \
  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(ECO1_VERILOG)"

.PHONY: eco1_synth
eco1_synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(ECO1_DIR)/rtl.patch $(FLOW_DIR)/config.mk \
  $(PROJECT_DIR)/constraints/jericho_pke_func.sdc | $(ECO1_SOURCES)/stamp
	$(call content_stage,eco1_synth,rm -rf $(ECO1_ORFS) \
	  && /usr/bin/time -f "eco1_synth %e s %M kB" -o $(FLOW_BUILD)/logs/eco1_synth.time $(ECO1_ORFS_MAKE) synth \
	  && cp $(ECO1_ORFS)/results/ihp-sg13g2/jericho_pke/base/1_2_yosys.v $@ \
	  && cp $(ECO1_ORFS)/reports/ihp-sg13g2/jericho_pke/base/synth_stat.txt $(ECO1_BUILD)/synth_stat.txt \
	  && cat $(FLOW_BUILD)/logs/eco1_synth.time)

# The ECO on the release's final database
.PHONY: eco1 eco1_gds picture_eco1
eco1: $(ECO1_BUILD)/final.odb
eco1_gds: $(ECO1_BUILD)/final.gds

# The edit and placement and the routing each run in a session of their own.
ECO1_OPENROAD = cd $(PROJECT_DIR) && ECO1_BUILD=$(ECO1_BUILD) FLOW_THREADS=$(ROUTE_THREADS) \
  openroad -no_init -no_splash -threads $(ROUTE_THREADS)

$(ECO1_BUILD)/final.odb: $(FLOW_BUILD)/final.odb $(STAGE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_round.tcl \
  $(ECO1_DIR)/eco.tcl $(ECO1_DIR)/eco_route.tcl
	@mkdir -p $(ECO1_BUILD)/logs
	$(call content_stage,eco1,start=$$SECONDS \
	  && $(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/eco1_edit.log -exit $(ECO1_DIR)/eco.tcl \
	  && $(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/eco1_route.log -exit $(ECO1_DIR)/eco_route.tcl \
	  && echo "eco1 $$((SECONDS - start)) s")

# Stream the GDS of the ECO's layout, as the release's
$(ECO1_BUILD)/klayout.lyt: $(FLOW_DIR)/Makefile.flow
	@mkdir -p $(ECO1_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO1_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/klayout.lyt
	cd $(ECO1_BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "eco1_gds %e s %M kB" -o logs/gds.time \
	  klayout -zz -rd design_name=jericho_pke -rd in_def=final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(ECO1_BUILD)/logs/gds.log; then grep ERROR $(ECO1_BUILD)/logs/gds.log; exit 1; fi
	@cat $(ECO1_BUILD)/logs/gds.time

# Layout picture of the register file after the ECO, written to doc/layout_eco1.png
picture_eco1: $(ECO1_BUILD)/final.odb
	PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE_PNG=doc/layout_eco1.png PICTURE_WINDOW_UM="1280 940 1540 1070" PICTURE_MARK="eco1_ u_regs.inject_lock" \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py
