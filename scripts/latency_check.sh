#!/bin/sh
# Header latency check

set -u
cd "$(dirname "$0")/.."
CHECKS_DIR=${CHECKS_DIR:-build/checks}
work=$CHECKS_DIR/latency
# A patched copy of the sources is checked with RTL_DIR set to its RTL
rtl=${RTL_DIR:-rtl}
latency=13
minimum=400
mkdir -p "$work"

fail() {
  echo "FAIL $*"
  exit 1
}

# Compile and run the testbench on the RTL in $1, log to $2
simulate() {
  rtl_dir=$1
  log=$2
  rm -f "$log" "$log.vvp"
  echo "Compiling $rtl_dir with iverilog -g2012"
  if ! iverilog -g2012 -o "$log.vvp" -s latency_tb "$rtl_dir"/*.sv \
      sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv tests/latency/latency_tb.sv >"$log.compile" 2>&1; then
    grep -v "sorry: constant selects" "$log.compile" | tail -10
    fail "compile $rtl_dir did not compile"
  fi
  echo "Running the simulation, log in $log"
  vvp -n "$log.vvp" >"$log" 2>&1 || fail "simulation vvp stopped with an error, see $log"
  grep -E "^(header |latency:|FAIL)" "$log"
}

# Read the summary and the figures of a log, giving the reason when it is incomplete
figure_pattern='^header [0-9][0-9]* in [0-9][0-9]* out [0-9][0-9]* latency -\{0,1\}[0-9][0-9]*$'

complete() {
  log=$1
  if grep -q "^FAIL" "$log"; then
    reason="the testbench reported a failure"
    return 1
  fi
  summary=$(grep "^latency: finished, " "$log" | tail -1)
  if [ -z "$summary" ]; then
    reason="the log has no final line"
    return 1
  fi
  number='\([0-9]*\)'
  summary_pattern="^latency: finished, $number sent, $number accepted, $number measured, $number lost"
  summary_pattern="$summary_pattern, $number unexpected, $number bad beat 1\$"
  counts=$(printf "%s\n" "$summary" | sed -n "s/$summary_pattern/\\1 \\2 \\3 \\4 \\5 \\6/p")
  if [ -z "$counts" ]; then
    reason="the final line could not be parsed: $summary"
    return 1
  fi
  set -- $counts
  sent=$1 accepted=$2 measured=$3 lost=$4 unexpected=$5 bad_beat1=$6
  if grep "^header " "$log" | grep -qv "$figure_pattern"; then
    reason="a figure line could not be parsed"
    return 1
  fi
  figures=$(grep -c "$figure_pattern" "$log")
  if [ "$figures" -ne "$measured" ]; then
    reason="$figures figure lines for $measured headers measured"
    return 1
  fi
  if [ "$measured" -lt "$minimum" ]; then
    reason="$measured headers measured of $accepted accepted, fewer than $minimum"
    return 1
  fi
  return 0
}

# List the failed items of a complete log
failed_items() {
  log=$1
  off=$(sed -n "s/^header .* latency \(-\{0,1\}[0-9]*\)$/\1/p" "$log" | grep -cvx "$latency")
  items=""
  [ "$off" -eq 0 ] || items="${items}latency "
  [ "$lost" -eq 0 ] || items="${items}lost "
  [ "$unexpected" -eq 0 ] || items="${items}unexpected "
  [ "$bad_beat1" -eq 0 ] || items="${items}beat1 "
  echo "$items"
}

# Show how often each latency was measured
latency_counts() {
  sed -n "s/^header .* latency \(-\{0,1\}[0-9]*\)$/\1/p" "$1" | sort -n | uniq -c \
    | awk '{printf "%s%s cycles x %s", (NR > 1 ? ", " : ""), $2, $1}'
}

# Check the tools
for tool in iverilog vvp; do
  command -v $tool >/dev/null 2>&1 || fail "tools $tool not found"
done
[ -f tests/latency/latency_tb.sv ] || fail "testbench tests/latency/latency_tb.sv not found"
[ -d "$rtl" ] || fail "rtl folder $rtl not found"

if [ "${1:-}" != "--fault" ]; then
  simulate "$rtl" "$work/latency.log"
  complete "$work/latency.log" || fail "latency $reason"
  failed=$(failed_items "$work/latency.log")
  echo "latency: $sent sent, $accepted accepted, $measured measured: $(latency_counts "$work/latency.log")"
  [ -z "$failed" ] || fail "latency failed on [ $failed]"
  echo "PASS latency every one of $measured headers left $latency cycles after it arrived"
  exit 0
fi

# Make the fault case from a copy of the RTL
[ -f tests/cases/latency_extra_stage.sed ] || fail "fault tests/cases/latency_extra_stage.sed not found"
echo "Writing the fault case to $work/fault_rtl"
rm -rf "$work/fault_rtl"
cp -r "$rtl" "$work/fault_rtl" || fail "fault the RTL could not be copied"
sed -f tests/cases/latency_extra_stage.sed "$rtl/nat_egress.sv" >"$work/fault_rtl/nat_egress.sv" \
  || fail "fault tests/cases/latency_extra_stage.sed did not apply"
if cmp -s "$rtl/nat_egress.sv" "$work/fault_rtl/nat_egress.sv"; then
  fail "fault the sed case left nat_egress.sv unchanged"
fi
diff "$rtl/nat_egress.sv" "$work/fault_rtl/nat_egress.sv"

# Run the check on the copy, which must fail on the latency alone
simulate "$work/fault_rtl" "$work/latency_fault.log"
complete "$work/latency_fault.log" || fail "fault $reason"
failed=$(failed_items "$work/latency_fault.log")
counts=$(latency_counts "$work/latency_fault.log")
echo "latency: $sent sent, $accepted accepted, $measured measured: $counts"
[ -n "$failed" ] || fail "fault the check passed the fault case"
[ "$failed" = "latency " ] || fail "fault the check failed on [ $failed] instead of [ latency ]"
echo "PASS fault the check failed on [ $failed] with $counts"
