#!/bin/sh
# Four-state reset check

set -u
cd "$(dirname "$0")/.."
CHECKS_DIR=${CHECKS_DIR:-build/checks}
work=$CHECKS_DIR/xprop
# A patched copy of the sources is checked with RTL_DIR and XPROP_TB set to its files
rtl=${RTL_DIR:-rtl}
bench=${XPROP_TB:-tests/xprop/xprop_reset_tb.sv}
items="core_ready hdr_out_valid hdr_out_first hdr_out_verdict ahb_hreadyout ahb_hresp scan_out headers ahb"
mkdir -p "$work"

fail() {
  echo "FAIL $*"
  exit 1
}

# Compile and run the testbench on the RTL in $1, log to $2
simulate() {
  rtl_dir=$1
  log=$2
  echo "Compiling $rtl_dir with iverilog -g2012"
  if ! iverilog -g2012 -o "$log.vvp" -s xprop_reset_tb "$rtl_dir"/*.sv \
      sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv "$bench" >"$log.compile" 2>&1; then
    grep -v "sorry: constant selects" "$log.compile" | tail -10
    fail "compile $rtl_dir did not compile"
  fi
  echo "Running the simulation, log in $log"
  vvp -n "$log.vvp" >"$log" 2>&1
  grep -E "^(xprop:|PASS|FAIL)" "$log"
}

# Compare the items of a log with the expected list; print the failed ones
failed_items() {
  sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' "$1" | sort | tr '\n' ' '
}

complete() {
  for item in $items; do
    grep -Eq "^(PASS|FAIL) $item " "$1" || return 1
  done
  grep -q "^xprop: finished" "$1"
}

# Check the tools
for tool in iverilog vvp; do
  command -v $tool >/dev/null 2>&1 || fail "tools $tool not found"
done
[ -d "$rtl" ] || fail "rtl folder $rtl not found"
[ -f "$bench" ] || fail "testbench $bench not found"

if [ "${1:-}" != "--fault" ]; then
  simulate "$rtl" "$work/xprop_reset.log"
  complete "$work/xprop_reset.log" || fail "xprop_reset the log lacks an item or the final line"
  failed=$(failed_items "$work/xprop_reset.log")
  [ -z "$failed" ] || fail "xprop_reset failed on [ $failed]"
  echo "PASS xprop_reset every control output known after reset"
  exit 0
fi

# Make the fault case from a copy of the RTL
echo "Writing the fault case to $work/fault_rtl"
rm -rf "$work/fault_rtl"
cp -r "$rtl" "$work/fault_rtl" || fail "fault the RTL could not be copied"
sed -f tests/cases/xprop_reset_fault.sed "$rtl/nat_egress.sv" >"$work/fault_rtl/nat_egress.sv" \
  || fail "fault tests/cases/xprop_reset_fault.sed did not apply"
if cmp -s "$rtl/nat_egress.sv" "$work/fault_rtl/nat_egress.sv"; then
  fail "fault the sed case left nat_egress.sv unchanged"
fi
diff "$rtl/nat_egress.sv" "$work/fault_rtl/nat_egress.sv"

# Run the check on the copy, which must fail on exactly the expected items
simulate "$work/fault_rtl" "$work/xprop_fault.log"
complete "$work/xprop_fault.log" || fail "fault the log lacks an item or the final line"
failed=$(failed_items "$work/xprop_fault.log")
expected=$(sort tests/cases/xprop_reset_fault.expected | tr '\n' ' ')
[ -n "$failed" ] || fail "fault the check passed the fault case"
[ "$failed" = "$expected" ] || fail "fault the check failed on [ $failed] instead of [ $expected]"
echo "PASS fault the check failed on [ $failed] as expected"
