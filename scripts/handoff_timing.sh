#!/bin/sh
# Autoharp-NAT hand-off constraint timing runner

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export PLATFORM_DIR
export BUILD_DIR
work_dir=$BUILD_DIR/handoff_work
report=$BUILD_DIR/reports/handoff_timing.rpt
mkdir -p "$work_dir" "$BUILD_DIR/reports"

modes="func scan_shift"
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  modes=func
fi

# Time one set of constraints in a session of its own
time_sdc() {
  log=$work_dir/timing_$1_$2${4:+_$4}.log
  echo "Timing $1 $2 ${4:+at $4 }($3)"
  if [ "$2" = views ]; then
    command="sta -no_splash -exit"
  else
    command="openroad -threads $THREADS -no_splash -no_init -exit"
  fi
  if ! env TIMING_LABEL="$1 $2" TIMING_SDC="$3" ${4:+TIMING_CORNER=$4 TIMING_VIEWS=1} \
      $command scripts/handoff_timing.tcl >"$log" 2>&1; then
    tail -5 "$log"
    echo "FAIL timing $1 $2 did not run"
    exit 1
  fi
  grep '^slack ' "$log" >>"$work_dir/timing.txt"
}

: >"$work_dir/timing.txt"
for mode in $modes; do
  handoff_sdc=$BUILD_DIR/handoff/autoharp_nat.$mode.sdc
  if [ ! -f "$handoff_sdc" ]; then
    echo "FAIL timing $handoff_sdc is missing"
    exit 1
  fi

  # Take the port delays back to the clock port for the fault case
  if [ "$fault" -eq 1 ]; then
    sed -f tests/cases/handoff_timing_fault.sed "$handoff_sdc" >"$work_dir/fault.$mode.sdc"
    handoff_sdc=$work_dir/fault.$mode.sdc
  fi
  time_sdc "$mode" source "constraints/autoharp_nat.$mode.sdc"
  time_sdc "$mode" handoff "$handoff_sdc"

  # Time the hand-off constraints on the hand-off netlist and parasitics alone
  for corner in SS TT FF; do
    time_sdc "$mode" views "$handoff_sdc" $corner
  done
done

# Compare the worst slack of each corner and path group with the source constraints
awk '
  function differs(a, b) { return a != b && (a == "none" || b == "none" || a - b > 0.05 || b - a > 0.05) }
  { key = $2 " " $4 " " $5 " " $6; value[key, $3] = $7; if (!(key in seen)) { seen[key] = 1; order[++count] = key } }
  END {
    printf "%-11s %-6s %-6s %-8s %10s %10s %10s  %s\n", "mode", "corner", "check", "paths", "source", "hand-off", "views", "agree"
    bad = 0
    for (i = 1; i <= count; i++) {
      key = order[i]; split(key, part, " ")
      source = value[key, "source"]; handoff = value[key, "handoff"]; views = value[key, "views"]
      agree = (handoff != "" && views != "" && !differs(handoff, source) && !differs(views, source)) ? "yes" : "NO"
      if (agree == "NO") bad++
      printf "%-11s %-6s %-6s %-8s %10s %10s %10s  %s\n", part[1], part[2], part[3], part[4], source, handoff, views, agree
    }
    printf "%d of %d worst slacks differ by more than 0.05 ps\n", bad, count
    exit bad > 0
  }' "$work_dir/timing.txt" >"$report"
status=$?
cat "$report"

if [ "$fault" -eq 0 ]; then
  [ "$status" -eq 0 ] && echo "PASS the hand-off constraints time as the source constraints" && exit 0
  echo "FAIL the hand-off constraints time differently from the source constraints"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "FAIL the comparison passed the fault case"
  exit 1
fi
echo "PASS the comparison failed on the fault case as expected"
