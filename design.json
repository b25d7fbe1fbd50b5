{
  "top": "milbank_rx",
  "files": [
    "rtl/milbank_rx_pkg.sv",
    "rtl/rs_gf_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/event_toggle.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_scan_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_cdr.sv",
    "rtl/deskew.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_block_buffer.sv",
    "rtl/rs_decoder.sv",
    "rtl/deframer.sv",
    "rtl/pixel_fifo.sv",
    "rtl/link_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/milbank_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hs",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "clk_ls",
      "period_ns": 19.753,
      "target_ns": 19.753
    },
    {
      "port": "clk_ref",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "milbank_rx_tb",
    "files": [
      "tb/milbank_rx_tb_pkg.sv",
      "tb/milbank_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=history",
      "+test=fallback",
      "+test=switch,restart_glitch",
      "+test=clockloss,force_switch_loss",
      "+test=resets,short_link_reset,bus_pipeline",
      "+test=stalls",
      "+test=cdr",
      "+test=skew",
      "+test=nolock",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/milbank_rx.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/milbank_rx_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 15
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
