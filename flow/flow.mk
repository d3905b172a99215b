# ============================================================================
# flow.mk : layout stages from floorplan to hand-off views
# ============================================================================

include tools/flow_tools.mk

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

FLOW_DESIGN   := lamphuna_maa
FLOW_OUT      := $(OUTLINE_BUILD)/flow
FLOW_BLOCK    := flow/$(FLOW_DESIGN)
FLOW_NETLIST  := $(BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC      := constraints/func.sdc
FLOW_TECH     := $(BUILD)/tech/tech.tcl
FLOW_OUTLINE  := $(if $(filter landscape,$(OUTLINE)),,$(FLOW_BLOCK)/$(OUTLINE).tcl)
FLOW_COMMON   := flow/lib/load.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_OUTLINE)
FLOW_IMAGE    := doc/layout.png
FLOW_CLOCK    := $(FLOW_BLOCK)/clock.tcl
FLOW_ROUTE    := $(FLOW_BLOCK)/route.tcl
FLOW_ECO      := $(FLOW_BLOCK)/eco.tcl
FLOW_VIEWS    := $(OUTLINE_BUILD)/views
IMAGE_TOOL    := openroad
IMAGE_SCALE   := convert

# Units that get a region in place of the block's own choice, or none
UNIT_REGIONS  ?=
# A trial may report global route overflow and go on (report); a build
# stops on it (stop)
ROUTE_OVERFLOW ?= stop

export FLOW_DESIGN FLOW_OUT FLOW_BLOCK FLOW_SDC FLOW_TECH FLOW_VIEWS UNIT_REGIONS ROUTE_OVERFLOW

-include $(BUILD)/tech/tech.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs, the tool's version and the
# core period, and is rewritten only when that changes, so that a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(LAYOUT_VERSION)"; echo "core period $(CORE_PERIOD_PS) ps"; \
	   echo "unit regions $(UNIT_REGIONS)"; $(if $(filter report,$(ROUTE_OVERFLOW)),echo "overflow reported";) } \
	 | sha256sum > $@.new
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
	    flow/lib/floorplan.tcl flow/lib/scan.tcl $(FLOW_BLOCK)/floorplan.tcl $(VIEW_COMMITTED)/$(FLOW_DESIGN).lef)

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.sum
	$(call run_stage,1_floorplan,$(FLOW_NETLIST),floorplan)

$(FLOW_OUT)/2_pdn.sum: $(FLOW_OUT)/1_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/1_floorplan.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/pdn.tcl)

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/2_pdn.sum
	$(call run_stage,2_pdn,$(FLOW_OUT)/1_floorplan.odb,pdn)

$(FLOW_OUT)/3_place.sum: $(FLOW_OUT)/2_pdn.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/2_pdn.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    flow/lib/place.tcl flow/lib/units.tcl $(FLOW_BLOCK)/units.tcl flow/lib/scan_chains.tcl flow/lib/scan_links.tcl flow/lib/ties.tcl flow/lib/spares.tcl $(FLOW_BLOCK)/spares.tcl \
	    flow/lib/report.tcl)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.sum
	$(call run_stage,3_place,$(FLOW_OUT)/2_pdn.odb,place)

$(FLOW_OUT)/4_cts.sum: $(FLOW_OUT)/3_place.odb FORCE
	$(call content_stamp,$(FLOW_OUT)/3_place.def $(FLOW_TECH) $(FLOW_SDC) $(FLOW_COMMON) \
	    $(FLOW_CLOCK) flow/lib/cts.tcl flow/lib/scan_order.tcl flow/lib/scan_links.tcl flow/lib/report.tcl)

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
	    $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_ROUTE) $(FLOW_ECO) flow/lib/eco.tcl flow/lib/threshold_recovery.tcl \
	    flow/lib/report.tcl)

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

.PHONY: floorplan pdn place cts global-route route repair finish
floorplan:    $(FLOW_OUT)/1_floorplan.odb
pdn:          $(FLOW_OUT)/2_pdn.odb
place:        $(FLOW_OUT)/3_place.odb
cts:          $(FLOW_OUT)/4_cts.odb
global-route: $(FLOW_OUT)/5_global_route.odb
route:        $(FLOW_OUT)/6_route.odb
repair:       $(FLOW_OUT)/7_eco.odb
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

# Another layout's views are built by setting its folder and an output
# folder on the command line.
VIEW_SOURCE    := $(FLOW_OUT)
VIEW_DIR       := $(OUTLINE_BUILD)/handoff
VIEW_WORK      := $(VIEW_DIR)/work
VIEW_COMMITTED := views
# The portrait's views carry its outline in their names, so that both
# outlines' views stand side by side under views/.
VIEW_NAME      := $(FLOW_DESIGN)$(if $(filter landscape,$(OUTLINE)),,_$(OUTLINE))
VIEW_MODES     := func shift
VIEW_CORNERS   := slow typical fast
VIEW_SUFFIX_slow    := ss
VIEW_SUFFIX_typical := tt
VIEW_SUFFIX_fast    := ff
VIEW_SUFFIXES  := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SUFFIX_$(corner)))
VIEW_GENERATOR := make views
VIEW_RUN        = $(LAYOUT_TOOL) -no_init -no_splash -threads 4 -exit

VIEW_LIBS      := $(foreach suffix,$(VIEW_SUFFIXES),$(VIEW_DIR)/$(VIEW_NAME)_$(suffix).lib)
VIEW_SPEFS     := $(foreach suffix,$(VIEW_SUFFIXES),$(VIEW_DIR)/$(VIEW_NAME)_$(suffix).spef)
VIEW_SDCS      := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(VIEW_NAME)_$(mode).sdc)
VIEW_ABSTRACT  := $(VIEW_DIR)/$(VIEW_NAME).lef
VIEW_PINS      := $(VIEW_DIR)/$(VIEW_NAME).pins.tsv
VIEW_COPIES    := $(VIEW_DIR)/$(VIEW_NAME).gds $(VIEW_DIR)/$(VIEW_NAME).v

# Ports whose timing the views must reproduce, two on each edge, timed in
# the functional mode alone. In shift every port register with a reset
# takes its scan input, so no path starts at a functional input.
VIEW_PROBES    := request_valid:clk request_ready:clk lane0_data[32]:clk lane3_ready:clk \
                  reply_ready:clk reply_data[45]:clk scan_in[0]:clk scan_out[16]:tick_clk
VIEW_TOLERANCE := 2

# Layers of the abstract, from the block's pin settings and the technology
# set-up. The keep-out round a pin is the spacing of M4 and M5 to a wide
# shape, 0.072 um, because the router takes an obstruction as wide. At the
# end-of-line spacing of 0.04 um a parent left 112 markers at the pins.
VIEW_PIN_HORIZONTAL = $(shell sed -n 's/^set pin_layer_horizontal *//p' $(FLOW_BLOCK)/setup.tcl)
VIEW_PIN_VERTICAL   = $(shell sed -n 's/^set pin_layer_vertical *//p' $(FLOW_BLOCK)/setup.tcl)
VIEW_PIN_CLEARANCE := 0.072

# Runs one session of the layout tool and shows the log's tail on a failure.
define view_session
	@mkdir -p $(VIEW_WORK)
	$(1) $(VIEW_RUN) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Each corner and mode is written in a session of its own, from a copy of
# the mode's SDC without the driving cell, which would count into every arc.
$(VIEW_WORK)/view_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_WORK)/%.lib $(VIEW_WORK)/%.written.sdc $(VIEW_WORK)/%.probes.tsv: $(VIEW_SOURCE)/final.odb \
        $(VIEW_SOURCE)/final.spef $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/view_$(mode).sdc) \
        flow/lib/views.tcl flow/lib/load.tcl
	$(call view_session,FLOW_STAGE=view_$* FLOW_INPUT=$(VIEW_SOURCE)/final.odb \
	    FLOW_CORNER=$(lastword $(subst _, ,$*)) FLOW_SDC=$(VIEW_WORK)/view_$(firstword $(subst _, ,$*)).sdc \
	    VIEW_SPEF=$(VIEW_SOURCE)/final.spef VIEW_LIB=$(VIEW_WORK)/$*.lib VIEW_SDC_OUT=$(VIEW_WORK)/$*.written.sdc \
	    VIEW_LIBRARY=$(VIEW_NAME)_$(VIEW_SUFFIX_$(lastword $(subst _, ,$*))) \
	    VIEW_PROBES="$(if $(filter $(firstword $(VIEW_MODES))_%,$*),$(VIEW_PROBES))" \
	    VIEW_PROBE_OUT=$(VIEW_WORK)/$*.probes.tsv,flow/lib/views.tcl,$(VIEW_WORK)/$*.log)

.PRECIOUS: $(VIEW_WORK)/%.lib $(VIEW_WORK)/%.written.sdc $(VIEW_WORK)/%.probes.tsv $(VIEW_WORK)/view_%.sdc

# The hand-off view of a corner holds every arc of both modes, each the
# worse of the two where both have it.
define view_liberty
$(VIEW_DIR)/$(VIEW_NAME)_$(VIEW_SUFFIX_$(1)).lib $(VIEW_WORK)/wrapper_$(VIEW_SUFFIX_$(1)).v &: \
        $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(mode)_$(1).lib) \
        $(VIEW_WORK)/$(firstword $(VIEW_MODES))_$(1).written.sdc scripts/view_liberty.py
	$(PYTHON) scripts/view_liberty.py $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEW_WORK)/$(mode)_$(1).lib) \
	    --derates $(VIEW_WORK)/$(firstword $(VIEW_MODES))_$(1).written.sdc --generator "$(VIEW_GENERATOR)" \
	    --out $(VIEW_DIR)/$(VIEW_NAME)_$(VIEW_SUFFIX_$(1)).lib --wrapper $(VIEW_WORK)/wrapper_$(VIEW_SUFFIX_$(1)).v
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEW_WORK)/abstract.lef: $(VIEW_SOURCE)/final.odb flow/lib/abstract_view.tcl
	$(call view_session,FLOW_INPUT=$(VIEW_SOURCE)/final.odb VIEW_RAW_LEF=$@,flow/lib/abstract_view.tcl,$(VIEW_WORK)/abstract.log)

# Signal layers and their cuts are closed over the whole block but for a
# keep-out around each pin, and the supply layers are left to the chip grid.
$(VIEW_ABSTRACT) $(VIEW_PINS) &: $(VIEW_WORK)/abstract.lef scripts/view_lef.py $(FLOW_BLOCK)/setup.tcl flow/flow.mk
	$(PYTHON) scripts/view_lef.py $< --tech-lef $(TECH_LEF) \
	    --edge-layer west=$(VIEW_PIN_HORIZONTAL) east=$(VIEW_PIN_HORIZONTAL) \
	    south=$(VIEW_PIN_VERTICAL) north=$(VIEW_PIN_VERTICAL) \
	    --closed-top $(MAX_ROUTING_LAYER) --supply-layers $(SUPPLY_TOP_LAYERS) \
	    --clearance $(VIEW_PIN_CLEARANCE) --generator "$(VIEW_GENERATOR)" --out $(VIEW_ABSTRACT) --pins $(VIEW_PINS)

# ----------------------------------------------------------------------------
# Constraints, layout, netlist and parasitics
# ----------------------------------------------------------------------------

# Port delays keep their budgets, counted from the mean clock arrival, and
# constraints on inner cells stay behind in the block.
$(VIEW_DIR)/$(VIEW_NAME)_%.sdc: $(VIEW_WORK)/%_slow.written.sdc constraints/%.sdc $(VIEW_PINS) scripts/view_sdc.py
	$(PYTHON) scripts/view_sdc.py $< --mode $* --source constraints/$*.sdc --pins $(VIEW_PINS) \
	    --generator "$(VIEW_GENERATOR)" --out $@

$(VIEW_DIR)/$(VIEW_NAME).%: $(VIEW_SOURCE)/final.%
	@mkdir -p $(@D)
	cp -f $< $@

# The kit's extraction rules hold one process corner, so each corner gets
# the same parasitics.
$(VIEW_DIR)/$(VIEW_NAME)_%.spef: $(VIEW_SOURCE)/final.spef
	@mkdir -p $(@D)
	cp -f $< $@

# The views are built only when they give the block's own port timing and
# a parent routes clean to every pin.
.PHONY: views
views: $(VIEW_LIBS) $(VIEW_ABSTRACT) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_SPEFS) views-boundary views-compare \
       views-route views-macro-paths
	@ls -l $(VIEW_DIR)

# The chip is floorplanned and routed to the committed abstract, so a new
# layout keeps its outline, pins and pin order exactly. Only the title line,
# which names the make target, may differ.
.PHONY: views-boundary
views-boundary: $(VIEW_ABSTRACT)
	@test -f $(VIEW_COMMITTED)/$(VIEW_NAME).lef || { echo "views-boundary: no committed abstract"; exit 1; }
	@if ! diff <(tail -n +2 $(VIEW_COMMITTED)/$(VIEW_NAME).lef) <(tail -n +2 $(VIEW_ABSTRACT)) \
	        > $(VIEW_WORK)/boundary.diff; then \
	    head -n 20 $(VIEW_WORK)/boundary.diff; \
	    echo "views-boundary: $(VIEW_ABSTRACT) differs from $(VIEW_COMMITTED)/$(VIEW_NAME).lef"; exit 1; fi
	@echo "views-boundary: abstract equals $(VIEW_COMMITTED)/$(VIEW_NAME).lef"

# The LEF and Liberty views under views/ are refreshed from the last build.
.PHONY: views-commit
views-commit: views
	@mkdir -p $(VIEW_COMMITTED)
	cp -f $(VIEW_ABSTRACT) $(VIEW_LIBS) $(VIEW_COMMITTED)/

# ----------------------------------------------------------------------------
# Views against the block
# ----------------------------------------------------------------------------

# Each Liberty view is timed at the probe ports in a session of its own and
# must give the block's own setup, hold and output delays.
$(VIEW_WORK)/check_%.tsv: $(VIEW_DIR)/$(VIEW_NAME)_%.lib $(VIEW_DIR)/$(VIEW_NAME)_func.sdc flow/lib/view_check.tcl
	$(call view_session,VIEW_LIB=$< VIEW_WRAPPER=$(VIEW_WORK)/wrapper_$*.v VIEW_WRAPPER_TOP=$(FLOW_DESIGN)_wrapper \
	    VIEW_SDC=$(VIEW_DIR)/$(VIEW_NAME)_func.sdc VIEW_PROBES="$(VIEW_PROBES)" VIEW_PROBE_OUT=$@,\
	    flow/lib/view_check.tcl,$(VIEW_WORK)/check_$*.log)

VIEW_COMPARE_INPUTS := $(foreach corner,$(VIEW_CORNERS),--corner $(VIEW_SUFFIX_$(corner)) \
    $(VIEW_WORK)/$(firstword $(VIEW_MODES))_$(corner).probes.tsv $(VIEW_WORK)/check_$(VIEW_SUFFIX_$(corner)).tsv)

.PHONY: views-compare
views-compare: $(filter %.tsv,$(VIEW_COMPARE_INPUTS)) $(VIEW_PINS) scripts/view_compare.py
	$(PYTHON) scripts/view_compare.py $(VIEW_COMPARE_INPUTS) --pins $(VIEW_PINS) \
	    --tolerance $(VIEW_TOLERANCE) --out $(VIEW_DIR)/compare.tsv

# A parent with nothing but the block is routed from its edges to every pin
# of the abstract, and must leave no router marker.
VIEW_ROUTE_ENV = VIEW_TECH_LEF=$(TECH_LEF) VIEW_SITE_LEF=$(firstword $(TECH_CELL_LEFS)) \
    VIEW_TRACKS=$(TECH_PLATFORM_DIR)/openRoad/make_tracks.tcl \
    VIEW_SIGNAL_LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
    VIEW_PIN_HORIZONTAL=$(VIEW_PIN_HORIZONTAL) VIEW_PIN_VERTICAL=$(VIEW_PIN_VERTICAL)

.PHONY: views-route
views-route: $(VIEW_ABSTRACT) $(VIEW_DIR)/$(VIEW_NAME)_ss.lib flow/lib/view_route.tcl
	$(call view_session,$(VIEW_ROUTE_ENV) VIEW_LEF=$(VIEW_ABSTRACT) VIEW_LIB=$(VIEW_DIR)/$(VIEW_NAME)_ss.lib \
	    VIEW_WRAPPER=$(VIEW_WORK)/wrapper_ss.v VIEW_WRAPPER_TOP=$(FLOW_DESIGN)_wrapper VIEW_CELL=$(FLOW_DESIGN) \
	    VIEW_DRC=$(VIEW_WORK)/route.drc.rpt,flow/lib/view_route.tcl,$(VIEW_WORK)/route.log)
	@grep '^view_route:' $(VIEW_WORK)/route.log

# The timer leaves the derate out of the views' output arcs, which is
# scaled in again for cells. A port path that starts or ends at a macro
# would take the macro's own derate, so no such path may exist.
VIEW_MACRO_ENV = FLOW_TECH=$(FLOW_TECH) VIEW_NETLIST=$(VIEW_SOURCE)/final.v VIEW_TOP=$(FLOW_DESIGN)

.PHONY: views-macro-paths
views-macro-paths: $(VIEW_SOURCE)/final.v flow/lib/view_macro_paths.tcl
	@mkdir -p $(VIEW_WORK)
	@for mode in $(VIEW_MODES); do \
	    $(VIEW_MACRO_ENV) VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc \
	        VIEW_REPORT=$(VIEW_DIR)/macro_paths_$$mode.txt $(VIEW_RUN) flow/lib/view_macro_paths.tcl \
	        > $(VIEW_WORK)/macro_paths_$$mode.log 2>&1 || { tail -n 20 $(VIEW_WORK)/macro_paths_$$mode.log; exit 1; }; \
	    grep '^view_macro_paths:' $(VIEW_WORK)/macro_paths_$$mode.log; \
	done

# ----------------------------------------------------------------------------
# Self-test on bad cases
# ----------------------------------------------------------------------------

# Runs a view script on its bad case, which must fail with the given text.
define view_refuses
	@mkdir -p $(VIEW_WORK)
	@if $(2) > $(VIEW_WORK)/selftest_$(1).out 2>&1; then \
	    cat $(VIEW_WORK)/selftest_$(1).out; echo "$(1) passed a bad case"; exit 1; fi
	@grep -q "$(3)" $(VIEW_WORK)/selftest_$(1).out \
	    || { cat $(VIEW_WORK)/selftest_$(1).out; echo "$(1) failed, but not on \"$(3)\""; exit 1; }
	@echo "$(1) refuses its bad case"
endef

# The abstract case has a pin inside the outline and one on the wrong layer,
# the constraints case a port without a budget, the probe case an output
# delay 5 ps shorter in the view than in the block, and the routing case
# obstructions 0.04 um from each pin, and the macro case a port read
# straight from a macro.
.PHONY: views-selftest
views-selftest:
	$(call view_refuses,view_lef,$(PYTHON) scripts/view_lef.py tests/cases/view_abstract_bad.lef \
	    --tech-lef $(TECH_LEF) --edge-layer west=M4 east=M4 south=M5 north=M5 --closed-top M7 \
	    --supply-layers M8 M9 --clearance 0.04 --generator test --out $(VIEW_WORK)/selftest.lef \
	    --pins $(VIEW_WORK)/selftest.pins.tsv,pin data_in touches 0 edges)
	@grep -q "pin data_out on M5 at the east edge" $(VIEW_WORK)/selftest_view_lef.out \
	    || { echo "view_lef missed the pin layer"; exit 1; }
	$(call view_refuses,view_sdc,$(PYTHON) scripts/view_sdc.py tests/cases/view_constraints_bad.sdc --mode func \
	    --source tests/cases/view_constraints_bad.sdc --pins tests/cases/view_pins.tsv --generator test \
	    --out $(VIEW_WORK)/selftest.sdc,port data_out has no max delay)
	$(call view_refuses,view_compare,$(PYTHON) scripts/view_compare.py \
	    --corner ss tests/cases/view_probes_block.tsv tests/cases/view_probes_view.tsv \
	    --pins tests/cases/view_pins.tsv --tolerance 2 --out $(VIEW_WORK)/selftest_compare.tsv,data_out max_delay)
	$(call view_refuses,view_route,$(VIEW_ROUTE_ENV) VIEW_LEF=tests/cases/view_route_tight.lef \
	    VIEW_LIB=tests/cases/view_route_tight.lib VIEW_WRAPPER=tests/cases/view_route_tight.v \
	    VIEW_WRAPPER_TOP=view_route_tight VIEW_CELL=view_case VIEW_DRC=$(VIEW_WORK)/selftest_route.drc.rpt \
	    $(VIEW_RUN) flow/lib/view_route.tcl,does not route clean)
	$(call view_refuses,view_macro_paths,FLOW_TECH=$(FLOW_TECH) VIEW_NETLIST=tests/cases/view_macro_port.v \
	    VIEW_TOP=view_macro_port VIEW_MODE=func VIEW_SDC=tests/cases/view_macro_port.sdc \
	    VIEW_REPORT=$(VIEW_WORK)/selftest_macro_paths.txt $(VIEW_RUN) flow/lib/view_macro_paths.tcl,\
	    port path at a macro: queue/rdata_out)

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
    --settings $(FLOW_BLOCK)/setup.tcl --tech $(FLOW_TECH) \
    --pin-order $(VIEW_COMMITTED)/$(FLOW_DESIGN).lef

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(FLOW_OUT)/3_place.odb
	$(FLOORPLAN_CHECK) $(if $(FLOW_OUTLINE),--settings $(FLOW_OUTLINE)) \
	    --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/3_place.def \
	    --chains $(FLOW_OUT)/scan_chains_placed.tsv

# The first case has a lane pin on the north edge. The second has a set 0
# macro unmirrored, the sets of bank 1 swapped, bank 3's set 1 off the east
# edge, the reply queue at the west end, a request pin beside the north band,
# a cell in a keep-out and spares in one corner alone. The check must refuse
# both on each fault.
FLOORPLAN_FIELD_CASE := tests/cases/floorplan_macro_field.def
FLOORPLAN_FIELD_MISSES := \
    "nack_memory.macro is N, expected FN for set 0" \
    "sets are not in order of bank and set from west to east" \
    "from the east core edge" \
    "channel between sets (3, 0) and (3, 1)" \
    "reply queue reply_arbiter.queue.macro is not north of the field near the middle" \
    "pin request_valid at .* is not beside the south band" \
    "inside the keep-out of" \
    "in the north band is .* um from the nearest spare"

# The portrait case has bank 3 shifted west off bank 1, the reply queue off
# the north core edge, two lane pins swapped, a set 1 macro mirrored and a
# cell in the queue's south keep-out.
FLOORPLAN_PORTRAIT_CASE := tests/cases/floorplan_portrait_bad.def
FLOORPLAN_PORTRAIT_MISSES := \
    "bank 3 is not directly above bank 1" \
    "north tier stands .* from the east core edge" \
    "reply queue reply_arbiter.queue.macro stands .* um from the north core edge" \
    "is number 36 from the west end of the south edge" \
    "nack_memory.macro is FN, expected N for set 1" \
    "inside the keep-out of .*reply_arbiter.queue.macro"

# The compact case is the compact floorplan with both sets of each bank in
# the landscape's order, whose context data macros face each other.
FLOORPLAN_COMPACT_CASE := tests/cases/floorplan_compact_bad.def
FLOORPLAN_COMPACT_MISSES := \
    "bank 0 set 1 is not stacked context, NACK, pending from south to north" \
    "channel between sets (0, 0) and (0, 1) is 16.* um, under 18.32 um" \
    "row piece of 12.31 um at x 21.11 y 92.88, under the 14.0 um" \
    "16 under 14.0 um, 0 without a tap"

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
	@if $(FLOORPLAN_CHECK) --settings $(FLOW_BLOCK)/portrait.tcl --floorplan $(FLOORPLAN_PORTRAIT_CASE) \
	        --placed $(FLOORPLAN_PORTRAIT_CASE) > $(FLOW_OUT)/floorplan_portrait_selftest.out 2>&1; then \
	    echo "check_floorplan passed a bad portrait"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_PORTRAIT_MISSES); do \
	    grep -q -- "$$miss" $(FLOW_OUT)/floorplan_portrait_selftest.out \
	        || { cat $(FLOW_OUT)/floorplan_portrait_selftest.out; echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@if $(FLOORPLAN_CHECK) --settings $(FLOW_BLOCK)/compact.tcl --floorplan $(FLOORPLAN_COMPACT_CASE) \
	        --placed $(FLOORPLAN_COMPACT_CASE) > $(FLOW_OUT)/floorplan_compact_selftest.out 2>&1; then \
	    echo "check_floorplan passed a bad compact"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_COMPACT_MISSES); do \
	    grep -q -- "$$miss" $(FLOW_OUT)/floorplan_compact_selftest.out \
	        || { cat $(FLOW_OUT)/floorplan_compact_selftest.out; echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan refuses the four bad cases"

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Usage by gcell and layer, estimated from the route guides of a stage's
# database (the global route unless CONGESTION_INPUT names another)
CONGESTION_INPUT ?= $(FLOW_OUT)/5_global_route.odb
CONGESTION_OUT   ?= $(FLOW_OUT)/reports/congestion
CONGESTION_TITLE ?= $(FLOW_DESIGN) $(OUTLINE) $(basename $(notdir $(CONGESTION_INPUT)))

.PHONY: congestion-map
congestion-map: scripts/congestion_map.py flow/lib/guides.tcl
	@test -f $(CONGESTION_INPUT) || { echo "congestion-map: no database $(CONGESTION_INPUT)"; exit 1; }
	@mkdir -p $(dir $(CONGESTION_OUT))
	FLOW_INPUT=$(CONGESTION_INPUT) GUIDES_OUT=$(CONGESTION_OUT).guide GUIDES_DEF=$(CONGESTION_OUT).def \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads 4 -exit flow/lib/guides.tcl > $(CONGESTION_OUT).log 2>&1 \
	    || { tail -n 20 $(CONGESTION_OUT).log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --guides $(CONGESTION_OUT).guide --def $(CONGESTION_OUT).def \
	    --lef $(TECH_LEF) --title "$(CONGESTION_TITLE)" --out $(CONGESTION_OUT).png --table $(CONGESTION_OUT).tsv

# ----------------------------------------------------------------------------
# Repair cells by cause
# ----------------------------------------------------------------------------

# Each stage records the cells that its repair steps left in. Leakage is
# read from the typical views, the corner of the power check.
BUFFER_STAGES := place=3_place cts=4_cts global_route=5_global_route eco=7_eco

.PHONY: buffer-causes
buffer-causes: $(FLOW_OUT)/final.v scripts/buffer_causes.py
	$(PYTHON) scripts/buffer_causes.py $(FLOW_OUT)/final.v --cells $(BUILD)/tech/cells.tsv \
	    --repairs $(foreach stage,$(BUFFER_STAGES),$(firstword $(subst =, ,$(stage)))=$(FLOW_OUT)/reports/$(lastword $(subst =, ,$(stage))).repairs.tsv) \
	    --liberty $(TYPICAL_LIB_FILES) --run "final.def $$(sha256sum $(FLOW_OUT)/final.def | cut -c1-12)" \
	    | tee $(FLOW_OUT)/reports/buffer_causes.txt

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
