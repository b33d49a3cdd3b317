# Jericho-PKE4, the four-element derivative

PKE4_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PKE4_BUILD ?= $(PROJECT_DIR)/build/pke4
PKE4_SOURCES = $(PKE4_BUILD)/src
PKE4_CONFIG := signoff/jericho_pke4.toml

# Outline fixed at the first synthesis, as pke4/floorplan.tcl sets it
PKE4_CORE_WIDTH_UM = 1754.40
PKE4_CORE_HEIGHT_UM = 1096.20

.PHONY: pke4_sources pke4_bench pke4_mutants pke4_synth pke4_floorplan pke4_pdn pke4_place pke4_cts pke4_grt \
  pke4_route pke4_eco pke4_final pke4_gds

# Released RTL and testbench with ECO 1's patches, at four elements
$(PKE4_SOURCES)/stamp: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(PROJECT_DIR)/tb/jericho_pke_tb.sv \
  $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/tb.patch $(PKE4_DIR)/sources.sh $(PKE4_DIR)/rtl.patch
	cd $(PROJECT_DIR) && pke4/sources.sh $(PKE4_SOURCES)
	touch $@

pke4_sources: $(PKE4_SOURCES)/stamp

# Sign-off checks on the derivative's sources
pke4_bench: pke4_sources
	signoff run $(PKE4_CONFIG) --only lock,design,bench --out build/signoff/pke4_bench

pke4_mutants: pke4_sources
	signoff run $(PKE4_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/pke4_mutants

# Synthesis by the release's settings
# Only the list of sources differs from the release's synthesis.
PKE4_VERILOG = $(patsubst $(PROJECT_DIR)/rtl/%,$(PKE4_SOURCES)/rtl/%,\
  $(shell $(MAKE) -s -f $(FLOW_DIR)/config.mk --eval 'pke4_print_files: ; @echo $$(VERILOG_FILES)' pke4_print_files))
PKE4_ORFS = $(PKE4_BUILD)/orfs
PKE4_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(PKE4_ORFS) \
  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(PKE4_VERILOG)"

pke4_synth: $(PKE4_BUILD)/synth.v

# Its inputs are those that write the sources, so that their checksums stand
# for the generated copy.
$(PKE4_BUILD)/synth.v: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(ECO1_DIR)/rtl.patch $(ECO2_DIR)/rtl.patch $(PKE4_DIR)/sources.sh $(PKE4_DIR)/rtl.patch $(FLOW_DIR)/config.mk \
  $(PROJECT_DIR)/constraints/jericho_pke_func.sdc | $(PKE4_SOURCES)/stamp
	@mkdir -p $(PKE4_BUILD)/logs
	$(call content_stage,pke4_synth,rm -rf $(PKE4_ORFS) \
	  && /usr/bin/time -f "pke4_synth %e s %M kB" -o $(PKE4_BUILD)/logs/synth.time $(PKE4_ORFS_MAKE) synth \
	  && cp $(PKE4_ORFS)/results/ihp-sg13g2/jericho_pke/base/1_2_yosys.v $@ \
	  && cp $(PKE4_ORFS)/reports/ihp-sg13g2/jericho_pke/base/synth_stat.txt $(PKE4_BUILD)/synth_stat.txt \
	  && cat $(PKE4_BUILD)/logs/synth.time)

# Run one OpenROAD stage on the derivative's build folder
# The release's stage scripts read and write $FLOW_BUILD, so they serve
# here unchanged where the step is the same.
define pke4_stage
@mkdir -p $(PKE4_BUILD)/logs
$(call content_stage,pke4_$(1),cd $(PROJECT_DIR) && FLOW_BUILD=$(PKE4_BUILD) FLOW_THREADS=$(or $(3),$(FLOW_THREADS)) \
	  /usr/bin/time -f "pke4_$(1) %e s %M kB" -o $(PKE4_BUILD)/logs/$(1).time \
	  openroad -no_init -no_splash -threads $(or $(3),$(FLOW_THREADS)) -log $(PKE4_BUILD)/logs/$(1).log -exit $(2) \
	  && cat $(PKE4_BUILD)/logs/$(1).time)
endef

pke4_floorplan: $(PKE4_BUILD)/floorplan.odb
pke4_pdn: $(PKE4_BUILD)/pdn.odb
pke4_place: $(PKE4_BUILD)/place.odb
pke4_cts: $(PKE4_BUILD)/cts.odb
pke4_grt: $(PKE4_BUILD)/grt.odb
pke4_route: $(PKE4_BUILD)/route.odb
pke4_eco: $(PKE4_BUILD)/eco.odb
pke4_final: $(PKE4_BUILD)/final.odb
pke4_gds: $(PKE4_BUILD)/final.gds

$(PKE4_BUILD)/floorplan.odb: $(PKE4_BUILD)/synth.v $(STAGE_COMMON) $(PKE4_DIR)/floorplan.tcl
	$(call pke4_stage,floorplan,pke4/floorplan.tcl)

$(PKE4_BUILD)/pdn.odb: $(PKE4_BUILD)/floorplan.odb $(STAGE_COMMON) $(ECO2_DIR)/pdn.tcl
	$(call pke4_stage,pdn,eco/eco2/pdn.tcl)

$(PKE4_BUILD)/place.odb: $(PKE4_BUILD)/pdn.odb $(STAGE_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_chains.tcl
	$(call pke4_stage,place,flow/place.tcl)

$(PKE4_BUILD)/cts.odb: $(PKE4_BUILD)/place.odb $(STAGE_COMMON) $(PKE4_DIR)/cts.tcl $(PKE4_DIR)/clock_tree.tcl $(PKE4_DIR)/spares.tcl
	$(call pke4_stage,cts,pke4/cts.tcl)

$(PKE4_BUILD)/grt.odb: $(PKE4_BUILD)/cts.odb $(STAGE_COMMON) $(FLOW_DIR)/route.tcl
	$(call pke4_stage,grt,flow/route.tcl,$(ROUTE_THREADS))

$(PKE4_BUILD)/route.odb: $(PKE4_BUILD)/grt.odb $(STAGE_COMMON) $(FLOW_DIR)/detail_route.tcl
	$(call pke4_stage,route,flow/detail_route.tcl,$(ROUTE_THREADS))

# ECO rounds, each in a session of its own, until one leaves nothing to
# repair, three at most. The last round writes eco.odb.
PKE4_ECO_ROUNDS = rm -f $(PKE4_BUILD)/eco.odb $(PKE4_BUILD)/eco_round*.odb \
	  && for round in 1 2 3; do \
	    ECO_ROUND=$$round openroad -no_init -no_splash -threads $(ROUTE_THREADS) -log $(PKE4_BUILD)/logs/eco_round$$round.log \
	      -exit pke4/eco.tcl || exit 1; \
	    if [ -f $(PKE4_BUILD)/eco.odb ]; then break; fi; \
	  done && test -f $(PKE4_BUILD)/eco.odb

$(PKE4_BUILD)/eco.odb: $(PKE4_BUILD)/route.odb $(STAGE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_round.tcl $(PKE4_DIR)/eco.tcl
	@mkdir -p $(PKE4_BUILD)/logs
	$(call content_stage,pke4_eco,cd $(PROJECT_DIR) && export FLOW_BUILD=$(PKE4_BUILD) FLOW_THREADS=$(ROUTE_THREADS) \
	  && /usr/bin/time -f "pke4_eco %e s %M kB" -o $(PKE4_BUILD)/logs/eco.time bash -c '$(PKE4_ECO_ROUNDS)' \
	  && cat $(PKE4_BUILD)/logs/eco.time)

$(PKE4_BUILD)/final.odb: $(PKE4_BUILD)/eco.odb $(STAGE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/final.tcl
	$(call pke4_stage,final,flow/final.tcl,$(ROUTE_THREADS))

# Stream the GDS with KLayout, as the release's
$(PKE4_BUILD)/klayout.lyt: $(FLOW_DIR)/Makefile.flow
	@mkdir -p $(PKE4_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(PKE4_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(PKE4_BUILD)/final.gds: $(PKE4_BUILD)/final.odb $(PKE4_BUILD)/klayout.lyt
	cd $(PKE4_BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "pke4_gds %e s %M kB" -o logs/gds.time \
	  klayout -zz -rd design_name=jericho_pke -rd in_def=final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(PKE4_BUILD)/logs/gds.log; then grep ERROR $(PKE4_BUILD)/logs/gds.log; exit 1; fi
	@cat $(PKE4_BUILD)/logs/gds.time

# The derivative's own checks on its final layout
# Make runs from the project's root, where the scripts are named from.
PKE4_CHECK_OPENROAD = PROJECT_DIR=$(PROJECT_DIR) openroad -no_init -no_splash -threads 4 -exit
PKE4_SPOILED = $(PKE4_BUILD)/checks/negative

.PHONY: pke4_check_trunk_registers pke4_check_trunk_rule pke4_check_spares pke4_check_clock_wires pke4_checks_negative

pke4_check_trunk_registers:
	CHECK_DATABASE=$(PKE4_BUILD)/final.odb $(PKE4_CHECK_OPENROAD) pke4/check_trunk_registers.tcl

pke4_check_trunk_rule:
	CHECK_DATABASE=$(PKE4_BUILD)/final.odb $(PKE4_CHECK_OPENROAD) pke4/check_trunk_rule.tcl

pke4_check_spares:
	@mkdir -p $(PKE4_BUILD)/checks
	CHECK_DATABASE=$(PKE4_BUILD)/final.odb SPARE_LIST=$(PKE4_BUILD)/checks/spares.txt $(PKE4_CHECK_OPENROAD) pke4/check_spares.tcl

# The spare list of the final layout, for the hand-off views
$(PKE4_BUILD)/checks/spares.txt: $(PKE4_BUILD)/final.odb pke4/check_spares.tcl
	$(MAKE) --no-print-directory pke4_check_spares

# Compare the clock nets' wires of the detailed-routed and the final layout
$(PKE4_BUILD)/checks/route.def: $(PKE4_BUILD)/route.odb
	@mkdir -p $(PKE4_BUILD)/checks
	cd $(PROJECT_DIR) && PICTURE_DATABASE=$< PICTURE_DEF=$@ openroad -no_init -no_splash -exit scripts/write_def.tcl > $(PKE4_BUILD)/checks/route_def.log

pke4_check_clock_wires: $(PKE4_BUILD)/checks/route.def
	$(PYTHON) pke4/check_clock_wires.py --before $(PKE4_BUILD)/checks/route.def --after $(PKE4_BUILD)/final.def

# Run a check on a spoiled copy, which must fail with the message given
# $(1) case, $(2) command, $(3) message as an extended regular expression
define pke4_reject
	@echo "pke4_checks_negative: $(1)"
	@if $(2) > $(PKE4_SPOILED)/$(1).log 2>&1; then \
	  cat $(PKE4_SPOILED)/$(1).log; echo "  accepted the $(1) spoil, so the check is broken"; echo $(1) >> $(PKE4_SPOILED)/missed; \
	elif grep -q -E '$(3)' $(PKE4_SPOILED)/$(1).log; then \
	  echo "  rejected, as it must: $$(grep -m1 -E '$(3)' $(PKE4_SPOILED)/$(1).log)"; \
	else \
	  tail -n 5 $(PKE4_SPOILED)/$(1).log; echo "  failed without the expected message"; echo $(1) >> $(PKE4_SPOILED)/missed; \
	fi
endef

pke4_checks_negative: $(PKE4_BUILD)/checks/route.def
	rm -rf $(PKE4_SPOILED)
	mkdir -p $(PKE4_SPOILED)
	SPOIL_DATABASE=$(PKE4_BUILD)/final.odb SPOIL_FOLDER=$(PKE4_SPOILED) $(PKE4_CHECK_OPENROAD) pke4/spoil_checks.tcl
	$(PYTHON) pke4/spoil_clock_wires.py $(PKE4_BUILD)/checks/route.def $(PKE4_SPOILED)/clock_wires.def
	awk '$$2 == "build/flow/final.def" {$$1 = "0000000000000000000000000000000000000000000000000000000000000000"} {print}' \
	  signoff/release_checksums.txt > $(PKE4_SPOILED)/checksums.txt
	$(call pke4_reject,trunk_register,CHECK_DATABASE=$(PKE4_SPOILED)/trunk_register.odb $(PKE4_CHECK_OPENROAD) pke4/check_trunk_registers.tcl,FAIL. 1 registers or macros on trunk nets)
	$(call pke4_reject,trunk_rule,CHECK_DATABASE=$(PKE4_SPOILED)/trunk_rule.odb $(PKE4_CHECK_OPENROAD) pke4/check_trunk_rule.tcl,FAIL. 1 of [0-9]+ trunk nets without a rule)
	$(call pke4_reject,spare_on_chain,CHECK_DATABASE=$(PKE4_SPOILED)/spares.odb $(PKE4_CHECK_OPENROAD) pke4/check_spares.tcl,spare_0_flop feeds the scan input)
	$(call pke4_reject,spare_on_clock,CHECK_DATABASE=$(PKE4_SPOILED)/spares.odb $(PKE4_CHECK_OPENROAD) pke4/check_spares.tcl,spare_1_flop/CLK is on the clock net)
	$(call pke4_reject,clock_wire,$(PYTHON) pke4/check_clock_wires.py --before $(PKE4_BUILD)/checks/route.def --after $(PKE4_SPOILED)/clock_wires.def,FAIL. 1 of [0-9]+ clock nets have other wires)
	$(call pke4_reject,release_checksum,RELEASE_CHECKSUMS=$(PKE4_SPOILED)/checksums.txt scripts/release_checksums.sh check,FAIL. build/flow/final.def is)
	@if [ -s $(PKE4_SPOILED)/missed ]; then echo "pke4_checks_negative: FAIL, accepted: $$(cat $(PKE4_SPOILED)/missed)"; exit 1; fi
	@echo "pke4_checks_negative: every spoiled input was rejected"

# Constraints and taps on the derivative's placed database
.PHONY: pke4_early
pke4_early: $(PKE4_BUILD)/place.odb
	signoff run $(PKE4_CONFIG) --early $(PKE4_BUILD)/place.odb --out build/signoff/pke4_early

# Floorplan and scan targets on the derivative's placed design
.PHONY: pke4_check_floorplan
pke4_check_floorplan: $(PKE4_BUILD)/place.odb
	cd $(PROJECT_DIR) && CHECK_STATISTICS=$(PKE4_BUILD)/synth_stat.txt CHECK_DATABASE=$(PKE4_BUILD)/place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Cost of the trunk rule
# The global-route stage runs again on a copy of the tree database without
# the rule, for the record in runs/pke4.rst. pke4_trunk_rule_routed_cost
# then routes that copy in detail and times both routed databases on
# extracted parasitics, which takes about an hour.
PKE4_NO_RULE = $(PROJECT_DIR)/build/pke4_no_rule
.PHONY: pke4_trunk_rule_cost
pke4_trunk_rule_cost: $(PKE4_BUILD)/cts.odb $(PKE4_BUILD)/grt.odb
	@mkdir -p $(PKE4_NO_RULE)/logs
	cd $(PROJECT_DIR) && RULE_DATABASE=$(PKE4_BUILD)/cts.odb RULE_COPY=$(PKE4_NO_RULE)/cts.odb \
	  openroad -no_init -no_splash -exit pke4/drop_trunk_rule.tcl
	cd $(PROJECT_DIR) && FLOW_BUILD=$(PKE4_NO_RULE) FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash \
	  -threads $(ROUTE_THREADS) -log $(PKE4_NO_RULE)/logs/grt.log -exit flow/route.tcl > /dev/null
	@for build in $(PKE4_BUILD) $(PKE4_NO_RULE); do \
	  echo "$$build:"; grep -E "^Total|^Metal[2-5] " $$build/logs/grt.log | tail -n 5; cat $$build/grt_timing.txt; \
	done

# Layout pictures of the derivative, placed and routed
.PHONY: pke4_picture pke4_picture_route
pke4_picture: $(PKE4_BUILD)/place.odb
	cd $(PROJECT_DIR) && PICTURE_DATABASE=$(PKE4_BUILD)/place.odb PICTURE_DEF=$(PKE4_BUILD)/place.def \
	  openroad -no_init -no_splash -exit scripts/write_def.tcl
	PICTURE_DEF=$(PKE4_BUILD)/place.def PICTURE_PNG=doc/pke4_place.png $${PYTHON_EXE:-python3} scripts/layout_picture.py

pke4_picture_route: $(PKE4_BUILD)/final.odb
	PICTURE_DEF=$(PKE4_BUILD)/final.def PICTURE_PNG=doc/pke4_route.png $${PYTHON_EXE:-python3} scripts/layout_picture.py

.PHONY: pke4_trunk_rule_routed_cost
pke4_trunk_rule_routed_cost: $(PKE4_BUILD)/route.odb
	test -f $(PKE4_NO_RULE)/grt.odb || $(MAKE) --no-print-directory pke4_trunk_rule_cost
	cd $(PROJECT_DIR) && FLOW_BUILD=$(PKE4_NO_RULE) FLOW_THREADS=6 openroad -no_init -no_splash -threads 6 \
	  -log $(PKE4_NO_RULE)/logs/route.log -exit flow/detail_route.tcl > /dev/null
	@for build in $(PKE4_BUILD) $(PKE4_NO_RULE); do \
	  cd $(PROJECT_DIR) && FLOW_BUILD=$$build FLOW_THREADS=4 openroad -no_init -no_splash -threads 4 \
	    -log $$build/logs/route_timing.log -exit pke4/routed_timing.tcl > /dev/null && echo "$$build:" && cat $$build/route_timing.txt; \
	done
