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
include scripts/views.mk
include scripts/elements.mk
include eco/eco1/eco1.mk

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# Full sign-off from the sources to the GDS
# The project's own checks run first and all of them run, whatever one of
# them finds. signoff then runs every check in both modes. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
OWN_CHECKS = scan_shift four_state report_carry_loop report_clock_trees report_utilization check_top_metal check_views \
  scan_shift_negative four_state_negative reports_negative check_views_negative

own_checks: $(FLOW_BUILD)/final.gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; \
	  if $(MAKE) --no-print-directory $$check > build/flow/logs/$$check.log 2>&1; then \
	    tail -n 5 build/flow/logs/$$check.log; echo "own check $$check passed"; \
	  else \
	    tail -n 30 build/flow/logs/$$check.log; echo "own check $$check FAILED"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

SIGNOFF_FLAGS ?=
signoff: $(FLOW_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/jericho_pke || status=1; \
	exit $$status

# Layout picture of the placed design, written to doc/layout_place.png
picture: $(FLOW_BUILD)/place.odb
	PICTURE_DATABASE=build/flow/place.odb PICTURE_DEF=build/flow/place.def openroad -no_init -no_splash -exit scripts/write_def.tcl
	PICTURE_DEF=build/flow/place.def PICTURE_PNG=doc/layout_place.png $${PYTHON_EXE:-python3} scripts/layout_picture.py

# Layout picture of the routed design, written to doc/layout_route.png
picture_route: $(FLOW_BUILD)/final.odb
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=doc/layout_route.png $${PYTHON_EXE:-python3} scripts/layout_picture.py
