#!/bin/bash
# A unit testbench must print BENCH FAIL, and the line that its script names, on every edited copy of the RTL.
# A script named FILE.FAULT.sed edits rtl/FILE.sv and names the testbench and the expected line in its
# "# bench:" and "# fails with:" lines. Each copy of the tree is built under the folder given as the first
# argument.
set -u
cd "$(dirname "$0")/../../.."
scratch=$(realpath -m "${1:-build/stream_edges_bad}")

shopt -s nullglob
scripts=(tests/cases/stream_edges_bad/*.sed)
if [ ${#scripts[@]} -eq 0 ]; then
  echo "stream_edges_bad: no sed script found"
  exit 1
fi

failed=0
for script in "${scripts[@]}"; do
  name=$(basename "$script" .sed)
  source_file=rtl/${name%%.*}.sv
  bench=$(sed -n 's/^# bench: //p' "$script")
  expected=$(sed -n 's/^# fails with: //p' "$script")
  copy=$scratch/$name

  if [ -z "$bench" ] || [ -z "$expected" ] || [ ! -f "tb/unit/$bench.f" ]; then
    echo "stream_edges_bad: $name names no testbench of tb/unit or no expected line"
    failed=1
    continue
  fi

  rm -rf "$copy"
  mkdir -p "$copy/tests/cases"
  cp -r Makefile rtl tb tools constraints flow scripts "$copy/"
  cp tests/cases/fold_*.hex "$copy/tests/cases/"
  sed -f "$script" "$source_file" > "$copy/$source_file"
  if cmp -s "$source_file" "$copy/$source_file"; then
    echo "stream_edges_bad: $name matches no line of $source_file"
    failed=1
    continue
  fi
  echo "stream_edges_bad: $name edits $source_file"
  diff "$source_file" "$copy/$source_file" | grep '^[<>]'

  make -C "$copy" --no-print-directory BUILD=out "out/unit/$bench.log" > "$copy/make.log" 2>&1
  log=$copy/out/unit/$bench.log
  if [ -f "$log" ] && [ "$(tail -n 1 "$log")" = "BENCH FAIL" ] && ! grep -qx "BENCH PASS" "$log" \
      && grep -qF "$expected" "$log"; then
    echo "stream_edges_bad: $bench fails on $name, as expected"
    grep -F "$expected" "$log" | head -n 2
  else
    echo "stream_edges_bad: $bench did not fail as expected on $name"
    tail -n 5 "$log" "$copy/make.log" 2>/dev/null
    failed=1
  fi
done
test $failed = 0
