# ============================================================================
# model.mk : model checking and reference model targets
# ============================================================================

MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 4
RUMUR          := rumur --threads $(MODEL_THREADS) --colour off
MODEL_CC       := cc -std=c11 -O2 -mcx16

# Bank pipeline sizes: rows, branches, sequences, operations and inputs
# held, open queue entries
BANK_SIZES      := same_row two_rows two_by_two relief
same_row_SIZE   := 1 2 2 3 1
two_rows_SIZE   := 2 1 2 3 2
two_by_two_SIZE := 2 2 1 2 1
relief_SIZE     := 2 1 1 4 2

.PHONY: model model-context model-bank model-reference

model: model-reference model-context model-bank

# Cases of release 1.1 that cases.lst leaves out, since release 1.0 fails them
MODEL_RELEASE_CASES := tests/cases/pause_retry_exhausted.case

model-reference:
	python3 model/maa_model.py --self-test
	python3 model/run_cases.py
	python3 model/run_cases.py $(MODEL_RELEASE_CASES)

model-context: $(MODEL_BUILD)/context
	$(MODEL_BUILD)/context > $(MODEL_BUILD)/context.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/context.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/context.log
	grep -E "^\s+[0-9]+ states," $(MODEL_BUILD)/context.log

model-bank: $(foreach size,$(BANK_SIZES),$(MODEL_BUILD)/bank_$(size))
	for size in $(BANK_SIZES); do \
	  $(MODEL_BUILD)/bank_$$size > $(MODEL_BUILD)/bank_$$size.log 2>&1 \
	    || { tail -n 80 $(MODEL_BUILD)/bank_$$size.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/bank_$$size.log || exit 1; \
	  echo "bank_pipeline $$size: $$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/bank_$$size.log)"; \
	done

$(MODEL_BUILD)/context: model/context.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) model/context.m --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread

# Each size is the model with its size constants replaced.
$(MODEL_BUILD)/bank_%: model/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	set -- $($*_SIZE); sed -e "s/^  ROW_COUNT  *: .*/  ROW_COUNT        : $$1;/" \
	    -e "s/^  BRANCH_COUNT  *: .*/  BRANCH_COUNT     : $$2;/" \
	    -e "s/^  SEQUENCE_COUNT  *: .*/  SEQUENCE_COUNT   : $$3;/" \
	    -e "s/^  WORK_LIMIT  *: .*/  WORK_LIMIT       : $$4;/" \
	    -e "s/^  OPEN_DEPTH  *: .*/  OPEN_DEPTH       : $$5;/" \
	    model/bank_pipeline.m > $@.m
	$(RUMUR) $@.m --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread
