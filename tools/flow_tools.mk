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
