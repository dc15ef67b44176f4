#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/engine/unit}
seed=${SEED:-1}

sources="
  $root/tb/models/asap7_cells.sv
  $root/rtl/tnm_pkg.sv
  $root/rtl/tnm_clock_gate.sv
  $root/rtl/tnm_leaf_buffer.sv
  $root/rtl/tnm_leaf_cursor.sv
  $root/rtl/tnm_descriptor_fetch.sv
  $root/rtl/tnm_loser_tree.sv
  $root/rtl/tnm_group_truncate.sv
  $root/rtl/tnm_survivor_fifo.sv
  $root/rtl/tnm_merge_engine.sv
  $here/tb_merge_engine.sv
"

# BUILD
# Engine shares at ENGINES = 2, 3 and 4, the last two with the survivor depth of three engines.
build_one() {
  name=$1
  mkdir -p "$build/$name"
  verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_merge_engine -GFIRST="$2" -GCOUNT="$3" -GSURVIVOR_DEPTH="$4" \
    --Mdir "$build/$name" -o sim $sources > "$build/$name/build.log" 2>&1
}

build_one count8 0 8 2
build_one count6 10 6 23
build_one count4 12 4 23

# RUNS
status=0
for name in count8 count6 count4; do
  if "$build/$name/sim" +verilator+seed+"$seed" > "$build/$name/run.log" 2>&1; then
    grep -E "^(BATCH|FIGURE|PASS)" "$build/$name/run.log"
  else
    grep -E "^(BATCH|MISS|FAIL)|Assertion|Error" "$build/$name/run.log" | head -20
    echo "FAIL $name"
    status=1
  fi
done

# The bench must reject a reference with the wrong tie rule and a bank or descriptor store
# answering a cycle late.
for fault in fault_tie_order fault_late_bank fault_late_descriptor; do
  if "$build/count8/sim" +verilator+seed+"$seed" +"$fault" > "$build/count8/$fault.log" 2>&1; then
    echo "FAIL $fault was not detected"
    status=1
  else
    echo "PASS $fault detected: $(grep -c -E "MISS|Assertion failed" "$build/count8/$fault.log") reports"
  fi
done

exit $status
