#!/usr/bin/env bash
# Unit tests of the top's control units in Verilator: run.sh [OUTPUT_DIR] [TEST...]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$repo/build/top-ctl/units}
shift || true
jobs=3
passed=0
failed=0

lib="$repo/rtl/lib/mdg_clock_gate.sv $repo/models/ICGx1_ASAP7_75t_R.sv"
srams="$repo/rtl/lib/mdg_sram_256x64.sv $repo/rtl/lib/mdg_sram_256x128.sv
       $repo/models/fakeram_256x64.sv $repo/models/fakeram_256x128.sv"

declare -A sources=(
  [tb_mdg_axi_slave]="$repo/rtl/top/mdg_axi_slave.sv $lib"
  [tb_mdg_regfile]="$repo/rtl/top/mdg_axi_slave.sv $repo/rtl/top/mdg_regfile.sv $lib"
  [tb_mdg_tap]="$repo/rtl/top/mdg_tap.sv"
  [tb_mdg_mbist]="$repo/rtl/top/mdg_mbist.sv $srams"
)

# One line a run: test name, then plusargs
runs=(
  "tb_mdg_axi_slave"
  "tb_mdg_regfile"
  "tb_mdg_tap"
  "tb_mdg_mbist +expect_fail=0"
  "tb_mdg_mbist +stuck_sram=u_map0 +stuck_row=0 +stuck_bit=0 +stuck_value=1 +expect_fail=1"
  "tb_mdg_mbist +stuck_sram=u_map1 +stuck_row=200 +stuck_bit=127 +stuck_value=0 +expect_fail=2"
  "tb_mdg_mbist +stuck_sram=u_optable +stuck_row=255 +stuck_bit=63 +stuck_value=1 +expect_fail=4"
  "tb_mdg_mbist +stuck_sram=u_map +stuck_row=17 +stuck_bit=64 +stuck_value=0 +expect_fail=3"
)

selected=" $* "

build() {
  local name=$1
  local log="$out/$name/build.log"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs "$jobs" -CFLAGS -O0 \
      --top-module "$name" -Mdir "$out/$name" -o "$name" \
      "$repo/tests/units/$name.sv" ${sources[$name]} >"$log" 2>&1; then
    echo "build of $name failed, see $log"
    return 1
  fi
}

declare -A built=()

for run in "${runs[@]}"; do
  read -r name plusargs <<<"$run"
  if [[ "$selected" != "  " && "$selected" != *" $name "* ]]; then
    continue
  fi
  if [[ -z "${built[$name]:-}" ]]; then
    if build "$name"; then
      built[$name]=ok
    else
      built[$name]=failed
    fi
  fi
  if [[ "${built[$name]}" != ok ]]; then
    echo "FAIL $name $plusargs (not built)"
    failed=$((failed + 1))
    continue
  fi
  log="$out/$name/run.log"
  # A run passes only on its own PASS line, so a crash or time-out fails
  if timeout 60 "$out/$name/$name" $plusargs >"$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "$(grep -m1 '^PASS' "$log") $plusargs"
    passed=$((passed + 1))
  else
    echo "FAIL $name $plusargs, see $log"
    grep -m5 -E "FAIL|Error|error" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
