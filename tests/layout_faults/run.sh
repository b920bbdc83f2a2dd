#!/bin/bash
# Runs the layout checks once for each deliberate fault and expects each to fail on its own finding.
#   tests/layout_faults/run.sh RESULTS_DIR DRC_REPORT LAYOUT_EXE
set -uo pipefail
cd "$(dirname "$0")/../.."
results=$1
drc_report=$2
layout_exe=$3
work=$(dirname "$drc_report")
passed=0
failed=0
for fault in unmatched_constraint:sdc_unmatched unconstrained_endpoint:unconstrained_endpoints \
    illegal_macro:illegal_macros unconnected_supply:unconnected_supply unrouted_net:unrouted_nets \
    router_marker:router_violations; do
  name=${fault%%:*}
  finding=${fault##*:}
  log=$work/fault_$name.log
  CHECK_RESULTS=$results CHECK_STAGE=5_route CHECK_SDC=constraints/func.sdc CHECK_DRC_REPORT=$drc_report \
    CHECK_FAULT=tests/layout_faults/$name.tcl "$layout_exe" -no_init -exit flow/layout_checks.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^LAYOUT_CHECK $finding=.* FAIL" "$log"; then
    echo "caught $name: $(grep "^LAYOUT_CHECK $finding=" "$log")"
    passed=$((passed + 1))
  else
    echo "missed $name (exit $status): $(grep "^LAYOUT_CHECK $finding=" "$log")"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
