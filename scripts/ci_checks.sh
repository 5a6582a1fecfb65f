#!/usr/bin/env bash
# Landing checks: function, flow through global placement, early sign-off, floorplan targets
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
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed"
    passed=$((passed + 1))
  else
    echo "== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# run the function checks and coverage on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants --out build/ci/function

# prove the mutants that no run kills equal to the design, and see the
# driver fail on a mutant that is not
step mutant-proofs make mutant-proofs

# the flow's own report readers, on written report text
step flow-tests make flow-tests

# build through global placement
step place make place THREADS="$THREADS"

# hold the placed design to its constraints and taps
step early signoff run "$config" --early build/gyrfalcon_pucch/place/place.odb --out build/ci/early

# hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
