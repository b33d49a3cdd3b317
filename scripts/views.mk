# Hand-off views for chip integration
#
# build/views holds the GDS, the abstract LEF, Liberty at slow and fast,
# the netlist, SPEF at both corners and the constraints of both modes.
# Each corner's Liberty comes from an OpenROAD session of its own.

VIEW_BUILD ?= build/views
VIEW_THREADS ?= 4
VIEW_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(VIEW_THREADS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  VIEW_DIR=$(abspath $(VIEW_BUILD))
VIEW_SCRIPTS = $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/extract.tcl $(PROJECT_DIR)/constraints/jericho_pke_func.sdc

.PHONY: views check_views check_views_negative

VIEW_FILES = $(VIEW_BUILD)/jericho_pke_slow.lib $(VIEW_BUILD)/jericho_pke_fast.lib $(VIEW_BUILD)/jericho_pke.gds \
  $(VIEW_BUILD)/jericho_pke.v $(VIEW_BUILD)/jericho_pke_func.sdc $(VIEW_BUILD)/jericho_pke_shift.sdc

views: check_views

# The slow session also writes the abstract LEF
$(VIEW_BUILD)/jericho_pke_slow.lib: $(FLOW_BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_BUILD)
	$(VIEW_ENV) VIEW_CORNER=slow openroad -no_init -no_splash -threads $(VIEW_THREADS) \
	  -log $(VIEW_BUILD)/views_slow.log -exit flow/views.tcl > /dev/null
	test -s $(VIEW_BUILD)/jericho_pke.lef

$(VIEW_BUILD)/jericho_pke_fast.lib: $(FLOW_BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_BUILD)
	$(VIEW_ENV) VIEW_CORNER=fast openroad -no_init -no_splash -threads $(VIEW_THREADS) \
	  -log $(VIEW_BUILD)/views_fast.log -exit flow/views.tcl > /dev/null

$(VIEW_BUILD)/jericho_pke.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEW_BUILD)
	cp $< $@

$(VIEW_BUILD)/jericho_pke.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEW_BUILD)
	cp $(FLOW_BUILD)/final.v $@

$(VIEW_BUILD)/jericho_pke_%.sdc: constraints/jericho_pke_%.sdc
	@mkdir -p $(VIEW_BUILD)
	cp $< $@

# Hold the views to the layout and to each other
check_views: $(VIEW_FILES)
	$(or $(PYTHON_EXE),python3) scripts/check_views.py --dir $(VIEW_BUILD) --netlist $(VIEW_BUILD)/jericho_pke.v \
	  --def $(FLOW_BUILD)/final.def --slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_fast.lib

# A fast view that is the slow one must be rejected
check_views_negative: $(VIEW_FILES)
	@if $(or $(PYTHON_EXE),python3) scripts/check_views.py --dir $(VIEW_BUILD) --netlist $(VIEW_BUILD)/jericho_pke.v \
	  --def $(FLOW_BUILD)/final.def --slow $(VIEW_BUILD)/jericho_pke_slow.lib --fast $(VIEW_BUILD)/jericho_pke_slow.lib > $(VIEW_BUILD)/negative.log 2>&1; then \
	  echo "check_views accepted the slow view as the fast one, so the check is broken"; exit 1; \
	elif grep -q "not faster" $(VIEW_BUILD)/negative.log; then \
	  echo "check_views rejected the slow view as the fast one, as it must: $$(grep -m1 'not faster' $(VIEW_BUILD)/negative.log)"; \
	else \
	  echo "check_views failed without the expected message"; tail -n 5 $(VIEW_BUILD)/negative.log; exit 1; \
	fi
