#!/bin/bash
# Usage: run.sh PLACED_DEF GLOBAL_DEF NETLIST OUT_DIR
# The compact floorplan's placed layout and global placement must pass the floorplan check as they are, and each
# bad copy made in OUT_DIR must fail the rule named for it and stop the check with exit 1.
cd "$(dirname "$0")/../../.."
if [ $# -ne 4 ]; then
  echo "usage: $0 PLACED_DEF GLOBAL_DEF NETLIST OUT_DIR" >&2
  exit 2
fi
placed=$(realpath "$1")
global=$(realpath "$2")
netlist=$(realpath "$3")
out=$(realpath -m "$4")
chains=$(dirname "$placed")/chains.txt
level=(--settings flow/settings.tcl --settings flow/levels/acx_compact.tcl)
mkdir -p "$out" || exit 1

# one run of the check on the files given; rule "none" means that every rule must pass
check() {
  local case=$1 rule=$2 def=$3
  shift 3
  python3 scripts/check_floorplan.py "$def" --netlist "$netlist" --chains "$chains" "$@" > "$out/$case.log" 2>&1
  local status=$?
  local failed
  failed=$(awk '$1 == "FAIL" {sub(":", "", $2); print $2}' "$out/$case.log" | paste -sd, -)
  if [ "$rule" = none ] && [ $status -eq 0 ] && [ -z "$failed" ]; then
    echo "compact_floorplan_bad: $case: every rule passes, as expected"
  elif [ "$rule" != none ] && [ $status -eq 1 ] && grep -q "^FAIL $rule:" "$out/$case.log"; then
    echo "compact_floorplan_bad: $case: $rule fails with exit 1, as expected (failed: $failed)"
  else
    echo "compact_floorplan_bad: $case: expected ${rule/none/a pass}, got exit $status and failures: ${failed:-none}"
    wrong=1
  fi
}

make_case() {
  python3 tests/cases/compact_floorplan_bad/break_floorplan.py "$1" "$placed" "$global" "$out/$1" "${level[@]}" \
    || { echo "compact_floorplan_bad: $1: the bad copy could not be made"; wrong=1; return 1; }
}

wrong=0
check unchanged none "$placed" "${level[@]}" --global "$global"

for entry in flipped_macro:orientation pin_order:pin_order host_pin:host_pins coefficient_moved:coefficient_place \
    band_moved:central_band; do
  case=${entry%%:*}
  make_case "$case" && check "$case" "${entry#*:}" "$out/$case/acx.def" "${level[@]}" --global "$global"
done

make_case dense_region && check dense_region region_density "$placed" "${level[@]}" \
  --global "$out/dense_region/global.def"
make_case doubled_cells && check doubled_cells utilization_global "$placed" "${level[@]}" \
  --global "$out/doubled_cells/global.def"
make_case small_core && check small_core utilization_start "$placed" --settings flow/settings.tcl \
  --settings "$out/small_core/acx_compact.tcl" --global "$global"

# the level's frozen table with one pin moved
make_case frozen_moved && check frozen_moved frozen_pins "$placed" --settings flow/settings.tcl \
  --settings "$out/frozen_moved/acx_compact.tcl" --global "$global"
exit $wrong
