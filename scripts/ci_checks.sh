#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
THREADS=${THREADS:-8}
BACKGROUND_JOBS=${BACKGROUND_JOBS:-4}
config=signoff/gyrfalcon_pucch.toml
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "== $name: FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Run the function checks and coverage on the RTL, and prove the mutants
# that no run kills equal to the design. Both run beside the flow steps,
# because the placement alone takes most of the time, and are reported after
# them. The proofs also see their driver fail on a mutant that is not equal.
mkdir -p build/ci
function_log=build/ci/function.log
proof_log=build/ci/mutant-proofs.log
background_start=$SECONDS
echo "== function: signoff run --only lock,design,bench,coverage,mutants, beside the flow steps (log $function_log)"
signoff run "$config" -j "$BACKGROUND_JOBS" --only lock,design,bench,coverage,mutants --out build/ci/function > "$function_log" 2>&1 &
function_pid=$!
echo "== mutant-proofs: make mutant-proofs, beside the flow steps (log $proof_log)"
make mutant-proofs > "$proof_log" 2>&1 &
proof_pid=$!

# the reference model's self-test and its replay of the committed cases
step model make model-check

# the flow's own report readers, on written report text
step flow-tests make flow-tests

# build through global placement
step place make place THREADS="$THREADS"

# hold the placed design to its constraints and taps
step early signoff run "$config" --early build/gyrfalcon_pucch/place/place.odb --out build/ci/early

# hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

# collect the background steps
collect() {
  local name=$1 pid=$2 log=$3 lines=$4
  if wait "$pid"; then
    tail -n "$lines" "$log"
    echo "== $name: passed, $((SECONDS - background_start)) s after the start"
    passed=$((passed + 1))
  else
    tail -n "$lines" "$log"
    echo "== $name: FAILED, $((SECONDS - background_start)) s after the start"
    failed=$((failed + 1))
  fi
}
collect function "$function_pid" "$function_log" 40
collect mutant-proofs "$proof_pid" "$proof_log" 20

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
