#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
build=$root/build/front/deskew
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_deskew \
  --Mdir "$build/obj" -o tb_deskew \
  "$root/rtl/deskew.sv" "$root/rtl/sram_256x32.sv" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$here/tb_deskew.sv" > "$build/build.log" 2>&1
run_bench "$build/run.log" "$build/obj/tb_deskew"
