#!/bin/sh
# builds the testbench of the SNOOPS_DONE order and the merge's bounds on the RTL folder given (default
# build/fix/src/rtl) and runs its cases in Verilator; fails when any case does not print PASS
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/build/fix/src/rtl}
out=${2:-$root/build/tests/fix}
mkdir -p "$out"
rm -rf "$out/obj"
for file in juliaca_pkg.sv line_tracker.sv result_merge.sv clock_gate.sv; do
  test -s "$rtl/$file" || { echo "FAIL tb_fix (no $rtl/$file)"; echo "0 passed, 1 failed"; exit 1; }
done

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fix \
    -Mdir "$out/obj" -o tb -I"$rtl" "$rtl/juliaca_pkg.sv" "$rtl/line_tracker.sv" "$rtl/result_merge.sv" \
    "$rtl/clock_gate.sv" "$root/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/fix/tb_fix.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL tb_fix (build, see $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

run() {
  case=$1
  shift
  "$out/obj/tb" +name="$case" "$@" > "$out/$case.log" 2>&1
  grep -E "^$case: |^ERROR " "$out/$case.log" | head -12
  if grep -q "^PASS tb_fix $case\$" "$out/$case.log"; then
    echo "PASS tb_fix $case"
    passed=$((passed + 1))
  else
    echo "FAIL tb_fix $case (see $out/$case.log)"
    failed=$((failed + 1))
  fi
}

# every SNOOPS_DONE forced, CREDITs and victim reads offered in every cycle
run forced +seed=1 +cycles=100000 +load=100 +offer=100
# mixed load with mesh resets in take cycles and in the cycles after them
run resets +seed=2 +cycles=100000 +load=60 +offer=30 +reset_on_take=5 +reset_after_take=5 +min_resets=50
run light +seed=3 +cycles=50000 +load=20 +offer=10 +reuse=40 +answer=30 +reset_on_take=2 +reset_after_take=2 +min_resets=5
# bank 0 entries owe SNOOPS_DONEs again and again while entry 31 waits, every SNOOPS_DONE forced
run starve +seed=4 +cycles=6000 +load=100 +low=4 +min_takes=50
# request results of bank 2 in every cycle, with its SNOOPS_DONEs and victim reads waiting
run hot_bank +seed=5 +cycles=20000 +load=100 +hot=2 +min_takes=50

echo "$passed passed, $failed failed"
test "$failed" -eq 0
