#!/bin/bash
# Worst paths from input ports in one session of the crosstalk bound, for
# the run records: the reference register of the input budgets and the
# paths in full, with the clock paths expanded. Not a check; it judges
# nothing, and fails only where the session cannot load.
#
#   checks/crosstalk_path.sh LEVEL MODE CORNER READING DELAY 'PORTS' OUT
#
# LEVEL top or flat, MODE func, mbist or shift, CORNER slow or fast, READING
# signoff or bound, DELAY min or max, PORTS one or more input ports. Reads the
# own netlists under XP_BUILD (default build) and the parasitics in
# XP_TOP_PARASITICS and XP_TILE_PARASITICS (SS.spef and FF.spef); flat,
# XP_FLAT_SPEF names the joined SPEF that 'make crosstalk' wrote
# (build/owncheck/crosstalk/inputs/flat_FF.spef or flat_SS.spef).
set -eo pipefail
[ $# = 7 ] || { echo "usage: $0 LEVEL MODE CORNER READING DELAY 'PORTS' OUT"; exit 2; }
level=$1 mode=$2 corner=$3 reading=$4 delay=$5 ports=$6 out=$7
build=${XP_BUILD:-build}
tag=$([ "$corner" = slow ] && echo SS || echo FF)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export XT_TOP=minotaur_dg XT_TILE=minotaur_tile XT_TILE_COUNT=8 \
    XT_TOP_NETLIST=$build/owncheck/minotaur_dg.v XT_TILE_NETLIST=$build/owncheck/minotaur_tile.v \
    XT_VT="RVT LVT SLVT" XT_MACROS="fakeram_256x128 fakeram_256x64" XT_LATE_FACTOR=2 XT_EARLY_FACTOR=0 \
    XT_PULSES_ONLY=0 XT_LEVEL=$level XT_MODE=$mode XT_CORNER=$corner XT_READING=$reading \
    XT_SDC=constraints/minotaur_dg.$mode.sdc XT_TILE_LIB=$build/tile/minotaur_tile_$tag.lib \
    XT_TOP_SPEF=${XP_TOP_PARASITICS:-$build/signoff/minotaur_dg/parasitics}/$tag.spef \
    XT_TILE_SPEF=${XP_TILE_PARASITICS:-$build/signoff/minotaur_tile/parasitics}/$tag.spef \
    XT_FLAT_SPEF=${XP_FLAT_SPEF:-} XT_PATH_FROM="$ports" XT_PATH_DELAY=$delay
sta -no_init -no_splash -exit -threads 2 checks/crosstalk.tcl > $out 2>&1 || { tail -n 20 $out; exit 1; }
grep -q "^reference " $out || { echo "FAIL $out: no reference line"; exit 1; }
