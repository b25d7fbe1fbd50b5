#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/ctrl/link_ctrl
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_ctrl \
  --Mdir "$build/obj" -o tb_link_ctrl \
  "$root/tests/unit/common/cell_models.sv" "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sync_bit.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_scan_mux.sv" "$root/rtl/rx_clock_mux.sv" \
  "$root/rtl/link_ctrl.sv" "$here/tb_link_ctrl.sv" > "$build/build.log" 2>&1
"$build/obj/tb_link_ctrl"
