# ============================================================================
# eco_tools.mk : synthesis and equivalence of the release 1.1 ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The copy's own synth.tcl takes the copy for its root, and runs with the
# settings of release 1.0. The netlist is the reference of the ECO proof and
# of sign-off, and is never placed.
.PHONY: eco-synth eco-synth-inputs
eco-synth: $(ECO_SYNTH)/lamphuna_maa.v $(ECO_SYNTH)/cells.txt

$(ECO_SYNTH)/inputs.sha256: eco-synth-inputs $(ECO_DIR)/design.json $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	@{ $(GATESYN) --version && sha256sum $(ECO_SOURCE)/rtl/files.f $$(cat $(ECO_DIR)/rtl.f) \
	    $(ECO_SOURCE)/constraints/func.sdc $(ECO_SOURCE)/tools/synth.tcl scripts/cell_count.py \
	    $(TECH_DIR)/tech.tcl; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO synthesis inputs changed"; fi

$(ECO_SYNTH)/lamphuna_maa.v: $(ECO_SYNTH)/inputs.sha256
	$(GATESYN) --run-record $(ECO_SYNTH)/run.json $(ECO_SOURCE)/tools/synth.tcl $(ECO_SYNTH) $(SYNTH_THREADS) \
	    $(TECH_DIR)/tech.tcl > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(ECO_SYNTH)/synth.log || true

$(ECO_SYNTH)/cells.txt: $(ECO_SYNTH)/lamphuna_maa.v $(TECH_DIR)/cells.tsv
	$(PYTHON) scripts/cell_count.py $< --cells $(TECH_DIR)/cells.tsv \
	    --macros $$(sed -n 's/^export TECH_MACROS *:= *//p' $(TECH_DIR)/tech.mk) \
	    --slvt-max $$(sed -n 's/^export SLVT_MAX_SHARE *:= *//p' $(TECH_DIR)/tech.mk) \
	    --json $(ECO_SYNTH)/cells.json > $@.new
	mv $@.new $@
	@head -17 $@

# ----------------------------------------------------------------------------
# Four-state runs of the patched copy
# ----------------------------------------------------------------------------

# Overrides of sim_tools.mk for the own four-state check of the ECO
ECO_FOUR_STATE_FLAGS := POPPY_BUILD=$(ECO_OWN_OUT)/four_state \
    POPPY_SOURCES="-f $(ECO_DIR)/rtl.f $(ECO_SOURCE)/rtl/models/*.sv $(ECO_SOURCE)/tb/models/icg_model.sv \
                   $(ECO_SOURCE)/tb/maa_tb_pkg.sv $(ECO_SOURCE)/tb/maa_tb.sv"

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist
# ----------------------------------------------------------------------------

# As for the routed netlist of release 1.0: scan_en is held at 0 and the scan
# outputs come off both sides. The reference is the patched RTL, and the
# stages of its synthesis guide the search.
ECO_NETLIST ?= $(ECO_LAYOUT)/final.v
ECO_EQUIV   ?= equiv

.PHONY: eco-equiv eco-equiv-selftest
eco-equiv: $(ECO_SYNTH)/lamphuna_maa.v $(ECO_NETLIST)
	set -e; equiv=$$(realpath $(ECO_SYNTH))/$(ECO_EQUIV); \
	rm -rf $$equiv; mkdir -p $$equiv/in; \
	$(PYTHON) tools/drop_port.py $(ECO_NETLIST) $$equiv/in/net.v scan_out; \
	cp -r $(ECO_SYNTH)/stages $$equiv/in/stages; \
	. <(sed -n 's/^export \([A-Z_]*\) *:= *\(.*\)$$/\1="\2"/p' $(TECH_DIR)/tech.mk); \
	$(GATESYN) ref --top lamphuna_maa $$(printf -- '--lib %s ' $$SLOW_LIB_FILES $$TECH_MACRO_LIBS) \
	    --remove-port scan_out -o $$equiv/in/ref.v --findings $$equiv/in/ref.found \
	    $$(cat $(ECO_DIR)/rtl.f) > $$equiv/ref.log 2>&1 || { tail -n 20 $$equiv/ref.log; exit 1; }; \
	{ cat tools/equiv.yaml; \
	  echo "constants: {scan_en: 0}"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $$SLOW_LIB_FILES $$TECH_MACRO_LIBS | sed 's/, $$//')"; } \
	    > $$equiv/job.yaml; \
	echo "eco-equiv: $(ECO_NETLIST) against $(ECO_SOURCE)"; \
	cd $$equiv; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -1 run.log; exit $$status

# Release 1.0's routed netlist has neither the scanner pause nor the new ID,
# so the same job must refuse it against the patched RTL. Since the golden
# may power up in any state, a real difference can end as no answer (exit 2)
# as well as unequal (exit 1), but the log must name the points that differ.
# The search takes about 16 minutes on 8 threads before it gives up.
ECO_EQUIV_CASE := equiv_release

eco-equiv-selftest: $(ECO_SYNTH)/lamphuna_maa.v $(FLOW_OUT)/final.v
	@if $(MAKE) --no-print-directory eco-equiv ECO_NETLIST=$(FLOW_OUT)/final.v ECO_EQUIV=$(ECO_EQUIV_CASE) \
	        > $(ECO_SYNTH)/$(ECO_EQUIV_CASE).out 2>&1; then \
	    cat $(ECO_SYNTH)/$(ECO_EQUIV_CASE).out; echo "eco-equiv passed release 1.0's netlist"; exit 1; \
	fi
	@grep -q 'Verdict: .*(exit [12])' $(ECO_SYNTH)/$(ECO_EQUIV_CASE)/run.log \
	    && grep -q 'diagnosis: points that differ' $(ECO_SYNTH)/$(ECO_EQUIV_CASE)/run.log \
	    || { tail -n 20 $(ECO_SYNTH)/$(ECO_EQUIV_CASE).out; echo "eco-equiv failed without a difference"; exit 1; }
	@grep -o -m 1 'points that differ.*' $(ECO_SYNTH)/$(ECO_EQUIV_CASE)/run.log
	@grep -o -m 1 'Verdict: [A-Z ]*(exit [0-9])' $(ECO_SYNTH)/$(ECO_EQUIV_CASE)/run.log
	@echo "eco-equiv refuses release 1.0's netlist"
