#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
THREADS=${THREADS:-8}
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

# run the function checks and coverage on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants --out build/ci/function

# Prove the mutants that no run kills equal to the design, and see the
# driver fail on a mutant that is not. The proofs take about as long as the
# placement, so they run beside the flow steps and are reported after them.
mkdir -p build/ci
proof_log=build/ci/mutant-proofs.log
proof_start=$SECONDS
echo "== mutant-proofs: make mutant-proofs, beside the flow steps (log $proof_log)"
make mutant-proofs > "$proof_log" 2>&1 &
proof_pid=$!

# the flow's own report readers, on written report text
step flow-tests make flow-tests

# build through global placement
step place make place THREADS="$THREADS"

# hold the placed design to its constraints and taps
step early signoff run "$config" --early build/gyrfalcon_pucch/place/place.odb --out build/ci/early

# hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

# collect the proofs
if wait "$proof_pid"; then
  tail -n 20 "$proof_log"
  echo "== mutant-proofs: passed in $((SECONDS - proof_start)) s"
  passed=$((passed + 1))
else
  tail -n 20 "$proof_log"
  echo "== mutant-proofs: FAILED in $((SECONDS - proof_start)) s"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
