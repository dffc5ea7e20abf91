#!/bin/sh
# Lint and smoke test of minotaur_dg; "run.sh lint" stops after the lint
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top-rtl/smoke}
jobs=${JOBS:-4}

# STUB_DIR, if set, stands in for the units that it holds (stubs are never committed)
units=""
for name in mdg_axi_slave mdg_regfile mdg_tap mdg_mbist; do
  if [ -n "${STUB_DIR:-}" ] && [ -f "$STUB_DIR/$name.sv" ]; then
    units="$units $STUB_DIR/$name.sv"
  elif [ -f "$root/rtl/top/$name.sv" ]; then
    units="$units $root/rtl/top/$name.sv"
  else
    echo "missing $name.sv" >&2
    exit 1
  fi
done

if [ -n "${STUB_DIR:-}" ] && [ -f "$STUB_DIR/minotaur_tile.sv" ]; then
  tiles="$STUB_DIR/minotaur_tile.sv"
else
  tiles=$(ls "$root"/rtl/tile/*.sv 2>/dev/null || true)
  if [ -z "$tiles" ]; then
    echo "missing rtl/tile" >&2
    exit 1
  fi
fi

top="$root/rtl/top"
design="$root/rtl/lib/mdg_clock_gate.sv $root/rtl/lib/mdg_reset_sync.sv
  $root/rtl/lib/mdg_sram_256x128.sv $root/rtl/lib/mdg_sram_256x64.sv $root/rtl/lib/mdg_sync.sv
  $top/minotaur_dg.sv $top/mdg_scrambler.sv $top/mdg_table_reader.sv
  $top/mdg_spine.sv $top/mdg_spine_branch.sv $top/mdg_tile_gates.sv $units $tiles"
models="$root/models/ICGx1_ASAP7_75t_R.sv $root/models/fakeram_256x128.sv $root/models/fakeram_256x64.sv"
mkdir -p "$build"

# Lint
# Findings in the other units are listed, and only the datapath files must be clean.
verilator --lint-only -Wall --top-module minotaur_dg "$root/tests/top/lint.vlt" \
  $models $design > "$build/lint.log" 2>&1 || true
if grep '^%Error' "$build/lint.log" | grep -vq '^%Error: Exiting due to'; then
  grep '^%Error' "$build/lint.log" >&2
  exit 1
fi
own='/rtl/top/(minotaur_dg|mdg_scrambler|mdg_table_reader|mdg_spine|mdg_spine_branch|mdg_tile_gates)\.sv:'
grep '^%Warning' "$build/lint.log" | grep -Ev "$own" | grep -v "/models/" || true
if grep '^%' "$build/lint.log" | grep -Eq "$own"; then
  grep '^%' "$build/lint.log" | grep -E "$own" >&2
  echo "lint: findings in the datapath files" >&2
  exit 1
fi
echo "lint: datapath files clean"
if [ "${1:-}" = "lint" ]; then
  exit 0
fi

# Smoke test
verilator --binary --timing --no-skip-identical -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top --Mdir "$build" -o tb_top \
  $models $design "$root/tests/top/tb_top.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log" >&2
  exit 1
}

"$build/tb_top" | tee "$build/run.log"
grep -q "^1 passed, 0 failed$" "$build/run.log"
