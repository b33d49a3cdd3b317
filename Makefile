# Jericho-PKE build
SHELL := /bin/bash
CONFIG := signoff/jericho_pke.toml
PYTHON ?= python3
THREADS ?= 4

.PHONY: all test bench mutants early check model cases ci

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
