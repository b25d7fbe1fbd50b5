#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=$root/build/ctrl/link_ctrl
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module tb_link_ctrl --Mdir "$build/obj" -o tb_link_ctrl \
  "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/clock_scan_mux.sv" "$root/rtl/rx_clock_mux.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$root/rtl/link_ctrl.sv" "$here/tb_link_ctrl.sv" > "$build/build.log" 2>&1
for seed in 1 2 3 4; do
  run_bench "$build/run.log" "$build/obj/tb_link_ctrl" +verilator+seed+$seed
done
