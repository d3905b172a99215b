# ============================================================================
# metal_eco.mk : metal-only change on the release layout
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

ECO_OUT      := $(BUILD)/eco/flow
ECO_EDITS    ?= $(FLOW_BLOCK)/metal_eco.tcl
ECO_SCRIPT   := flow/lib/metal_eco.tcl
ECO_CHECK    := scripts/metal_eco_check.py
ECO_MODES    := func shift
ECO_COMMON   := $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) $(ECO_SCRIPT)
ECO_RELEASE  := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef
ECO_NETS     := $(ECO_OUT)/reports/1_edit.nets.tsv
ECO_SPARE_PREFIX = $(shell sed -n 's/^set spare_prefix *//p' $(FLOW_BLOCK)/setup.tcl)

# Runs one step of the stage script in the output folder of the change.
define eco_step
	@mkdir -p $(ECO_OUT)/logs
	$(3) FLOW_OUT=$(ECO_OUT) FLOW_STAGE=$(1) FLOW_INPUT=$(2) ECO_EDITS=$(ECO_EDITS) \
	    $(LAYOUT_RUN) $(ECO_SCRIPT) > $(ECO_OUT)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO_OUT)/logs/$(1).log; exit 1; }
	@grep -E '^metal_eco:' $(ECO_OUT)/logs/$(1).log || true
endef

# ----------------------------------------------------------------------------
# Edit, routing and outputs
# ----------------------------------------------------------------------------

$(ECO_OUT)/1_edit.sum: $(ECO_RELEASE) $(ECO_EDITS) FORCE
	$(call content_stamp,$(FLOW_OUT)/final.def $(ECO_EDITS) $(ECO_COMMON))

$(ECO_OUT)/1_edit.odb $(ECO_NETS) &: $(ECO_OUT)/1_edit.sum
	$(call eco_step,1_edit,$(FLOW_OUT)/final.odb)

$(ECO_OUT)/2_route.sum: $(ECO_OUT)/1_edit.odb FORCE
	$(call content_stamp,$(ECO_OUT)/1_edit.def $(ECO_NETS) $(ECO_COMMON))

# The router's result follows its thread count, so the count is pinned.
$(ECO_OUT)/2_route.odb: override THREADS := 8
$(ECO_OUT)/2_route.odb: $(ECO_OUT)/2_route.sum
	$(call eco_step,2_route,$(ECO_OUT)/1_edit.odb)

$(ECO_OUT)/final.sum: $(ECO_OUT)/2_route.odb FORCE
	$(call content_stamp,$(ECO_OUT)/2_route.def $(ECO_NETS) $(ECO_COMMON))

$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef \
$(ECO_OUT)/final.sdc &: $(ECO_OUT)/final.sum
	$(call eco_step,final,$(ECO_OUT)/2_route.odb)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $(ECO_OUT)/final.def --top $(FLOW_DESIGN) \
	    --tech $(TECH_PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --gds $(TECH_CELL_GDS) \
	    --allow-empty '$(STREAM_EMPTY)' --out $@.partial > $(ECO_OUT)/logs/stream.log 2>&1 \
	    || { tail -n 20 $(ECO_OUT)/logs/stream.log; exit 1; }
	@grep -E '^stream_gds:' $(ECO_OUT)/logs/stream.log
	mv -f $@.partial $@

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Each mode is timed in a session of its own, on the change and on the
# release, so that a miss can be told from one the release already had.
$(ECO_OUT)/timing.sum: $(ECO_OUT)/final.odb $(ECO_RELEASE) FORCE
	$(call content_stamp,$(ECO_OUT)/final.def $(ECO_OUT)/final.spef $(FLOW_OUT)/final.def \
	    $(FLOW_OUT)/final.spef $(ECO_NETS) $(foreach mode,$(ECO_MODES),constraints/$(mode).sdc) $(ECO_COMMON))

$(ECO_OUT)/reports/timing_%.tsv $(ECO_OUT)/reports/timing_%.limits.tsv: $(ECO_OUT)/timing.sum
	$(call eco_step,timing_$*,$(ECO_OUT)/final.odb,FLOW_SDC=constraints/$*.sdc ECO_SPEF=$(ECO_OUT)/final.spef)

$(ECO_OUT)/reports/release_timing_%.tsv $(ECO_OUT)/reports/release_timing_%.limits.tsv: \
        $(ECO_OUT)/timing.sum
	$(call eco_step,release_timing_$*,$(FLOW_OUT)/final.odb,FLOW_SDC=constraints/$*.sdc \
	    ECO_SPEF=$(FLOW_OUT)/final.spef)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Every net but the touched ones must keep its wiring exactly, and the
# touched ones must route clean, whole and within the signal layers. The
# reports are written on a failure too, but only a pass leaves its mark.
ECO_TIMING         := $(foreach mode,$(ECO_MODES),$(ECO_OUT)/reports/timing_$(mode).tsv)
ECO_RELEASE_TIMING := $(foreach mode,$(ECO_MODES),$(ECO_OUT)/reports/release_timing_$(mode).tsv)

$(ECO_OUT)/metal_eco.passed: $(ECO_OUT)/final.def $(ECO_TIMING) $(ECO_RELEASE_TIMING) \
        $(ECO_TIMING:.tsv=.limits.tsv) $(ECO_RELEASE_TIMING:.tsv=.limits.tsv) $(ECO_CHECK)
	$(PYTHON) $(ECO_CHECK) --release $(FLOW_OUT)/final.def --eco $(ECO_OUT)/final.def \
	    --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
	    --nets $(ECO_NETS) --spares $(ECO_OUT)/reports/1_edit.spares.tsv \
	    --markers $(ECO_OUT)/reports/2_route.drc.rpt $(ECO_OUT)/reports/final.drc.rpt \
	    --checks $(ECO_OUT)/reports/final.checks.tsv \
	    --timing $(ECO_TIMING) --release-timing $(ECO_RELEASE_TIMING) \
	    --limits $(ECO_TIMING:.tsv=.limits.tsv) --release-limits $(ECO_RELEASE_TIMING:.tsv=.limits.tsv) \
	    --top-layer $(MAX_ROUTING_LAYER) --spare-prefix $(ECO_SPARE_PREFIX) --out $(ECO_OUT)/reports \
	    > $(ECO_OUT)/logs/check.log 2>&1 || { cat $(ECO_OUT)/logs/check.log; rm -f $@; exit 1; }
	@grep -E 'metal_eco_check: (PASS|FAIL)' $(ECO_OUT)/logs/check.log
	touch $@

.PHONY: eco eco-route eco-reports
eco: $(ECO_OUT)/final.odb $(ECO_OUT)/final.gds $(ECO_OUT)/metal_eco.passed

# Reruns from the saved databases, given ahead of eco on the command line:
# make eco-route eco routes the saved edit again, and make eco-reports eco
# times and checks the saved layout again.
eco-route:
	rm -f $(ECO_OUT)/2_route.sum

eco-reports:
	rm -f $(ECO_OUT)/timing.sum $(ECO_OUT)/metal_eco.passed

# ----------------------------------------------------------------------------
# Self-test on a bad case
# ----------------------------------------------------------------------------

# The case moves a cell and changes the supply wiring and an untouched net.
# Its new net is open, reaches M8, runs too close to a clock net and has two
# drivers. It also carries a router marker, antenna violations, a spare that
# the layout does not use, two timing misses and two new slew violators. The
# check must refuse it on each, and must not take the routed net n1 for open.
ECO_CASE := tests/cases/metal_eco
ECO_CASE_MISSES := \
    "COMPONENTS changed" \
    "SPECIALNETS changed" \
    "net n2 changed (wiring) but the edit did not touch it" \
    "net n4 has wiring on M8" \
    "net n4 is open" \
    "net n4 on M2 is 22 from trunk" \
    "net n4 has 2 drivers" \
    "1 markers in" \
    "2 antenna violations" \
    "spare spare_s_nand2_0 is not used" \
    "setup slack -3.0 ps (changed" \
    "hold slack -1.0 ps (design" \
    "3 max slew violators in func, 1 in the release"

.PHONY: eco-selftest
eco-selftest: $(FLOW_TECH)
	@mkdir -p $(ECO_OUT)
	@if $(PYTHON) $(ECO_CHECK) --release $(ECO_CASE)_release.def --eco $(ECO_CASE)_bad.def \
	        --lef $(TECH_LEF) $(TECH_CELL_LEFS) --nets $(ECO_CASE)_bad.nets.tsv \
	        --spares $(ECO_CASE)_bad.spares.tsv --markers $(ECO_CASE)_bad.drc.rpt \
	        --checks $(ECO_CASE)_bad.checks.tsv --timing $(ECO_CASE)_bad.timing.tsv \
	        --release-timing $(ECO_CASE)_release.timing.tsv --limits $(ECO_CASE)_bad.limits.tsv \
	        --release-limits $(ECO_CASE)_release.limits.tsv --top-layer M7 --spare-prefix spare \
	        --out $(ECO_OUT)/selftest > $(ECO_OUT)/selftest.out 2>&1; then \
	    cat $(ECO_OUT)/selftest.out; echo "metal_eco_check passed a bad case"; exit 1; \
	fi
	@for miss in $(ECO_CASE_MISSES); do \
	    grep -qF -- "$$miss" $(ECO_OUT)/selftest.out \
	        || { cat $(ECO_OUT)/selftest.out; echo "metal_eco_check missed: $$miss"; exit 1; }; \
	done
	@if grep -q "net n1 is open" $(ECO_OUT)/selftest.out; then \
	    cat $(ECO_OUT)/selftest.out; echo "metal_eco_check took the routed net n1 for open"; exit 1; \
	fi
	@echo "metal_eco_check refuses the bad case"
