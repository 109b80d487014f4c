#!/usr/bin/env bash
# The pin table comparison must fail on a moved signal pin, a moved supply strap, a supply piece of
# another length and another outline, each made from the level's own table. With --edges, for a level on
# another outline, it must fail on two pins of one edge swapped, a pin on another layer and a west pin moved
# to the north edge.
# usage: run.sh RELEASED_TABLE LEVEL_TABLE OUT_DIR [--edges]
set -u
released=$1
level=$2
out=$3
mode=${4:-}
mkdir -p "$out"
status=0

bad() {
    local name=$1 script=$2
    awk "$script" "$level" > "$out/$name.tsv"
    if cmp -s "$level" "$out/$name.tsv"; then
        echo "pin_table_compare_bad: $name made no change"; status=1; return
    fi
    if python3 scripts/pin_table_compare.py $mode "$released" "$out/$name.tsv" > "$out/$name.log" 2>&1; then
        echo "pin_table_compare_bad: $name passed the comparison"; status=1
    else
        echo "pin_table_compare_bad: $name fails as it must: $(grep -m 1 'FAIL ' "$out/$name.log")"
    fi
}

if [ "$mode" = --edges ]; then
    # scan_in[0] and scan_in[1] change places along the north edge
    bad order_swapped '$1 == "pin" && $2 == "scan_in[0]" { a = $5; c = $7 } $1 == "pin" && $2 == "scan_in[1]" { b = $5; d = $7 }
        { line[NR] = $0; name[NR] = $2 } END { for (i = 1; i <= NR; i++) { $0 = line[i];
        if (name[i] == "scan_in[0]") { $5 = b; $7 = d } else if (name[i] == "scan_in[1]") { $5 = a; $7 = c }; print } }'
    bad other_layer '$1 == "pin" && $2 == "host_req_valid" { $4 = ($4 == "Metal3" ? "Metal4" : "Metal3") } { print }'
    bad other_edge '$1 == "outline" { top = $5 } $1 == "pin" && $2 == "host_req_valid" { $5 = "1000.000"; $7 = "1000.480"; $6 = sprintf("%.3f", top - 0.5); $8 = sprintf("%.3f", top) } { print }'
else
    bad signal_moved '$1 == "pin" && $2 == "scan_in[0]" && !done { $5 = sprintf("%.3f", $5 + 0.48); $7 = sprintf("%.3f", $7 + 0.48); done = 1 } { print }'
    bad strap_moved '$1 == "pin" && $2 == "VDD" && $6 == "0.000" && $8 == "1417.500" && !done { $5 = sprintf("%.3f", $5 + 1); $7 = sprintf("%.3f", $7 + 1); done = 1 } { print }'
    bad piece_longer '$1 == "pin" && $2 == "VSS" && $6 + 0 > 2 && $8 + 0 < 1415 && !done { $8 = sprintf("%.3f", $8 + 3.78); done = 1 } { print }'
    bad outline_wider '$1 == "outline" { $4 = sprintf("%.3f", $4 + 0.48) } { print }'
fi
exit $status
