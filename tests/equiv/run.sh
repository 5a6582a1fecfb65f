#!/usr/bin/env bash
# Mutant equivalence proofs

set -u

cd "$(dirname "$0")/../.."
work=build/mutant-proofs
mutants=tests/cases/mutants

# each mutant must prove equivalent, the self-test must give a counterexample
proofs=(
  m31_dq_rd_valid_no_reset
  m90_running_no_reset
  m96_a_part_no_reset
  m106_rotation_load_inverted
)
selftest=selftest_queue_full_inverted

# names on the command line are proved alone, without the self-test
if [ $# -gt 0 ]; then
  proofs=("$@")
  selftest=
fi

# check the tools
for tool in sby yosys yosys-abc z3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant-proofs: $tool not found"
    exit 1
  fi
done

# copy the patched module as <module>_mutant
prepare() {
  local name=$1
  local patch=$mutants/$name.patch
  local target
  local module

  if [ ! -f "$patch" ]; then
    echo "  $patch not found"
    return 1
  fi
  target=$(sed -n 's|^+++ b/||p' "$patch" | head -n 1)
  module=$(basename "$target" .sv)
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name/$(dirname "$target")"
  cp "$target" "$work/$name/$target"
  if ! patch -s -p1 -d "$work/$name" < "$patch"; then
    echo "  $patch does not apply to $target"
    return 1
  fi
  sed "s/^module $module\$/module ${module}_mutant/" "$work/$name/$target" > "$work/$name/${module}_mutant.sv"
  if ! grep -q "^module ${module}_mutant\$" "$work/$name/${module}_mutant.sv"; then
    echo "  no module line for $module in $target"
    return 1
  fi
  echo "  patched $target"
}

# run one proof and leave its status in $status
prove() {
  local name=$1
  local log=$work/$name/sby.log
  local start=$SECONDS

  if [ ! -f "tests/equiv/$name.sby" ]; then
    echo "  tests/equiv/$name.sby not found" | tee "$log"
    status=ERROR
    return
  fi
  echo "  proving with $(sed -n '/^\[engines\]/{n;p}' "tests/equiv/$name.sby")"

  # sby takes the file list relative to where it runs, and runs tasks two at a time
  (cd tests/equiv && timeout 1600 sby -f -j 2 --prefix "../../$work/$name/proof" "$name.sby") > "$log" 2>&1

  # collect the task results, so that a mix of results never reads as one
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | sort -u | paste -sd , -)
  status=${status:-ERROR}
  echo "  $(grep -c 'DONE (' "$log") task(s), $status after $((SECONDS - start)) s, log in $log"
}

failed=0
total=${#proofs[@]}
if [ -n "$selftest" ]; then
  total=$((total + 1))
fi
index=0

# prove the mutants
for name in "${proofs[@]}"; do
  index=$((index + 1))
  echo "[$index/$total] $name"
  if ! prepare "$name"; then
    failed=$((failed + 1))
    continue
  fi
  prove "$name"
  if [ "$status" != PASS ]; then
    grep -e 'failed assertion' -e 'counterexample trace' -e 'ERROR' "$work/$name/sby.log" | head -n 5 | sed -e 's/^.*summary: */    /' -e 's|\.\./\.\./||'
    failed=$((failed + 1))
  fi
done

# expect a counterexample from the self-test
if [ -n "$selftest" ]; then
  index=$((index + 1))
  echo "[$index/$total] $selftest (must fail)"
  if prepare "$selftest"; then
    prove "$selftest"
    if [ "$status" = FAIL ] && grep -q 'counterexample trace' "$work/$selftest/sby.log"; then
      grep -e 'failed assertion' -e 'counterexample trace' "$work/$selftest/sby.log" | sed -e 's/^.*summary: */    /' -e 's|\.\./\.\./||'
      echo "  counterexample found as expected"
    else
      echo "  self-test did not give a counterexample"
      failed=$((failed + 1))
    fi
  else
    failed=$((failed + 1))
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "mutant-proofs: $failed of $total checks failed"
  exit 1
fi
echo "mutant-proofs: all $total checks passed"
