# ============================================================================
# tools.mk : technology set-up and gatesyn synthesis rules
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

$(SYNTH_DIR)/inputs.sha256: synth-inputs $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(SYNTH_INPUTS) $(TECH_DIR)/tech.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_DIR)/lamphuna_maa.v: $(SYNTH_DIR)/inputs.sha256
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/lamphuna_maa.v $(TECH_DIR)/cells.tsv
	$(PYTHON) scripts/cell_count.py $< --cells $(TECH_DIR)/cells.tsv \
	    --macros $$(sed -n 's/^export TECH_MACROS *:= *//p' $(TECH_DIR)/tech.mk) \
	    --slvt-max $$(sed -n 's/^export SLVT_MAX_SHARE *:= *//p' $(TECH_DIR)/tech.mk) \
	    --json $(SYNTH_DIR)/cells.json > $@.new
	mv $@.new $@
	@head -17 $@
