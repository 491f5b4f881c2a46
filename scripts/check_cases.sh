#!/bin/bash
# Runs one check on each of its cases in tests/cases (CHECK_*.expected), and passes only when the check exits 1
# and every item gets exactly the verdict listed there. A case may first build its input with a script of its own
# ("prepare"), and sets the check's inputs by "env" lines. An unreadable input or an item that could not be
# measured is no evidence that a planted fault was seen, so a verdict that the list leaves out fails the case.
set -u
cd "$(dirname "$0")/.."
check=${1:?name the check, such as flat_timing or check_clocks}
run=${CHECK_RUN:?CHECK_RUN must hold the command that runs a check script}
status=0
cases=(tests/cases/${check}_*.expected)
if [ ! -e "${cases[0]}" ]; then
  echo "$check cases: none in tests/cases"
  exit 1
fi

for expected in "${cases[@]}"; do
  name=$(basename "$expected" .expected)
  folder=build/check_cases/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  faults=()

  # the case's own input
  prepare=$(awk '$1 == "prepare" { print $2 }' "$expected")
  if [ -n "$prepare" ]; then
    if ! CASE_DIR=$folder $run "$prepare" > "$folder/prepare.log" 2>&1; then
      echo "$name: the input could not be built, see $folder/prepare.log"
      status=1
      continue
    fi
  fi

  settings=()
  while read -r setting; do
    settings+=("$setting")
  done < <(awk '$1 == "env" { print $2 }' "$expected")
  env "${settings[@]}" $run "scripts/$check.tcl" > "$folder/run.log" 2>&1
  code=$?
  [ "$code" -eq 1 ] || faults+=("exit status $code, wanted 1")
  grep -qE '^Error|\[ERROR ' "$folder/run.log" && faults+=("$(grep -m 1 -E '^Error|\[ERROR ' "$folder/run.log")")

  # every listed verdict, and no item that the list leaves out
  while read -r verdict item; do
    awk -v prefix="$verdict $item:" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$folder/run.log" \
      || faults+=("no '$verdict $item'")
  done < <(grep -E '^(PASS|FAIL) ' "$expected")
  while IFS= read -r line; do
    item=${line%%:*}
    grep -qxF "$item" "$expected" || faults+=("unlisted: $line")
  done < <(grep -E '^(PASS|FAIL) ' "$folder/run.log")

  if [ ${#faults[@]} -eq 0 ]; then
    echo "$name: the check failed as planted ($(grep -c '^FAIL ' "$folder/run.log") items failed, $(grep -c '^PASS ' "$folder/run.log") passed)"
  else
    status=1
    echo "$name: not as planted, see $folder/run.log"
    printf '  %s\n' "${faults[@]}"
  fi
done
exit $status
