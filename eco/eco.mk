# ============================================================================
# eco.mk : release 1.1 metal-only ECO rules
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/source
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_LAYOUT   := $(ECO_DIR)/flow
ECO_HANDOFF  := $(ECO_DIR)/handoff
ECO_OWN_OUT  := $(ECO_DIR)/own_checks
ECO_SIGNOFF  := $(BUILD)/signoff/lamphuna_maa-eco
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch

# The bench, the model and synthesis each read their files from the copy's
# root, so the copy holds everything they open.
ECO_COPIED   := rtl model tb constraints tests/cases design.json tools/synth.tcl tools/sim_tools.mk

include tools/eco_tools.mk

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

.PHONY: eco-source eco-source-inputs
eco-source: $(ECO_DIR)/design.json

# The hash is rewritten only when the content of a copied file or a patch
# changes, so that a touched file costs no new copy and no new synthesis.
$(ECO_DIR)/source.sha256: eco-source-inputs
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco-source: no patch $$patch"; exit 1; }; done
	@find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $@.new
	@sha256sum $(ECO_PATCHES) scripts/eco_design.py >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-source: inputs changed"; fi

# Every patch must apply without fuzz, so that a patch made against other
# sources fails here instead of landing somewhere near. A patch may change
# the RTL, the model and the testbench, and add cases for the copy's own
# runs. Sign-off plays the directed cases from the project's tests/cases, so
# a case that both revisions play must pass on both as committed.
$(ECO_DIR)/design.json $(ECO_DIR)/rtl.f &: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE).partial && mkdir -p $(ECO_SOURCE).partial
	tar -cf - --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE).partial
	@for patch in $(ECO_PATCHES); do \
	    echo "$$patch: $$(head -n 1 $$patch)"; \
	    patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCE).partial < $$patch \
	        > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	    for file in $$(sed -n 's/^patching file //p' $(ECO_DIR)/patch.log); do \
	        case $$file in \
	            rtl/*|model/*|tb/*|tests/cases/*) echo "    $$file" ;; \
	            *) echo "eco-source: $$patch changes $$file, outside rtl/, model/, tb/ and tests/cases/"; exit 1 ;; \
	        esac; \
	    done; \
	done
	@rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).partial $(ECO_SOURCE)
	sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^[[:space:]]*|$(ECO_SOURCE)/|' $(ECO_SOURCE)/rtl/files.f \
	    > $(ECO_DIR)/rtl.f
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json --root $(ECO_SOURCE) --out $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Model and testbench on the patched copy
# ----------------------------------------------------------------------------

ECO_SIM_BUILD := $(ECO_DIR)/sim

# The testbench's own make file runs inside the copy, so that every run it
# lists, patched runs included, plays the patched RTL and cases.
.PHONY: eco-sim eco-model
eco-sim: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/tb.mk SHELL=$(SHELL) \
	    BUILD=$(abspath $(ECO_SIM_BUILD)) sim sim-four-state

eco-model: $(ECO_DIR)/design.json
	python3 $(ECO_SOURCE)/model/maa_model.py --self-test
	python3 $(ECO_SOURCE)/model/run_cases.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The view rules of the release run on the ECO layout in a make of their own,
# so that no stage rule of release 1.0 is asked for a file of the ECO.
ECO_VIEW_FLAGS := VIEW_SOURCE=$(ECO_LAYOUT) VIEW_DIR=$(ECO_HANDOFF) VIEW_COMMITTED=eco/views \
                  VIEW_GENERATOR="make eco-views"

.PHONY: eco-views eco-views-commit
eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_FLAGS)

eco-views-commit:
	$(MAKE) --no-print-directory views-commit $(ECO_VIEW_FLAGS)

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

# Signal metal and its cuts. V7 and above belong to the supply straps, and
# V0 to the cells, so a change there is a new base or strap mask.
ECO_MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
ECO_MASK_TECH    = $(TECH_PLATFORM_DIR)/KLayout/asap7.lyt
ECO_MASK_PYTHON := $(or $(PYTHON_EXE),python3)
ECO_MASK_CASE   := tests/cases/masks_base_layer.tsv

.PHONY: eco-masks eco-masks-selftest
eco-masks: $(FLOW_OUT)/final.gds $(ECO_LAYOUT)/final.gds scripts/compare_masks.py
	@mkdir -p $(ECO_DIR)
	$(ECO_MASK_PYTHON) scripts/compare_masks.py $(FLOW_OUT)/final.gds $(ECO_LAYOUT)/final.gds \
	    --tech $(ECO_MASK_TECH) --layers $(ECO_MASK_LAYERS) --out $(ECO_DIR)/masks.tsv

# The case changes M2 and M4 wires, which pass, and an Active shape, a V0
# cut, an M8 strap and one cell placement, each of which must fail.
ECO_MASK_MISSES := "11/0 Active" "18/0 V0" "80/0 M8" "2/0 fin"

eco-masks-selftest: scripts/compare_masks.py $(ECO_MASK_CASE)
	@rm -rf $(ECO_DIR)/masks_selftest && mkdir -p $(ECO_DIR)/masks_selftest
	@if $(ECO_MASK_PYTHON) scripts/compare_masks.py --case $(ECO_MASK_CASE) --tech $(ECO_MASK_TECH) \
	        --layers $(ECO_MASK_LAYERS) --out $(ECO_DIR)/masks_selftest/masks.tsv \
	        > $(ECO_DIR)/masks_selftest/run.out 2>&1; then \
	    cat $(ECO_DIR)/masks_selftest/run.out; echo "compare_masks passed a changed base layer"; exit 1; \
	fi
	@for miss in $(ECO_MASK_MISSES); do \
	    grep -q "^FAIL.*$$miss" $(ECO_DIR)/masks_selftest/run.out \
	        || { cat $(ECO_DIR)/masks_selftest/run.out; echo "compare_masks missed: $$miss"; exit 1; }; \
	done
	@for layer in "20/0 M2" "40/0 M4"; do \
	    grep -q "^changed .*$$layer" $(ECO_DIR)/masks_selftest/run.out \
	        || { cat $(ECO_DIR)/masks_selftest/run.out; echo "compare_masks did not pass $$layer"; exit 1; }; \
	done
	@echo "compare_masks refuses the changed base layers"

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

# The ECO adds no stage before routing and moves no flop, so the drift and
# correlation checks read the placement, clock-tree and global-route reports
# of release 1.0, and the scan check its chains. The power and four-state
# checks simulate the patched bench and RTL.
ECO_OWN_FLAGS := OWN_OUT=$(ECO_OWN_OUT) OWN_LAYOUT=$(ECO_LAYOUT)/final.def OWN_NETLIST=$(ECO_LAYOUT)/final.v \
    OWN_SYNTH=$(ECO_SYNTH)/lamphuna_maa.v OWN_SIGNOFF=$(ECO_SIGNOFF) OWN_VERDICTS=$(ECO_SIGNOFF)/report.json \
    OWN_REPORTS=$(FLOW_OUT)/reports OWN_CHAINS=$(FLOW_OUT)/scan_chains.tsv \
    OWN_BENCH="$(ECO_SOURCE)/tb/maa_tb_pkg.sv $(ECO_SOURCE)/tb/maa_tb.sv" \
    OWN_MODELS="$(ECO_OWN_OUT)/cells/*.v $(ECO_SOURCE)/rtl/models/*.sv" $(ECO_FOUR_STATE_FLAGS)

.PHONY: eco-own-checks
eco-own-checks: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_OWN_OUT)
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_FLAGS)

# ----------------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------------

# Cells by unit of the ECO layout, drawn as make placement-image draws the
# release, into the picture that the README shows.
ECO_IMAGE ?= doc/units.png

.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/final.def
	$(UNIT_IMAGE_PYTHON) scripts/draw_layout.py --def $(ECO_LAYOUT)/final.def \
	    --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
	    --title "$(FLOW_DESIGN) release 1.1 ECO, commit $(UNIT_IMAGE_COMMIT)" --width 1800 \
	    --out $(ECO_DIR)/units.png > $(ECO_DIR)/units.log 2>&1 || { tail -n 20 $(ECO_DIR)/units.log; exit 1; }
	@grep -E '^draw_layout:' $(ECO_DIR)/units.log
	$(IMAGE_SCALE) $(ECO_DIR)/units.png -resize 1200x -colors 64 -define png:exclude-chunk=date,tIME \
	    -set comment "Generated by make eco-image from the release 1.1 ECO layout" $(ECO_IMAGE)
