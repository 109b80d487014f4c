#!/bin/bash
# The placed layout against a netlist that has lost every second standard cell still passes, because the
# outline cannot shrink, and the check must note that the netlist is smaller than the outline's.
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
note=$(echo "$output" | grep '^note: the netlist is smaller than the one the outline was derived from')
if [ $status -eq 0 ] && [ -n "$note" ]; then
  echo "utilization_bad: the check passed with the note on the smaller netlist, as expected"
  exit 0
fi
echo "utilization_bad: expected a pass with the note on the smaller netlist, got exit $status and ${note:-no note}"
exit 1
