# ============================================================================
# Makefile : Lamphuna-MAA build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
CI_OUT     := $(BUILD)/ci

# Core period of the speed grade in ps, for the constraints, the flow, the
# testbench runs and the power check's activity
CORE_PERIOD_PS ?= 667
export CORE_PERIOD_PS

.PHONY: all
all: finish

include tools/tools.mk
-include tb/tb.mk
override TB_PERIOD := $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')
-include model/model.mk
-include flow/flow.mk
-include signoff/signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks on the RTL, then the flow at full size through detailed
# routing, the early constraint check on the placed design, the floorplan
# and route checks, and the proof of the routed netlist against the RTL.
.PHONY: ci ci-function ci-selftest ci-layout
ci: ci-selftest ci-function ci-layout

ci-selftest:
	python3 model/maa_model.py --self-test
	python3 model/run_cases.py
	$(MAKE) --no-print-directory check-floorplan-selftest check-route-selftest views-selftest
	$(MAKE) --no-print-directory sim-relief-mutant

ci-function: macro-views
	signoff run signoff/lamphuna_maa.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function

ci-layout:
	$(MAKE) --no-print-directory synth synth-equiv
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory check-floorplan check-route macro-views
	signoff run signoff/lamphuna_maa.toml --early $(BUILD)/flow/3_place.def --out $(CI_OUT)/early
	$(MAKE) --no-print-directory route-equiv
