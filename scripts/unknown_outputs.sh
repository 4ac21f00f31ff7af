#!/usr/bin/env bash
# Four-state run of the top from reset
set -uo pipefail

folder=$1
shift
simulator=${SIMULATE:?the simulator command}

mkdir -p "$folder"
printf '%s\n' "$@" > "$folder/files.f"
echo "unknown: simulating $# files in four states"
status=0
$simulator -f "$folder/files.f" --top tpc_unknown_tb --timescale 1ns/1ps > "$folder/run.log" 2>&1 || status=$?
grep '^unknown: ' "$folder/run.log"

# only a run that ends on its PASS line passes
last=$(grep '^unknown: ' "$folder/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [[ "$last" != "unknown: PASS"* ]]; then
  echo "unknown: FAIL (simulator exit $status, see $folder/run.log)"
  exit 1
fi
