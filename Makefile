# Hit-object store: build, check and hand-off targets

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := hos_bank hos_xbar hos_top

# Program invocations live in tools/
include tools/tools.mk

include flow/partition.mk
include flow/top.mk
include flow/handoff.mk
include formal/model.mk
include tests/tests.mk
include tests/latency.mk
include tests/flat_timing.mk
include tests/targets.mk
include eco/eco.mk
include tests/b0.mk

.PHONY: help bench early-all place-all ci clean signoff

help:
	@echo "make ci              the checks that CI runs"
	@echo "make signoff         every level to GDS, its whole sign-off and the own checks (outside CI)"
	@echo "make bench           lock, design and testbench checks of every level"
	@echo "make model           the Murphi models (outside CI)"
	@echo "make place-all       every level through placement"
	@echo "make early-all       sign-off's early checks on every placed level"
	@echo "make xsim            four-state simulation of the top after reset"
	@echo "make scan-sim-all    a shift through every scan chain of every level"
	@echo "make latency-pins    gather latency at the top's pins on the layout netlists"
	@echo "make flat-timing     the top and its partitions timed as one design"
	@echo "make check-targets   utilization, SLVT share, channels, clocks, IR-drop split and hold cells"
	@echo "make eco-b0          revision B0: patched RTL and bench, the ECO on A0's bank, its checks"
	@echo "make xsim-b0 scan-sim-all-b0 latency-pins-b0 flat-timing-b0 check-floorplan-b0 check-targets-b0"
	@echo "                     the same own checks on revision B0's RTL and layouts (b0-bad-cases: their fault runs)"
	@echo "make handoff         hand-off views of every level (REVISION=B0 for the ECO)"
	@echo "make check-handoff   the hand-off folder is complete and its SDC stands alone"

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

# Every level from its RTL to GDS, revision B0's bank and top as well, then
# each level's whole sign-off (the partitions, then the tops) and the project's own checks.
# The B0 rules read A0's routed bank and top in place and never build them, so
# the steps go in order: the partitions, then the top beside the bank's ECO,
# then B0's top GDS (a single make -j gave the ECO no A0 database).
signoff:
	$(MAKE) gds-hos_bank views-hos_bank gds-hos_xbar views-hos_xbar
	$(MAKE) gds-hos_top eco-b0
	$(MAKE) eco-b0-top-gds
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*
