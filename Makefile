# Jericho-PKE build
SHELL := /bin/bash
CONFIG := signoff/jericho_pke.toml
PYTHON ?= python3
THREADS ?= 4

.PHONY: all test bench mutants early model cases picture picture_route signoff own_checks views elements

all: place

# model and vectors
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test:
	$(PYTHON) -m pytest -q tests

# sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants


include flow/Makefile.flow
include model/model.mk
include scripts/gatesim.mk
include scripts/reports.mk
# make views delivers release 1.2
VIEW_LAYOUT ?= build/eco2
include scripts/views.mk
include scripts/elements.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include pke4/pke4.mk

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# Full sign-off from the sources to the GDS
# Release 1.0, release 1.2 and the derivative are built side by side, and
# ECO 1 is made on release 1.0's final database, so that releases 1.0 and
# 1.1 are rebuilt and compared with their committed checksums. Releases 1.2
# and the derivative carry the defect mends. The project's own checks run
# on all four layouts, and all of them run whatever one of them finds.
# signoff then runs every check of the four configurations in both modes,
# side by side. SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv.
OWN_CHECKS = scan_shift four_state report_carry_loop report_clock_trees report_utilization check_top_metal check_views \
  scan_shift_negative four_state_negative reports_negative check_views_negative
MENDED_OWN_CHECKS = $(OWN_CHECKS) check_macro_grid check_macro_grid_negative
OWN_LOGS ?= build/flow/logs

# The layout that each own check reads
RELEASE_CHECK_VARS = VIEW_LAYOUT=build/flow VIEW_BUILD=build/views_1.0
ECO1_CHECK_VARS = GATE_NETLIST=build/eco1/final.v GATESIM_BUILD=build/eco1/gatesim REPORT_DATABASE=build/eco1/final.odb \
  REPORT_GDS=build/eco1/final.gds REPORT_BUILD=build/eco1/reports VIEW_LAYOUT=build/eco1 VIEW_BUILD=build/views_1.1 OWN_LOGS=build/eco1/logs
ECO2_CHECK_VARS = GATE_NETLIST=build/eco2/final.v GATESIM_BUILD=build/eco2/gatesim REPORT_DATABASE=build/eco2/final.odb \
  REPORT_GDS=build/eco2/final.gds REPORT_BUILD=build/eco2/reports VIEW_LAYOUT=build/eco2 VIEW_BUILD=build/views OWN_LOGS=build/eco2/logs/own
PKE4_CHECK_VARS = GATE_NETLIST=build/pke4/final.v GATESIM_BUILD=build/pke4/gatesim REPORT_DATABASE=build/pke4/final.odb \
  REPORT_GDS=build/pke4/final.gds REPORT_BUILD=build/pke4/reports VIEW_LAYOUT=build/pke4 VIEW_BUILD=build/views_pke4 \
  OWN_LOGS=build/pke4/logs/own VIEW_SPARES=$(PKE4_BUILD)/checks/spares.txt CORE_WIDTH_UM=$(PKE4_CORE_WIDTH_UM) CORE_HEIGHT_UM=$(PKE4_CORE_HEIGHT_UM)
PKE4_OWN_CHECKS = $(MENDED_OWN_CHECKS) pke4_check_trunk_registers pke4_check_trunk_rule pke4_check_spares pke4_check_clock_wires \
  pke4_checks_negative

.PHONY: own_checks own_checks_1.0 own_checks_eco1 own_checks_eco2 own_checks_pke4 views_1.0 views_1.1 views_pke4 layouts release_checksums
own_checks:
	@mkdir -p $(OWN_LOGS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check $$check on $(or $(REPORT_DATABASE),build/flow/final.odb)"; \
	  if $(MAKE) --no-print-directory $$check $(CHECK_VARS) > $(OWN_LOGS)/$$check.log 2>&1; then \
	    tail -n 5 $(OWN_LOGS)/$$check.log; echo "own check $$check passed"; \
	  else \
	    tail -n 30 $(OWN_LOGS)/$$check.log; echo "own check $$check FAILED"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own_checks_1.0: $(FLOW_BUILD)/final.gds
	$(MAKE) --no-print-directory own_checks CHECK_VARS="$(RELEASE_CHECK_VARS)" $(RELEASE_CHECK_VARS)

own_checks_eco1: $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory own_checks CHECK_VARS="$(ECO1_CHECK_VARS)" $(ECO1_CHECK_VARS)

own_checks_eco2: $(ECO2_BUILD)/final.gds
	$(MAKE) --no-print-directory own_checks OWN_CHECKS="$(MENDED_OWN_CHECKS)" CHECK_VARS="$(ECO2_CHECK_VARS)" $(ECO2_CHECK_VARS)

own_checks_pke4: $(PKE4_BUILD)/final.gds
	$(MAKE) --no-print-directory own_checks OWN_CHECKS="$(PKE4_OWN_CHECKS)" CHECK_VARS="$(PKE4_CHECK_VARS)" $(PKE4_CHECK_VARS)

# Hand-off views of releases 1.0 and 1.1, in build/views_1.0 and build/views_1.1
# make views gives those of release 1.2 in build/views.
views_1.0: $(FLOW_BUILD)/final.gds
	$(MAKE) --no-print-directory views $(RELEASE_CHECK_VARS)

views_1.1: $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory views $(ECO1_CHECK_VARS)

# Hand-off views of the derivative, with its spare cells, in build/views_pke4
views_pke4: $(PKE4_BUILD)/final.gds
	$(MAKE) --no-print-directory views $(PKE4_CHECK_VARS)

# Build the four layouts, three chains side by side
layouts:
	$(MAKE) --no-print-directory -j 4 $(FLOW_BUILD)/final.gds $(ECO2_BUILD)/final.gds $(PKE4_BUILD)/final.gds eco1_sources
	$(MAKE) --no-print-directory $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/final.gds

# Rebuilt releases 1.0 and 1.1 must equal their committed checksums
release_checksums: $(FLOW_BUILD)/final.gds $(ECO1_BUILD)/final.gds
	scripts/release_checksums.sh check

SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = jericho_pke jericho_pke_eco1 jericho_pke_eco2 jericho_pke4
# The derivative's sign-off runs with 12 job slots. With 4, the DRC decks
# hold every slot while rtl waits to read the RTL a second way, and rtl then
# fails to pair the derivative's registers; with 12 it passes (runs/eco2.rst).
PKE4_SIGNOFF_THREADS ?= 12
signoff: layouts
	@status=0; \
	scripts/release_checksums.sh check || status=1; \
	checks=""; \
	for target in own_checks_1.0 own_checks_eco1 own_checks_eco2 own_checks_pke4; do \
	  $(MAKE) --no-print-directory $$target > build/$$target.log 2>&1 & checks="$$checks $$!"; \
	done; \
	for job in $$checks; do wait $$job || status=1; done; \
	cat build/own_checks_1.0.log build/own_checks_eco1.log build/own_checks_eco2.log build/own_checks_pke4.log; \
	runs=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  jobs=$(THREADS); [ $$config = jericho_pke4 ] && jobs=$(PKE4_SIGNOFF_THREADS); \
	  signoff run signoff/$$config.toml -j $$jobs $(SIGNOFF_FLAGS) --out build/signoff/$$config > build/signoff_$$config.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for job in $$runs; do wait $$job || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff_$$config.log; done; \
	exit $$status

# Layout picture of the placed design, written to doc/layout_place.png
picture: $(FLOW_BUILD)/place.odb
	PICTURE_DATABASE=build/flow/place.odb PICTURE_DEF=build/flow/place.def openroad -no_init -no_splash -exit scripts/write_def.tcl
	PICTURE_DEF=build/flow/place.def PICTURE_PNG=doc/layout_place.png $${PYTHON_EXE:-python3} scripts/layout_picture.py

# Layout picture of the routed design, written to doc/layout_route.png
picture_route: $(FLOW_BUILD)/final.odb
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=doc/layout_route.png $${PYTHON_EXE:-python3} scripts/layout_picture.py
