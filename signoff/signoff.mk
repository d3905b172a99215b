# ============================================================================
# signoff.mk : own checks and the full sign-off run
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

OWN_OUT        := $(OUTLINE_BUILD)/own_checks
OWN_ROWS       := $(OWN_OUT)/rows
OWN_SELFTEST   := $(OWN_OUT)/selftest
OWN_TIMER      := openroad -no_init -no_splash -threads 4 -exit
OWN_TECH       := $(BUILD)/tech/tech.tcl
OWN_LAYOUT     := $(FLOW_OUT)/final.def
OWN_NETLIST    := $(FLOW_OUT)/final.v
OWN_SYNTH      := $(BUILD)/synth/lamphuna_maa.v
OWN_CHAINS     := $(FLOW_OUT)/scan_chains.tsv
OWN_SPEF       := $(OWN_OUT)/final.spef
OWN_REPORTS    := $(FLOW_OUT)/reports
OWN_STAGES     := placement=$(OWN_REPORTS)/3_place.rpt clock_tree=$(OWN_REPORTS)/4_cts.rpt \
                  global_route=$(OWN_REPORTS)/5_global_route.rpt
SIGNOFF_CONFIG := signoff/$(VIEW_NAME).toml
OWN_SIGNOFF    := $(OUTLINE_BUILD)/signoff/$(VIEW_NAME)
OWN_VERDICTS   := $(OWN_SIGNOFF)/report.json $(OUTLINE_BUILD)/signoff_timing/report.json \
                  $(OUTLINE_BUILD)/signoff_slack/report.json
OWN_MACROS     := fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46
OWN_NO_BUDGET  := clk tick_clk rst_n tick_rst_n scan_en test_mode
OWN_SETTINGS   := flow/lamphuna_maa/setup.tcl flow/lamphuna_maa/clock.tcl flow/lamphuna_maa/route.tcl
OWN_CELLS      := $(OWN_OUT)/cells
OWN_MODELS     := $(OWN_CELLS)/*.v rtl/models/*.sv
OWN_BENCH      := tb/maa_tb_pkg.sv tb/maa_tb.sv

# Each figure names the layout it came from by file and content hash.
OWN_RUN         = $(notdir $(OWN_LAYOUT)) $(shell sha256sum $(OWN_LAYOUT) 2>/dev/null | cut -c1-12)
OWN_SYNTH_RUN   = $(notdir $(OWN_SYNTH)) $(shell sha256sum $(OWN_SYNTH) 2>/dev/null | cut -c1-12)

include tools/signoff_tools.mk

# ----------------------------------------------------------------------------
# Cell models and parasitics
# ----------------------------------------------------------------------------

# The kit models RVT cells alone. LVT and SLVT copies are made by renaming,
# since each cell has the same function in the three flavours.
OWN_CELL_SOURCE = $(TECH_PLATFORM_DIR)/verilog/stdcell

$(OWN_CELLS)/models.stamp: $(BUILD)/tech/tech.mk
	@rm -rf $(OWN_CELLS) && mkdir -p $(OWN_CELLS)
	@for file in $(OWN_CELL_SOURCE)/asap7sc7p5t_*.v $(OWN_CELL_SOURCE)/empty.v; do \
	    base=$$(basename $$file .v); \
	    cp $$file $(OWN_CELLS)/$$base.v; \
	    for flavour in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(OWN_CELLS)/$${base}_$$flavour.v; \
	    done; \
	done
	@touch $@

# The SRAM views that sign-off reads carry no power of their own, so that
# the drop analysis takes each macro at the specification's figure alone.
MACRO_VIEWS := $(foreach macro,$(OWN_MACROS),$(BUILD)/macros/$(macro).lib)

$(BUILD)/macros/%.lib: scripts/macro_power_views.py $(BUILD)/tech/tech.mk
	$(PYTHON) scripts/macro_power_views.py $(filter %/$*.lib,$(TECH_MACRO_LIBS)) --out $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# Extraction runs only on a routed layout, and again whenever it changes.
.PHONY: own-extract
own-extract:
	@test -f $(OWN_LAYOUT) || { echo "own checks: no routed layout $(OWN_LAYOUT)"; exit 1; }
	@if [ ! -f $(OWN_SPEF) ] || [ $(OWN_LAYOUT) -nt $(OWN_SPEF) ]; then \
	    mkdir -p $(OWN_OUT); \
	    OWN_TECH=$(OWN_TECH) OWN_DEF=$(OWN_LAYOUT) OWN_SPEF=$(OWN_SPEF) \
	        $(OWN_TIMER) scripts/extract.tcl > $(OWN_OUT)/extract.log 2>&1 \
	        || { tail -n 5 $(OWN_OUT)/extract.log; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: own-slvt own-slvt-synth own-gating own-power own-correlation own-drift own-clocks own-scan

own-slvt:
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/check_cells.py $(OWN_NETLIST) --check slvt --cells $(BUILD)/tech/cells.tsv \
	    --macros $(OWN_MACROS) --row $(OWN_ROWS)/slvt.row --run "$(OWN_RUN)"

own-slvt-synth:
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/check_cells.py $(OWN_SYNTH) --check slvt --key slvt_share_synthesis \
	    --cells $(BUILD)/tech/cells.tsv --macros $(OWN_MACROS) --row $(OWN_ROWS)/slvt-synth.row \
	    --run "$(OWN_SYNTH_RUN)"

own-gating:
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/check_cells.py $(OWN_NETLIST) --check gating --cells $(BUILD)/tech/cells.tsv \
	    --macros $(OWN_MACROS) --list $(OWN_OUT)/ungated_flops.txt --row $(OWN_ROWS)/gating.row \
	    --run "$(OWN_RUN)"

own-power: own-extract $(OWN_CELLS)/models.stamp
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/idle_power.py --simulator "$(OWN_SIMULATOR)" --sources $(OWN_MODELS) $(OWN_BENCH) \
	    --netlist $(OWN_NETLIST) --def $(OWN_LAYOUT) --sdc constraints/func.sdc --tech $(OWN_TECH) \
	    --timer "$(OWN_TIMER)" --parasitics $(OWN_SPEF) --period-ns $(TB_PERIOD) --out $(OWN_OUT)/power \
	    --row $(OWN_ROWS)/power.row --run "$(OWN_RUN)"

# The global-route figures are the flow's own estimate, written by its
# global-route stage for the routes that the router then followed.
own-correlation: own-extract
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/correlate_rc.py --timer "$(OWN_TIMER)" --def $(OWN_LAYOUT) --spef $(OWN_SPEF) \
	    --sdc constraints/func.sdc --tech $(OWN_TECH) --settings $(OWN_SETTINGS) \
	    --flow-routes $(OWN_REPORTS)/5_global_route.spef $(OWN_REPORTS)/5_global_route.length.txt \
	    --wire-rc $(TECH_PLATFORM_DIR)/setRC.tcl --out $(OWN_OUT)/correlation \
	    --row $(OWN_ROWS)/correlation.row --run "$(OWN_RUN)"

own-drift:
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/route_drift.py --stages $(OWN_STAGES) --signoff $(OWN_VERDICTS) \
	    --rst $(OWN_OUT)/margins.rst --row $(OWN_ROWS)/drift.row --run "$(OWN_RUN)"

own-clocks: own-extract
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/clock_checks.py --timer "$(OWN_TIMER)" --def $(OWN_LAYOUT) --tech $(OWN_TECH) \
	    --mode func constraints/func.sdc --mode shift constraints/shift.sdc --parasitics $(OWN_SPEF) \
	    --exclude $(OWN_NO_BUDGET) --out $(OWN_OUT)/clocks \
	    --row-skew $(OWN_ROWS)/clocks-skew.row --row-slew $(OWN_ROWS)/clocks-slew.row --run "$(OWN_RUN)"

# The flops that stay off the chains are those the flow keeps plain, and
# the spare flops, whose clock is tied low.
OWN_SCAN_KEEP = $(shell sed -n 's/^set scan_keep *{\(.*\)}.*/\1/p' flow/lamphuna_maa/setup.tcl) \
                $(shell sed -n 's/^set spare_prefix *\([a-z_]*\).*/\1/p' flow/lamphuna_maa/setup.tcl)_*

own-scan: $(OWN_CELLS)/models.stamp
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/scan_shift.py --simulator "$(OWN_SIMULATOR)" --sources $(OWN_MODELS) \
	    --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --count 17 --keep $(foreach pattern,$(OWN_SCAN_KEEP),'$(pattern)') \
	    --out $(OWN_OUT)/scan --row $(OWN_ROWS)/scan.row --run "$(notdir $(OWN_NETLIST)), $(OWN_RUN)"

# Targets of release 1.3 that the sign-off command does not measure: repair
# cells and shift-path hold buffers (repair-cell breakdown), and
# standard-cell power at full load with the workload at the grade's period,
# which is release 1.0's 42.2 mW scaled to 1.5 GHz (own power check). Idle
# power is held as a share by own-power, and leakage is reported with no
# ceiling of its own. The check reads the reports that own-power leaves.
RECOVERY_TARGETS := --max-repair-cells 12000 --max-shift-hold 500 --max-full-mw 45.2
RECOVERY_RECORDS  = $(foreach stage,$(BUFFER_STAGES),$(firstword $(subst =, ,$(stage)))=$(OWN_REPORTS)/$(lastword $(subst =, ,$(stage))).repairs.tsv)

.PHONY: own-recovery
own-recovery:
	@mkdir -p $(OWN_ROWS)
	$(PYTHON) scripts/check_recovery.py $(OWN_NETLIST) --repairs $(RECOVERY_RECORDS) --cells $(BUILD)/tech/cells.tsv \
	    --liberty $(TYPICAL_LIB_FILES) --power $(OWN_OUT)/power $(RECOVERY_TARGETS) --rows $(OWN_ROWS) \
	    --run "$(OWN_RUN)"

# Power by group is a measurement, not a verdict, so it stays off the check
# list. It reads the activity that own-power leaves, and each input can be
# set on the command line to measure another layout.
POWER_LAYOUT   := $(OWN_LAYOUT)
POWER_NETLIST  := $(OWN_NETLIST)
POWER_SPEF     := $(OWN_SPEF)
POWER_ACTIVITY := $(OWN_OUT)/power
POWER_REPAIRS  := $(OWN_REPORTS)
POWER_RUN       = $(notdir $(POWER_LAYOUT)) $(shell sha256sum $(POWER_LAYOUT) 2>/dev/null | cut -c1-12)
POWER_RECORDS   = $(foreach stage,$(BUFFER_STAGES),$(firstword $(subst =, ,$(stage)))=$(POWER_REPAIRS)/$(lastword $(subst =, ,$(stage))).repairs.tsv)

.PHONY: power-groups power-groups-selftest
power-groups:
	$(PYTHON) scripts/power_groups.py --def $(POWER_LAYOUT) --netlist $(POWER_NETLIST) --parasitics $(POWER_SPEF) \
	    --activity $(POWER_ACTIVITY) --repairs $(POWER_RECORDS) --cells $(BUILD)/tech/cells.tsv \
	    --sdc constraints/func.sdc --tech $(OWN_TECH) --timer "$(OWN_TIMER)" --out $(OWN_OUT)/power_groups \
	    --text $(OWN_OUT)/power_groups.txt --tsv $(OWN_OUT)/power_groups.tsv --run "$(POWER_RUN)"

# A small layout with made-up instance power must pass, and each bad case
# must fail on its own fault. In the case without idle activity the layout
# stands in for the parasitics, which are never read.
POWER_CASE = --def tests/cases/power_groups_small.def --netlist tests/cases/power_groups_small.v \
    --cells $(BUILD)/tech/cells.tsv

power-groups-selftest:
	@rm -rf $(OWN_SELFTEST)/power_groups* && mkdir -p $(OWN_SELFTEST)/power_groups_good
	@for run in workload idle; do \
	    cp tests/cases/power_groups_$$run.power.rpt $(OWN_SELFTEST)/power_groups_good/$$run.power.rpt; \
	    cp tests/cases/power_groups_$$run.instances.tsv $(OWN_SELFTEST)/power_groups_good/$$run.instances.tsv; \
	done
	$(PYTHON) scripts/power_groups.py $(POWER_CASE) --reports --repairs place=tests/cases/power_groups_small.repairs.tsv \
	    --out $(OWN_SELFTEST)/power_groups_good > $(OWN_SELFTEST)/power_groups_good.out 2>&1 \
	    || { cat $(OWN_SELFTEST)/power_groups_good.out; echo "power_groups failed its good case"; exit 1; }
	@mkdir -p $(OWN_SELFTEST)/power_groups_activity
	@cp tests/cases/power_groups_workload.saif $(OWN_SELFTEST)/power_groups_activity/workload.saif
	$(call own_refuses,power_groups_idle,$(PYTHON) scripts/power_groups.py $(POWER_CASE) \
	    --repairs place=tests/cases/power_groups_small.repairs.tsv --parasitics tests/cases/power_groups_small.def \
	    --activity $(OWN_SELFTEST)/power_groups_activity --sdc constraints/func.sdc --tech $(OWN_TECH) \
	    --timer "$(OWN_TIMER)" --out $(OWN_SELFTEST)/power_groups_idle,no idle activity)
	@cp -r $(OWN_SELFTEST)/power_groups_good $(OWN_SELFTEST)/power_groups_truncated
	@cp tests/cases/power_groups_truncated.power.rpt $(OWN_SELFTEST)/power_groups_truncated/idle.power.rpt
	$(call own_refuses,power_groups_truncated,$(PYTHON) scripts/power_groups.py $(POWER_CASE) --reports \
	    --repairs place=tests/cases/power_groups_small.repairs.tsv --out $(OWN_SELFTEST)/power_groups_truncated,cannot parse)
	$(call own_refuses,power_groups_unknown,$(PYTHON) scripts/power_groups.py $(POWER_CASE) --reports \
	    --repairs place=tests/cases/power_groups_unknown.repairs.tsv --out $(OWN_SELFTEST)/power_groups_good,cannot be classified)
	@cp -r $(OWN_SELFTEST)/power_groups_good $(OWN_SELFTEST)/power_groups_sum
	@cp tests/cases/power_groups_disagree.power.rpt $(OWN_SELFTEST)/power_groups_sum/workload.power.rpt
	$(call own_refuses,power_groups_sum,$(PYTHON) scripts/power_groups.py $(POWER_CASE) --reports \
	    --repairs place=tests/cases/power_groups_small.repairs.tsv --out $(OWN_SELFTEST)/power_groups_sum,totals disagree)
	@echo "power_groups refuses every bad case"

# ----------------------------------------------------------------------------
# All checks and their table
# ----------------------------------------------------------------------------

OWN_CHECKS := slvt slvt-synth gating power recovery correlation drift clocks four-state scan
OWN_EXPECT := slvt=slvt_share slvt-synth=slvt_share_synthesis gating=gated_flops power=idle_power_pct \
              recovery-cells=repair_cells recovery-shift=shift_hold_buffers recovery-leakage=cell_leakage_uw \
              recovery-full=full_load_power_mw recovery-idle=idle_power_mw \
              correlation=capacitance_error_pct drift=route_wns_drift_ps clocks-skew=port_register_skew_ps \
              clocks-slew=clock_tree_slew_ps four-state=four_state_reset scan=scan_shift

# Every check runs, whatever the one before it gave, and the table shows a
# check that stopped short of a figure as failed.
.PHONY: own-checks
own-checks:
	@rm -rf $(OWN_ROWS) && mkdir -p $(OWN_ROWS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(OWN_OUT)/$$check.log 2>&1; then \
	        echo "own-$$check: pass"; else echo "own-$$check: FAIL, see $(OWN_OUT)/$$check.log"; status=1; fi; \
	done; \
	echo; \
	$(PYTHON) scripts/own_summary.py --rows $(OWN_ROWS) --expect $(OWN_EXPECT) \
	    --out $(OWN_OUT)/summary.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test on bad cases
# ----------------------------------------------------------------------------

# Runs a check on its bad case, which must fail with the given text.
define own_refuses
	@mkdir -p $(OWN_SELFTEST)
	@if $(2) > $(OWN_SELFTEST)/$(1).out 2>&1; then \
	    cat $(OWN_SELFTEST)/$(1).out; echo "$(1) passed a bad case"; exit 1; fi
	@grep -q "$(3)" $(OWN_SELFTEST)/$(1).out \
	    || { cat $(OWN_SELFTEST)/$(1).out; echo "$(1) failed, but not on \"$(3)\""; exit 1; }
	@echo "$(1) refuses its bad case"
endef

.PHONY: own-checks-selftest
own-checks-selftest: $(OWN_CELLS)/models.stamp own-four-state-selftest
	$(call own_refuses,cells_missing,$(PYTHON) scripts/check_cells.py $(OWN_SELFTEST)/none.v --check slvt,no netlist)
	$(call own_refuses,slvt,$(PYTHON) scripts/check_cells.py tests/cases/own_cells_bad.v --check slvt,slvt_share: FAIL)
	$(call own_refuses,gating,$(PYTHON) scripts/check_cells.py tests/cases/own_cells_bad.v --check gating,gated_flops: FAIL)
	@rm -rf $(OWN_SELFTEST)/power && mkdir -p $(OWN_SELFTEST)/power
	@cp tests/cases/own_power_workload.rpt $(OWN_SELFTEST)/power/workload.power.rpt
	@cp tests/cases/own_power_idle.rpt $(OWN_SELFTEST)/power/idle.power.rpt
	@cp tests/cases/own_power.annotation.rpt $(OWN_SELFTEST)/power/workload.annotation.rpt
	@cp tests/cases/own_power.annotation.rpt $(OWN_SELFTEST)/power/idle.annotation.rpt
	@cp tests/cases/own_power_activity.tsv $(OWN_SELFTEST)/power/activity.tsv
	$(call own_refuses,power,$(PYTHON) scripts/idle_power.py --reports --out $(OWN_SELFTEST)/power,idle_power_pct 40.0%)
	$(call own_refuses,power_missing,$(PYTHON) scripts/idle_power.py --out $(OWN_SELFTEST)/power_none,are needed)
	$(call own_refuses,recovery,$(PYTHON) scripts/check_recovery.py tests/cases/power_groups_small.v \
	    --repairs place=tests/cases/power_groups_small.repairs.tsv --cells $(BUILD)/tech/cells.tsv \
	    --liberty $(TYPICAL_LIB_FILES) --power $(OWN_SELFTEST)/power $(RECOVERY_TARGETS) --max-repair-cells 1,repair_cells 3)
	@grep -q "full_load_power_mw 4.500 mW, workload at 0.667 ns, limit <= 45.2 mW: pass" $(OWN_SELFTEST)/recovery.out \
	    || { cat $(OWN_SELFTEST)/recovery.out; echo "check_recovery misread the power reports"; exit 1; }
	@rm -rf $(OWN_SELFTEST)/correlation && mkdir -p $(OWN_SELFTEST)/correlation
	@cp tests/cases/own_rc_placement.spef $(OWN_SELFTEST)/correlation/placement.spef
	@cp tests/cases/own_rc_global_route.spef $(OWN_SELFTEST)/correlation/global_route.spef
	@cp tests/cases/own_rc_wire_length.txt $(OWN_SELFTEST)/correlation/routed_length.txt
	@cp tests/cases/own_rc_wire_length.txt $(OWN_SELFTEST)/correlation/global_length.txt
	$(call own_refuses,correlation,$(PYTHON) scripts/correlate_rc.py --reuse --min-nets 1 \
	    --spef tests/cases/own_rc_extracted.spef --out $(OWN_SELFTEST)/correlation,global route estimate on M2 is -30.0%)
	$(call own_refuses,extract_missing,OWN_TECH=$(OWN_TECH) OWN_DEF=$(OWN_SELFTEST)/none.def \
	    OWN_SPEF=$(OWN_SELFTEST)/none.spef $(OWN_TIMER) scripts/extract.tcl,no file)
	$(call own_refuses,drift,$(PYTHON) scripts/route_drift.py --stages placement=tests/cases/own_drift_place.rpt \
	    clock_tree=tests/cases/own_drift_cts.rpt global_route=tests/cases/own_drift_route.rpt \
	    --signoff tests/cases/own_drift_signoff.json,global route WNS is 65.0 ps from sign-off)
	$(call own_refuses,clocks,$(PYTHON) scripts/clock_checks.py --timer "$(OWN_TIMER)" \
	    --def tests/cases/own_clock_skew.v --top own_clock_skew --mode func tests/cases/own_clock_skew.sdc \
	    --tech $(OWN_TECH) --parasitics none --corners slow --out $(OWN_SELFTEST)/clocks,port registers of clk at slow)
	@grep -q "clock-tree pins over 5.0 ps" $(OWN_SELFTEST)/clocks.out \
	    || { echo "clock_checks missed the clock-path slew limit"; exit 1; }
	$(call own_refuses,clocks_slew,$(PYTHON) scripts/clock_checks.py --timer "$(OWN_TIMER)" \
	    --def tests/cases/own_clock_slew.v --top own_clock_slew --mode func tests/cases/own_clock_slew.sdc \
	    --mode shift tests/cases/own_clock_slew_open.sdc --tech $(OWN_TECH) --parasitics none --corners slow \
	    --out $(OWN_SELFTEST)/clocks_slew,clock-tree pins over 80.0 ps in func at slow)
	@grep -q "worst macro_buffer/Y" $(OWN_SELFTEST)/clocks_slew.out \
	    || { echo "clock_checks missed the macro buffer's slew"; exit 1; }
	@grep -q "own_clock_slew_open.sdc sets no set_max_transition -clock_path" $(OWN_SELFTEST)/clocks_slew.out \
	    || { echo "clock_checks passed a mode without a clock-path limit"; exit 1; }
	$(call own_refuses,scan,$(PYTHON) scripts/scan_shift.py --simulator "$(OWN_SIMULATOR)" \
	    --sources $(OWN_CELLS)/asap7sc7p5t_*.v --netlist tests/cases/own_scan_broken.v \
	    --top own_scan_broken --chains tests/cases/own_scan_broken.tsv --count 2 --margin 16 \
	    --keep '*sync*stage1*' --out $(OWN_SELFTEST)/scan,chain 1 gave)
	@grep -q "1 flops on no chain, such as loose" $(OWN_SELFTEST)/scan.out \
	    || { echo "scan_shift missed the flop on no chain"; exit 1; }
	@if grep -q "chain 0 gave" $(OWN_SELFTEST)/scan.out; then \
	    echo "scan_shift failed the chain through the scan mux"; exit 1; fi
	@echo "every own check refuses its bad case"

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Builds every stage to GDS through the flow's own targets, then runs the
# sign-off command in full and the own checks on the layout, for each
# outline in its own build folder. Only a SIGNOFF PASS counts, so an open
# item on the pending list fails this target too. The own checks follow the
# run, since the drift check reads its report. Synthesis and the macro views
# are shared and built first. The layouts and their views are then built
# two at a time (LAYOUT_JOBS), since each router keeps its own thread count
# of 8, and the sign-off runs and own checks follow side by side
# (SIGNOFF_JOBS). Each outline writes its logs to its own folder and takes
# the netlist as synthesis left it, so that none rewrites its stamp.
SIGNOFF_OUTLINES := compact landscape portrait
LAYOUT_JOBS      ?= 2
SIGNOFF_JOBS     ?= 3

.PHONY: signoff signoff-outline signoff-layout
signoff:
	$(MAKE) --no-print-directory synth macro-views
	@status=0; \
	$(MAKE) --no-print-directory -j $(LAYOUT_JOBS) $(addprefix signoff-layout-,$(SIGNOFF_OUTLINES)) || status=1; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-outline-,$(SIGNOFF_OUTLINES)) || status=1; \
	for outline in $(SIGNOFF_OUTLINES); do \
	    echo "== $$outline"; cat $(BUILD)/layout_$$outline.log $(BUILD)/signoff_$$outline.log; \
	done; \
	exit $$status

signoff-layout-%:
	@$(MAKE) --no-print-directory SYNTH_KEEP=1 OUTLINE=$* signoff-layout > $(BUILD)/layout_$*.log 2>&1

signoff-outline-%:
	@$(MAKE) --no-print-directory SYNTH_KEEP=1 OUTLINE=$* signoff-outline > $(BUILD)/signoff_$*.log 2>&1

signoff-layout:
	$(MAKE) --no-print-directory finish macro-views views

signoff-outline:
	$(MAKE) --no-print-directory finish macro-views views
	@mkdir -p $(OWN_OUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(OWN_SIGNOFF) > $(OWN_OUT)/signoff.log 2>&1 \
	    || status=1; \
	tail -n 1 $(OWN_OUT)/signoff.log; \
	tail -n 1 $(OWN_OUT)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory own-checks > $(OWN_OUT)/own_checks.log 2>&1 || status=1; \
	cat $(OWN_OUT)/own_checks.log; \
	exit $$status
