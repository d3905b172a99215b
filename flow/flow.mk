# ============================================================================
# flow.mk : layout stages from floorplan to hand-off views
# ============================================================================

include tools/flow_tools.mk

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

FLOW_DESIGN   := lamphuna_maa
FLOW_OUT      := $(BUILD)/flow
FLOW_BLOCK    := flow/$(FLOW_DESIGN)
FLOW_NETLIST  := $(BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC      := constraints/func.sdc
FLOW_TECH     := $(BUILD)/tech/tech.tcl
FLOW_COMMON   := flow/lib/load.tcl $(FLOW_BLOCK)/setup.tcl
FLOW_IMAGE    := doc/layout.png
FLOW_CLOCK    := $(FLOW_BLOCK)/clock.tcl
FLOW_ROUTE    := $(FLOW_BLOCK)/route.tcl
FLOW_ECO      := $(FLOW_BLOCK)/eco.tcl
FLOW_VIEWS    := $(BUILD)/views
IMAGE_TOOL    := openroad
IMAGE_SCALE   := convert

export FLOW_DESIGN FLOW_OUT FLOW_BLOCK FLOW_SDC FLOW_TECH FLOW_VIEWS

-include $(BUILD)/tech/tech.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and the tool's version, and is
# rewritten only when that changes, so that a stage reruns on new content
# and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(LAYOUT_VERSION)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one stage script from the given database or netlist.
define run_stage
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) $(LAYOUT_RUN) flow/lib/$(3).tcl \
	    > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_OUT)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|clock|route):' $(FLOW_OUT)/logs/$(1).log || true
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_OUT)/1_floorplan.sum: $(FLOW_NETLIST) $(FLOW_TECH) $(FLOW_SDC) FORCE
	$(call content_stamp,$(FLOW_NETLIST) $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/floorplan.tcl flow/lib/scan.tcl $(FLOW_BLOCK)/floorplan.tcl)

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.sum
	$(call run_stage,1_floorplan,$(FLOW_NETLIST),floorplan)

$(FLOW_OUT)/2_pdn.sum: $(FLOW_OUT)/1_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/1_floorplan.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/pdn.tcl)

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/2_pdn.sum
	$(call run_stage,2_pdn,$(FLOW_OUT)/1_floorplan.odb,pdn)

$(FLOW_OUT)/3_place.sum: $(FLOW_OUT)/2_pdn.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/2_pdn.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/place.tcl flow/lib/scan_chains.tcl flow/lib/report.tcl)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.sum
	$(call run_stage,3_place,$(FLOW_OUT)/2_pdn.odb,place)

$(FLOW_OUT)/4_cts.sum: $(FLOW_OUT)/3_place.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/3_place.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    $(FLOW_CLOCK) flow/lib/cts.tcl flow/lib/report.tcl)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.sum
	$(call run_stage,4_cts,$(FLOW_OUT)/3_place.odb,cts)

$(FLOW_OUT)/5_global_route.sum: $(FLOW_OUT)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/4_cts.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    $(FLOW_CLOCK) $(FLOW_ROUTE) flow/lib/global_route.tcl flow/lib/report.tcl)

$(FLOW_OUT)/5_global_route.odb: $(FLOW_OUT)/5_global_route.sum
	$(call run_stage,5_global_route,$(FLOW_OUT)/4_cts.odb,global_route)

# The router's result follows its thread count, so the count is pinned.
$(FLOW_OUT)/6_route.sum: $(FLOW_OUT)/5_global_route.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/5_global_route.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/route.tcl flow/lib/report.tcl)

$(FLOW_OUT)/6_route.odb: override THREADS := 8
$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_route.sum
	$(call run_stage,6_route,$(FLOW_OUT)/5_global_route.odb,route)

# The repair reads the routed stage's own extraction.
$(FLOW_OUT)/7_eco.sum: $(FLOW_OUT)/6_route.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/6_route.def $(FLOW_OUT)/6_route.spef $(FLOW_TECH) $(FLOW_SDC) \
	    $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_ROUTE) $(FLOW_ECO) flow/lib/eco.tcl flow/lib/report.tcl)

$(FLOW_OUT)/7_eco.odb: override THREADS := 8
$(FLOW_OUT)/7_eco.odb: export FLOW_SPEF := $(FLOW_OUT)/6_route.spef
$(FLOW_OUT)/7_eco.odb: $(FLOW_OUT)/7_eco.sum
	$(call run_stage,7_eco,$(FLOW_OUT)/6_route.odb,eco)

$(FLOW_OUT)/final.sum: $(FLOW_OUT)/7_eco.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/7_eco.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/finish.tcl flow/lib/report.tcl)

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef \
$(FLOW_OUT)/final.sdc $(FLOW_VIEWS)/$(FLOW_DESIGN).lef &: $(FLOW_OUT)/final.sum
	$(call run_stage,final,$(FLOW_OUT)/7_eco.odb,finish)

.PHONY: floorplan pdn place cts global-route route eco finish
floorplan:    $(FLOW_OUT)/1_floorplan.odb
pdn:          $(FLOW_OUT)/2_pdn.odb
place:        $(FLOW_OUT)/3_place.odb
cts:          $(FLOW_OUT)/4_cts.odb
global-route: $(FLOW_OUT)/5_global_route.odb
route:        $(FLOW_OUT)/6_route.odb
eco:          $(FLOW_OUT)/7_eco.odb
finish:       $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The macros have no layout in the kit and stay empty cells in the stream.
STREAM_EMPTY := fake.*

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $(FLOW_OUT)/final.def --top $(FLOW_DESIGN) \
	    --tech $(TECH_PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --gds $(TECH_CELL_GDS) \
	    --allow-empty '$(STREAM_EMPTY)' --out $@.partial > $(FLOW_OUT)/logs/stream.log 2>&1 \
	    || { tail -n 20 $(FLOW_OUT)/logs/stream.log; exit 1; }
	@grep -E '^stream_gds:' $(FLOW_OUT)/logs/stream.log
	mv -f $@.partial $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from a copy
# of the SDC without the driving cell, which would count into every arc.
$(FLOW_VIEWS)/view.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

VIEW_CORNERS := slow typical fast
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib)

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef $(FLOW_VIEWS)/view.sdc \
        flow/lib/views.tcl
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_STAGE=view_$* FLOW_CORNER=$* FLOW_INPUT=$(FLOW_OUT)/final.odb FLOW_SDC=$(FLOW_VIEWS)/view.sdc \
	    $(LAYOUT_RUN) flow/lib/views.tcl > $(FLOW_OUT)/logs/view_$*.log 2>&1 \
	    || { tail -n 30 $(FLOW_OUT)/logs/view_$*.log; exit 1; }

VIEW_FILES := $(FLOW_DESIGN).gds $(FLOW_DESIGN).v $(FLOW_DESIGN).spef $(FLOW_DESIGN).sdc

$(FLOW_VIEWS)/$(FLOW_DESIGN).%: $(FLOW_OUT)/final.%
	@mkdir -p $(@D)
	cp -f $< $@

.PHONY: views
views: $(VIEW_LIBS) $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(addprefix $(FLOW_VIEWS)/,$(VIEW_FILES))
	@ls -l $(FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The picture is drawn at twice its size and scaled down, since cells
# narrower than a pixel are not drawn at all.
.PHONY: layout-image
layout-image: $(FLOW_OUT)/final.def
	FLOW_DEF=$(FLOW_OUT)/final.def FLOW_IMAGE=$(FLOW_OUT)/layout.png QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) -no_init -no_splash -threads 1 -exit flow/lib/image.tcl \
	    > $(FLOW_OUT)/logs/image.out 2>&1 || { tail -n 20 $(FLOW_OUT)/logs/image.out; exit 1; }
	$(IMAGE_SCALE) $(FLOW_OUT)/layout.png -resize 900x -colors 64 -define png:exclude-chunk=date,tIME \
	    -set comment "Generated by make layout-image from the routed block" $(FLOW_IMAGE)

# Cells by unit, macros outlined and named, no wires. The stage is the global
# route unless UNIT_IMAGE_STAGE names another (final for the routed block).
UNIT_IMAGE_PYTHON := $(or $(PYTHON_EXE),python3)
UNIT_IMAGE_STAGE  ?= 5_global_route
UNIT_IMAGE        ?= doc/placement.png
UNIT_IMAGE_COMMIT  = $(shell git describe --always --dirty 2>/dev/null)

.PHONY: placement-image
placement-image: $(FLOW_OUT)/$(UNIT_IMAGE_STAGE).odb
	@mkdir -p $(FLOW_OUT)/logs
	$(UNIT_IMAGE_PYTHON) scripts/draw_layout.py --def $(FLOW_OUT)/$(UNIT_IMAGE_STAGE).def --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
	    --title "$(FLOW_DESIGN) $(UNIT_IMAGE_STAGE), commit $(UNIT_IMAGE_COMMIT)" --width 1800 \
	    --out $(FLOW_OUT)/units_$(UNIT_IMAGE_STAGE).png > $(FLOW_OUT)/logs/units_$(UNIT_IMAGE_STAGE).log 2>&1 \
	    || { tail -n 20 $(FLOW_OUT)/logs/units_$(UNIT_IMAGE_STAGE).log; exit 1; }
	@grep -E '^draw_layout:' $(FLOW_OUT)/logs/units_$(UNIT_IMAGE_STAGE).log
	$(IMAGE_SCALE) $(FLOW_OUT)/units_$(UNIT_IMAGE_STAGE).png -resize 1200x -colors 64 \
	    -define png:exclude-chunk=date,tIME \
	    -set comment "Generated by make placement-image from stage $(UNIT_IMAGE_STAGE)" $(UNIT_IMAGE)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py \
    --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
    --settings $(FLOW_BLOCK)/setup.tcl --tech $(FLOW_TECH)

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(FLOW_OUT)/3_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/3_place.def \
	    --chains $(FLOW_OUT)/scan_chains.tsv

# The first case has a lane pin on the north edge. The second has a set 0
# macro unmirrored, the sets of bank 1 swapped, bank 3's set 1 off the east
# edge, the reply queue at the west end, a request pin beside the north band
# and a cell in a keep-out. The check must refuse both on each fault.
FLOORPLAN_FIELD_CASE := tests/cases/floorplan_macro_field.def
FLOORPLAN_FIELD_MISSES := \
    "nack_memory.macro is N, expected FN for set 0" \
    "sets are not in order of bank and set from west to east" \
    "from the east core edge" \
    "channel between sets (3, 0) and (3, 1)" \
    "reply queue reply_arbiter.queue.macro is not north of the field near the middle" \
    "pin request_valid at .* is not beside the south band" \
    "inside the keep-out of"

check-floorplan-selftest: $(FLOW_TECH)
	@mkdir -p $(FLOW_OUT)
	@if python3 scripts/check_floorplan.py --settings $(FLOW_BLOCK)/setup.tcl \
	        --placed tests/cases/floorplan_pin_edge.def > $(FLOW_OUT)/floorplan_selftest.out 2>&1; then \
	    echo "check_floorplan passed a bad case"; exit 1; \
	fi
	@grep -q "pin lane0_valid on the north edge" $(FLOW_OUT)/floorplan_selftest.out \
	    || { cat $(FLOW_OUT)/floorplan_selftest.out; echo "check_floorplan missed the pin edge"; exit 1; }
	@if $(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_FIELD_CASE) --placed $(FLOORPLAN_FIELD_CASE) \
	        > $(FLOW_OUT)/floorplan_field_selftest.out 2>&1; then \
	    echo "check_floorplan passed a bad macro field"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_FIELD_MISSES); do \
	    grep -q -- "$$miss" $(FLOW_OUT)/floorplan_field_selftest.out \
	        || { cat $(FLOW_OUT)/floorplan_field_selftest.out; echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan refuses both bad cases"

# ----------------------------------------------------------------------------
# Route check
# ----------------------------------------------------------------------------

ROUTE_CHECK = python3 scripts/check_route.py --pending signoff/pending --design $(FLOW_DESIGN)

.PHONY: check-route check-route-selftest
check-route: $(FLOW_OUT)/7_eco.odb
	$(ROUTE_CHECK) --wiring $(FLOW_OUT)/reports/7_eco.wiring.rpt --timing $(FLOW_OUT)/reports/7_eco.rpt

# The case has an unrouted net, two router markers, a setup miss and a slew
# violator, none of them pending, so the check must refuse it on all four.
check-route-selftest:
	@mkdir -p $(FLOW_OUT)
	@if python3 scripts/check_route.py --pending tests/cases/route_open.pending --design $(FLOW_DESIGN) \
	        --wiring tests/cases/route_open.wiring.rpt --timing tests/cases/route_open.rpt \
	        > $(FLOW_OUT)/route_selftest.out 2>&1; then \
	    echo "check_route passed a bad case"; exit 1; \
	fi
	@for miss in "unrouted nets" "router violations" "setup slack" "electrical violators"; do \
	    grep -q "FAIL.*$$miss" $(FLOW_OUT)/route_selftest.out \
	        || { cat $(FLOW_OUT)/route_selftest.out; echo "check_route missed: $$miss"; exit 1; }; \
	done
	@echo "check_route refuses the bad case"
