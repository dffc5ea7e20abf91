# Tool command lines and thread counts

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS ?= 6
PNR_THREADS ?= 6
EQUIV_THREADS ?= 4

# $(SYNTH_TCL) SCRIPT runs a synthesis script; tools/synth.tcl reads SYNTH_* from the environment
SYNTH_TCL = gatesyn

# $(PNR_TCL) SCRIPT runs an OpenROAD script in batch
PNR_TCL = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# Layout scripts source $(PNR_HOOKS) for what goes beyond OpenROAD's commands
PNR_HOOKS = tools/pnr_hooks.tcl

# $(EQUIV_RUN) runs an equivalence job described by EQUIV_* in the environment
EQUIV_RUN = tools/equiv.sh

# Open tools
OPENROAD_GUI = openroad -no_init -no_splash -exit
PYTHON ?= python3

TOOL_VERSIONS = { gatesyn --version; laypnr -version; eqcheck --version; poppy --version; } 2>&1

export PLATFORM_DIR SYNTH_THREADS PNR_THREADS EQUIV_THREADS PNR_HOOKS

# $(SYNTH_SUMMARY) LOG prints the synthesis log's one-line size and timing estimate
SYNTH_SUMMARY = grep -h "FLOW-040"

# The four tools must be installed; CI checks this before anything else runs
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
