#!/bin/sh
# Autoharp-NAT floorplan check runner

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat}
export BUILD_DIR

if [ "${1:-}" != "--fault" ]; then
  exec openroad -exit -no_init scripts/check_floorplan.tcl
fi

# Compare the failed items of a check log with an expected list
# Run the check with the given environment words, log to $1, expect the items in $2.
expect_failures() {
  log=$1
  expected=$2
  shift 2
  env "$@" openroad -exit -no_init scripts/check_floorplan.tcl >"$log" 2>&1
  status=$?
  cat "$log"
  failed=$(sed -n 's/^FAIL \([a-z_A-Z]*\) .*/\1/p' "$log" | sort | tr '\n' ' ')
  if [ "$status" -eq 0 ]; then
    echo "FAIL the check passed the case"
    return 1
  fi
  if [ "$failed" != "$expected" ]; then
    echo "FAIL the check failed on [ $failed] instead of [ $expected]"
    return 1
  fi
  echo "PASS the check failed on [ $failed] as expected"
}

# Write a copy of the placed database with one macro turned and one port moved
fault_dir=${FAULT_DIR:-$BUILD_DIR/floorplan_fault}
mkdir -p "$fault_dir"
echo "Writing the fault case to $fault_dir/4_place.odb"
if ! PLACE_DB=$BUILD_DIR/4_place.odb FAULT_DB=$fault_dir/4_place.odb \
    openroad -exit -no_init tests/cases/floorplan_fault.tcl >"$fault_dir/fault.log" 2>&1; then
  tail -5 "$fault_dir/fault.log"
  echo "FAIL the fault case could not be written"
  exit 1
fi

# Run the check on the copy, which must fail on exactly the expected checks
echo "Checking the fault case, which must fail"
expected=$(sort tests/cases/floorplan_fault.expected | tr '\n' ' ')
expect_failures "$fault_dir/check.log" "$expected" PLACE_DB="$fault_dir/4_place.odb" || exit 1

# Check a build with its own targets against A0's
# The unchanged databases must then fail on the utilization and the aspect that the
# build sets. A0 sets neither, so this case is left out there.
targets=""
[ -n "${FLOORPLAN_ASPECT:-}" ] && targets="${targets}aspect "
[ -n "${FLOORPLAN_UTILIZATION:-}" ] && targets="${targets}utilization "
if [ -z "$targets" ]; then
  echo "No FLOORPLAN_UTILIZATION or FLOORPLAN_ASPECT set, so the case with A0's targets is left out"
  exit 0
fi
echo "Checking $BUILD_DIR with A0's targets, which must fail"
expect_failures "$fault_dir/check_a0_targets.log" "$targets" -u FLOORPLAN_UTILIZATION -u FLOORPLAN_ASPECT || exit 1
