#!/bin/bash
# runs every CI step, keeps going after a failure, and prints the tally
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results

# Each step leaves its verdict and time in build/ci/results, so that steps run in the background are counted
# as well.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local verdict=pass
  echo "== ${name}: $*"
  "$@" > "build/ci/${name}.log" 2>&1 || verdict=FAIL
  echo "${verdict} $((SECONDS - start))" > "build/ci/results/${name}"
  echo "   ${name}: ${verdict} ($((SECONDS - start)) s)"
}

step install scripts/install_packages.sh

# The function checks share nothing with the layout and take longest, so they run beside it from the start.
step function signoff run signoff/juliaca.toml --only lock,design,bench,coverage,mutants,faults -j 8 \
  --out build/ci/juliaca-function &

# the same on release 1.1's patched copy of the RTL and bench runs
fix_function() {
  make fix-src && signoff run signoff/juliaca_fix.toml --only lock,design,bench,coverage,mutants,faults -j 6 \
    --out build/ci/juliaca-fix-function
}
step fix-function fix_function &

# the partition through global placement and scan stitching, and what reads its stitched netlist
step bank-flow make ci-flow
step equivalence make equivalence &
step bank-early make ci-early-bank &

# the floorplan check needs the legal placement that detailed placement gives
step bank-place make ci-place
step floorplan-check make check-floorplan LEVEL=tag_bank &
step floorplan-check-fails make check-floorplan-bad &

# the top's netlist needs the partition's views, so the partition is routed first
step top-early make ci-early-top
wait

passed=0
failed=0
failures=()
for name in install function fix-function bank-flow equivalence bank-early bank-place floorplan-check floorplan-check-fails \
    top-early; do
  read -r verdict _ 2>/dev/null < "build/ci/results/${name}" || verdict=missing
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "${name}: ${verdict}, last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log" | sed 's/^/   | /'
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
