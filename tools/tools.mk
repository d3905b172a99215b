# ============================================================================
# tools.mk : technology set-up, synthesis and equivalence rules
# ============================================================================

GATESYN    ?= gatesyn
PYTHON     ?= python3
TECH_DIR   := $(BUILD)/tech
SYNTH_DIR  := $(BUILD)/synth

# gatesyn gives the same netlist at any thread count; 8 is the share of the machine
SYNTH_THREADS := 8

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

.PHONY: tech
tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk $(TECH_DIR)/tech.tcl $(TECH_DIR)/cells.tsv &: scripts/tech_setup.py
	$(PYTHON) scripts/tech_setup.py --out $(TECH_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is rebuilt only when the content of an input changes, so a
# fresh checkout or a touched file costs a hash and not a synthesis run.
SYNTH_INPUTS := rtl/files.f $(shell sed -e 's|//.*||' rtl/files.f 2>/dev/null) \
                constraints/func.sdc tools/synth.tcl scripts/cell_count.py

.PHONY: synth synth-inputs
synth: $(SYNTH_DIR)/lamphuna_maa.v $(SYNTH_DIR)/cells.txt

# Makes that run side by side on one netlist (the two outlines) set
# SYNTH_KEEP=1 and take the netlist as synthesis left it, so that they never
# rewrite the stamp at the same moment.
ifeq ($(SYNTH_KEEP),1)
$(SYNTH_DIR)/inputs.sha256:
	@test -f $@ || { echo "synthesis: no stamp $@, run make synth first"; exit 1; }
else
$(SYNTH_DIR)/inputs.sha256: synth-inputs $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo "core period $(CORE_PERIOD_PS) ps"; sha256sum $(SYNTH_INPUTS) $(TECH_DIR)/tech.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi
endif

$(SYNTH_DIR)/lamphuna_maa.v: $(SYNTH_DIR)/inputs.sha256
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(TECH_DIR)/tech.tcl \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/lamphuna_maa.v $(TECH_DIR)/cells.tsv
	$(PYTHON) scripts/cell_count.py $< --cells $(TECH_DIR)/cells.tsv \
	    --macros $$(sed -n 's/^export TECH_MACROS *:= *//p' $(TECH_DIR)/tech.mk) \
	    --slvt-max $$(sed -n 's/^export SLVT_MAX_SHARE *:= *//p' $(TECH_DIR)/tech.mk) \
	    --json $(SYNTH_DIR)/cells.json > $@.new
	mv $@.new $@
	@head -17 $@

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real synthesis folder with its inputs one folder below. The
# reference takes golden_x dont_care because the arbiters' reads past an end
# are x in the RTL (SV-276).
.PHONY: synth-equiv
synth-equiv: $(SYNTH_DIR)/lamphuna_maa.v
	set -e; equiv=$$(realpath $(SYNTH_DIR))/equiv; \
	rm -rf $$equiv; mkdir -p $$equiv/in; \
	cp $< $$equiv/in/net.v; \
	cp -r $(SYNTH_DIR)/stages $$equiv/in/stages; \
	. <(sed -n 's/^export \([A-Z_]*\) *:= *\(.*\)$$/\1="\2"/p' $(TECH_DIR)/tech.mk); \
	$(GATESYN) ref --top lamphuna_maa $$(printf -- '--lib %s ' $$SLOW_LIB_FILES $$TECH_MACRO_LIBS) \
	    -o $$equiv/in/ref.v --findings $$equiv/in/ref.found $$(sed -e 's|//.*||' rtl/files.f) \
	    > $$equiv/ref.log 2>&1; \
	{ cat tools/equiv.yaml; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $$SLOW_LIB_FILES $$TECH_MACRO_LIBS | sed 's/, $$//')"; } \
	    > $$equiv/job.yaml; \
	cd $$equiv; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -1 run.log; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------

# The routed netlist has scan: the check holds scan_en at 0 and takes the
# scan outputs off both sides, since the RTL ties them low.
ROUTED_NETLIST ?= $(FLOW_OUT)/final.v

.PHONY: route-equiv
route-equiv: $(SYNTH_DIR)/lamphuna_maa.v $(ROUTED_NETLIST)
	set -e; mkdir -p $(OUTLINE_BUILD); equiv=$$(realpath $(OUTLINE_BUILD))/route_equiv; \
	rm -rf $$equiv; mkdir -p $$equiv/in; \
	$(PYTHON) tools/drop_port.py $(ROUTED_NETLIST) $$equiv/in/net.v scan_out; \
	cp -r $(SYNTH_DIR)/stages $$equiv/in/stages; \
	. <(sed -n 's/^export \([A-Z_]*\) *:= *\(.*\)$$/\1="\2"/p' $(TECH_DIR)/tech.mk); \
	$(GATESYN) ref --top lamphuna_maa $$(printf -- '--lib %s ' $$SLOW_LIB_FILES $$TECH_MACRO_LIBS) \
	    --remove-port scan_out -o $$equiv/in/ref.v --findings $$equiv/in/ref.found \
	    $$(sed -e 's|//.*||' rtl/files.f) > $$equiv/ref.log 2>&1; \
	{ cat tools/equiv.yaml; \
	  echo "constants: {scan_en: 0}"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $$SLOW_LIB_FILES $$TECH_MACRO_LIBS | sed 's/, $$//')"; } \
	    > $$equiv/job.yaml; \
	cd $$equiv; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -1 run.log; exit $$status
