#!/bin/bash
# An abstract with a signal pin inside the outline must stop the pin table.
cd "$(dirname "$0")/../../.."
out=$(mktemp)
python3 scripts/pin_table.py tests/cases/pin_table_bad/acx_bad.lef "$out"
status=$?
rm -f "$out"
if [ $status -eq 1 ]; then
  echo "pin_table_bad: the generator failed as expected"
  exit 0
fi
echo "pin_table_bad: the generator exited with $status on a pin off the edges"
exit 1
