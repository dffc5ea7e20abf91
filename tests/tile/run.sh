#!/bin/sh
# Builds and runs the tile unit test for DATA_REGS 1, 2 and 3.
# Usage: tests/tile/run.sh [build folder] (default build/tile-rtl/unit)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tile-rtl/unit}
jobs=${JOBS:-4}
passed=0
failed=0

for regs in 1 2 3; do
  dir=$out/regs$regs
  mkdir -p "$dir"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -GDATA_REGS=$regs --top-module tile_tb -Mdir "$dir" -o tile_tb \
    "$root"/rtl/lib/mdg_clock_gate.sv "$root"/rtl/tile/*.sv \
    "$root"/models/ICGx1_ASAP7_75t_R.sv "$root"/tests/tile/tile_tb.sv > "$dir/build.log" 2>&1 \
    || { echo "build for DATA_REGS=$regs failed, see $dir/build.log"; failed=$((failed + 1)); continue; }
  if "$dir/tile_tb" | tee "$dir/run.log" | grep -q '^PASS$'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v '^PASS$' "$dir/run.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
