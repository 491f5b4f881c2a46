#!/bin/bash
# rebuilds every level to GDS, runs the sign-off command on each level and the project's own checks,
# keeps going after a failure and prints the tally
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/signoff-run/${name}.log"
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

# layouts and views
step handoff make handoff

# the sign-off command, the partition first because the top's levels check reads its run
step signoff-tag_bank signoff run signoff/tag_bank.toml -j 4
step signoff-juliaca signoff run signoff/juliaca.toml -j 4

# the 1.2 GHz revision, made by timing ECO on the base's routed databases, and its sign-off
step eco make eco
step signoff-tag_bank_eco signoff run signoff/tag_bank_eco.toml -j 4
step signoff-juliaca_eco signoff run signoff/juliaca_eco.toml -j 4
step check-eco-grid make check-eco-grid
step check-eco-grid-bad make check-eco-grid-bad

# the project's own checks, each with its planted faults
step equivalence make equivalence
step scan-sim make scan-sim
step scan-sim-bad make scan-sim-bad
step reset-sim make reset-sim
step reset-sim-netlist make reset-sim-netlist
step reset-sim-bad make reset-sim-bad
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad
step check-clocks make check-clocks
step check-clocks-bad make check-clocks-bad
step check-resets make check-resets
step check-resets-bad make check-resets-bad
step retry-credit make retry-credit
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step unit make unit

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
