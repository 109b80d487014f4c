#!/usr/bin/env bash
# The pin table comparison must fail on a moved signal pin, a moved supply strap, a supply piece of
# another length and another outline, each made from the level's own table.
# usage: run.sh RELEASED_TABLE LEVEL_TABLE OUT_DIR
set -u
released=$1
level=$2
out=$3
mkdir -p "$out"
status=0

bad() {
    local name=$1 script=$2
    awk "$script" "$level" > "$out/$name.tsv"
    if cmp -s "$level" "$out/$name.tsv"; then
        echo "pin_table_compare_bad: $name made no change"; status=1; return
    fi
    if python3 scripts/pin_table_compare.py "$released" "$out/$name.tsv" > "$out/$name.log" 2>&1; then
        echo "pin_table_compare_bad: $name passed the comparison"; status=1
    else
        echo "pin_table_compare_bad: $name fails as it must: $(grep -m 1 'FAIL ' "$out/$name.log")"
    fi
}

bad signal_moved '$1 == "pin" && $2 == "scan_in[0]" && !done { $5 = sprintf("%.3f", $5 + 0.48); $7 = sprintf("%.3f", $7 + 0.48); done = 1 } { print }'
bad strap_moved '$1 == "pin" && $2 == "VDD" && $6 == "0.000" && $8 == "1417.500" && !done { $5 = sprintf("%.3f", $5 + 1); $7 = sprintf("%.3f", $7 + 1); done = 1 } { print }'
bad piece_longer '$1 == "pin" && $2 == "VSS" && $6 + 0 > 2 && $8 + 0 < 1415 && !done { $8 = sprintf("%.3f", $8 + 3.78); done = 1 } { print }'
bad outline_wider '$1 == "outline" { $4 = sprintf("%.3f", $4 + 0.48) } { print }'
exit $status
