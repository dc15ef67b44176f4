#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/bench/engines
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
declare -A summary
status=0

for engines in 2 3 4; do
  folder=$build/engines$engines
  mkdir -p "$folder"
  sed "s/DEFAULT_ENGINES = [0-9]*/DEFAULT_ENGINES = $engines/" rtl/tnm_pkg.sv > "$folder/tnm_pkg.sv"
  if ! grep -q "DEFAULT_ENGINES = $engines;" "$folder/tnm_pkg.sv"; then
    summary[$engines]="FAIL: DEFAULT_ENGINES not found in rtl/tnm_pkg.sv"
    status=1
    continue
  fi

  # BUILD
  sources=$(python3 - "$folder/tnm_pkg.sv" <<'EOF'
import json
import sys

design = json.load(open("design.json"))
rtl = [sys.argv[1] if path == "rtl/tnm_pkg.sv" else path for path in design["files"]]
print(" ".join(rtl))
EOF
)
  bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
  rm -f "$folder/obj/bench"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --top-module tnm_tb -Mdir "$folder/obj" -o bench $sources tb/models/*.sv $bench > "$folder/build.log" 2>&1; then
    summary[$engines]="FAIL: the bench does not build, see $folder/build.log"
    status=1
    continue
  fi

  # RUNS
  failed=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$folder/run.$name.log"
    timeout 600 "$folder/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
    verdict=$(grep -v -E '^(FIGURE |SIGNOFF |- |%)' "$log" | grep -v '^[[:space:]]*$' | tail -1)
    if grep -q "BENCH FAIL" "$log" || [ "$verdict" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      echo "ENGINES $engines $name: $(grep -m1 'BENCH FAIL' "$log" || echo "no BENCH PASS, see $log")"
    else
      echo "ENGINES $engines $name: BENCH PASS $(grep '^FIGURE' "$log" | grep -v ' cycles ' | cut -d' ' -f2- | tr '\n' ' ')"
    fi
  done
  if [ "$failed" -eq 0 ]; then
    summary[$engines]="PASS: ${#runs[@]} runs"
  else
    summary[$engines]="FAIL: $failed of ${#runs[@]} runs"
    status=1
  fi
done

echo
for engines in 2 3 4; do
  echo "ENGINES $engines ${summary[$engines]}"
done
exit $status
