#!/bin/bash
# A copy of the hand-off views with host_req_valid turned into an output in the abstract and m_axis_tvalid
# taken out of the slow timing model must fail the read-back on those two pins.
cd "$(dirname "$0")/../../.."
views=${1:-build/acx/handoff}
out=${2:-build/acx/handoff-check/bad}
tech_lef=${3:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
rm -rf "$out"
mkdir -p "$out/views"
for file in "$views"/*; do
  ln -s "$(readlink -f "$file")" "$out/views/"
done

rm "$out/views/acx.lef" "$out/views/acx_slow.lib"
awk '$1 == "PIN" { pin = $2 } pin == "host_req_valid" && $1 == "DIRECTION" { sub("INPUT", "OUTPUT") } { print }' \
  "$views/acx.lef" > "$out/views/acx.lef"
awk '/^    pin\("m_axis_tvalid"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' \
  "$views/acx_slow.lib" > "$out/views/acx_slow.lib"
if cmp -s "$views/acx.lef" "$out/views/acx.lef" || cmp -s "$views/acx_slow.lib" "$out/views/acx_slow.lib"; then
  echo "handoff_bad: the bad copy could not be made"
  exit 1
fi

output=$(python3 scripts/check_handoff.py --views "$out/views" --tech-lef "$tech_lef" --out "$out/check")
status=$?
echo "$output"
if [ $status -eq 1 ] &&
    echo "$output" | grep -q 'FAIL .*acx.lef: pin host_req_valid is OUTPUT, the netlist.s port is an input' &&
    echo "$output" | grep -q 'FAIL .*acx_slow.lib: no pin m_axis_tvalid' &&
    echo "$output" | grep -q '^handoff check: FAIL, 2 findings$'; then
  echo "handoff_bad: the check failed on the flipped and the missing pin, as expected"
  exit 0
fi
echo "handoff_bad: expected failures on host_req_valid in the abstract and m_axis_tvalid in the slow model, got exit $status"
exit 1
