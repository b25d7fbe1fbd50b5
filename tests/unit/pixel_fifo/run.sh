#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
for depth in 12 8 9 16; do
  build=$root/build/ctrl/pixel_fifo_$depth
  mkdir -p "$build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_pixel_fifo \
    -GDEPTH=$depth --Mdir "$build/obj" -o tb_pixel_fifo \
    "$root/tests/unit/common/cell_models.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
    "$root/rtl/clock_gate.sv" "$root/rtl/event_toggle.sv" "$root/rtl/pixel_fifo.sv" "$here/tb_pixel_fifo.sv" > "$build/build.log" 2>&1
  run_bench "$build/run.log" "$build/obj/tb_pixel_fifo" +verilator+seed+$depth
done
