#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=$root/build/front/lane_cdr
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module tb_lane_cdr \
  --Mdir "$build/obj" -o tb_lane_cdr \
  "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/lane_cdr.sv" "$root/rtl/clock_gate.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$here/tb_lane_cdr.sv" > "$build/build.log" 2>&1
# forced rate switches and clock losses run under make cdr-rate-changes
[ $# -gt 0 ] || set -- +sections=table,steady,spread,windup,signal
run_bench "$build/run.log" "$build/obj/tb_lane_cdr" "$@"
