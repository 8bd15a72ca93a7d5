#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/lugworm/views}
from=${2:-build/lugworm}
work=$views/compare
rm -rf "$work"
mkdir -p "$work"

# SESSIONS
# One session a side, mode and corner. Scan is compared in the shift mode, which has its own model.
for mode in func shift; do
  for corner in slow fast; do
    COMPARE_SIDE=flat COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_OUTPUT=$work/flat_${mode}_$corner \
      VIEWS=$views VIEWS_FROM=$from openroad -exit -no_splash -threads 4 scripts/model_compare.tcl \
      >"$work/flat_${mode}_$corner.log" 2>&1 || { tail -5 "$work/flat_${mode}_$corner.log"; exit 1; }
    COMPARE_SIDE=model COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_OUTPUT=$work/model_${mode}_$corner \
      VIEWS=$views sta -no_init -exit scripts/model_compare.tcl \
      >"$work/model_${mode}_$corner.log" 2>&1
    grep -q "^Compared model" "$work/model_${mode}_$corner.log" || { tail -5 "$work/model_${mode}_$corner.log"; exit 1; }
  done
done

python3 scripts/model_compare.py "$work" "$views/model_compare.rst"
