#!/usr/bin/env bash
# Clock tree check
set -u
cd "$(dirname "$0")/.."

# Read the arguments
# flow/clock_tree.sh [DATABASE [LIMIT_NS]] measures the final layout against
# 2.7 ns unless told otherwise. A limit of 0.5 ns, or the placed database,
# which has no clock tree, makes the check fail.
database=${1:-build/flow/final/chindwin_pbch.odb}
limit=${2:-2.7}
reports=${CLOCK_TREE_OUT:-build/clock_tree}
export DESIGN_TOP=${DESIGN_TOP:-chindwin_pbch}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export NUM_THREADS=${NUM_THREADS:-3}
export CLOCK_TREE_DB=$database CLOCK_TREE_LIMIT_NS=$limit CLOCK_TREE_REPORTS=$reports
export QT_QPA_PLATFORM=offscreen

# Start from an empty report folder
mkdir -p $reports
rm -f $reports/*.csv $reports/*.rpt $reports/*.log $reports/*.spef
if [ ! -f "$database" ]; then
  echo "clock_tree: FAIL no database $database"
  exit 1
fi
if ! [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "clock_tree: FAIL limit $limit is not a number of ns"
  exit 1
fi

# Run one session for each corner and mode
summary=$reports/clock_tree.csv
failed=()
for corner in slow fast typical; do
  for mode in func shift; do
    echo "clock_tree: $corner $mode: starting"
    start=$(date +%s)
    CLOCK_TREE_CORNER=$corner CLOCK_TREE_MODE=$mode timeout 3600 \
      openroad -no_init -no_splash -log $reports/${corner}_$mode.log -exit flow/clock_tree.tcl \
      | grep --line-buffered -E '^(clock_tree:|Error|\[ERROR)'
    status=${PIPESTATUS[0]}
    echo "clock_tree: $corner $mode: exit status $status after $(( $(date +%s) - start )) s"

    # Collect the session's rows
    # A session that ends early leaves fewer than two clock rows.
    csv=$reports/${corner}_$mode.csv
    rows=0
    if [ -f $csv ]; then
      rows=$(( $(wc -l < $csv) - 1 ))
      [ -f $summary ] || head -1 $csv > $summary
      tail -n +2 $csv >> $summary
    fi
    if [ $status -ne 0 ] || [ $rows -ne 2 ]; then
      failed+=("$corner/$mode")
    fi
  done
done

# Give the verdict
if [ ! -f $summary ]; then
  echo "clock_tree: FAIL no session measured a clock"
  exit 1
fi
worst=$(awk -F, 'NR > 1 && $7 > worst { worst = $7; where = $3 " " $1 " " $2 } END { print worst " ns (" where ")" }' $summary)
skew=$(awk -F, 'NR > 1 && $9 > worst { worst = $9; where = $3 " " $1 " " $2 } END { print worst " ns (" where ")" }' $summary)
parasitics=$(awk -F, 'NR > 1 { print $4 }' $summary | sort -u | tr '\n' ' ')
if [ ${#failed[@]} -ne 0 ]; then
  echo "clock_tree: FAIL in ${failed[*]}; worst insertion $worst against $limit ns, worst skew $skew, ${parasitics}parasitics; see $reports"
  exit 1
fi
echo "clock_tree: PASS worst insertion $worst against $limit ns, worst skew $skew, ${parasitics}parasitics; see $summary"
