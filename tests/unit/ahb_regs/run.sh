#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
build=$root/build/ctrl/ahb_regs
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ahb_regs \
  --Mdir "$build/obj" -o tb_ahb_regs \
  "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/event_toggle.sv" "$root/rtl/ahb_regs.sv" "$here/tb_ahb_regs.sv" > "$build/build.log" 2>&1
run_bench "$build/run.log" "$build/obj/tb_ahb_regs"
