#!/bin/sh
# Spare check on a square without spares

set -u
cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat}
export BUILD_DIR

# Write a copy of the placed database without the spares of one square
fault_dir=$BUILD_DIR/spare_fault
mkdir -p "$fault_dir"
echo "Writing the fault case to $fault_dir/4_place.odb"
if ! PLACE_DB=$BUILD_DIR/4_place.odb FAULT_DB=$fault_dir/4_place.odb \
    openroad -exit -no_init tests/cases/spare_square_removed.tcl >"$fault_dir/fault.log" 2>&1; then
  tail -5 "$fault_dir/fault.log"
  echo "FAIL the fault case could not be written"
  exit 1
fi
grep '^Removed' "$fault_dir/fault.log"

# Run the check on the copy, which must fail on exactly the expected items
echo "Checking the fault case, which must fail"
PLACE_DB=$fault_dir/4_place.odb openroad -exit -no_init scripts/spare_density.tcl >"$fault_dir/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^     ' "$fault_dir/check.log"
failed=$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' "$fault_dir/check.log" | sort | tr '\n' ' ')
expected=$(sort tests/cases/spare_square_removed.expected | tr '\n' ' ')
if [ "$status" -eq 0 ]; then
  echo "FAIL the check passed the fault case"
  exit 1
fi
if [ "$failed" != "$expected" ]; then
  echo "FAIL the check failed on [ $failed] instead of [ $expected]"
  exit 1
fi
echo "PASS the check failed on [ $failed] as expected"
