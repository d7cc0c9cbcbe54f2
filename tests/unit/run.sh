#!/usr/bin/env bash
# ==================================================================
# run.sh : build and run the leaf unit testbenches
# ==================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_leaf}
mkdir -p "$build"
cd "$root"

failures=0

# ------------------------------------------------------------------
# build and run one testbench
# ------------------------------------------------------------------

run_bench() {
  local top=$1
  shift
  local log=$build/$top.log

  if ! verilator --binary --timing -j 4 -Wno-UNUSEDPARAM --top-module "$top" \
        -Mdir "$build/$top" -o "$top" "$@" > "$log.build" 2>&1; then
    echo "FAIL $top: build, see $log.build"
    failures=$((failures + 1))
    return
  fi

  if ! timeout 300 "$build/$top/$top" > "$log" 2>&1; then
    grep -E "MISMATCH|FAIL|Error" "$log" | head -20
    echo "FAIL $top: see $log"
    failures=$((failures + 1))
    return
  fi

  if ! grep -q "^PASS" "$log"; then
    echo "FAIL $top: no PASS line in $log"
    failures=$((failures + 1))
    return
  fi

  grep -E "mismatches" "$log"
  echo "PASS $top"
}

# ------------------------------------------------------------------
# lint of every leaf module, warnings included
# ------------------------------------------------------------------

leaf_sources="rtl/agg_pkg.sv rtl/agg_fp_lane.sv rtl/agg_adder_array.sv rtl/agg_clock_gate.sv
  rtl/agg_round_bf16.sv rtl/agg_sync2.sv rtl/agg_reset_sync.sv rtl/agg_tick_prescaler.sv
  rtl/agg_sram_directory.sv rtl/agg_sram_bank.sv rtl/agg_sram_bitmap.sv
  tb/macros/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x128.sv
  tb/macros/fakeram_256x64.sv"

# The package holds constants for the whole block, so its unused ones are not reported here.
for top in agg_adder_array agg_round_bf16 agg_sync2 agg_reset_sync agg_tick_prescaler \
           agg_sram_directory agg_sram_bank agg_sram_bitmap; do
  # shellcheck disable=SC2086
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" $leaf_sources \
       > "$build/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
  else
    grep -E "%(Warning|Error)" "$build/lint_$top.log" | head -5
    echo "FAIL lint $top"
    failures=$((failures + 1))
  fi
done

# ------------------------------------------------------------------
# testbenches
# ------------------------------------------------------------------

run_bench fp_lane_tb \
  rtl/agg_pkg.sv rtl/agg_fp_lane.sv rtl/agg_adder_array.sv rtl/agg_clock_gate.sv \
  tb/macros/ICGx1_ASAP7_75t_L.sv tests/unit/fp_lane_tb.sv

run_bench round_bf16_tb \
  rtl/agg_pkg.sv rtl/agg_round_bf16.sv tests/unit/round_bf16_tb.sv

run_bench leaf_tb \
  rtl/agg_pkg.sv rtl/agg_sram_directory.sv rtl/agg_sram_bank.sv rtl/agg_sram_bitmap.sv \
  rtl/agg_tick_prescaler.sv rtl/agg_reset_sync.sv rtl/agg_sync2.sv rtl/agg_clock_gate.sv \
  tb/macros/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x128.sv \
  tb/macros/fakeram_256x64.sv tests/unit/leaf_tb.sv

# ------------------------------------------------------------------
# committed vectors match their generator
# ------------------------------------------------------------------

if ! python3 tests/unit/gen_fp_vectors.py --out "$build/vectors" > /dev/null; then
  echo "FAIL vectors: generator did not run"
  failures=$((failures + 1))
else
  for name in fp_lane_vectors.hex round_bf16_vectors.hex; do
    if cmp -s "$build/vectors/$name" "tests/cases/$name"; then
      echo "PASS vectors $name up to date"
    else
      echo "FAIL vectors: tests/cases/$name differs from its generator output"
      failures=$((failures + 1))
    fi
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "UNIT FAIL ($failures)"
  exit 1
fi
echo "UNIT PASS"
