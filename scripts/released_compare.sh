#!/usr/bin/env bash
# Compares the released levels' final files with those of a release: the DEF and netlist by md5 against
# the release's md5.txt, and each GDS by strmcmp against the release's compressed GDS. Usage:
#   released_compare.sh RELEASE_DIR ROOT [REPORT]
# RELEASE_DIR holds md5.txt (md5 and path under ROOT of each DEF and netlist) and LEVEL.gds.gz for each
# level, whose GDS is ROOT/build/LEVEL/final/acx.gds. Exit 0 only when every file is equal and present.
set -u
release=$1
root=$2
report=${3:-/dev/stdout}
status=0
: > "$report.tmp"
say() { echo "$*" | tee -a "$report.tmp"; }

if [ ! -s "$release/md5.txt" ]; then
    say "FAIL no md5 list $release/md5.txt"
    status=1
else
    while read -r sum path; do
        [ -z "$sum" ] && continue
        if [ ! -f "$root/$path" ]; then
            say "FAIL $path: missing"
            status=1
        elif [ "$(md5sum < "$root/$path" | cut -d' ' -f1)" = "$sum" ]; then
            say "PASS $path: md5 $sum as released"
        else
            say "FAIL $path: md5 $(md5sum < "$root/$path" | cut -d' ' -f1), released $sum"
            status=1
        fi
    done < "$release/md5.txt"
fi

gds_count=0
for reference in "$release"/*.gds.gz; do
    [ -f "$reference" ] || continue
    gds_count=$((gds_count + 1))
    level=$(basename "$reference" .gds.gz)
    gds=$root/build/$level/final/acx.gds
    if [ ! -f "$gds" ]; then
        say "FAIL build/$level/final/acx.gds: missing"
        status=1
        continue
    fi
    if strmcmp -m 5 "$reference" "$gds" > "$report.$level.strmcmp" 2>&1; then
        say "PASS build/$level/final/acx.gds: strmcmp finds it equal to the released GDS"
    else
        say "FAIL build/$level/final/acx.gds: strmcmp finds differences from the released GDS"
        sed 's/^/    /' "$report.$level.strmcmp" | head -n 12 | tee -a "$report.tmp"
        status=1
    fi
done
if [ "$gds_count" = 0 ]; then
    say "FAIL no released GDS in $release"
    status=1
fi
if [ "$report" != /dev/stdout ]; then
    mv "$report.tmp" "$report"
else
    rm -f "$report.tmp"
fi
exit $status
