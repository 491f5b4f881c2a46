#!/bin/sh
# builds and runs the top-level smoke test in Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/top
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_smoke -Mdir "$out/obj" -I"$root/rtl" \
  "$root/rtl/juliaca_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v juliaca_pkg) "$root"/models/*.sv "$root"/models/cells/*.sv \
  "$root/tests/top/tb_top_smoke.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_top_smoke" | tee "$out/run.log"
grep -q "^PASS tb_top_smoke" "$out/run.log"
