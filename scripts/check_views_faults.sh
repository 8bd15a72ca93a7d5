#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/lugworm/views}
from=${2:-build/lugworm}
cases=tests/cases/views_faults
work=$views/faults
rm -rf "$work"
mkdir -p "$work/from"
problems=0

# FAULTY COPIES
# The LEF loses the pin of scan_in[3], the func SDC gets back one call to the sign-off helper, and the chain map
# swaps two neighbours in the middle of chain 5.
awk '/^  PIN scan_in\[3\]$/ { skip = 1 } !skip { print } /^  END scan_in\[3\]$/ { skip = 0 }' "$views/lugworm.lef" >"$work/lugworm.lef"
for mode in func shift capture bist jtag; do
  cp "$views/lugworm_$mode.sdc" "$work/lugworm_$mode.sdc"
done
cat "$cases/helper_call.sdc" >>"$work/lugworm_func.sdc"
ln -sf "$(realpath "$from/final.odb")" "$work/from/final.odb"
awk -F'\t' -v OFS='\t' '
  $1 == 5 && $2 == 200 { held = $0; next }
  $1 == 5 && $2 == 201 { $2 = 200; print; $0 = held; $2 = 201; print; next }
  { print }' "$from/chain_map.tsv" >"$work/from/chain_map.tsv"

# CHECKS ON THE COPIES
scripts/check_views.sh "$views" "$work/lugworm.lef" "$work" >"$work/check.log" 2>&1
if grep -qE '^FAIL +pin_count ' "$work/check_lef.log" && grep -qE '^FAIL SDC .*/lugworm_func.sdc ' "$work/check.log" \
    && [[ $(grep -cE '^FAIL (LEF|SDC) ' "$work/check.log") -eq 2 ]]; then
  echo "PASS the view check fails the LEF without scan_in[3] and the func SDC that calls at_mean_arrival, and only those"
else
  cat "$work/check.log"
  echo "FAIL the view check does not fail exactly the two faulty views"
  problems=$((problems + 1))
fi

if VIEWS_FROM=$work/from VIEWS=$work openroad -exit -no_splash -threads 1 flow/lugworm_views_chains.tcl \
    >"$work/chains.log" 2>&1; then
  echo "FAIL the chain tracing passes a chain map with two flops swapped"
  problems=$((problems + 1))
elif grep -q "chain 5 position 200" "$work/chains.log"; then
  echo "PASS the chain tracing fails the map with two flops of chain 5 swapped"
else
  tail -3 "$work/chains.log"
  echo "FAIL the chain tracing fails the swapped map for another reason, see $work/chains.log"
  problems=$((problems + 1))
fi

[[ $problems -eq 0 ]]
