# Minotaur-DG implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build

# Content stamps
#
# A stage depends on the stamp of its inputs, which holds their hashes and the
# settings that matter. The stamp is rewritten only when that text changes, so
# a stage is redone for new content, never for a new date alone.
#   $(call input_stamp,STAMP,FILES,SETTINGS)
define input_stamp
mkdir -p $(dir $(1))
{ sha256sum $(2); echo '$(strip $(3))'; } > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))

# Synthesis
# The RTL default of DATA_REGS, which the top and sign-off use too
TILE_DATA_REGS ?= 3
SYNTH_VT ?= RVT LVT

TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/minotaur_tile.sv
SYNTH_SCRIPT_FILES = tools/synth.tcl tools/flow.mk constraints/derate.sdc

TILE_SYNTH_DIR = $(BUILD)/synth/minotaur_tile
TILE_NETLIST = $(TILE_SYNTH_DIR)/minotaur_tile.v
TILE_FUNC_SDC = constraints/minotaur_tile.func.sdc
TILE_SDC_FILES = $(wildcard constraints/minotaur_tile.*.sdc) constraints/derate.sdc

TOP_SYNTH_DIR = $(BUILD)/synth/minotaur_dg
TOP_NETLIST = $(TOP_SYNTH_DIR)/minotaur_dg.v
TOP_FUNC_SDC = constraints/minotaur_dg.func.sdc
TOP_SHIFT_SDC = constraints/minotaur_dg.shift.sdc
TOP_SDC_FILES = $(wildcard constraints/minotaur_dg.*.sdc) constraints/derate.sdc

$(TILE_SYNTH_DIR)/inputs.stamp: FORCE
	@$(call input_stamp,$@,$(TILE_RTL) $(SYNTH_SCRIPT_FILES) $(TILE_SDC_FILES),DATA_REGS=$(TILE_DATA_REGS) VT=$(SYNTH_VT))

$(TILE_NETLIST): $(TILE_SYNTH_DIR)/inputs.stamp
	SYNTH_TOP=minotaur_tile SYNTH_OUT=$(TILE_SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="" SYNTH_BLACKBOXES="" SYNTH_PARAMETERS="DATA_REGS=$(TILE_DATA_REGS)" \
	SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_FUNC_SDC) \
	$(SYNTH_TCL) tools/synth.tcl > $(TILE_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(TILE_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TILE_SYNTH_DIR)/synth.log

$(TOP_SYNTH_DIR)/inputs.stamp: FORCE
	@$(call input_stamp,$@,$(TOP_RTL) $(SYNTH_SCRIPT_FILES) $(TOP_SDC_FILES),VT=$(SYNTH_VT))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.stamp
	SYNTH_TOP=minotaur_dg SYNTH_OUT=$(TOP_SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="fakeram_256x128 fakeram_256x64" SYNTH_BLACKBOXES=minotaur_tile SYNTH_PARAMETERS="" \
	SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) \
	$(SYNTH_TCL) tools/synth.tcl > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TOP_SYNTH_DIR)/synth.log

.PHONY: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

-include $(sort $(wildcard flow/*.mk))
-include tests/sim.mk
-include checks/checks.mk
-include tests/bist_gates/bist_gates.mk
-include tests/review/review.mk
-include tests/faults/faults.mk

.PHONY: help
help:
	@echo "synth-tile synth-top               synthesis of the tile and of the top (tile as a black box)"
	@echo "tile-floorplan tile-place          the tile's layout through detailed placement"
	@echo "tile-gpl-ci tile-check tile-equiv  the tile's CI checks"
	@echo "tool-versions                      versions of the installed tools"

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
