Trial synthesis
===============

The first synthesis of the full RTL (commit 4adaac6, pixel FIFO at 12 entries) at the slow
corner gave 51,535 cells and 6,016 registers, against the 40,000 instances that the
requirements plan. The count per module, from ``build/flow/synth/cells_by_module.rpt``:

=================================  ======
Module                             Cells
=================================  ======
u_decoder (RS decoder)             36,903
  syndromes                         5,064
  solver 0, solver 1                8,378, 8,272
  Chien search and Forney          14,402
  block buffer logic                  542
four lanes (aligner, descrambler,  1,659 to 1,700 each
CDR)
u_deframer                          2,994
u_pixel_fifo (12 entries)           2,502
u_regs                              1,096
u_deskew                              697
u_link_ctrl                           559
u_clock_mux                            26
=================================  ======

The decoder alone is 92% over its planned share. Its size follows from 16 positions a cycle in
the Chien search with 16 Forney dividers, two solvers of 25 cells each and 16 syndromes over 16
bytes a cycle, none of which the throughput and latency targets allow to shrink.

Decision: the FIFO depth is the one nearest the planned size, which is the smallest allowed,
8 entries (about 800 cells less, stall allowance 2 pclk cycles). The planned size in the
specification is corrected to about 52,000 cells. No function was cut and nothing was added.
