#!/bin/bash
# A netlist with the withdrawn 1024x32 macro must fail the release check.
cd "$(dirname "$0")/../../.."
python3 scripts/check_sram_release.py tests/cases/sram_bad/acx_bad.v
status=$?
if [ $status -eq 1 ]; then
  echo "sram_bad: the check failed as expected"
  exit 0
fi
echo "sram_bad: the check exited with $status on the withdrawn macro"
exit 1
