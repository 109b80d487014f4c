#!/usr/bin/env bash
# The released-file comparison must fail on changed copies of the rebuilt files and on files it cannot
# read, and pass a GDS that only was written again. Usage: run.sh DIGESTS ROOT OUT_DIR
set -eu
list=$1
root=$2
out=$3
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
rm -rf "$out"

link() {
    mkdir -p "$2/build/$1/final"
    ln -s "$(readlink -f "$root/build/$1/final/$3")" "$2/build/$1/final/$3"
}

# changed copies
changed=$out/changed
link acx "$changed" acx.v

# one component placed 0.48 um (96 database units) further east
awk 'BEGIN { done = 0 } !done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ PLACED \( [0-9]+/); head = substr($0, 1, RSTART + RLENGTH - 1); rest = substr($0, RSTART + RLENGTH)
        n = split(head, words, " "); x = words[n]; sub(/[0-9]+$/, x + 96, head); $0 = head rest; done = 1 }
     { print }' "$root/build/acx/final/acx.def" > "$changed/build/acx/final/acx.def"
if cmp -s "$root/build/acx/final/acx.def" "$changed/build/acx/final/acx.def"; then
    echo "released_bad: the DEF copy is unchanged"
    exit 1
fi

# one shape moved 0.48 um
"$python" "$here/move_shape.py" "$root/build/acx/final/acx.gds" "$changed/build/acx/final/acx.gds"

# one cell of the netlist given another drive strength, beside the DEF and GDS written again unchanged
rewritten=$out/rewritten
link acx "$rewritten" acx.def
awk '!done && /^ *sg13g2_buf_2 / { sub(/sg13g2_buf_2/, "sg13g2_buf_4"); done = 1 } { print }' \
    "$root/build/acx/final/acx.v" > "$rewritten/build/acx/final/acx.v"
if cmp -s "$root/build/acx/final/acx.v" "$rewritten/build/acx/final/acx.v"; then
    echo "released_bad: the netlist copy is unchanged"
    exit 1
fi
"$python" "$here/move_shape.py" "$root/build/acx/final/acx.gds" "$rewritten/build/acx/final/acx.gds" 0
if cmp -s "$root/build/acx/final/acx.gds" "$rewritten/build/acx/final/acx.gds"; then
    echo "released_bad: the rewritten GDS has the same bytes, so write-time independence is not tested"
    exit 1
fi

failed=0
expect() {
    grep -q "$2" "$1" || { echo "released_bad: FAIL, $3"; failed=1; }
}
if bash scripts/released_compare.sh "$list" "$changed" "$out/changed.txt" > /dev/null; then
    echo "released_bad: FAIL, the comparison passes changed copies"
    failed=1
fi
expect "$out/changed.txt" '^FAIL build/acx/final/acx.def: md5' "the changed DEF is not found"
expect "$out/changed.txt" '^FAIL build/acx/final/acx.gds: layout' "the moved shape is not found"
expect "$out/changed.txt" '^PASS build/acx/final/acx.v: md5' "an unchanged netlist is not passed"
if bash scripts/released_compare.sh "$list" "$rewritten" "$out/rewritten.txt" > /dev/null; then
    echo "released_bad: FAIL, the comparison passes a changed netlist"
    failed=1
fi
expect "$out/rewritten.txt" '^FAIL build/acx/final/acx.v: md5' "the changed netlist is not found"
expect "$out/rewritten.txt" '^PASS build/acx/final/acx.gds: layout' "a GDS written again is not passed"
expect "$out/rewritten.txt" '^PASS build/acx/final/acx.def: md5' "an unchanged DEF is not passed"

# unreadable files: a cut-off GDS and a missing netlist
unreadable=$out/unreadable
link acx "$unreadable" acx.def
head -c 1000000 "$root/build/acx/final/acx.gds" > "$unreadable/build/acx/final/acx.gds"
if bash scripts/released_compare.sh "$list" "$unreadable" "$out/unreadable.txt" > /dev/null; then
    echo "released_bad: FAIL, the comparison passes unreadable files"
    failed=1
fi
expect "$out/unreadable.txt" '^PASS build/acx/final/acx.def' "an unchanged DEF is not passed"
expect "$out/unreadable.txt" '^FAIL build/acx/final/acx.v: missing' "the missing netlist is not found"
expect "$out/unreadable.txt" '^FAIL build/acx/final/acx.gds: no layout digest' "the cut-off GDS is not found"

if [ "$failed" != 0 ]; then
    cat "$out/changed.txt" "$out/rewritten.txt" "$out/unreadable.txt"
    exit 1
fi
echo "released_bad: PASS, the comparison fails on a changed DEF, a changed netlist, a moved shape, a cut-off GDS and a missing file"
grep -h '^FAIL' "$out/changed.txt" "$out/rewritten.txt" "$out/unreadable.txt"
