#!/usr/bin/env bash
# clock tree, strobe pulse and utilization checks on one database
# usage: scripts/clock_checks.sh OUT_DIR [DATABASE]
set -uo pipefail

cd "$(dirname "$0")/.."
out=$1
odb=${2:-build/flow/results/ihp-sg13g2/archerfish/base/6_final.odb}
corners=${CHECK_CORNERS:-slow typical fast}
modes="func shift capture mbist"
mkdir -p "$out"

failed=0
passed=0

# A run passes only when openroad ends cleanly and the script printed its
# closing line, so a session that stops early is never taken for a pass.
run() {
  local name=$1 script=$2 closing=$3
  shift 3
  local log=$out/$name.log
  env CHECK_ODB="$odb" CHECK_OUT="$out" "$@" \
    timeout 3600 openroad -threads 2 -exit -no_init "scripts/$script" > "$log" 2>&1
  local status=$?
  sed -n '/^\(clock report\|strobe pulse\|utilization\): /,$p' "$log" | grep -v '^\[\(INFO\|WARNING\)'
  if [ $status -eq 0 ] && grep -q "$closing" "$log"; then
    passed=$((passed + 1))
  else
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    echo "FAIL $name (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

if [ ! -f "$odb" ]; then
  echo "FAIL $odb is missing"
  echo "clock checks: 0 passed, 1 failed"
  exit 1
fi

for corner in $corners; do
  for mode in $modes; do
    run "clock_${mode}_$corner" clock_report.tcl "^clock report: every figure" \
      CHECK_MODE=$mode CHECK_CORNER=$corner
  done
done

for corner in slow fast; do
  run "strobe_$corner" strobe_pulse.tcl "^strobe pulse: both strobes" CHECK_CORNER=$corner
done

run utilization utilization.tcl "^PASS netlist share"

echo "clock checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
