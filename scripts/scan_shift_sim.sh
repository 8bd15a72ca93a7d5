#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

netlist=build/lugworm/final.v
map=build/lugworm/chain_map.tsv
break_chain=0
jobs=4
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --map) map=$2; shift 2 ;;
    --break) break_chain=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--map FILE] [--break] [--jobs N]" >&2; exit 2 ;;
  esac
done
for file in "$netlist" "$map"; do
  [[ -f $file ]] || { echo "missing $file" >&2; echo "0 passed, 1 failed"; exit 1; }
done

build=build/scan/sim
[[ $break_chain == 1 ]] && build=build/scan/sim_break
mkdir -p "$build"
start=$(date +%s)

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# CELL MODELS
# The kit's edge-triggered UDPs never clock under Verilator, so cell functions are taken from Liberty. Liberty gives
# the clock gate no function, so its model is the kit's own, whose latch UDP does work.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$kit/sg13g2_stdcell.v" > "$build/clock_gate.v"

# CHAIN LENGTHS
awk -F'\t' '
  NR > 1 {
    length_of[$1]++
    if ($5 != "-") lockups[$1]++
    if ($1 + 1 > chains) chains = $1 + 1
  }
  END {
    longest = 0
    for (k = 0; k < chains; k++) {
      lengths = lengths (k ? ", " : "") length_of[k] + 0
      counts = counts (k ? ", " : "") lockups[k] + 0
      if (length_of[k] > longest) longest = length_of[k]
    }
    printf "localparam int CHAIN_LENGTH [16] = '"'"'{%s};\n", lengths
    printf "localparam int CHAIN_LOCKUPS [16] = '"'"'{%s};\n", counts
    printf "localparam int LONGEST_CHAIN = %d;\n", longest
  }' "$map" > "$build/scan_chains.svh"

# BROKEN CHAIN
# The SCD pins of two flops in the middle of chains 3 and 12 swap nets, so both chains must fail.
if [[ $break_chain == 1 ]]; then
  python3 - "$netlist" "$map" "$build/netlist.v" <<'PYTHON'
import re
import sys

netlist, chain_map, output = sys.argv[1:]
rows = [line.rstrip("\n").split("\t") for line in open(chain_map)][1:]
lengths = {}
for row in rows:
    lengths[row[0]] = lengths.get(row[0], 0) + 1
victims = [row[2] for row in rows if row[0] in ("3", "12") and int(row[1]) == lengths[row[0]] // 2]

text = open(netlist).read()
pins = []
for name in victims:
    pattern = r"(\s(?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\([^;]*?\.SCD\()([^)]*)(\))"
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"flop {name} not found in {netlist}")
    pins.append(match)
first, second = pins
if first.start() > second.start():
    first, second = second, first
text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
        + text[second.end(2):])
open(output, "w").write(text)
print(f"SCD swapped between {victims[0]} and {victims[1]}")
PYTHON
  netlist=$build/netlist.v
fi

# BUILD
# The netlist's C++ is compiled without optimization. That takes a fifth of the time of the default -Os, and
# the shift through all chains runs no slower.
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 \
  --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift_tb \
  +define+FUNCTIONAL --timescale 1ns/1ps -I"$build" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_udp.v" "$build/cells.v" "$build/clock_gate.v" "$netlist" tests/scan/scan_shift_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# RUN
"$build/obj/scan_shift_tb" +verilator+seed+1 > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log" | grep -v ' 0 wrong$' || true
echo "seconds $(($(date +%s) - start))"
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
[[ -n $closing ]] || { echo "0 passed, 1 failed"; exit 1; }
[[ $closing == *" 0 failed" ]]
