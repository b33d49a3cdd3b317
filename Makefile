# Jericho-PKE build
SHELL := /bin/bash
CONFIG := signoff/jericho_pke.toml
PYTHON ?= python3
THREADS ?= 4

.PHONY: all test bench mutants early model cases picture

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

# constraints and taps on the placed design
early: build/flow/place.odb
	signoff run $(CONFIG) --early build/flow/place.odb --out build/signoff/early

include flow/Makefile.flow
include model/model.mk

# Layout picture of the placed design, written to doc/layout_place.png
picture: build/flow/place.odb
	PICTURE_DATABASE=build/flow/place.odb PICTURE_DEF=build/flow/place.def openroad -no_init -no_splash -exit scripts/write_def.tcl
	PICTURE_DEF=build/flow/place.def PICTURE_PNG=doc/layout_place.png $${PYTHON_EXE:-python3} scripts/layout_picture.py
