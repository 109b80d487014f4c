#!/bin/bash
# A copy of the hand-off views with host_req_valid turned into an output in the abstract and m_axis_tvalid
# taken out of the slow timing model must fail the read-back on those two pins. A copy without the typical
# shift model must fail on that file, and one whose fast shift model carries the slow corner's delays under
# the fast corner's name and voltage must fail on that model.
cd "$(dirname "$0")/../../.."
views=${1:-build/acx/handoff}
out=${2:-build/acx/handoff-check/bad}
tech_lef=${3:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
table=${4:-flow/pins.tsv}
config=${5:-signoff/acx.toml}
rm -rf "$out"
mkdir -p "$out/views" "$out/incomplete" "$out/corner"
for file in "$views"/*; do
  for copy in views incomplete corner; do
    ln -s "$(readlink -f "$file")" "$out/$copy/"
  done
done

# flipped and missing pin
rm "$out/views/acx.lef" "$out/views/acx_slow.lib"
awk '$1 == "PIN" { pin = $2 } pin == "host_req_valid" && $1 == "DIRECTION" { sub("INPUT", "OUTPUT") } { print }' \
  "$views/acx.lef" > "$out/views/acx.lef"
awk '/^    pin\("m_axis_tvalid"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' \
  "$views/acx_slow.lib" > "$out/views/acx_slow.lib"
if cmp -s "$views/acx.lef" "$out/views/acx.lef" || cmp -s "$views/acx_slow.lib" "$out/views/acx_slow.lib"; then
  echo "handoff_bad: the bad copy could not be made"
  exit 1
fi

output=$(python3 scripts/check_handoff.py --views "$out/views" --tech-lef "$tech_lef" --pins "$table" \
  --config "$config" --out "$out/check")
status=$?
echo "$output"
if ! { [ $status -eq 1 ] &&
    echo "$output" | grep -q 'FAIL .*acx.lef: pin host_req_valid is OUTPUT, the netlist.s port is an input' &&
    echo "$output" | grep -q 'FAIL .*acx.lef: pin host_req_valid is OUTPUT, INPUT in the frozen table' &&
    echo "$output" | grep -q 'FAIL .*acx_slow.lib: no pin m_axis_tvalid' &&
    echo "$output" | grep -q '^handoff check: FAIL, 3 findings$'; }; then
  echo "handoff_bad: expected failures on host_req_valid in the abstract and m_axis_tvalid in the slow model, got exit $status"
  exit 1
fi
echo "handoff_bad: the check failed on the flipped and the missing pin, as expected"

# missing shift model
rm "$out/incomplete/acx_shift_typ.lib"
output=$(python3 scripts/check_handoff.py --views "$out/incomplete" --tech-lef "$tech_lef" --pins "$table" \
  --config "$config" --out "$out/incomplete_check")
status=$?
echo "$output"
if ! { [ $status -eq 1 ] &&
    echo "$output" | grep -q '^handoff check: FAIL .*/acx_shift_typ.lib is missing$' &&
    [ "$(echo "$output" | grep -c FAIL)" -eq 2 ]; }; then
  echo "handoff_bad: expected a failure on the missing acx_shift_typ.lib alone, got exit $status"
  exit 1
fi
echo "handoff_bad: the check failed on the missing shift model, as expected"

# fast shift model with the slow corner's delays
rm "$out/corner/acx_shift_fast.lib"
sed -e 's/^library (acx_shift_slow) {$/library (acx_shift_fast) {/' -e 's/^  nom_temperature : 125.0;$/  nom_temperature : -40.0;/' \
  -e 's/^  nom_voltage : 1.08;$/  nom_voltage : 1.32;/' -e 's/^  voltage_map("VDD", 1.08);$/  voltage_map("VDD", 1.32);/' \
  "$views/acx_shift_slow.lib" > "$out/corner/acx_shift_fast.lib"
if [ "$(diff "$views/acx_shift_slow.lib" "$out/corner/acx_shift_fast.lib" | grep -c '^>')" -ne 4 ]; then
  echo "handoff_bad: the fast model with slow delays could not be made"
  exit 1
fi
output=$(python3 scripts/check_handoff.py --views "$out/corner" --tech-lef "$tech_lef" --pins "$table" \
  --config "$config" --out "$out/corner_check")
status=$?
echo "$output" | grep FAIL
if [ $status -eq 1 ] &&
    echo "$output" | grep -q 'FAIL .*acx_shift_fast.lib: 316 of 316 clock-to-output figures differ from the timer of shift_fast_ports.rpt' &&
    echo "$output" | grep -q 'FAIL shift: clock-to-output at fast is not clearly below slow at 158 outputs' &&
    echo "$output" | grep -q 'FAIL shift: clock-to-output is not ordered fast < typ < slow at 158 outputs' &&
    echo "$output" | grep -q 'FAIL .*acx_shift_fast.lib: least period of core_clk is .* ns, the timer.s .* ns' &&
    echo "$output" | grep -q 'FAIL shift: least period of core_clk is not ordered fast < typ < slow' &&
    echo "$output" | grep -q '^handoff check: FAIL, 7 findings$'; then
  echo "handoff_bad: the check failed on the fast model with slow delays, as expected"
  exit 0
fi
echo "handoff_bad: expected the fast shift model to differ from its timer and from the slow model, got exit $status"
exit 1
