#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# BUILD
# The bench holds its own wrapper of the macro around the kit's core, so the kit's wrapper stays out.
[[ ${SKIP_BUILD:-0} == 1 ]] || verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lugworm_tb --Mdir "$build/obj" -o lugworm_tb \
  +define+FUNCTIONAL --timescale 1ns/1ps \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  rtl/lugworm_pkg.sv $(ls rtl/*.sv | grep -v lugworm_pkg.sv) tb/lugworm_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# RUNS
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
filter=${1:-}
failed=0
total_start=$(date +%s.%N)
printf '%-40s %-12s %8s\n' run result seconds > "$build/summary.txt"
for plusargs in "${runs[@]}"; do
  [[ -n $filter && $plusargs != *"$filter"* ]] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/lugworm_tb" $plusargs +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [[ $(grep -v "^- " "$build/$name.log" | tail -1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-12s %8.1f\n' "$name" "$result" "$seconds" >> "$build/summary.txt"
  grep -h "^FIGURE" "$build/$name.log" >> "$build/summary.txt" || true
done
echo "total seconds $(echo "$(date +%s.%N) - $total_start" | bc)" >> "$build/summary.txt"
cat "$build/summary.txt"
exit $((failed > 0))
