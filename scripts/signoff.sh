#!/bin/bash
# Rebuilds every level to GDS, runs the sign-off command on each level of both revisions and the project's own
# checks, keeps going after a failure and prints the tally.
#
# After the layouts, three chains run side by side:
#   sign-off   tag_bank, then juliaca, then juliaca_eco (one top level at a time, since each takes much memory;
#              a top's levels check reads its partition's run, so juliaca_eco also waits for tag_bank_eco)
#   ECO        make eco (the 1.2 GHz revision's layouts and views), the own checks of the ECO layouts (scan shift, flat timing, power grid), then tag_bank_eco
#   own        the project's own checks, each with its planted faults
# SIGNOFF_FLAGS adds options to every sign-off run (the release run gives --release), and SIGNOFF_CONFIGS names
# the configurations to run, all four by default. A release run compares its figures with runs/signoff.csv, so a
# configuration without a recorded row needs a run with --record first.
set -u
cd "$(dirname "$0")/.."
out=build/signoff-run
rm -rf "$out"
mkdir -p "$out"
flags=${SIGNOFF_FLAGS:-}
configs=${SIGNOFF_CONFIGS:-tag_bank juliaca tag_bank_eco juliaca_eco}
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

chain_signoff() {
  sign tag_bank 6
  sign juliaca 8
  await signoff-tag_bank_eco
  sign juliaca_eco 8
}

chain_eco() {
  step eco make eco
  step scan-sim-eco make scan-sim-eco
  step flat-timing-eco make flat-timing-eco
  step check-eco-grid make check-eco-grid
  step check-eco-grid-bad make check-eco-grid-bad
  sign tag_bank_eco 6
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
chain_signoff &
chain_eco &
chain_own &
wait

# the tally, in a fixed order
steps=(handoff-base signoff-tag_bank signoff-juliaca eco signoff-tag_bank_eco signoff-juliaca_eco scan-sim-eco
  flat-timing-eco check-eco-grid check-eco-grid-bad equivalence scan-sim scan-sim-bad reset-sim reset-sim-netlist reset-sim-bad flat-timing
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
