#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for hold in 4 2; do
  build=$root/build/evt/event_toggle_$hold
  mkdir -p "$build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module tb_event_toggle \
    -GHOLD_CYCLES=$hold --Mdir "$build/obj" -o tb_event_toggle \
    "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
    "$root/rtl/event_toggle.sv" "$root/rtl/ahb_regs.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    "$here/tb_event_toggle.sv" > "$build/build.log" 2>&1
done

# four clk_link cycles in the design; two clk_ref cycles would be enough at 40 ns
for case in "4 12.698" "4 19.753" "4 40.0" "2 40.0"; do
  set -- $case
  for seed in 1 2 3; do
    run_bench "$root/build/evt/run.log" "$root/build/evt/event_toggle_$1/obj/tb_event_toggle" +source_ns=$2 \
      +verilator+seed+$seed
  done
done
