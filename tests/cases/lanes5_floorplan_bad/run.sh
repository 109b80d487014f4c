#!/bin/bash
# Usage: run.sh PLACED_DEF GLOBAL_DEF NETLIST OUT_DIR [LEVEL_SETTINGS]
# The five-lane floorplan's placed layout and global placement must pass the floorplan check as they are, and
# each bad copy made in OUT_DIR must fail the rule named for it and stop the check with exit 1. LEVEL_SETTINGS
# is the level's settings file by default, or a floorplan candidate's.
cd "$(dirname "$0")/../../.."
if [ $# -ne 4 ] && [ $# -ne 5 ]; then
  echo "usage: $0 PLACED_DEF GLOBAL_DEF NETLIST OUT_DIR [LEVEL_SETTINGS]" >&2
  exit 2
fi
placed=$(realpath "$1")
global=$(realpath "$2")
netlist=$(realpath "$3")
out=$(realpath -m "$4")
level_file=${5:-flow/levels/acx_lanes5.tcl}
chains=$(dirname "$placed")/chains.txt
# the bad copies lie outside the build, so the pins are held to the table that its floorplan stage derived
pins=$(dirname "$(dirname "$placed")")/floorplan/pins/pins.tsv
level=(--settings flow/settings.tcl --settings "$level_file")
mkdir -p "$out" || exit 1

# one run of the check; rule "none" means that every rule must pass
check() {
  local case=$1 rule=$2 def=$3 list=$4
  shift 4
  python3 scripts/check_floorplan.py "$def" --netlist "$list" --chains "$chains" --pin-table "$pins" "$@" \
    > "$out/$case.log" 2>&1
  local status=$?
  local failed
  failed=$(awk '$1 == "FAIL" {sub(":", "", $2); print $2}' "$out/$case.log" | paste -sd, -)
  if [ "$rule" = none ] && [ $status -eq 0 ] && [ -z "$failed" ]; then
    echo "lanes5_floorplan_bad: $case: every rule passes, as expected"
  elif [ "$rule" != none ] && [ $status -eq 1 ] && grep -q "^FAIL $rule:" "$out/$case.log"; then
    echo "lanes5_floorplan_bad: $case: $rule fails with exit 1, as expected (failed: $failed)"
    grep "^FAIL $rule:" "$out/$case.log" | cut -c1-200 | sed 's/^/    /'
  else
    echo "lanes5_floorplan_bad: $case: expected ${rule/none/a pass}, got exit $status and failures: ${failed:-none}"
    wrong=1
  fi
}

make_case() {
  python3 tests/cases/lanes5_floorplan_bad/break_floorplan.py "$1" "$placed" "$global" "$netlist" "$out/$1" \
    "${level[@]}" || { echo "lanes5_floorplan_bad: $1: the bad copy could not be made"; wrong=1; return 1; }
}

wrong=0
check unchanged none "$placed" "$netlist" "${level[@]}" --global "$global"

for entry in bank4_channel:channels bank4_standoff:standoff bank4_flipped:orientation \
    coefficient_moved:coefficient_place lane_region:lane_gaps north_middle_moved:north_middle host_pin:host_pins \
    east_pin:standoff spare_moved:spares; do
  case=${entry%%:*}
  make_case "$case" && check "$case" "${entry#*:}" "$out/$case/acx.def" "$netlist" "${level[@]}" --global "$global"
done

make_case dense_region && check dense_region region_density "$placed" "$netlist" "${level[@]}" \
  --global "$out/dense_region/global.def"
make_case doubled_netlist && check doubled_netlist utilization_start "$placed" "$out/doubled_netlist/acx.v" \
  "${level[@]}" --global "$global"
make_case wide_core && check wide_core utilization_start "$placed" "$netlist" --settings flow/settings.tcl \
  --settings "$out/wide_core/$(basename "$level_file")" --global "$global"
exit $wrong
