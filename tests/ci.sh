#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - started)) s"
  fi
}

# sign-off of sources, bench, mutants and coverage at both levels
step lock signoff lock
step slice-function signoff run signoff/tpc_slice.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/slice-function
step slice-bench make bench-slice THREADS="$threads"
step top-function signoff run signoff/tpc_top.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/top-function

# PLL placeholder units and layers
step pll-gds make pll-check

# slice through global placement, with its checks
step slice-place make ci-place-slice THREADS="$threads"
step slice-equivalence make ci-equivalence-slice THREADS="$threads"
step floorplan-check make ci-floorplan-check

# constraints and taps of every level
step slice-early signoff run signoff/tpc_slice.toml --early build/tpc_slice/ci/2_place.def --out build/ci/slice-early
step top-early signoff run signoff/tpc_top.toml --early build/tpc_top/synth/tpc_top.v --out build/ci/top-early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
