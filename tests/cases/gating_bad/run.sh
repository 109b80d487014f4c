#!/bin/bash
# The gating testbench must print BENCH FAIL and exit non-zero on every edited copy of the RTL. A script named
# FILE.FAULT.sed edits rtl/FILE.sv, and each copy of the tree is built under the folder given as the
# first argument.
set -u
cd "$(dirname "$0")/../../.."
scratch=$(realpath -m "${1:-build/gating_bad}")

shopt -s nullglob
scripts=(tests/cases/gating_bad/*.sed)
if [ ${#scripts[@]} -eq 0 ]; then
  echo "gating_bad: no sed script found"
  exit 1
fi

failed=0
for script in "${scripts[@]}"; do
  name=$(basename "$script" .sed)
  source_file=rtl/${name%%.*}.sv
  copy=$scratch/$name

  rm -rf "$copy"
  mkdir -p "$copy/tests/cases"
  cp -r Makefile rtl tb tools constraints flow scripts "$copy/"
  cp -r tests/cases/bench "$copy/tests/cases/"
  sed -f "$script" "$source_file" > "$copy/$source_file"
  if cmp -s "$source_file" "$copy/$source_file"; then
    echo "gating_bad: $name matches no line of $source_file"
    failed=1
    continue
  fi
  echo "gating_bad: $name edits $source_file"
  diff "$source_file" "$copy/$source_file" | grep '^[<>]'

  make -C "$copy" --no-print-directory BUILD=out out/unit/gating_tb.log > "$copy/make.log" 2>&1
  log=$copy/out/unit/gating_tb.log
  if [ -f "$log" ] && grep -qx "BENCH FAIL" "$log" && ! grep -qx "BENCH PASS" "$log" \
      && [ -s "$log.status" ] && [ "$(cat "$log.status")" != 0 ]; then
    echo "gating_bad: the bench fails on $name, as expected"
    grep -E '^(mismatch|watchdog)' "$log" | head -n 3
    grep -E 'FAILED \(' "$log"
  else
    echo "gating_bad: the bench did not fail on $name"
    tail -n 5 "$log" "$copy/make.log" 2>/dev/null
    failed=1
  fi
done
test $failed = 0
