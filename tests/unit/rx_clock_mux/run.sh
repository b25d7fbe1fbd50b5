#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=$root/build/front/rx_clock_mux
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module tb_rx_clock_mux \
  --Mdir "$build/obj" -o tb_rx_clock_mux \
  "$root/rtl/rx_clock_mux.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_scan_mux.sv" \
  "$root/rtl/sync_bit.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$here/tb_rx_clock_mux.sv" > "$build/build.log" 2>&1
for seed in 1 2 3 4 5 6 7 8; do
  run_bench "$build/run.log" "$build/obj/tb_rx_clock_mux" +verilator+seed+$seed
done
