# Simulator command lines

SIM_THREADS ?= 4

# Four-state simulation with X on every uninitialised bit:
#   $(SIM_FOUR_STATE) --top TOP -f FILELIST +PLUSARGS
# compiles and runs at once; a BENCH PASS line in its output is the verdict.
SIM_FOUR_STATE = poppy sim --build-threads $(SIM_THREADS) --threads 1 --seed 1

# Gate-level runs in zero delay leave out the cell models' specify paths and
# timing checks
SIM_ZERO_DELAY = -nospecify

export SIM_THREADS
