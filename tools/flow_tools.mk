# ============================================================================
# flow_tools.mk : layout tool command line
# ============================================================================

# ----------------------------------------------------------------------------
# Layout tool
# ----------------------------------------------------------------------------

LAYOUT_TOOL     := laypnr
LAYOUT_VERSION  := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -n 1)

# The tool takes OpenROAD's command line. The session ends after the stage
# script, whose output is the stage's log.
LAYOUT_RUN       = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Setup endpoints by unit and cause
# ----------------------------------------------------------------------------

# The worst late path of every end under 120 ps at each period, from a
# stage's database as it stands, judged at the first period. A routed
# layout of another build is read with its parasitics: ENDPOINT_INPUT=DB
# ENDPOINT_SPEF=SPEF.
ENDPOINT_STAGE   ?= 5_global_route
ENDPOINT_INPUT   ?= $(FLOW_OUT)/$(ENDPOINT_STAGE).odb
ENDPOINT_SPEF    ?=
ENDPOINT_PERIODS ?= $(CORE_PERIOD_PS) 714
ENDPOINT_OUT     ?= $(FLOW_OUT)/reports/endpoints
ENDPOINT_TABLES   = $(foreach period,$(ENDPOINT_PERIODS),$(ENDPOINT_OUT)_$(period).tsv)

.PHONY: endpoint-table
endpoint-table: tools/failing_paths.tcl scripts/endpoint_table.py
	@test -f $(ENDPOINT_INPUT) || { echo "endpoint-table: no database $(ENDPOINT_INPUT)"; exit 1; }
	@mkdir -p $(dir $(ENDPOINT_OUT))
	@for period in $(ENDPOINT_PERIODS); do \
	    CORE_PERIOD_PS=$$period FLOW_INPUT=$(ENDPOINT_INPUT) FLOW_STAGE=endpoints PATHS_SPEF=$(ENDPOINT_SPEF) \
	        PATHS_SLACK_MAX=120 PATHS_OUT=$(ENDPOINT_OUT)_$$period.tsv \
	        $(LAYOUT_TOOL) -no_init -no_splash -threads 4 -exit tools/failing_paths.tcl \
	        > $(ENDPOINT_OUT)_$$period.log 2>&1 || { tail -n 20 $(ENDPOINT_OUT)_$$period.log; exit 1; }; \
	done
	$(PYTHON) scripts/endpoint_table.py $(foreach period,$(ENDPOINT_PERIODS),--table $(period)=$(ENDPOINT_OUT)_$(period).tsv) \
	    --run "$(notdir $(ENDPOINT_INPUT)) $$(sha256sum $(ENDPOINT_INPUT) | cut -c1-12)" | tee $(ENDPOINT_OUT).txt
