#!/usr/bin/env bash
# Murphi model runs
set -u

models_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODELS_WORK:-/tmp/models}
threads=${MODELS_THREADS:-4}
time_limit=300
failures=0

mkdir -p "$work_dir"

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found (apt-get install -y rumur)"
  exit 1
fi

# Generate, compile and run one model. The last argument is empty for a
# model that must pass, or the assertion text a rule variant must still hit.
check() {
  local name=$1 source=$2 deadlock=$3 expect=$4
  local log="$work_dir/$name.log"

  echo "== $name: rumur"
  if ! rumur --quiet --colour off --threads "$threads" --pack-state off \
       --deadlock-detection "$deadlock" --output "$work_dir/$name.c" "$source"; then
    echo "FAIL $name (rumur)"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: cc"
  if ! cc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread; then
    echo "FAIL $name (cc)"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: checking (limit ${time_limit} s)"
  local start=$SECONDS
  timeout "$time_limit" "$work_dir/$name" >"$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -E '^\s+[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^\s*//; s/,.*//')
  grep -E 'cover "' "$log" | sed 's/^\s*/   /'

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name (time-out after ${time_limit} s, log $log)"
    failures=$((failures + 1))
  elif [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states (${took} s)"
    else
      grep -A2 'error trace for the error' "$log" | sed 's/^\s*/   /'
      echo "FAIL $name: $states (${took} s, log $log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "Assertion failed: .*$expect" "$log"; then
      echo "PASS $name: counterexample still found ($expect), ${took} s"
    else
      echo "FAIL $name: expected counterexample \"$expect\" not found (log $log)"
      failures=$((failures + 1))
    fi
  fi
}

# Models of the design
check nat_handshake "$models_dir/nat_handshake.m" stuck ""
check nat_pipeline "$models_dir/nat_pipeline.m" off ""

# Rules as first written, kept to show that the checks still catch them
sed 's/FABRIC_DRAIN : true;/FABRIC_DRAIN : false;/' "$models_dir/nat_handshake.m" \
  >"$work_dir/nat_handshake_fabric_reset_clears_req.m"
check nat_handshake_fabric_reset_clears_req \
  "$work_dir/nat_handshake_fabric_reset_clears_req.m" stuck \
  "OKAY for a transfer that was not performed"

sed 's/PIN_DROP_AFTER_DRAIN : true;/PIN_DROP_AFTER_DRAIN : false;/' "$models_dir/nat_pipeline.m" \
  >"$work_dir/nat_pipeline_pin_drop_at_key_clear.m"
check nat_pipeline_pin_drop_at_key_clear \
  "$work_dir/nat_pipeline_pin_drop_at_key_clear.m" off \
  "packet used garbage tracker columns"

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures model run(s) failed"
  exit 1
fi
echo "PASS all model runs"
