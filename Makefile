# barite_srch: RTL to GDS
#
# make ci        what CI runs on every landing
# make signoff   full rebuild to GDS and the hand-off views, then the sign-off command and the own checks

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
SIGNOFF_CONFIG := signoff/barite_srch.toml
CORES ?= 8

.PHONY: help vectors model-test lock ci ci-function ci-flow ci-early check-floorplan check-vectors signoff

help:
	@sed -n '3,5p' Makefile

# reference model and test vectors, for the LANES of the top
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/barite_srch.sv)

vectors:
	python3 model/gen_cases.py --lanes $(LANES) --out tests/cases/srch

model-test:
	python3 model/test_model.py

# sign-off command, function group
lock:
	signoff lock

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CORES) --out $(BUILD)/signoff/ci_function

-include tb/tb.mk
-include flow/flow.mk
-include flow/closure.mk
-include flow/views.mk

ci:
	bash scripts/ci.sh

check-vectors:
	python3 model/gen_cases.py --lanes $(LANES) --check --out tests/cases/srch

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CORES) --out $(BUILD)/signoff/ci_early

# flow through placement, with the checks of the flow's own scripts
ci-flow: flow-check flow-check-fail place

check-floorplan: floorplan-check floorplan-check-fail

# full rebuild: GDS and views, the whole sign-off run, then the own checks
signoff: views
	-$(MAKE) signoff-run
	$(MAKE) -k pulse-count reset-x floorplan-check clock-report vt-share scan-enable scan-shift pulse-count-netlist
