#!/usr/bin/env bash
# Own checks runner

set -u
cd "$(dirname "$0")/.."
CHECKS_DIR=${CHECKS_DIR:-build/checks}
export CHECKS_DIR
log_dir=$CHECKS_DIR/logs
mkdir -p "$log_dir"

# Run every check in its fault mode with --fault
mode=()
if [ "${1:-}" = "--fault" ]; then
  mode=(--fault)
fi

passed=0
failed=0
failed_names=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "own check $1: PASS"
  else
    failed=$((failed + 1))
    failed_names+=("$1")
    echo "own check $1: FAIL"
  fi
}

# Find a check script by name
# An executable script runs by itself. OpenROAD takes no arguments after a
# Tcl file, so a plain Tcl script gets them in CHECK_ARGS.
run_check() {
  local name=$1
  local script=""
  for candidate in scripts/$name.sh scripts/$name.tcl scripts/$name.py; do
    if [ -f "$candidate" ]; then
      script=$candidate
      break
    fi
  done
  echo "== $name ${mode[*]:-}"
  if [ -z "$script" ]; then
    echo "FAIL $name not present in scripts/"
    record "$name" 1
    return
  fi
  local command=("$script" "${mode[@]}")
  if [ ! -x "$script" ]; then
    case $script in
      *.sh) command=(sh "$script" "${mode[@]}") ;;
      *.tcl) command=(env CHECK_ARGS="${mode[*]}" openroad -no_splash -no_init -exit "$script") ;;
      *.py) command=(python3 "$script" "${mode[@]}") ;;
    esac
  fi
  "${command[@]}" 2>&1 | tee "$log_dir/$name.log"
  record "$name" "${PIPESTATUS[0]}"
}

# Pick the checks of the build
# A respin shares A0's cells, placement and base layers, so its list leaves out the
# placement checks and adds the base-layer XOR and the equivalence with its RTL.
checks=${OWN_CHECKS:-xprop_reset slvt_share clock_report check_floorplan spare_density scan_shift_sim latency_check loop_margin handoff_sdc handoff_timing}
for name in $checks; do
  run_check "$name"
done

echo "own checks: $passed passed, $failed failed${failed_names[*]:+ (${failed_names[*]})}"
[ "$failed" -eq 0 ]
