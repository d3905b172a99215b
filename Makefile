# ============================================================================
# Makefile : Lamphuna-MAA build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8

.PHONY: all
all: place

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
