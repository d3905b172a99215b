# ============================================================================
# Makefile : Lamphuna-MAA build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
CI_OUT     := $(BUILD)/ci

.PHONY: all
all: finish

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/metal_eco.mk
-include signoff/signoff.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks on the RTL, then the flow at full size through detailed
# routing, the early constraint check on the placed design, the floorplan
# and route checks, and the proof of the routed netlist against the RTL.
# The metal ECO of release 1.1 follows on that layout with its own proof.
# The proof's bad case (make eco-equiv-selftest) searches for about 16
# minutes before it refuses the release 1.0 netlist, so it stays out of CI.
.PHONY: ci ci-function ci-selftest ci-layout
ci: ci-selftest ci-function ci-layout

ci-selftest:
	python3 model/maa_model.py --self-test
	python3 model/run_cases.py
	$(MAKE) --no-print-directory check-floorplan-selftest check-route-selftest views-selftest eco-masks-selftest \
	    eco-selftest
	$(MAKE) --no-print-directory sim-relief-mutant

ci-function: macro-views eco-source
	signoff run signoff/lamphuna_maa.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function
	signoff run signoff/lamphuna_maa_eco.toml --only lock,design,bench --out $(CI_OUT)/function-eco

ci-layout:
	$(MAKE) --no-print-directory synth synth-equiv
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory check-floorplan check-route macro-views
	signoff run signoff/lamphuna_maa.toml --early $(BUILD)/flow/3_place.def --out $(CI_OUT)/early
	$(MAKE) --no-print-directory route-equiv
	$(MAKE) --no-print-directory eco eco-equiv
