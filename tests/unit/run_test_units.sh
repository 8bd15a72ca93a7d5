#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL PDK_ROOT is not set"
  exit 1
fi

build=build/testunits
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
failed=0

compile() {
  local bench=$1
  shift
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module "$bench" -Mdir "$build/$bench" "$@" tests/unit/"$bench".sv \
    > "$build/$bench.compile.log" 2>&1
}

# Every check must pass, then fail on its own when its input is broken.
run_bench() {
  local bench=$1
  local log=$build/$bench.log
  if ! "$build/$bench/V$bench" > "$log" 2>&1 || ! grep -q "^PASS $bench" "$log"; then
    grep -E "^FAIL|Error" "$log" || true
    echo "FAIL $bench"
    failed=1
    return
  fi
  grep "^FIGURE" "$log" || true
  local checks
  checks=$(grep -E "^ok " "$log" | awk '{print $2}' | tr -d ':' | sort -u)
  local count=0
  for check in $checks; do
    if "$build/$bench/V$bench" +break="$check" > "$build/$bench.broken.log" 2>&1 \
       && ! grep -q "^FAIL $check" "$build/$bench.broken.log"; then
      echo "FAIL $bench: check $check did not fail on a broken input"
      failed=1
    fi
    count=$((count + 1))
  done
  echo "PASS $bench ($count checks, each also seen to fail)"
}

# TAP
compile tap_tb "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v \
  rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/test_control.sv rtl/jtag_tap.sv rtl/mbist_controller.sv
run_bench tap_tb

# BIST AND BANKS
compile mbist_tb "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v rtl/clock_gate.sv rtl/sync_cell.sv rtl/sram_512x32.sv rtl/memory_bank.sv rtl/mbist_controller.sv
run_bench mbist_tb

# A request on a bank next to the A_BIST_EN change must trip the bank's assertion.
if "$build/mbist_tb/Vmbist_tb" +break=mode_change_idle > "$build/mbist_tb.broken.log" 2>&1 \
   || ! grep -q "Assertion failed.*idle_around_bist_enable" "$build/mbist_tb.broken.log"; then
  echo "FAIL mbist_tb: idle_around_bist_enable did not fire"
  failed=1
else
  echo "PASS mbist_tb idle_around_bist_enable fires on a late request"
fi

# REGISTERS
compile register_tb "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v rtl/clock_gate.sv rtl/register_file.sv
run_bench register_tb

exit $failed
