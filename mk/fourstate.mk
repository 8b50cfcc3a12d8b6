# four-state reset simulation on Icarus, with FOURSTATE_PATCHES applied to a copy of the RTL

FOURSTATE_PATCHES ?=
FOURSTATE_DIR ?= build/fourstate

.PHONY: fourstate
fourstate:
	FOURSTATE_DIR=$(FOURSTATE_DIR) scripts/fourstate_reset.sh $(FOURSTATE_PATCHES)
