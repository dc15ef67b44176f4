#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/sim}
mkdir -p "$build"

rtl=${RTL_DIR:-$root/rtl}
models=$root/tb/models
bench=$root/tests/unit/front
selected=${*:-front descriptor result}
status=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  case " $selected " in
    *" ${name%%_*} "*) ;;
    *) return ;;
  esac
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

for engines in 2 3 4; do
  run_bench descriptor_$engines tnm_descriptor_store_tb -GENGINES=$engines \
    "$rtl/tnm_pkg.sv" "$rtl/tnm_clock_gate.sv" "$rtl/tnm_sram_256x32.sv" \
    "$rtl/tnm_descriptor_store.sv" \
    "$models/asap7_cells.sv" "$models/fakeram7_256x32.sv" "$bench/tnm_descriptor_store_tb.sv"
done

for engines in 2 3 4; do
  run_bench result_$engines tnm_result_tb -GENGINES=$engines \
    "$rtl/tnm_pkg.sv" "$rtl/tnm_clock_gate.sv" "$rtl/tnm_reset_sync.sv" \
    "$rtl/tnm_batch_control.sv" "$rtl/tnm_result.sv" \
    "$models/asap7_cells.sv" "$bench/tnm_result_tb.sv"
done

exit $status
