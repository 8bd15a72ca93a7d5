#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

netlist=build/lugworm/final.v
rtl=0
break_reset=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=1; shift ;;
    --break) break_reset=1; shift ;;
    *) echo "usage: $0 [--netlist FILE | --rtl] [--break]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "$1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
start=$(date +%s)

if [[ $rtl == 1 ]]; then
  name=rtl
else
  [[ -f $netlist ]] || fail "missing $netlist"
  name=$(basename "$netlist" .v)
fi
[[ $break_reset == 1 ]] && name=${name}_break
build=build/reset/$name
rm -rf "$build"
mkdir -p "$build"

# CLOCK PERIODS
read -r core_period bus_period tck_period < <(python3 -c '
import json
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(clocks["core_clk"], clocks["bus_clk"], clocks["jtag_tck"])')
python3 -c "import sys; sys.exit(abs($bus_period - 2 * $core_period) > 1e-6)" \
  || fail "bus_clk period $bus_period ns is not twice core_clk period $core_period ns"

# CELL MODELS
# Flop and latch outputs get 100 ps on Q in a copy of the kit's models. The models have no delay, so a flop
# behind a clock gate or clock tree buffer sees its edge a delta after a flop on the root and would capture
# data launched at that same edge.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"
[[ $(grep -c 'buf #(0.1) (Q, ' "$build/cells.v") -gt 0 ]] || fail "no flop output found in the cell models"

# DESIGN
# The break removes the reset from the three FIFO count flops that s_ref_tready is decoded from. With no
# reference traffic the count holds, so its power-up X must reach s_ref_tready and fail the check.
if [[ $rtl == 1 ]]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  if [[ $break_reset == 1 ]]; then
    mkdir -p "$build/rtl"
    cp "${sources[@]}" "$build/rtl/"
    reset_line="fifo_count <= '0;"
    sed -i "0,/$reset_line/{/$reset_line/d}" "$build/rtl/reference_input.sv"
    diff -q rtl/reference_input.sv "$build/rtl/reference_input.sv" > /dev/null && fail "break not applied"
    echo "reset removed from u_reference.fifo_count in reference_input.sv"
    sources=("${sources[@]/#rtl\//$build/rtl/}")
  fi

  # Icarus 13 rejects this RTL (enum assignments it wants cast, and an internal error on a field of a struct
  # array), so the flow's own front end elaborates it to word-level Verilog without optimization.
  yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang -j 2 --top lugworm ${sources[*]}
    hierarchy -top lugworm
    proc
    bwmuxmap
    write_verilog -noattr $build/lugworm.v" > /dev/null 2>&1 || { tail -20 "$build/yosys.log"; fail "elaboration failed"; }
else
  cp "$netlist" "$build/lugworm.v"
  if [[ $break_reset == 1 ]]; then
    python3 - "$build/lugworm.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
flop = re.compile(r"(\\u_reference\.fifo_count\[\d\]\S*\s*\()([^;]*?)(;)")
count = 0

def unreset(match):
    global count
    body, changed = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(2))
    count += changed
    return match.group(1) + body + match.group(3)

text = flop.sub(unreset, text)
if count == 0:
    sys.exit("no fifo_count flop with a reset found")
open(path, "w").write(text)
print(f"reset removed from {count} u_reference.fifo_count flops")
PYTHON
  fi
fi

# BUILD
iverilog -g2012 -DFUNCTIONAL -DCORE_PERIOD="$core_period" -DTCK_PERIOD="$tck_period" \
  -s reset_tb -o "$build/reset_tb.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$build/lugworm.v" tests/reset/reset_tb.sv \
  > "$build/build.log" 2>&1 || { grep -v 'ifnone' "$build/build.log" | tail -20; fail "compile failed"; }

# RUN
status=0
timeout 110 vvp -n "$build/reset_tb.vvp" > "$build/run.log" 2>&1 || status=$?
grep -E '^(pass|FAIL)  ' "$build/run.log" || true
echo "seconds $(($(date +%s) - start))"
[[ $status == 0 ]] || fail "simulation ended with status $status"
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
[[ -n $closing ]] || fail "simulation gave no result"
echo "$closing"
[[ $closing == *" 0 failed" ]]
