# Simulator command lines

SIM_THREADS ?= 4

# Four-state simulation with X on every uninitialised bit:
#   $(SIM_FOUR_STATE) --top TOP -f FILELIST +PLUSARGS
# compiles and runs at once; a BENCH PASS line in its output is the verdict.
SIM_FOUR_STATE = poppy sim --build-threads $(SIM_THREADS) --threads 1 --seed 1

# Gate-level runs in zero delay leave out the cell models' specify paths and
# timing checks
SIM_ZERO_DELAY = -nospecify

# Gate-level runs with SDF:
#   $(call sim_sdf,min|max,SCOPE,SDF,VIOLATIONS)
# annotates SDF at the instance SCOPE and writes every timing-check violation
# to VIOLATIONS. A violation is only reported, and the register keeps its
# value, so that the first stages of synchronizers run on.
sim_sdf = -sdf $(1):$(2)=$(3) -tchk_report $(4) +no_notifier

# $(SIM_TIMING_VERDICT) --log LOG --report VIOLATIONS --allow TEXT... checks
# that the whole netlist was annotated and that only the registers named by
# the TEXTs saw violations
SIM_TIMING_VERDICT = $(PYTHON) tools/sim_timing.py

export SIM_THREADS
