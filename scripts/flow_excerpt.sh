#!/bin/bash
# Writes the stage lines, hold buffer counts and final clock tree of one
# level's layout flow from its logs under build/LEVEL.
set -euo pipefail
level=$1
build=${BUILD:-build}/$level
echo "# Layout flow of $level: lines of the stage logs under build/$level (scripts/flow_excerpt.sh)"
echo
echo "## Stage times, slack (ps) and electrical limits"
for stage in place cts grt route eco final; do
  log=$build/$stage/$stage.log
  [ -f "$log" ] || { [ "$stage" = route ] && log=$build/route/route.log; }
  [ -f "$log" ] || { echo "missing $log" >&2; exit 1; }
  grep -h -E '^(STAGE|CTS|TIMING|REPAIR|ELECTRICAL|ROUTE|PARTITION .*kept|CELLS)' "$log" | sed "s/^/$stage: /"
done
for log in "$build"/abstract/views_*.log "$build"/abstract_top/views_*.log; do
  [ -f "$log" ] || continue
  grep -h '^STAGE' "$log" | sed 's/^/views: /'
done
echo
echo "## Hold buffers (RSZ-0032, clock tree then global route)"
grep -h 'RSZ-0032' "$build/cts/cts.log" "$build/grt/grt.log" || echo "none"
echo
echo "## Router markers"
grep -h 'Number of violations' "$build/route/route.log" | tail -1
echo
echo "## Clock tree after extraction (final/tree.rpt)"
cat "$build/final/tree.rpt"
