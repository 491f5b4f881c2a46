#!/bin/bash
# Sets up one scan shift run in OUT: copies of the placed netlists without tap cells, broken by the edit that
# CASE names when one is given, the expected length of every chain, and the file list.
# usage: prepare.sh OUT BANK.v TOP.v BANK_CHAINS.rpt TOP_CHAINS.rpt CELLS.v [CASE.expected]
set -eu
out=$1
bank=$2
top=$3
bank_report=$4
top_report=$5
cells=$6
case=${7:-}

rm -rf "$out"
mkdir -p "$out"
grep -v '^ TAPCELL_' "$bank" > "$out/tag_bank.v"
grep -v '^ TAPCELL_' "$top" > "$out/juliaca.v"

# planted faults
if [ -n "$case" ]; then
  edit=$(awk '$1 == "edit" { print $2 }' "$case")
  cp "$out/tag_bank.v" "$out/tag_bank.orig.v"
  cp "$out/juliaca.v" "$out/juliaca.orig.v"
  tclsh "$edit" "$out/tag_bank.v" "$out/juliaca.v"
  if cmp -s "$out/tag_bank.v" "$out/tag_bank.orig.v" && cmp -s "$out/juliaca.v" "$out/juliaca.orig.v"; then
    echo "prepare: $edit changed neither netlist"
    exit 1
  fi
  rm "$out/tag_bank.orig.v" "$out/juliaca.orig.v"
fi

# expected lengths from the stitch reports; chain c of bank b is chain 4b + c at the top
{
  for bank_index in 0 1 2 3; do
    awk -v bank="$bank_index" '$1 == "chain" && $2 < 4 { print 4 * bank + $2, $4 }' "$bank_report"
  done
  awk '$1 == "chain" && $2 >= 16 { print $2, $4 }' "$top_report"
} > "$out/lengths.txt"
chains=$(wc -l < "$out/lengths.txt")
if [ "$chains" -ne 24 ]; then
  echo "prepare: the stitch reports list $chains chains, wanted 24"
  exit 1
fi

# every scan flop lies on a chain
flops=$(( 4 * $(grep -c '^ SDFH' "$bank") + $(grep -c '^ SDFH' "$top") ))
listed=$(awk '{ sum += $2 } END { print sum }' "$out/lengths.txt")
if [ "$flops" -ne "$listed" ]; then
  echo "prepare: the netlists hold $flops scan flops, the chains $listed"
  exit 1
fi
echo "prepare: $chains chains, $flops scan flops"

{
  echo "$cells"
  ls models/*.sv
  echo "$out/tag_bank.v"
  echo "$out/juliaca.v"
  echo tests/scan/scan_tb.sv
} > "$out/files.f"
