# Layout reports beyond sign-off

REPORT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORT_DATABASE ?= build/flow/final.odb
REPORT_GDS ?= build/flow/final.gds
REPORT_BUILD ?= build/reports
REPORT_THREADS ?= 4
REPORT_CORNERS := slow fast
REPORT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Frozen core outline, from the floorplan at RTL freeze
CORE_WIDTH_UM ?= 1675.68
CORE_HEIGHT_UM ?= 1047.06

REPORT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  REPORT_BUILD=$(REPORT_BUILD) CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM)
REPORT_OPENROAD = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit
REPORT_SPOILED = $(abspath $(REPORT_BUILD))/negative

.PHONY: reports report_carry_loop report_clock_trees report_utilization check_top_metal reports_negative

reports: report_carry_loop report_clock_trees report_utilization check_top_metal

report_carry_loop:
	@mkdir -p $(REPORT_BUILD)
	cd $(REPORT_DIR) && $(REPORT_ENV) REPORT_DATABASE=$(REPORT_DATABASE) \
	  /usr/bin/time -f "report_carry_loop %e s" $(REPORT_OPENROAD) scripts/report_carry_loop.tcl

# One session a corner, since one session with both mixes their latencies
report_clock_trees:
	@mkdir -p $(REPORT_BUILD)
	@failed=0; for corner in $(REPORT_CORNERS); do \
	  echo "report_clock_trees: $$corner corner"; \
	  cd $(REPORT_DIR) && $(REPORT_ENV) REPORT_DATABASE=$(REPORT_DATABASE) REPORT_CORNER=$$corner \
	    /usr/bin/time -f "report_clock_trees $$corner %e s" $(REPORT_OPENROAD) scripts/report_clock_trees.tcl || failed=1; \
	done; exit $$failed

report_utilization:
	cd $(REPORT_DIR) && $(REPORT_ENV) REPORT_DATABASE=$(REPORT_DATABASE) \
	  $(REPORT_OPENROAD) scripts/report_utilization.tcl

check_top_metal:
	cd $(REPORT_DIR) && REPORT_GDS=$(REPORT_GDS) $(REPORT_PYTHON) scripts/check_top_metal.py

# Run a check on a spoiled input, which must fail with the message given
# Arguments: case name, command, message as an extended regular expression.
define expect_failure
	@echo "reports_negative: $(1)"
	@cd $(REPORT_DIR) && if $(2) > $(REPORT_SPOILED)/$(1).log 2>&1; then \
	  echo "  accepted, so the check is broken (see $(REPORT_SPOILED)/$(1).log)"; echo $(1) >> $(REPORT_SPOILED)/missed; \
	elif grep -q -E '$(3)' $(REPORT_SPOILED)/$(1).log; then \
	  echo "  rejected, as it must: $$(grep -m1 -E '$(3)' $(REPORT_SPOILED)/$(1).log)"; \
	else \
	  echo "  failed without the expected message (see $(REPORT_SPOILED)/$(1).log)"; tail -n 3 $(REPORT_SPOILED)/$(1).log; echo $(1) >> $(REPORT_SPOILED)/missed; \
	fi
endef

# Look for a second message in a spoiled case's log
define expect_message
	@if grep -q -E '$(2)' $(REPORT_SPOILED)/$(1).log; then \
	  echo "  and also: $$(grep -m1 -E '$(2)' $(REPORT_SPOILED)/$(1).log)"; \
	else \
	  echo "  $(1) lacks the message $(2)"; echo $(1) >> $(REPORT_SPOILED)/missed; \
	fi
endef

# Every spoiled input must make its check fail
reports_negative:
	rm -rf $(REPORT_SPOILED)
	mkdir -p $(REPORT_SPOILED)
	cd $(REPORT_DIR) && REPORT_DATABASE=$(REPORT_DATABASE) SPOIL_FOLDER=$(REPORT_SPOILED) $(REPORT_OPENROAD) scripts/spoil_reports.tcl
	cd $(REPORT_DIR) && REPORT_GDS=$(REPORT_GDS) SPOIL_FOLDER=$(REPORT_SPOILED) $(REPORT_PYTHON) scripts/spoil_top_metal.py
	$(call expect_failure,carry_loop_derate,$(REPORT_ENV) REPORT_BUILD=$(REPORT_SPOILED) REPORT_DATABASE=$(REPORT_DATABASE) CARRY_LOOP_DERATE=1.6 \
	  $(REPORT_OPENROAD) scripts/report_carry_loop.tcl,element [0-9]+: .*worst slack -[0-9.]+ ns.*FAIL)
	$(call expect_failure,carry_loop_multicycle,$(REPORT_ENV) REPORT_BUILD=$(REPORT_SPOILED) REPORT_DATABASE=$(REPORT_DATABASE) CARRY_LOOP_SDC=tests/cases/carry_loop_multicycle.sdc \
	  $(REPORT_OPENROAD) scripts/report_carry_loop.tcl,FAIL  element [0-9]+: .* is not a single-cycle core_clk path)
	$(call expect_failure,clock_fanout,$(REPORT_ENV) REPORT_BUILD=$(REPORT_SPOILED) REPORT_DATABASE=$(REPORT_SPOILED)/clock_fanout.odb REPORT_CORNER=slow \
	  $(REPORT_OPENROAD) scripts/report_clock_trees.tcl,FAIL  core_clk: [1-9][0-9]* nets over)
	$(call expect_message,clock_fanout,FAIL  core_clk: [1-9][0-9]* clock pins over the kit)
	$(call expect_failure,clock_delay_slow,$(REPORT_ENV) REPORT_BUILD=$(REPORT_SPOILED) REPORT_DATABASE=$(REPORT_SPOILED)/clock_delay.odb REPORT_CORNER=slow \
	  $(REPORT_OPENROAD) scripts/report_clock_trees.tcl,FAIL  core_clk mean minus cfg_clk mean)
	$(call expect_failure,clock_delay_fast,$(REPORT_ENV) REPORT_BUILD=$(REPORT_SPOILED) REPORT_DATABASE=$(REPORT_SPOILED)/clock_delay.odb REPORT_CORNER=fast \
	  $(REPORT_OPENROAD) scripts/report_clock_trees.tcl,FAIL  core_clk mean minus cfg_clk mean)
	$(call expect_failure,core_area,$(REPORT_ENV) REPORT_DATABASE=$(REPORT_SPOILED)/core_area.odb \
	  $(REPORT_OPENROAD) scripts/report_utilization.tcl,is not the frozen outline)
	$(call expect_failure,top_metal2,REPORT_GDS=$(REPORT_SPOILED)/top_metal2.gds $(REPORT_PYTHON) scripts/check_top_metal.py,FAIL  [0-9]+ shapes on TopMetal2)
	$(call expect_failure,no_top_metal1,REPORT_GDS=$(REPORT_SPOILED)/no_top_metal1.gds $(REPORT_PYTHON) scripts/check_top_metal.py,FAIL  no shapes on TopMetal1)
	$(call expect_failure,missing_database,$(REPORT_ENV) REPORT_DATABASE=$(REPORT_SPOILED)/missing.odb \
	  $(REPORT_OPENROAD) scripts/report_utilization.tcl,cannot read)
	$(call expect_failure,missing_gds,REPORT_GDS=$(REPORT_SPOILED)/missing.gds $(REPORT_PYTHON) scripts/check_top_metal.py,cannot read)
	@if [ -s $(REPORT_SPOILED)/missed ]; then echo "reports_negative: FAIL, accepted: $$(cat $(REPORT_SPOILED)/missed)"; exit 1; fi
	@echo "reports_negative: every spoiled input was rejected"

# Metal5 grid over every macro
# GRID_DATABASE names another database, such as a placed one in CI.
GRID_DATABASE ?= $(REPORT_DATABASE)
GRID_SPOILED = $(abspath $(REPORT_BUILD))/grid_negative
.PHONY: check_macro_grid check_macro_grid_negative

check_macro_grid:
	CHECK_DATABASE=$(GRID_DATABASE) $(REPORT_OPENROAD) scripts/check_macro_grid.tcl

# The check must reject a grid with one Via4 array removed and a database
# that it cannot read
check_macro_grid_negative:
	rm -rf $(GRID_SPOILED)
	mkdir -p $(GRID_SPOILED)
	SPOIL_DATABASE=$(GRID_DATABASE) SPOIL_FOLDER=$(GRID_SPOILED) $(REPORT_OPENROAD) scripts/spoil_macro_grid.tcl
	@for case in via4 missing; do \
	  if CHECK_DATABASE=$(GRID_SPOILED)/$$case.odb $(REPORT_OPENROAD) scripts/check_macro_grid.tcl > $(GRID_SPOILED)/$$case.log 2>&1; then \
	    cat $(GRID_SPOILED)/$$case.log; echo "check_macro_grid accepted the $$case copy"; exit 1; \
	  else \
	    echo "check_macro_grid rejected the $$case copy, as it must: $$(grep -m1 -E 'FAIL|cannot read' $(GRID_SPOILED)/$$case.log)"; \
	  fi; \
	done
