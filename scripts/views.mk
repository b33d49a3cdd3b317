# Hand-off views for chip integration

VIEW_BUILD ?= build/views
VIEW_WORK = $(VIEW_BUILD)/work
VIEW_THREADS ?= 4
VIEW_PYTHON = $(or $(PYTHON_EXE),python3)

# Name the layout relative to the checkout
# make then takes the final layout as it stands and never starts a flow
# stage for a view. Build it with make gds first.
VIEW_LAYOUT ?= $(patsubst $(PROJECT_DIR)/%,%,$(FLOW_BUILD))

# Commit that built the layout, named in the constraints and the pin map
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

VIEW_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(abspath $(VIEW_LAYOUT)) FLOW_THREADS=$(VIEW_THREADS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  VIEW_DIR=$(abspath $(VIEW_BUILD)) VIEW_WORK=$(abspath $(VIEW_WORK))
VIEW_SCRIPTS = $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/extract.tcl $(PROJECT_DIR)/constraints/jericho_pke_func.sdc
VIEW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: views check_views check_views_negative

VIEW_FILES = $(VIEW_BUILD)/jericho_pke_slow.lib $(VIEW_BUILD)/jericho_pke_fast.lib $(VIEW_BUILD)/jericho_pke.gds \
  $(VIEW_BUILD)/jericho_pke.v $(VIEW_BUILD)/jericho_pke_func.sdc $(VIEW_BUILD)/jericho_pke_shift.sdc \
  $(VIEW_BUILD)/jericho_pke_pins.txt $(VIEW_BUILD)/jericho_pke_scan_chains.txt

views: check_views

# Timing views, parasitics and clock arrivals, one session a corner
# The slow session also writes the abstract LEF.
$(VIEW_BUILD)/jericho_pke_%.lib $(VIEW_BUILD)/jericho_pke_%.spef $(VIEW_WORK)/clock_arrival_%.txt &: \
  $(VIEW_LAYOUT)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_WORK)
	@echo "views: $* corner of the layout in $(VIEW_LAYOUT), log in $(VIEW_WORK)/views_$*.log"
	$(VIEW_ENV) VIEW_CORNER=$* openroad -no_init -no_splash -threads $(VIEW_THREADS) \
	  -log $(VIEW_WORK)/views_$*.log -exit flow/views.tcl > /dev/null
	test -s $(VIEW_WORK)/clock_arrival_$*.txt
	cat $(VIEW_WORK)/clock_arrival_$*.txt

$(VIEW_BUILD)/jericho_pke.gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(VIEW_BUILD)
	cp $< $@

$(VIEW_BUILD)/jericho_pke.v: $(VIEW_LAYOUT)/final.v
	@mkdir -p $(VIEW_BUILD)
	cp $< $@

# Constraints with the port budgets as numbers at the slow corner
$(VIEW_BUILD)/jericho_pke_func.sdc $(VIEW_BUILD)/jericho_pke_shift.sdc: $(VIEW_BUILD)/jericho_pke_%.sdc: \
  constraints/jericho_pke_%.sdc scripts/resolve_port_budgets.py $(VIEW_WORK)/clock_arrival_slow.txt $(VIEW_WORK)/clock_arrival_fast.txt
	$(VIEW_PYTHON) scripts/resolve_port_budgets.py $< --arrivals $(VIEW_WORK)/clock_arrival_slow.txt \
	  --other $(VIEW_WORK)/clock_arrival_fast.txt --commit $(LAYOUT_COMMIT) --out $@

$(VIEW_BUILD)/jericho_pke_pins.txt: $(VIEW_LAYOUT)/final.def scripts/write_pin_map.py
	@mkdir -p $(VIEW_BUILD)
	$(VIEW_PYTHON) scripts/write_pin_map.py $< --commit $(LAYOUT_COMMIT) --out $@

$(VIEW_BUILD)/jericho_pke_scan_chains.txt: $(VIEW_BUILD)/jericho_pke.v scripts/trace_scan_chains.py
	@mkdir -p $(VIEW_WORK)
	$(VIEW_PYTHON) scripts/trace_scan_chains.py $< --report $@ --plusargs $(VIEW_WORK)/scan_chains.args

# Hold the views to the layout and to each other
VIEW_CHECK = $(VIEW_PYTHON) scripts/check_views.py --dir $(VIEW_BUILD) --work $(VIEW_WORK) --netlist $(VIEW_BUILD)/jericho_pke.v \
  --def $(VIEW_LAYOUT)/final.def $(foreach library,$(VIEW_LIBERTY),--liberty $(library))

# Deliver the spare-cell list of a layout that has spares
# Spare flops have their clock tied low, and only their clock pins may be unclocked.
ifdef VIEW_SPARES
VIEW_FILES += $(VIEW_BUILD)/jericho_pke_spares.txt
VIEW_CHECK += --spares $(VIEW_BUILD)/jericho_pke_spares.txt

$(VIEW_BUILD)/jericho_pke_spares.txt: $(VIEW_SPARES)
	@mkdir -p $(VIEW_BUILD)
	cp $< $@
endif

check_views: $(VIEW_FILES)
	set -o pipefail; $(VIEW_CHECK) --slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_fast.lib \
	  | tee $(VIEW_WORK)/check_views.log

# Run check_views on a spoiled input
# The target passes only if the check fails, and for the expected reason.
# $(1) name of the spoil, $(2) arguments, $(3) line the check must print
VIEW_SPOILED = $(VIEW_WORK)/negative
define views_reject
	@echo "check_views: running on the $(1) spoil, log in $(VIEW_SPOILED)/$(1).log"
	@if $(VIEW_CHECK) $(2) > $(VIEW_SPOILED)/$(1).log 2>&1; then \
	  cat $(VIEW_SPOILED)/$(1).log; echo "check_views accepted the $(1) spoil, so the check is broken"; exit 1; \
	elif ! grep -q -E "$(3)" $(VIEW_SPOILED)/$(1).log; then \
	  tail -n 5 $(VIEW_SPOILED)/$(1).log; echo "check_views failed on the $(1) spoil, but not for the expected reason"; exit 1; \
	else \
	  grep -m 2 -E "$(3)" $(VIEW_SPOILED)/$(1).log; \
	  echo "check_views rejected the $(1) spoil, as it must"; \
	fi
endef

# Give the slow view as the fast one, deliver func constraints that source a
# file, and name a port that OpenSTA cannot find
check_views_negative: $(VIEW_FILES)
	@mkdir -p $(VIEW_SPOILED)
	$(call views_reject,slow_as_fast,--slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_slow.lib,not faster)
	sed '/^# Port budgets/a source /opt/signoff/sdc.tcl' $(VIEW_BUILD)/jericho_pke_func.sdc > $(VIEW_SPOILED)/jericho_pke_func.sdc
	$(call views_reject,sourcing_sdc,--slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_fast.lib \
	  --sdc $(VIEW_SPOILED)/jericho_pke_func.sdc,FAIL .*jericho_pke_func.sdc sources a file: source /opt/signoff/sdc.tcl)
	sed 's/get_ports res_ready\]/get_ports res_ready_late]/' $(VIEW_BUILD)/jericho_pke_func.sdc > $(VIEW_SPOILED)/missing_port.sdc
	$(call views_reject,missing_port,--slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_fast.lib \
	  --sdc $(VIEW_SPOILED)/missing_port.sdc,FAIL OpenSTA on .*port 'res_ready_late' not found)
ifdef VIEW_SPARES
	grep -v '^spare_0_flop ' $(VIEW_BUILD)/jericho_pke_spares.txt > $(VIEW_SPOILED)/spares.txt
	$(call views_reject,unlisted_spare,--slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_fast.lib \
	  --spares $(VIEW_SPOILED)/spares.txt --sdc $(VIEW_BUILD)/jericho_pke_func.sdc,FAIL OpenSTA on .*spare_0_flop/CLK is not the clock pin of a listed spare flop)
endif
