# ============================================================================
# Makefile : Lamphuna-MAA build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8

# Core period of the speed grade in ps, for the constraints, the flow, the
# testbench runs and the power check's activity
CORE_PERIOD_PS ?= 667
export CORE_PERIOD_PS

# Outline of the block: landscape (release 1.3's, the default), portrait
# (the 16-port derivative's slot) or compact (the next revision's smaller
# slot). Synthesis is shared; the layout, views, own checks and sign-off of
# another outline go to a folder of their own.
OUTLINE ?= landscape
ifeq ($(filter $(OUTLINE),landscape portrait compact),)
$(error OUTLINE is landscape, portrait or compact, not $(OUTLINE))
endif
OUTLINE_BUILD := $(if $(filter landscape,$(OUTLINE)),$(BUILD),$(BUILD)/$(OUTLINE))
CI_OUT        := $(OUTLINE_BUILD)/ci
export OUTLINE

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
# routing for every outline, each with the early constraint check on the
# placed design, the floorplan and route checks, and the proof of the
# routed netlist against the RTL. Each router keeps its thread count of 8,
# so the outlines run two at a time (CI_JOBS) on 15 cores, the compact
# first and the third as soon as one of the first two ends. Each outline
# writes its log to its own folder, and takes the netlist that synthesis
# has just checked, so that none rewrites its stamp.
CI_OUTLINES := compact landscape portrait
CI_JOBS     ?= 2

.PHONY: ci ci-function ci-selftest ci-layout ci-layout-outline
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
	$(MAKE) --no-print-directory synth synth-equiv macro-views
	@status=0; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-layout-,$(CI_OUTLINES)) || status=1; \
	for outline in $(CI_OUTLINES); do echo "== $$outline"; tail -n 40 $(BUILD)/ci_$$outline.log; done; \
	exit $$status

ci-layout-%:
	@$(MAKE) --no-print-directory SYNTH_KEEP=1 OUTLINE=$* ci-layout-outline > $(BUILD)/ci_$*.log 2>&1

ci-layout-outline:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory check-floorplan check-route
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_place.def --out $(CI_OUT)/early
	$(MAKE) --no-print-directory route-equiv
