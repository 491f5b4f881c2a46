#!/bin/bash
# Rebuilds every level to GDS, runs the sign-off command on each level and the project's own checks, keeps going
# after a failure and prints the tally.
#
# Release 1.1 is the functional ECO of both 1.0 revisions (make fix). Its partitions are 1.0's, so the levels signed
# off by default are tag_bank, tag_bank_eco, juliaca_fix and juliaca_eco_fix; 1.0's tops (juliaca, juliaca_eco),
# whose inputs are unchanged, run only when SIGNOFF_CONFIGS names them. After the base's layouts, four chains run
# side by side:
#   base       tag_bank, then juliaca_fix once make fix-base is done, then juliaca if named
#   ECO        make eco (the 1.2 GHz revision), its own checks, tag_bank_eco, then juliaca_eco_fix once make
#              fix-eco is done, then juliaca_eco if named
#   fix        make fix-base, then make fix-eco once make eco is done, then the own checks of both 1.1 layouts
#   own        the project's own checks of 1.0, each with its planted faults
# At most two top levels are signed off at a time, since each takes much memory. SIGNOFF_FLAGS adds options to
# every sign-off run (the release run gives --release). A release run compares its figures with
# runs/signoff.csv, so a configuration without a recorded row needs a run with --record first.
set -u
cd "$(dirname "$0")/.."
out=build/signoff-run
rm -rf "$out"
mkdir -p "$out"
flags=${SIGNOFF_FLAGS:-}
configs=${SIGNOFF_CONFIGS:-tag_bank tag_bank_eco juliaca_fix juliaca_eco_fix}
start_all=$SECONDS

# one step: its log, and a result line in out/NAME.result
step() {
  local name="$1"
  shift
  local log="$out/${name}.log"
  local start=$SECONDS
  echo "== ${name} started at $(date -u +%H:%M): $*"
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$out/${name}.result"
    echo "   ${name}: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" >"$out/${name}.result"
    echo "   ${name}: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# waits until another chain has finished a step
await() {
  while [ ! -e "$out/$1.result" ]; do
    sleep 20
  done
}

sign() {
  local name=$1
  local cores=$2
  if [[ " $configs " != *" $name "* ]]; then
    echo "skipped" >"$out/signoff-${name}.result"
    echo "   signoff-${name}: skipped, not in SIGNOFF_CONFIGS"
    return
  fi
  # shellcheck disable=SC2086
  step "signoff-${name}" signoff run "signoff/${name}.toml" -j "$cores" $flags
}

chain_base() {
  sign tag_bank 6
  await fix-base
  sign juliaca_fix 8
  sign juliaca 8
}

chain_eco() {
  step eco make eco
  step scan-sim-eco make scan-sim-eco
  step flat-timing-eco make flat-timing-eco
  step check-eco-grid make check-eco-grid
  step check-eco-grid-bad make check-eco-grid-bad
  sign tag_bank_eco 6
  await fix-eco
  sign juliaca_eco_fix 8
  sign juliaca_eco 8
}

chain_fix() {
  step fix-base make fix-src fix-base
  await eco
  step fix-eco make fix-eco
  local check
  for check in fix-check-bad scan-sim-fix flat-timing-fix check-fix-grid reset-sim-fix unit-fix unit-fix-bad; do
    step "$check" make "$check"
  done
}

chain_own() {
  local check
  for check in equivalence scan-sim scan-sim-bad reset-sim reset-sim-netlist reset-sim-bad flat-timing flat-timing-bad \
      check-clocks check-clocks-bad check-resets check-resets-bad retry-credit check-floorplan check-floorplan-bad unit \
      mutant-proofs mutant-proofs-bad; do
    step "$check" make "$check"
  done
}

# the base's layouts and views first: everything else reads them (make handoff is this and make eco)
step handoff-base make handoff-base
chain_base &
chain_eco &
chain_fix &
chain_own &
wait

# the tally, in a fixed order
steps=(handoff-base signoff-tag_bank eco signoff-tag_bank_eco fix-base fix-eco signoff-juliaca_fix signoff-juliaca_eco_fix
  signoff-juliaca signoff-juliaca_eco scan-sim-eco flat-timing-eco check-eco-grid check-eco-grid-bad scan-sim-fix
  fix-check-bad flat-timing-fix check-fix-grid reset-sim-fix unit-fix unit-fix-bad equivalence scan-sim scan-sim-bad reset-sim reset-sim-netlist reset-sim-bad flat-timing
  flat-timing-bad check-clocks check-clocks-bad check-resets check-resets-bad retry-credit check-floorplan
  check-floorplan-bad unit mutant-proofs mutant-proofs-bad)
passed=0
failed=0
skipped=0
failures=()
for name in "${steps[@]}"; do
  seconds="?"
  verdict=""
  [ -e "$out/${name}.result" ] && read -r verdict seconds <"$out/${name}.result"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    printf '%-22s pass %6s s\n' "$name" "$seconds"
  elif [ "$verdict" = skipped ]; then
    skipped=$((skipped + 1))
    printf '%-22s skipped\n' "$name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-22s FAIL %6s s\n' "$name" "$seconds"
  fi
done
echo "total time $((SECONDS - start_all)) s"
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
[ "$skipped" -gt 0 ] && echo "${skipped} sign-off runs skipped (SIGNOFF_CONFIGS: ${configs})"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
