# ============================================================================
# signoff_tools.mk : simulator command lines of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Gate-level simulator
# ----------------------------------------------------------------------------

# The netlist runs from X with the kit's cell models. Their timing checks are
# switched off, since the netlist carries no delays.
OWN_SIMULATOR := poppy sim -nospecify --seed 1 --threads 4

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------

# The four-state runs are the testbench's own, in sim_tools.mk. A line of the
# bench that reports an unknown control output counts against the figure.
OWN_UNKNOWN_TEXT := control output unknown after reset

# Each outline's own checks simulate in their own folder, so that both can
# run side by side.
OWN_POPPY_BUILD = $(OWN_OUT)/poppy

.PHONY: own-four-state own-four-state-selftest
own-four-state:
	@mkdir -p $(OWN_OUT)/rows
	@if $(MAKE) --no-print-directory sim-four-state POPPY_BUILD=$(OWN_POPPY_BUILD); then verdict=pass; \
	else verdict=FAIL; fi; \
	unknown=$$(cat $(OWN_POPPY_BUILD)/four_state.log $(OWN_POPPY_BUILD)/random_start.log 2>/dev/null \
	    | grep -c "$(OWN_UNKNOWN_TEXT)"); \
	printf "four_state_reset\t%s unknown after reset\t0, bench passes\t%s\t%s\n" \
	    "$$unknown" "$$verdict" "RTL, four-state and random start" > $(OWN_OUT)/rows/four-state.row; \
	echo "four_state_reset: $$unknown unknown control outputs after reset: $$verdict"; \
	test $$verdict = pass

# The case takes the reset off reply_valid in a copy of the RTL.
OWN_FOUR_STATE_CASE := $(OWN_SELFTEST)/four_state

own-four-state-selftest:
	@rm -rf $(OWN_FOUR_STATE_CASE) && mkdir -p $(OWN_FOUR_STATE_CASE)
	@cp -r rtl $(OWN_FOUR_STATE_CASE)/rtl
	@patch -s -d $(OWN_FOUR_STATE_CASE) -p1 < tests/cases/own_reply_valid_unreset.patch
	@sed -e 's|^rtl/|$(OWN_FOUR_STATE_CASE)/rtl/|' rtl/files.f > $(OWN_FOUR_STATE_CASE)/files.f
	@if $(MAKE) --no-print-directory sim-four-state POPPY_BUILD=$(OWN_FOUR_STATE_CASE) \
	        POPPY_SOURCES="$(patsubst rtl/files.f,$(OWN_FOUR_STATE_CASE)/files.f,$(POPPY_SOURCES))" \
	        > $(OWN_FOUR_STATE_CASE)/make.log 2>&1; then \
	    echo "four-state check passed a bad case"; exit 1; \
	fi
	@grep -q "$(OWN_UNKNOWN_TEXT)" $(OWN_FOUR_STATE_CASE)/four_state.log \
	    || { tail -n 20 $(OWN_FOUR_STATE_CASE)/make.log; echo "four-state check missed the unknown reply_valid"; exit 1; }
	@echo "four-state check refuses the bad case"
