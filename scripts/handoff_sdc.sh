#!/bin/sh
# Autoharp-NAT hand-off constraint check runner

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat}
export BUILD_DIR

if [ "${1:-}" != "--fault" ]; then
  HANDOFF_DIR=$BUILD_DIR/handoff exec tclsh scripts/handoff_sdc.tcl
fi

# Lay out the fault case as the views of both modes in a folder of its own
fault_dir=$BUILD_DIR/handoff_sdc_fault
rm -rf "$fault_dir"
mkdir -p "$fault_dir"
for mode in func scan_shift; do
  cp tests/cases/handoff_sdc_sourced.sdc "$fault_dir/autoharp_nat.$mode.sdc"
done

# Run the check on it, which must fail on exactly the expected findings
echo "Checking the fault case in $fault_dir, which must fail"
HANDOFF_DIR=$fault_dir tclsh scripts/handoff_sdc.tcl >"$fault_dir/check.log" 2>&1
status=$?
cat "$fault_dir/check.log"
failed=$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' "$fault_dir/check.log" | sort -u | tr '\n' ' ')
expected=$(sort tests/cases/handoff_sdc_sourced.expected | tr '\n' ' ')
if [ "$status" -eq 0 ]; then
  echo "FAIL the check passed the fault case"
  exit 1
fi
if [ "$failed" != "$expected" ]; then
  echo "FAIL the check failed on [ $failed] instead of [ $expected]"
  exit 1
fi
echo "PASS the check failed on [ $failed] as expected"
