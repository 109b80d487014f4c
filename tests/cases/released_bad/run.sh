#!/usr/bin/env bash
# The released-file comparison must fail on changed copies: the rebuilt 1.2 DEF with one coordinate
# changed, and its GDS with one shape moved. The other files are the rebuilt ones, so those must pass.
# Usage: run.sh RELEASE_DIR ROOT OUT_DIR
set -eu
release=$1
root=$2
out=$3
rm -rf "$out"
mkdir -p "$out/build/acx/final" "$out/build/acx_eco1/final"
for file in acx.v; do
    ln -s "$(readlink -f "$root/build/acx/final/$file")" "$out/build/acx/final/$file"
done
for file in acx.def acx.v acx.gds; do
    ln -s "$(readlink -f "$root/build/acx_eco1/final/$file")" "$out/build/acx_eco1/final/$file"
done
# one component placed 0.48 um (96 database units) further east
awk 'BEGIN { done = 0 } !done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ PLACED \( [0-9]+/); head = substr($0, 1, RSTART + RLENGTH - 1); rest = substr($0, RSTART + RLENGTH)
        n = split(head, words, " "); x = words[n]; sub(/[0-9]+$/, x + 96, head); $0 = head rest; done = 1 }
     { print }' "$root/build/acx/final/acx.def" > "$out/build/acx/final/acx.def"
cmp -s "$root/build/acx/final/acx.def" "$out/build/acx/final/acx.def" && { echo "released_bad: the DEF copy is unchanged"; exit 1; }
"${PYTHON_EXE:-python3}" "$(dirname "$0")/move_shape.py" "$root/build/acx/final/acx.gds" "$out/build/acx/final/acx.gds"

if bash scripts/released_compare.sh "$release" "$out" "$out/report.txt" > /dev/null; then
    echo "released_bad: FAIL, the comparison passes changed copies"
    exit 1
fi
failed=0
grep -q '^FAIL build/acx/final/acx.def: md5' "$out/report.txt" || { echo "released_bad: FAIL, the changed DEF is not found"; failed=1; }
grep -q '^FAIL build/acx/final/acx.gds: strmcmp' "$out/report.txt" || { echo "released_bad: FAIL, the moved shape is not found"; failed=1; }
grep -q '^PASS build/acx_eco1/final/acx.gds' "$out/report.txt" || { echo "released_bad: FAIL, an unchanged GDS is not passed"; failed=1; }
[ "$failed" = 0 ] || { cat "$out/report.txt"; exit 1; }
echo "released_bad: PASS, the comparison fails on the changed DEF and the moved shape"
grep '^FAIL' "$out/report.txt"
