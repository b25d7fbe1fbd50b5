#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
build=$root/build/ctrl/deframer
mkdir -p "$build"
python3 "$here/gen_frames.py" "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_deframer \
  --Mdir "$build/obj" -o tb_deframer \
  "$root/rtl/milbank_rx_pkg.sv" "$root/rtl/sram_512x32.sv" "$root/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/rtl/deframer.sv" "$here/tb_deframer.sv" > "$build/build.log" 2>&1
run_bench "$build/run.log" "$build/obj/tb_deframer" +data="$build"
