# ============================================================================
# sim_tools.mk : four-state simulation of the testbench
# ============================================================================

POPPY         ?= poppy
POPPY_BUILD   := $(BUILD)/tb/poppy
POPPY_SOURCES := -f rtl/files.f $(if $(wildcard rtl/models.f),-f rtl/models.f,rtl/models/*.sv tb/models/icg_model.sv) \
                 tb/maa_tb_pkg.sv tb/maa_tb.sv

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
# The first run starts every flip-flop and memory unknown, the second from a
# random two-state value. The bench fails on any unknown ready or valid once
# rst_n has risen, and poppy exits 1 on any failed assertion.
.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(POPPY_BUILD)
	@status=0; \
	$(POPPY) sim $(POPPY_SOURCES) --top maa_tb --seed 1 --threads 4 +test=smoke +period_ns=0.714 \
	    > $(POPPY_BUILD)/four_state.log 2>&1 || status=1; \
	grep -E "ERROR|BENCH" $(POPPY_BUILD)/four_state.log | sort | uniq -c; \
	test "$$(tail -n 1 $(POPPY_BUILD)/four_state.log)" = "BENCH PASS" || status=1; \
	$(POPPY) sim $(POPPY_SOURCES) --top maa_tb --seed 2 --threads 4 --two-state=random:5 \
	    --two-state-module lamphuna_maa +test=smoke +period_ns=0.714 \
	    > $(POPPY_BUILD)/random_start.log 2>&1 || status=1; \
	grep -E "ERROR|BENCH" $(POPPY_BUILD)/random_start.log | sort | uniq -c; \
	test "$$(tail -n 1 $(POPPY_BUILD)/random_start.log)" = "BENCH PASS" || status=1; \
	test $$status -eq 0
