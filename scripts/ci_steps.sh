#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per step and a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
listed=0

# A step whose name stands as a key in signoff/pending is a listed miss: it
# still runs and prints, but does not stop the landing.
is_listed() {
  grep -qE "^$1([[:space:]]|\$)" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s), listed in signoff/pending; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# function: lock, design, bench, coverage and mutants; the model's own tests
step signoff-function signoff run signoff/wrp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step model python3 -m pytest -q tests/model

# release 1.1: the same on the patched copy, and the patched model's tests
step eco-source make eco-src
step signoff-eco-function signoff run signoff/wrp_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-ci
step eco-model python3 -m pytest -q build/eco/src/tests/model

# release 2.0, the 1.2 GHz grade: the same on its patched copy at its period,
# and its unit tests
step grade-source make grade-src
step signoff-grade-function signoff run signoff/wrp_1200.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-grade-ci
step grade-units make -j2 grade-units

# synthesis and the layout flow through placement, with its checks
step flow make ci-flow
step place make place
step floorplan make check-floorplan

# scan shift through every chain, outputs after reset, SLVT share, and each
# own check on a bad input
step own-checks make own-checks
step check-fails scripts/check_fails.sh placed

# equivalence of the placed netlist, and the early sign-off of the placed design
step equivalence make equiv-placed
step early make early

# the grade's flow through placement, its floorplan check, equivalence and
# early sign-off
step grade-flow make grade-ci-flow
step grade-place make grade-place
step grade-floorplan make grade-check-floorplan
step grade-equivalence make grade-equiv-placed
step grade-early make grade-early

echo "ci: $listed failed steps are listed in signoff/pending"
echo "ci: $passed passed, $((failed + listed)) failed"
[ "$failed" -eq 0 ]
