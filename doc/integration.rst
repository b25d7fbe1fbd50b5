Milbank-RX integration notes
============================

Milbank-RX is a flat sky130hd hard block of 2,850.62 by 1,781.60 um (the final outline is in the
LEF). It uses every metal layer from met1 to met5, so the chip routes around it and not across it.
Its ports and registers are specified in the interface document, and its behaviour, sequences and
budgets in the specification.

Placement and pins
------------------

The PHY abuts the south-west corner. All PHY signals, rst_link_n and scan_clk use the south edge
from x 0 to 555 um, clk_hs and clk_ls enter at x 560 to 600 um beside the clock mux, and the other
test ports follow at x 605 to 700 um. AHB, hclk, irq, clk_ref and rst_ref_n use the east half of
the north edge. pclk and the pixel ports use the east edge above the history SRAM. Pins lie on met2
(north and south) and met3 (east). Every input and output pin meets a buffer first, the word clocks
a clkbuf_8 each and scan_en and scan_mode a buf_16 at the root of their trees.

The PHY's outputs are timed against its own word clock at the block's pin, and the block's budgets
already include the clk_link insertion delay. The PHY therefore sees the block's pins as registers
clocked at the pin edge, with inputs needed 2.0 ns after the edge at the earliest and 45% of the
period at the latest.

PHY requirements
----------------

* Both word clocks, clk_hs and clk_ls, must run whatever phy_rate_sel says. The block moves its
  clock mux only after the old clock's enable has fallen, and a clock that stops in its high phase
  holds clk_link high until rst_link_n.
* phy_rate_sel is a static level from a clk_ref register (1 selects full rate). It changes only
  while the link datapath is held in reset, at least one clk_ref cycle before the clock mux moves.
* The interpolator code spans one UI in 128 codes, and a larger code samples later. The frequency
  word is signed, at 0.5 ppm per LSB, and a positive word lowers the PHY's frequency.
* The CDR gains assume at most six words of loop delay from a vote to the new code at the
  sampler. The block takes two, so the PHY's share must stay within four.
* The frequency word is bounded to -1,024 to 12,287 (-512 to +6,144 ppm), so the transmitter's
  down-spread and the crystal error of both ends together must stay within that range.
* After rst_link_n the loop starts from zero frequency and pulls in from anywhere in the 0.5%
  down-spread. From the deepest point the unit bench locks in about 1,145 words (14.5 us).

Clocks and resets
-----------------

The five functional sources (clk_hs, clk_ls, clk_ref, hclk and pclk) are asynchronous to each other
and need no phase relation. clk_link is generated inside at the mux output. The AHB and pixel
budgets count from the mean arrival of hclk and pclk at the block's registers, so the chip balances
each of these clocks between its own registers and the block's pins.

Each clock domain has its own reset, and each can be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Domain
     - Release
   * - rst_link_n
     - clk_link
     - any time, synchronized inside
   * - rst_ref_n
     - clk_ref
     - any time, synchronized inside
   * - ahb_hresetn
     - hclk
     - on an hclk edge, as AHB-Lite requires, because the bus side uses it directly. Its release
       is timed as an AHB input (45% of hclk).
   * - pix_rst_n
     - pclk
     - any time, synchronized inside

In scan mode every internal reset comes straight from its port, so the chip's test controller must
hold the resets inactive while it shifts.

Constraint modes
----------------

The hand-off constraints cover three modes, each timed at ss_100C_1v60 with maximum RC and at
ff_n40C_1v95 with minimum RC.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Mode
     - Case analysis
     - Clocks
   * - full
     - scan_mode 0, scan_en 0, mux on clk_hs
     - clk_link from clk_hs at 12.698 ns, uncertainty 0.38 ns setup and 0.05 ns hold
   * - fallback
     - scan_mode 0, scan_en 0, mux on clk_ls
     - clk_link from clk_ls at 19.753 ns, uncertainty 0.60 ns setup and 0.05 ns hold
   * - shift
     - scan_mode 1, scan_en 1
     - every register on scan_clk at 50 ns, 30% of the period at every port

Crossings between the functional clocks are bounded by set_max_delay -ignore_clock_latency with
set_false_path -hold. There are no clock groups, and the chip must not add any between these
clocks, because they would remove the bounds. phy_rate_sel is bounded by set_max_delay alone.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - full layout, pin shapes on the pin datatype
   * - LEF
     - outline, pins, obstructions on met1 to met5, supply pins
   * - Liberty
     - timing views of the block at ss_100C_1v60 and ff_n40C_1v95
   * - netlist
     - flat Verilog with the scan chains stitched
   * - SPEF
     - parasitics at maximum and minimum RC
   * - SDC
     - one file for each of full, fallback and shift
   * - switch results
     - the rate-switch test on the final netlist at ss, ff and zero delay, with every clk_link
       phase and every lock time

The SRAMs have a typical view only, so the slack of their read paths and the IR-drop figure of the
block are estimates.

Power
-----

The block has one supply, VDD at 1.8 V, and VSS. Its supply pins are the met5 shapes at the west and
east ends of each horizontal met5 strap (3.2 um wide, every 180 um), and the chip's ring must join
the straps at both ends, because the grid is sized for feeding from both. The block draws about
80 mW, with each SRAM counted at 3 mW.

The static IR-drop limit of 3% (54 mV) on each rail is the block's own share of the chip's
budget, measured from its supply pins. Drops add across the levels, so the chip's grid from its
pads to the block's pins must fit in the chip's remaining share.
