#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=$root/build/ctrl/ahb_regs
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_ahb_regs \
  --Mdir "$build/obj" -o tb_ahb_regs \
  "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/event_toggle.sv" "$root/rtl/ahb_regs.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$here/tb_ahb_regs.sv" > "$build/build.log" 2>&1
run_bench "$build/run.log" "$build/obj/tb_ahb_regs"
