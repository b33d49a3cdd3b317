# Release 1.2: release 1.1 with the defect mends, laid out afresh

ECO2_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO2_BUILD ?= $(PROJECT_DIR)/build/eco2
ECO2_SOURCES = $(ECO2_BUILD)/src
ECO2_CONFIG := signoff/jericho_pke_eco2.toml

.PHONY: eco2_sources eco2_bench eco2_mutants eco2_synth eco2_floorplan eco2_pdn eco2_place eco2_cts eco2_grt \
  eco2_route eco2_eco eco2_final eco2_gds

# Released RTL and testbench with ECO 1's patches and the mends
$(ECO2_SOURCES)/stamp: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(PROJECT_DIR)/tb/jericho_pke_tb.sv \
  $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/tb.patch
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/tb
	cp $(PROJECT_DIR)/rtl/*.sv $(ECO2_SOURCES)/rtl/
	cp $(PROJECT_DIR)/tb/jericho_pke_tb.sv $(ECO2_SOURCES)/tb/
	cd $(ECO2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward --quiet < $(ECO1_DIR)/rtl.patch
	cd $(ECO2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward --quiet < $(ECO1_DIR)/tb.patch
	cd $(ECO2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward --quiet < $(ECO2_DIR)/rtl.patch
	cd $(ECO2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward --quiet < $(ECO2_DIR)/tb.patch
	touch $@

eco2_sources: $(ECO2_SOURCES)/stamp

# Sign-off checks on the mended sources
eco2_bench: eco2_sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_bench

eco2_mutants: eco2_sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco2_mutants

# Synthesis by the release's settings
# Only the list of sources differs from the release's synthesis.
ECO2_VERILOG = $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO2_SOURCES)/rtl/%,\
  $(shell $(MAKE) -s -f $(FLOW_DIR)/config.mk --eval 'eco2_print_files: ; @echo $$(VERILOG_FILES)' eco2_print_files))
ECO2_ORFS = $(ECO2_BUILD)/orfs
ECO2_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO2_ORFS) \
  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(ECO2_VERILOG)"

eco2_synth: $(ECO2_BUILD)/synth.v

# Its inputs are those that write the sources, so that their checksums stand
# for the generated copy.
$(ECO2_BUILD)/synth.v: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(ECO1_DIR)/rtl.patch $(ECO2_DIR)/rtl.patch $(FLOW_DIR)/config.mk \
  $(PROJECT_DIR)/constraints/jericho_pke_func.sdc | $(ECO2_SOURCES)/stamp
	@mkdir -p $(ECO2_BUILD)/logs
	$(call content_stage,eco2_synth,rm -rf $(ECO2_ORFS) \
	  && /usr/bin/time -f "eco2_synth %e s %M kB" -o $(ECO2_BUILD)/logs/synth.time $(ECO2_ORFS_MAKE) synth \
	  && cp $(ECO2_ORFS)/results/ihp-sg13g2/jericho_pke/base/1_2_yosys.v $@ \
	  && cp $(ECO2_ORFS)/reports/ihp-sg13g2/jericho_pke/base/synth_stat.txt $(ECO2_BUILD)/synth_stat.txt \
	  && cat $(ECO2_BUILD)/logs/synth.time)

# Run one OpenROAD stage on this build folder
# The release's stage scripts read and write $FLOW_BUILD, so they serve
# unchanged. The power grid, the split of clock nets over the fanout limit
# in the tree stage and the eco stage's count of rounds are new.
define eco2_stage
@mkdir -p $(ECO2_BUILD)/logs
$(call content_stage,eco2_$(1),cd $(PROJECT_DIR) && FLOW_BUILD=$(ECO2_BUILD) FLOW_THREADS=$(or $(3),$(FLOW_THREADS)) \
	  /usr/bin/time -f "eco2_$(1) %e s %M kB" -o $(ECO2_BUILD)/logs/$(1).time \
	  openroad -no_init -no_splash -threads $(or $(3),$(FLOW_THREADS)) -log $(ECO2_BUILD)/logs/$(1).log -exit $(2) \
	  && cat $(ECO2_BUILD)/logs/$(1).time)
endef

eco2_floorplan: $(ECO2_BUILD)/floorplan.odb
eco2_pdn: $(ECO2_BUILD)/pdn.odb
eco2_place: $(ECO2_BUILD)/place.odb
eco2_cts: $(ECO2_BUILD)/cts.odb
eco2_grt: $(ECO2_BUILD)/grt.odb
eco2_route: $(ECO2_BUILD)/route.odb
eco2_eco: $(ECO2_BUILD)/eco.odb
eco2_final: $(ECO2_BUILD)/final.odb
eco2_gds: $(ECO2_BUILD)/final.gds

$(ECO2_BUILD)/floorplan.odb: $(ECO2_BUILD)/synth.v $(STAGE_COMMON) $(FLOW_DIR)/floorplan.tcl
	$(call eco2_stage,floorplan,flow/floorplan.tcl)

$(ECO2_BUILD)/pdn.odb: $(ECO2_BUILD)/floorplan.odb $(STAGE_COMMON) $(ECO2_DIR)/pdn.tcl
	$(call eco2_stage,pdn,eco/eco2/pdn.tcl)

$(ECO2_BUILD)/place.odb: $(ECO2_BUILD)/pdn.odb $(STAGE_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_chains.tcl
	$(call eco2_stage,place,flow/place.tcl)

$(ECO2_BUILD)/cts.odb: $(ECO2_BUILD)/place.odb $(STAGE_COMMON) $(FLOW_DIR)/cts.tcl $(ECO2_DIR)/cts.tcl $(PROJECT_DIR)/pke4/clock_tree.tcl
	$(call eco2_stage,cts,eco/eco2/cts.tcl)

$(ECO2_BUILD)/grt.odb: $(ECO2_BUILD)/cts.odb $(STAGE_COMMON) $(FLOW_DIR)/route.tcl
	$(call eco2_stage,grt,flow/route.tcl,$(ROUTE_THREADS))

$(ECO2_BUILD)/route.odb: $(ECO2_BUILD)/grt.odb $(STAGE_COMMON) $(FLOW_DIR)/detail_route.tcl
	$(call eco2_stage,route,flow/detail_route.tcl,$(ROUTE_THREADS))

$(ECO2_BUILD)/eco.odb: $(ECO2_BUILD)/route.odb $(STAGE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_round.tcl $(ECO2_DIR)/eco.tcl
	$(call eco2_stage,eco,eco/eco2/eco.tcl,$(ROUTE_THREADS))

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/eco.odb $(STAGE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/final.tcl
	$(call eco2_stage,final,flow/final.tcl,$(ROUTE_THREADS))

# Stream the GDS with KLayout, as the release's
$(ECO2_BUILD)/klayout.lyt: $(FLOW_DIR)/Makefile.flow
	@mkdir -p $(ECO2_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO2_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/klayout.lyt
	cd $(ECO2_BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "eco2_gds %e s %M kB" -o logs/gds.time \
	  klayout -zz -rd design_name=jericho_pke -rd in_def=final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(ECO2_BUILD)/logs/gds.log; then grep ERROR $(ECO2_BUILD)/logs/gds.log; exit 1; fi
	@cat $(ECO2_BUILD)/logs/gds.time

# Constraints and taps on the placed database
.PHONY: eco2_early eco2_check_floorplan
eco2_early: $(ECO2_BUILD)/place.odb
	signoff run $(ECO2_CONFIG) --early $(ECO2_BUILD)/place.odb --out build/signoff/eco2_early

eco2_check_floorplan: $(ECO2_BUILD)/place.odb
	cd $(PROJECT_DIR) && CHECK_STATISTICS=$(ECO2_BUILD)/synth_stat.txt CHECK_DATABASE=$(ECO2_BUILD)/place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
