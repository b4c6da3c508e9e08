#!/bin/sh
# Testbench runs on a source tree

set -u
cd "$(dirname "$0")/.."
checkout=$(pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

usage="usage: scripts/run_bench.sh [--tree DIR] [--rtl DIR] [--expect-fail] [TEST|all...]"

# Read the options
# --tree takes the bench, model and RTL of a patched copy, --rtl replaces its RTL,
# and --expect-fail passes only when every run fails.
tree=.
rtl_dir=
expect=PASS
while [ $# -gt 0 ]; do
  case $1 in
    --tree) [ $# -ge 2 ] || fail "$usage"; tree=$2; shift 2 ;;
    --rtl) [ $# -ge 2 ] || fail "$usage"; rtl_dir=$2; shift 2 ;;
    --expect-fail) expect=FAIL; shift ;;
    -*) fail "$usage" ;;
    *) break ;;
  esac
done
[ -f "$tree/design.json" ] || fail "tree $tree has no design.json"
tree=$(cd "$tree" && pwd)
if [ -n "$rtl_dir" ]; then
  [ -d "$rtl_dir" ] || fail "rtl folder $rtl_dir not found"
  rtl_dir=$(cd "$rtl_dir" && pwd)
fi
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4
name=$(basename "$tree")
[ "$tree" = "$checkout" ] && name=checkout
[ -n "$rtl_dir" ] && name=$name-rtl-$(basename "$(dirname "$rtl_dir")")
work=${BENCH_DIR:-build/bench}/$name
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in verilator python3; do
  command -v $tool >/dev/null 2>&1 || fail "tools $tool not found"
done

# Read the sources, the bench and its runs from design.json
settings=$(cd "$tree" && RTL_DIR=$rtl_dir python3 -c '
import json, os
design = json.load(open("design.json"))
bench = design["bench"]
rtl = os.environ["RTL_DIR"]
files = [rtl + path[3:] if rtl and path.startswith("rtl/") else path for path in design["files"]]
print(bench["top"])
print(" ".join(files + bench["files"]))
print(" ".join("-I" + path for path in design["inc"] + bench["inc"]))
print(bench.get("timescale", "1ns/1ps"))
print(design["clocks"][0]["period_ns"])
print(" ".join(arg.split("=", 1)[1] for arg in bench["plusargs"]))
') || fail "design.json of $tree could not be read"
top=$(echo "$settings" | sed -n 1p)
files=$(echo "$settings" | sed -n 2p)
includes=$(echo "$settings" | sed -n 3p)
timescale=$(echo "$settings" | sed -n 4p)
period=$(echo "$settings" | sed -n 5p)
# Expand "all", or no test at all, to the runs of design.json
tests=
for test in ${*:-all}; do
  [ "$test" = all ] && test=$(echo "$settings" | sed -n 6p)
  tests="$tests $test"
done

# Build the bench with the macro and clock gate models
echo "Building $top from $tree${rtl_dir:+ with the RTL of $rtl_dir} in $work"
if ! (cd "$tree" && verilator --binary --timing -j "$threads" --timescale "$timescale" -Wno-fatal -Wno-lint \
    -Wno-style --top-module "$top" $includes -Mdir "$work/obj" $files sim/fakeram_256x128.sv \
    sim/ICGx1_ASAP7_75t_R.sv) >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "build the bench of $tree did not build, see $work/build.log"
fi

# Run each test from the tree's root
as_expected=0
other=0
for test in $tests; do
  log=$work/$test.log
  (cd "$tree" && "$work/obj/V$top" +test="$test" +period_ns="$period") >"$log" 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    outcome=PASS
    echo "PASS $test ($(grep -E '^[a-z_]+: done at cycle' "$log" | tail -1))"
  else
    outcome=FAIL
    echo "FAIL $test, see $log"
    grep -m 3 "ERROR" "$log" | cut -c 1-160 | sed 's/^/  /'
  fi
  if [ "$outcome" = "$expect" ]; then
    as_expected=$((as_expected + 1))
  else
    other=$((other + 1))
  fi
done
if [ "$expect" = PASS ]; then
  echo "bench: $as_expected passed, $other failed on $tree${rtl_dir:+ with the RTL of $rtl_dir}"
else
  echo "bench: $as_expected failed as expected, $other passed on $tree${rtl_dir:+ with the RTL of $rtl_dir}"
fi
[ "$other" -eq 0 ]
