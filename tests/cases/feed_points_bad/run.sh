#!/bin/bash
# The configuration with one VSS feed point moved 5.04 um north must fail the check on that line alone.
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed 's/\["TopMetal1", 1093.68, 666.54\]/["TopMetal1", 1093.68, 671.58]/' signoff/acx.toml > "$work/acx.toml"
if cmp -s signoff/acx.toml "$work/acx.toml"; then
  echo "feed_points_bad: the point to move is not in signoff/acx.toml"
  exit 1
fi
output=$(python3 scripts/feed_points.py --check --config "$work/acx.toml" "$@")
status=$?
echo "$output"
removed=$(echo "$output" | grep -c '^-    \["TopMetal1", 1093.68, 671.58\]')
added=$(echo "$output" | grep -c '^+    \["TopMetal1", 1093.68, 666.54\]')
changed=$(echo "$output" | grep -c '^[-+]    ')
if [ $status -eq 1 ] && [ "$removed" = 1 ] && [ "$added" = 1 ] && [ "$changed" = 2 ]; then
  echo "feed_points_bad: the check failed on the moved point alone, as expected"
  exit 0
fi
echo "feed_points_bad: expected a failure on the moved point alone, got exit $status and $changed changed lines"
exit 1
