#!/usr/bin/env bash
# Memory use of the machine during a run
#
# Usage: memory_watch.sh CSV [SECONDS]
#        memory_watch.sh --report CSV
# Writes the time and the used memory in MB every SECONDS (10 unless given) until it is
# stopped, and on TERM or INT prints the peak with its time. --report reads a written
# file again, and fails on a file without samples.
set -u

report() {
  awk -F, 'NR > 1 && $2 > peak { peak = $2; when = $1 } END {
    if (peak == "") { print "memory_watch: FAIL no sample taken"; exit 1 }
    printf "memory_watch: peak %d MB used at %s (%d samples)\n", peak, when, NR - 1 }' "$csv"
  exit $?
}

if [ "${1:-}" = "--report" ]; then
  csv=$2
  [ -f "$csv" ] || { echo "memory_watch: FAIL $csv is missing"; exit 1; }
  report
fi
csv=$1
interval=${2:-10}
mkdir -p "$(dirname "$csv")"
echo "time,used_mb" > "$csv"
trap report TERM INT

# Sample until stopped
while true; do
  used=$(free -m | awk '/^Mem:/ { print $3 }')
  if [ -z "$used" ]; then
    echo "memory_watch: FAIL free printed no Mem line" >&2
    exit 1
  fi
  echo "$(date -u +%H:%M:%S),$used" >> "$csv"
  sleep "$interval" &
  wait $!
done
