#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/lugworm/placed.odb}
cases=tests/cases/exception_faults
work=build/exception_faults
mkdir -p "$work"

# FAULTS AND THE LINE EACH MUST GIVE
declare -A expected=(
  [missing_file]="^FAIL mode bist: constraints/lugworm_mission.sdc is missing"
  [unclassified_line]="^FAIL mode func: .*unclassified_line.sdc:4: cannot classify 'set_disable_timing"
  [one_clock]="^FINDING func tests/cases/exception_faults/one_clock.sdc:4 u_fit.sample"
  [reset_and_data]="^FINDING func tests/cases/exception_faults/reset_and_data.sdc:4 u_fit.sample"
  [large_false_path]="^FINDING func tests/cases/exception_faults/large_false_path.sdc:5 u_fit.sample"
)

problems=0
for fault in missing_file unclassified_line one_clock reset_and_data large_false_path; do
  log=$work/$fault.log
  SIGNOFF_CONFIG=$cases/$fault.toml ODB=$database OUT=$PWD/$work/$fault \
    openroad -no_init -no_splash -exit -threads 1 scripts/exception_coverage.tcl >"$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL $fault: the coverage script passed, see $log"
    problems=$((problems + 1))
  elif ! grep -qE "${expected[$fault]}" "$log"; then
    echo "FAIL $fault: exit status $status without the expected line, see $log"
    problems=$((problems + 1))
  else
    echo "$fault: exit status $status, $(grep -m1 -E "${expected[$fault]}" "$log")"
  fi
done

if [[ $problems -eq 0 ]]; then
  echo "PASS exception coverage fault test"
else
  echo "FAIL exception coverage fault test, $problems problems"
fi
[[ $problems -eq 0 ]]
