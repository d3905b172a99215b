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

# One word a run, plusargs joined by commas. The sign-off bench takes twelve
# runs at most, so the scanner pause runs inside test=timeout and the
# interval writes and ID inside test=config (test=pause and test=revision
# run them alone).
TB_RUNS      := test=workload test=latency test=idle test=resets test=backpressure \
                test=timeout test=errors test=config test=pipeline test=directed \
                test=random,seed=1 test=random,seed=2

# Random start of every flip-flop and memory, as the netlist runs get
TB_RANDOM_START_RUNS := test=resets,seed=3

# The clamped TIMEOUT at its full length, scanner steps held past the
# sweep's slack, and a scanner pause longer than the time range, too long
# for the sign-off runs
TB_LONG_RUNS := test=timeout,long_timeout test=overrun,watchdog_ns=4000000 test=pause,long_pause

# An ACK offered in the relief slot as its own open is written. The ports
# show the same words either way, so only the bank probe judges the order.
TB_RELIEF_CASE := tests/cases/relief_record_before_open.case

# R20 in the directed case format, so that the model plays it too. Its pause
# passes the time range, so it runs with the long runs.
TB_PAUSE_CASE := tests/cases/pause_retry_exhausted.case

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
	run_one relief_case +test=directed +case=$(TB_RELIEF_CASE) +relief_expected; \
	printf "%-28s %-5s %6d ms, bank probe order\n" relief_case $$verdict $$milliseconds; \
	run_one pause_case +test=directed +case=$(TB_PAUSE_CASE); \
	printf "%-28s %-5s %6d ms, full length\n" pause_case $$verdict $$milliseconds; \
	printf "sign-off runs: %d ms together; %d run(s) failed\n" $$total $$failed; \
	grep -h "^FIGURE" $(TB_BUILD)/*.log | sort -u; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Relief slot mutant
# ----------------------------------------------------------------------------
# The relief case is played against a copy of the RTL whose compare of the
# offered update with the open written in the same cycle is stuck at 0. The
# target fails unless the probe's order check fails that run.
RELIEF_MUTANT     := $(BUILD)/relief_mutant
RELIEF_MUTANT_RTL := $(RELIEF_MUTANT)/rtl

.PHONY: sim-relief-mutant
sim-relief-mutant:
	@rm -rf $(RELIEF_MUTANT)
	@mkdir -p $(RELIEF_MUTANT)
	@cp -r rtl $(RELIEF_MUTANT_RTL)
	@sed -i 's/(open_valid \&\& open_row == update_row)/(open_valid \&\& 1'"'"'b0)/' $(RELIEF_MUTANT_RTL)/maa_bank.sv
	@diff rtl/maa_bank.sv $(RELIEF_MUTANT_RTL)/maa_bank.sv | grep '^>' | tee $(RELIEF_MUTANT)/change.txt
	@test $$(wc -l < $(RELIEF_MUTANT)/change.txt) -eq 1 || { echo "relief mutant: change not applied once"; exit 1; }
	@sed 's|^rtl/|$(RELIEF_MUTANT_RTL)/|' rtl/files.f > $(RELIEF_MUTANT)/files.f
	@$(MAKE) --no-print-directory sim-build TB_BUILD=$(RELIEF_MUTANT)/tb TB_RTL_LISTS=$(RELIEF_MUTANT)/files.f \
	    TB_MODELS="$(patsubst rtl/%,$(RELIEF_MUTANT_RTL)/%,$(TB_MODELS))"
	@$(RELIEF_MUTANT)/tb/obj/V$(TB_TOP) +test=directed +case=$(TB_RELIEF_CASE) \
	    +verilator+error+limit+1000 +period_ns=$(TB_PERIOD) \
	    > $(RELIEF_MUTANT)/run.log 2>&1; \
	grep -m 1 "in the relief slot as its open is written" $(RELIEF_MUTANT)/run.log; \
	if [ "$$(grep -v '^- ' $(RELIEF_MUTANT)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "relief mutant: run passed, not caught"; exit 1; fi; \
	if ! grep -q "in the relief slot as its open is written" $(RELIEF_MUTANT)/run.log; then \
	    echo "relief mutant: run failed without the probe's order check"; exit 1; fi; \
	echo "relief mutant: caught by the bank probe"

include tools/sim_tools.mk
