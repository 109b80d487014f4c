#!/bin/bash
# The placed layout against settings that plan wider lane gaps must fail the lane gap rule and no other.
cd "$(dirname "$0")/../../.."
def=${1:-build/acx/place/acx.def}
shift
output=$(python3 scripts/check_floorplan.py "$def" "$@" --settings flow/settings.tcl \
  --settings tests/cases/floorplan_bad/settings.tcl)
status=$?
echo "$output"
failed=$(echo "$output" | awk '$1 == "FAIL" {sub(":", "", $2); print $2}')
if [ $status -eq 1 ] && [ "$failed" = lane_gaps ]; then
  echo "floorplan_bad: the check failed on lane_gaps alone, as expected"
  exit 0
fi
echo "floorplan_bad: expected a failure of lane_gaps alone, got exit $status and failures: ${failed:-none}"
exit 1
