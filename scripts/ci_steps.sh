#!/usr/bin/env bash
# Runs the landing checks and prints one line per step and a count. Two
# groups of function checks and one of layout checks run side by side, each
# in its own order, after the patched sources are written.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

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
    echo passed > "build/ci/$name.result"
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  elif is_listed "$name"; then
    echo listed > "build/ci/$name.result"
    echo "FAIL $name ($(( $(date +%s) - start )) s), listed in signoff/pending; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  else
    echo failed > "build/ci/$name.result"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# patched sources of releases 1.1, 1.2, 2.0, 2.1 and 3.0, and the mended
# copies of 2.1 and 3.0
step eco-source make eco-src
step eco2-source make eco2-src
step grade-source make grade-src
step lp-source make lp-src
step compact-source make compact-src
step fixes-source make lpfix-src compactfix-src

# Function: lock, design, bench, coverage and mutants of releases 1.0, 1.1
# and 2.1, and the models' own tests, in two groups. Releases 2.0 and 3.0 run
# the same bench as 2.1, so they keep only their lock and design checks here.
# Release 1.2 runs 1.1's bench on its own RTL, and its unit testbenches.
# The link and shift checks run on the RTL of 1.2 and the mended 2.1 and 3.0,
# and must fail on 1.1's and on 2.1's as first issued.
function_group_first() {
  step signoff-function signoff run signoff/wrp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
  step model python3 -m pytest -q tests/model
  step signoff-grade-lock signoff run signoff/wrp_1200.toml --only lock,design --out build/signoff-grade-ci
  step signoff-compact-lock signoff run signoff/wrp_1200_compact.toml --only lock,design --out build/signoff-compact-ci
  step lp-units make -j2 lpfix-units
  step fixes-checks make fixes-checks
  step signoff-eco2-function signoff run signoff/wrp_eco2.toml --only lock,design,bench --out build/signoff-eco2-ci
}

function_group_second() {
  step signoff-eco-function signoff run signoff/wrp_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-eco-ci
  step eco-model python3 -m pytest -q build/eco/src/tests/model
  step eco2-units make -j2 eco2-units
  step fixes-checks-fails make fixes-checks-fails
  step signoff-lp-function signoff run signoff/wrp_1200_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-lp-ci
}

# Layout: synthesis and the flow through placement of each level, with the
# floorplan check, own checks, equivalence and early sign-off. Release 2.0
# keeps its flow and early sign-off; 2.1 runs the same flow with every check.
# Release 3.0 runs its flow, its floorplan check with its own target (which
# must fail on 3.0's placement held to 54% and on 2.1's held to 66%), and
# early sign-off. The early sign-off of 2.1 and 3.0 reads their second
# issue's synthesis, since the first issue's placement has no path for its
# rst_n bound.
layout_group() {
  step flow make ci-flow
  step place make place
  step floorplan make check-floorplan
  step own-checks make own-checks
  step check-fails scripts/check_fails.sh placed
  step equivalence make equiv-placed
  step early make early
  step grade-flow make grade-ci-flow
  step grade-place make grade-place
  step grade-early make grade-early
  step lp-flow make lp-ci-flow
  step lp-place make lp-place
  step lp-floorplan make lp-check-floorplan
  step lp-equivalence make lp-equiv-placed
  step lp-early make lpfix-early
  step compact-flow make compact-ci-flow
  step compact-place make compact-place
  step compact-floorplan make compact-check-floorplan
  step compact-floorplan-targets make compact-check-floorplan-targets
  step compact-early make compactfix-early
}

# The layout group stays in one order, since the later levels take their
# pins from release 1.0's flow.
function_group_first > build/ci/function_first.out 2>&1 &
first_pid=$!
function_group_second > build/ci/function_second.out 2>&1 &
second_pid=$!
layout_group > build/ci/layout.out 2>&1 &
layout_pid=$!
wait $first_pid $second_pid $layout_pid
cat build/ci/function_first.out build/ci/function_second.out build/ci/layout.out

passed=$(grep -l '^passed$' build/ci/*.result | wc -l)
listed=$(grep -l '^listed$' build/ci/*.result | wc -l)
failed=$(grep -l '^failed$' build/ci/*.result | wc -l)
echo "ci: $listed failed steps are listed in signoff/pending"
echo "ci: $passed passed, $((failed + listed)) failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
