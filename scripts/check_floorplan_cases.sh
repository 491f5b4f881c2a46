#!/bin/bash
# Runs the floorplan check on each case in tests/cases that has a .expected file, and passes only when the check
# exits 1 and every item gets exactly the verdict listed there. An unreadable input or an error in the check is
# no evidence that a planted fault was seen, so either one fails the case.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/floorplan_cases
status=0
cases=(tests/cases/floorplan_*.expected)
if [ ! -e "${cases[0]}" ]; then
  echo "check_floorplan_cases: no cases in tests/cases"
  exit 1
fi

for expected in "${cases[@]}"; do
  name=$(basename "$expected" .expected)
  level=$(awk '$1 == "level" { print $2 }' "$expected")
  def=$(awk '$1 == "def" { print $2 }' "$expected")
  settings=$(awk '$1 == "settings" { print $2 }' "$expected")
  log=build/floorplan_cases/$name.log
  LEVEL=$level CHECK_DEF=$def CHECK_SETTINGS=$settings openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1
  code=$?
  faults=()
  [ "$code" -eq 1 ] || faults+=("exit status $code, wanted 1")
  grep -qE '^Error|\[ERROR ' "$log" && faults+=("$(grep -m 1 -E '^Error|\[ERROR ' "$log")")

  # every listed verdict, and no item that the list leaves out
  while read -r verdict item; do
    awk -v prefix="$verdict $item:" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$log" \
      || faults+=("no '$verdict $item'")
  done < <(grep -E '^(PASS|FAIL) ' "$expected")
  while IFS= read -r line; do
    item=${line%%:*}
    grep -qxF "$item" "$expected" || faults+=("unlisted: $line")
  done < <(grep -E '^(PASS|FAIL) ' "$log")

  if [ ${#faults[@]} -eq 0 ]; then
    echo "$name: the check failed as planted ($(grep -c '^FAIL ' "$log") items failed, $(grep -c '^PASS ' "$log") passed)"
  else
    status=1
    echo "$name: not as planted, see $log"
    printf '  %s\n' "${faults[@]}"
  fi
done
exit $status
