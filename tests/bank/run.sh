#!/bin/sh
# builds and runs the partition's unit testbench in Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/bank
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tag_bank -Mdir "$out/obj" -I"$root/rtl" \
  "$root/rtl/juliaca_pkg.sv" $(ls "$root"/rtl/bank_*.sv | grep -v bank_port) "$root/rtl/tag_bank.sv" \
  "$root/rtl/sram_256x128.sv" "$root/rtl/clock_gate.sv" \
  "$root/models/ICGx1_ASAP7_75t_R.sv" "$root/models/fakeram_256x128.sv" \
  "$root/tests/bank/tb_tag_bank.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_tag_bank" | tee "$out/run.log"
grep -q " 0 failed" "$out/run.log"
