#!/bin/bash
# Usage: run.sh LOG [--expect REGEX]... -- TOPS SOURCES_AND_PLUSARGS
set -uo pipefail

log=$1
shift
expects=()
while [ "$1" != "--" ]; do
  expects+=("$2")
  shift 2
done
shift
name=$(basename "$log" .log)

start=$(date +%s)
$SHADOW_SIM "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Exit 0 and every expected line, or the run fails with its first misses.
missing=()
for expect in "${expects[@]}"; do
  grep -qE "$expect" "$log" || missing+=("$expect")
done
shadow=$(grep -m 1 -E '^SHADOW (PASS|FAIL)' "$log")
bench=$(grep -m 1 -E '^(BENCH (PASS|FAIL)|memory BIST: )' "$log")
if [ $status -eq 0 ] && [ ${#missing[@]} -eq 0 ]; then
  echo "$name: passed in $seconds s, ${bench:-no bench verdict}; ${shadow:-no shadow verdict}"
  exit 0
fi
grep -E '^SHADOW MISS|^BENCH ERROR|rror|atal' "$log" | head -10
for expect in "${missing[@]}"; do
  echo "$name: no line matching '$expect'"
done
echo "$name: failed (exit $status) in $seconds s, ${bench:-no bench verdict}; ${shadow:-no shadow verdict}; log in $log"
exit 1
