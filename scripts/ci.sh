#!/bin/bash
# runs every CI step, keeps going after a failure, and prints the tally
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

step install scripts/install_packages.sh
step function signoff run signoff/juliaca.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/juliaca-function
step bank-flow make ci-flow
step equivalence make equivalence
step bank-early make ci-early-bank
step bank-place make bank-place
step floorplan-check make check-floorplan LEVEL=tag_bank
step floorplan-check-fails make check-floorplan-bad
step top-early make ci-early-top

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
