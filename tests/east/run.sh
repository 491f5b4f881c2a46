#!/bin/sh
# builds and runs the unit testbenches of the merge, snoop issue, tracker, coalescer, range tracker,
# transmit links and register ring in Verilator; fails when any of them does not print PASS
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/east
mkdir -p "$out"
rtl=$root/rtl
models="$root/models/ICGx1_ASAP7_75t_R.sv $root/models/fakeram7_64x256.sv"
status=0

run() {
  name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$out/$name" -o tb -I"$rtl" "$rtl/juliaca_pkg.sv" "$@" "$root/tests/east/$name.sv" \
      > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $out/$name.build.log)"
    status=1
    return
  fi
  "$out/$name/tb" > "$out/$name.log" 2>&1
  if grep -q "^PASS $name" "$out/$name.log"; then
    grep "^PASS $name" "$out/$name.log"
  else
    echo "FAIL $name (see $out/$name.log)"
    status=1
  fi
}

run tb_result_merge "$rtl/result_merge.sv" "$rtl/clock_gate.sv" $models
run tb_snoop_issue "$rtl/snoop_issue.sv"
run tb_line_tracker "$rtl/line_tracker.sv"
run tb_wb_coalescer "$rtl/wb_coalescer.sv" "$rtl/sram_64x256.sv" "$rtl/clock_gate.sv" $models
run tb_range_tracker "$rtl/range_tracker.sv"
run tb_tx_link "$rtl/tx_link_ctrl.sv" "$rtl/chi_tx_link.sv" "$rtl/clock_gate.sv" $models
run tb_ring "$rtl/ring_node.sv" "$rtl/cfg_regs.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" \
  "$root/models/cells/INVx1_ASAP7_75t_R.sv" "$root/models/cells/AO22x1_ASAP7_75t_R.sv"
exit $status
