#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
build=$root/build/front/lane_aligner
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_aligner \
  --Mdir "$build/obj" -o tb_lane_aligner \
  "$root/rtl/lane_aligner.sv" \
  "$here/tb_lane_aligner.sv" > "$build/build.log" 2>&1
run_bench "$build/run.log" "$build/obj/tb_lane_aligner"
