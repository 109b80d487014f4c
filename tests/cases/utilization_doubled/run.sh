#!/bin/bash
# The placed layout against a netlist in which every standard cell appears twice must fail the starting
# utilization rule and no other. Each copy is unconnected and named outside every unit, so the lane areas
# that the lane gap rule reads stay as they are.
cd "$(dirname "$0")/../../.."
def=${1:-build/acx/place/acx.def}
netlist=${2:-build/acx/synth/acx.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '/^ *sg13g2_/ { count++; printf "  %s doubled_%d ( );\n", $1, count } { print }' "$netlist" \
  > "$work/acx.v" || exit 1
output=$(python3 scripts/check_floorplan.py "$def" --netlist "$work/acx.v")
status=$?
echo "$output"
failed=$(echo "$output" | awk '$1 == "FAIL" {sub(":", "", $2); print $2}')
if [ $status -eq 1 ] && [ "$failed" = utilization_start ]; then
  echo "utilization_doubled: the check failed on utilization_start alone, as expected"
  exit 0
fi
echo "utilization_doubled: expected a failure of utilization_start alone, got exit $status and failures: ${failed:-none}"
exit 1
