#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/sim}
mkdir -p "$build"

rtl=${RTL_DIR:-$root/rtl}
models=$root/tb/models
bench=$root/tests/unit/front
status=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log=$build/$name.log
  if ! verilator --binary --timing --timescale 1ps/1ps -j 4 --threads 1 -Wno-fatal -Wno-WIDTH \
       --top-module "$top" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    status=1
    return
  fi
  "$build/$name/V$top" > "$log" 2>&1
  local code=$?
  grep -E "^(FIGURE|PASS|FAIL)|^[a-z_]+: " "$log"
  if [ $code -ne 0 ] || ! grep -q "^PASS $top" "$log"; then
    echo "FAIL $name (exit $code), see $log"
    status=1
  fi
}

run_bench front tnm_front_tb \
  "$rtl/tnm_pkg.sv" "$rtl/tnm_clock_gate.sv" "$rtl/tnm_reset_sync.sv" \
  "$rtl/tnm_ingest.sv" "$rtl/tnm_partitioner.sv" \
  "$models/asap7_cells.sv" "$bench/tnm_front_tb.sv"

exit $status
