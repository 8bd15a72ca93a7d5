#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/lugworm/views}
lef=${2:-$views/lugworm.lef}
sdc_folder=${3:-$views}
logs=$sdc_folder
problems=0

# LEF
log=$logs/check_lef.log
if VIEWS=$views VIEWS_LEF=$lef openroad -exit -no_splash -threads 1 scripts/check_views_lef.tcl >"$log" 2>&1; then
  echo "PASS LEF $lef reads back with its pins, supply taps and obstructions"
else
  grep -E '^FAIL' "$log" || tail -3 "$log"
  echo "FAIL LEF $lef, see $log"
  problems=$((problems + 1))
fi

# SDC
# OpenSTA reports a name that matches nothing as a warning, so any warning fails the mode.
for mode in func shift capture bist jtag; do
  sdc=$sdc_folder/lugworm_$mode.sdc
  log=$logs/check_sdc_$mode.log
  VIEWS=$views VIEWS_SDC=$sdc sta -no_init -exit scripts/check_views_sdc.tcl >"$log" 2>&1
  if grep -qE '^(Warning|Error)' "$log" || ! grep -q "^Read lugworm_$mode.sdc: " "$log"; then
    grep -m 3 -E '^(Warning|Error)' "$log"
    echo "FAIL SDC $sdc does not read alone into OpenSTA, see $log"
    problems=$((problems + 1))
  else
    echo "PASS SDC $sdc reads alone into OpenSTA ($(grep -o '[0-9]* clocks' "$log"))"
  fi
done

[[ $problems -eq 0 ]]
