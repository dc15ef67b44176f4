#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/scheduler/verilator}
seed=${2:-1}
mkdir -p "$build"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_write_scheduler -Mdir "$build" -o tb_write_scheduler \
  "$root/tb/models/asap7_cells.sv" \
  "$root/rtl/tnm_clock_gate.sv" \
  "$root/rtl/tnm_staging_store.sv" \
  "$root/rtl/tnm_admission.sv" \
  "$root/rtl/tnm_descriptor_writer.sv" \
  "$root/rtl/tnm_write_scheduler.sv" \
  "$root/tests/unit/write_scheduler/tb_write_scheduler.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/tb_write_scheduler" +verilator+seed+"$seed"
