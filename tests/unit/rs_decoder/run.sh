#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/unit/common/run_bench.sh"
here=$root/tests/unit/rs_decoder
build=$root/build/rs/unit
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rs_decoder_tb --Mdir "$build" -o rs_decoder_tb \
  "$root/rtl/milbank_rx_pkg.sv" \
  "$root/rtl/rs_gf_pkg.sv" \
  "$root/rtl/rs_syndrome.sv" \
  "$root/rtl/rs_kes.sv" \
  "$root/rtl/rs_chien_forney.sv" \
  "$root/rtl/rs_block_buffer.sv" \
  "$root/rtl/rs_decoder.sv" \
  "$root/rtl/sram_256x32.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$here/sdlclkp_model.v" \
  "$here/rs_decoder_tb.sv"

run_bench "$build/run.log" "$build/rs_decoder_tb" +vectors="$root/tests/cases/rs_vectors.hex" "$@"
