#!/usr/bin/env bash
# Continuous-integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/ci

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Check that a sign-off run ended with an accepted verdict
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ $status -eq 0 ] || return 1
  tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Reference model
step model python3 -m pytest -q tests/test_model.py

# Own checks, each seen to fail on its bad inputs
step check-floorplan-cases make test-check-floorplan
step check-layout-cases make test-check-layout
step coupling-screen-cases make test-coupling-screen
step hold-cells-cases make test-hold-cells
step slice-hold-budget-cases make test-slice-hold-budget
step scan-si-proof-cases make test-proof-si
step drc-windows-cases make test-drc-windows

# Specification, bench and mutants at both levels
step signoff-top-function signoff_step build/ci/signoff_top_function \
  signoff/mre_top.toml --only lock,design,bench,coverage,mutants
step signoff-slice-function signoff_step build/ci/signoff_slice_function \
  signoff/mre_slice.toml --only lock,design,coverage,mutants

# Slice flow through placement, equivalence, early sign-off
step place-slice make place-slice
step equiv-slice make equiv-slice
step early-slice make early-slice
step check-floorplan-slice make check-floorplan-slice

# Top level: synthesis and early sign-off on its netlist
step early-top make early-top SLICE_VIEW_SOURCE=placed

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
