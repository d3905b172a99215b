# ============================================================================
# tb.mk : testbench build and runs
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
TB_BUILD     := $(BUILD)/tb
TB_TOP       := maa_tb
TB_FILES     := tb/maa_tb_pkg.sv tb/maa_tb.sv
TB_RTL_LISTS := rtl/files.f $(wildcard rtl/models.f)
TB_MODELS    := $(if $(wildcard rtl/models.f),,$(wildcard rtl/models/*.sv) tb/models/icg_model.sv)
TB_PERIOD    := 0.714
TB_THREADS   := 4

# Bound inside the block (macro pins and bank slot counts), so kept out of
# the sign-off runs, whose bench drives the ports alone
TB_CHECKS    := tb/maa_macro_check.sv tb/maa_bank_probe.sv

# One word a run, plusargs joined by commas
TB_RUNS      := test=workload test=latency test=idle test=resets test=backpressure \
                test=timeout test=errors test=config test=pipeline test=directed \
                test=random,seed=1 test=random,seed=2

# Random start of every flip-flop and memory, as the netlist runs get
TB_RANDOM_START_RUNS := test=resets,seed=3

# The clamped TIMEOUT at its full length, and scanner steps held past the
# sweep's slack, too long for the sign-off runs
TB_LONG_RUNS := test=timeout,long_timeout test=overrun,watchdog_ns=4000000

TB_BINARY    := $(TB_BUILD)/obj/V$(TB_TOP)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(TB_BINARY): $(TB_FILES) $(TB_CHECKS) $(TB_RTL_LISTS) $(TB_MODELS) $(shell cat $(TB_RTL_LISTS) 2>/dev/null)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj $(addprefix -f ,$(TB_RTL_LISTS)) $(TB_MODELS) $(TB_FILES) $(TB_CHECKS) \
	    > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

.PHONY: sim-build
sim-build: $(TB_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last line is BENCH PASS and no assertion failed.
# Verilator's own report lines start with a dash and are skipped.
.PHONY: sim
sim: $(TB_BINARY)
	@failed=0; total=0; \
	run_one() { \
	    log=$(TB_BUILD)/$$1.log; shift; \
	    start=$$(date +%s%N); \
	    $(TB_BINARY) "$$@" +verilator+error+limit+1000 +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then \
	        verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	}; \
	for run in $(TB_RUNS); do \
	    run_one $$run $$(echo +$$run | sed 's/,/ +/g'); \
	    total=$$((total + milliseconds)); \
	    printf "%-28s %-5s %6d ms\n" $$run $$verdict $$milliseconds; \
	done; \
	for run in $(TB_RANDOM_START_RUNS); do \
	    run_one $$run.random $$(echo +$$run | sed 's/,/ +/g') +verilator+rand+reset+2 +verilator+seed+7; \
	    printf "%-28s %-5s %6d ms, random start\n" $$run $$verdict $$milliseconds; \
	done; \
	for run in $(TB_LONG_RUNS); do \
	    run_one $$run $$(echo +$$run | sed 's/,/ +/g'); \
	    printf "%-28s %-5s %6d ms, full length\n" $$run $$verdict $$milliseconds; \
	done; \
	printf "sign-off runs: %d ms together; %d run(s) failed\n" $$total $$failed; \
	grep -h "^FIGURE" $(TB_BUILD)/*.log | sort -u; \
	test $$failed -eq 0

include tools/sim_tools.mk
