# ============================================================================
# layout.mk
# Runs the layout stages in laypnr
# ============================================================================

LAYOUT_TOOL    ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -n 1)

# $(call layout_run,SCRIPT,LOG)
layout_run = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1
