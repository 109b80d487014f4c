#!/bin/bash
# The placed layout against a netlist that has lost every second standard cell must fail the starting
# utilization rule and no other.
cd "$(dirname "$0")/../../.."
def=${1:-build/acx/place/acx.def}
netlist=${2:-build/acx/synth/acx.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '/^ *sg13g2_/ { count++; skip = count % 2 == 0 } !skip { print } /^ *\);/ { skip = 0 }' "$netlist" \
  > "$work/acx.v" || exit 1
output=$(python3 scripts/check_floorplan.py "$def" --netlist "$work/acx.v")
status=$?
echo "$output"
failed=$(echo "$output" | awk '$1 == "FAIL" {sub(":", "", $2); print $2}')
if [ $status -eq 1 ] && [ "$failed" = utilization_start ]; then
  echo "utilization_bad: the check failed on utilization_start alone, as expected"
  exit 0
fi
echo "utilization_bad: expected a failure of utilization_start alone, got exit $status and failures: ${failed:-none}"
exit 1
