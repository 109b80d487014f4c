#!/usr/bin/env bash
# Usage: released_compare.sh DIGESTS ROOT [REPORT]
# Exit 0 only when every file of the list is present and has its released digest.
set -u
list=$1
root=$2
report=${3:-/dev/stdout}
python=${PYTHON_EXE:-python3}
digest_script=$(dirname "$0")/gds_digest.py
status=0
checked=0
scratch=$(mktemp)
trap 'rm -f "$scratch"' EXIT
say() { echo "$*" | tee -a "$scratch"; }

if [ ! -s "$list" ]; then
    say "FAIL no digest list $list"
    status=1
else
    while read -r level name kind released rest; do
        case $level in ''|'#'*) continue ;; esac
        path=build/$level/final/$name
        if [ -z "$released" ] || [ -n "$rest" ]; then
            say "FAIL unreadable line in $list: $level $name $kind $released $rest"
            status=1
            continue
        fi
        checked=$((checked + 1))
        if [ ! -f "$root/$path" ]; then
            say "FAIL $path: missing"
            status=1
            continue
        fi

        case $kind in
            md5)
                actual=$(md5sum < "$root/$path" | cut -d' ' -f1) ;;
            layout)
                # stdin holds the list, so the digest must not read it
                output=$("$python" "$digest_script" "$root/$path" 2>&1 < /dev/null)
                code=$?
                actual=${output%% *}
                if [ "$code" != 0 ] || ! [[ $actual =~ ^[0-9a-f]{64}$ ]]; then
                    say "FAIL $path: no layout digest (exit $code)"
                    echo "$output" | tail -n 4 | sed 's/^/    /' | tee -a "$scratch"
                    status=1
                    continue
                fi ;;
            *)
                say "FAIL $path: unknown digest kind $kind"
                status=1
                continue ;;
        esac

        if [ "$actual" = "$released" ]; then
            say "PASS $path: $kind $actual as released"
        else
            say "FAIL $path: $kind $actual, released $released"
            status=1
        fi
    done < "$list"
fi

if [ "$checked" = 0 ]; then
    say "FAIL no files listed in $list"
    status=1
fi
if [ "$report" != /dev/stdout ]; then
    cp "$scratch" "$report" || status=1
fi
exit $status
