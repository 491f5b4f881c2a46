#!/bin/bash
# Sets up one reset run in OUT: the file list of the RTL (RESET_RTL names another copy of it) or of the placed
# netlists, or of a copy of them with the edit that CASE names. A case gives its sources (rtl or netlist), the
# edit, and for the RTL the file it edits.
# usage: prepare.sh OUT SOURCES BANK.v TOP.v CELLS.v [CASE.expected]
set -eu
out=$1
sources=$2
bank=$3
top=$4
cells=$5
case=${6:-}

rm -rf "$out"
mkdir -p "$out"
if [ -n "$case" ]; then
  sources=$(awk '$1 == "sources" { print $2 }' "$case")
  edit=$(awk '$1 == "edit" { print $2 }' "$case")
fi

case $sources in
rtl)
  rtl=${RESET_RTL:-rtl}
  if [ -n "$case" ]; then
    file=$(awk '$1 == "file" { print $2 }' "$case")
    rtl=$out/rtl
    cp -r rtl "$rtl"
    sed -f "$edit" "$file" > "$rtl/$(basename "$file")"
    if cmp -s "$file" "$rtl/$(basename "$file")"; then
      echo "prepare: $edit does not change $file"
      exit 1
    fi
  fi
  echo '`define RESET_RTL_START' > "$out/rtl_start.svh"
  {
    echo "$out/rtl_start.svh"
    echo "$rtl/juliaca_pkg.sv"
    ls "$rtl"/*.sv | grep -v '/juliaca_pkg\.sv$'
    ls models/*.sv
    ls models/cells/*.sv
    echo tests/reset/reset_tb.sv
  } > "$out/files.f"
  ;;
netlist)
  grep -v '^ TAPCELL_' "$bank" > "$out/tag_bank.v"
  grep -v '^ TAPCELL_' "$top" > "$out/juliaca.v"
  if [ -n "$case" ]; then
    cp "$out/tag_bank.v" "$out/tag_bank.orig.v"
    cp "$out/juliaca.v" "$out/juliaca.orig.v"
    tclsh "$edit" "$out/tag_bank.v" "$out/juliaca.v"
    if cmp -s "$out/tag_bank.v" "$out/tag_bank.orig.v" && cmp -s "$out/juliaca.v" "$out/juliaca.orig.v"; then
      echo "prepare: $edit changed neither netlist"
      exit 1
    fi
    rm "$out/tag_bank.orig.v" "$out/juliaca.orig.v"
  fi
  {
    echo "$cells"
    ls models/*.sv
    echo rtl/juliaca_pkg.sv
    echo "$out/tag_bank.v"
    echo "$out/juliaca.v"
    echo tests/reset/reset_tb.sv
  } > "$out/files.f"
  ;;
*)
  echo "prepare: unknown sources '$sources'"
  exit 1
  ;;
esac
