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
