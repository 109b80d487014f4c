#!/bin/bash
# A copy of the frozen pin table with scan_in[0] one Metal4 track (0.48 um) further east must fail the
# read-back of the views on that pin alone.
cd "$(dirname "$0")/../../.."
views=${1:-build/acx/handoff}
out=${2:-build/acx/handoff-check/pin_moved}
tech_lef=${3:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
table=${4:-flow/pins.tsv}
config=${5:-signoff/acx.toml}
pin='scan_in[0]'
rm -rf "$out"
mkdir -p "$out"

awk -v pin="$pin" -v step=0.48 '$1 == "pin" && $2 == pin { $5 = sprintf("%.3f", $5 + step); $7 = sprintf("%.3f", $7 + step) } { print }' \
  "$table" > "$out/pins.tsv"
if [ "$(diff "$table" "$out/pins.tsv" | grep -c '^>')" -ne 1 ]; then
  echo "pin_moved: the table with $pin moved could not be made"
  exit 1
fi
diff "$table" "$out/pins.tsv"

output=$(python3 scripts/check_handoff.py --views "$views" --tech-lef "$tech_lef" --pins "$out/pins.tsv" --config "$config" \
  --out "$out/check")
status=$?
echo "$output" | grep FAIL
if [ $status -eq 1 ] &&
    echo "$output" | grep -qF "acx.lef: pin $pin lies at " &&
    echo "$output" | grep -q '^handoff check: FAIL, 1 findings$'; then
  echo "pin_moved: the check failed on the moved pin, as expected"
  exit 0
fi
echo "pin_moved: expected one failure, on $pin, got exit $status"
exit 1
