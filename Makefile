# Hit-object store: build, check and hand-off targets

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := hos_bank hos_xbar hos_top

# Program invocations live in tools/
include tools/tools.mk

include flow/partition.mk
include flow/top.mk
include formal/model.mk
include tests/tests.mk
include tests/latency.mk
include tests/flat_timing.mk

.PHONY: help bench early-all place-all ci clean

help:
	@echo "make ci              the checks that CI runs"
	@echo "make bench           lock, design and testbench checks of every level"
	@echo "make model           the Murphi models (outside CI)"
	@echo "make place-all       every level through placement"
	@echo "make early-all       sign-off's early checks on every placed level"
	@echo "make xsim            four-state simulation of the top after reset"
	@echo "make scan-sim-all    a shift through every scan chain of every level"
	@echo "make latency-pins    gather latency at the top's pins on the layout netlists"
	@echo "make flat-timing     the top and its partitions timed as one design"

# Lock, design description and testbench of every level, through the sign-off command
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

place-all: place-hos_bank place-hos_xbar place-hos_top

# Constraints and taps before routing, on each level's placed DEF
early-all: place-all
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def || exit 1; \
	done

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
