#!/bin/bash
# Judges one run of a simulation check from its log and the simulator's exit status.
# usage: verdict.sh NAME LOG STATUS_FILE [CASE.expected]
# A normal run passes when the simulator exited 0, the log holds "PASS NAME" and no FAIL line. A run on a
# planted fault passes only when the simulator exited non-zero, the log holds "FAIL NAME", and its PASS, FAIL and
# UNTESTED lines give exactly the items and verdicts that the case lists.
set -u
name=$1
log=$2
status=$(cat "$3" 2>/dev/null || echo missing)
case=${4:-}
faults=()

grep -E '^(PASS|FAIL|UNTESTED) ' "$log" 2>/dev/null

if [ -z "$case" ]; then
  [ "$status" = 0 ] || faults+=("simulator exit status $status")
  grep -q "^PASS $name:" "$log" 2>/dev/null || faults+=("no 'PASS $name' line")
  grep -q '^FAIL ' "$log" 2>/dev/null && faults+=("$(grep -c '^FAIL ' "$log") FAIL lines")
else
  [ "$status" != 0 ] && [ "$status" != missing ] || faults+=("simulator exit status $status, wanted non-zero")
  grep -q "^FAIL $name:" "$log" 2>/dev/null || faults+=("no 'FAIL $name' line")

  # every listed verdict, and no item that the case leaves out
  while read -r verdict item; do
    awk -v prefix="$verdict $item:" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$log" \
      || faults+=("no '$verdict $item'")
  done < <(grep -E '^(PASS|FAIL|UNTESTED) ' "$case")
  while IFS= read -r line; do
    grep -qxF "${line%%:*}" "$case" || faults+=("unlisted: $line")
  done < <(grep -E '^(PASS|FAIL|UNTESTED) ' "$log")
fi

if [ ${#faults[@]} -eq 0 ]; then
  if [ -z "$case" ]; then
    echo "$name: pass"
  else
    echo "$name on $(basename "$case" .expected): the check failed as planted"
  fi
  exit 0
fi
if [ -z "$case" ]; then
  echo "$name: fail, see $log"
else
  echo "$name on $(basename "$case" .expected): not as planted, see $log"
fi
printf '  %s\n' "${faults[@]}"
exit 1
