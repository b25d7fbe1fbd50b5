Milbank-RX integration notes
============================

Milbank-RX is a flat sky130hd hard block of 2,850.62 by 1,781.60 um. It uses every metal layer
from met1 to met5, so the chip routes around it and not across it. Its ports and registers are
specified in the interface document, and its behaviour, sequences and budgets in the
specification. These notes describe release 1.1, an engineering change on the layout of release
1.0 that adds the link clock monitor: pins, outline and supply points are those of release 1.0,
and only the rules for the word clocks change. The tables at the end of these notes are generated
from the release 1.1 run (see `Tables from the release run`_); the prose states the rules that
they follow.

Hand-off views
--------------

``make views-eco`` writes every view of release 1.1 into ``build/handoff/`` from the ECO's final
layout (``make views`` writes release 1.0's from the frozen design). Names carry the mode and the
corner where they apply.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``milbank_rx.gds``
     - full layout, the nine SRAM layouts merged from the kit at stream-out, pin shapes on the
       pin datatype
   * - ``milbank_rx.v``
     - logical netlist, scan chains stitched, without physical-only cells (well taps, fill and
       antenna diodes), no supply connections
   * - ``milbank_rx_physical.v``
     - the same netlist with every cell, taps, fill and diodes included, and with supply
       connections, for LVS and power intent at the chip
   * - ``milbank_rx.lef``
     - abstract: outline, signal pins as placed, supply pins on met5 only at the 40 strap ends
       where the chip's ring joins the grid, and obstructions over the routing and the grid on
       every layer up to met5
   * - ``milbank_rx_<mode>_<corner>.lib``
     - Liberty timing models of the full and fallback modes at ss_100C_1v60 and ff_n40C_1v95,
       from the routed layout with its extracted parasitics, written without driving cells at the
       ports
   * - ``milbank_rx_<corner>.spef``
     - parasitics at each extraction corner of sign-off: ss_100C_1v60 with maximum RC,
       tt_025C_1v80 with nominal RC and ff_n40C_1v95 with minimum RC
   * - ``milbank_rx_<mode>_<corner>.sdc``
     - stand-alone constraints of full, fallback and shift at each corner, written by the timer
       after the clock tree: clocks, uncertainties, derates, case analysis, port budgets and
       exceptions as numbers, and no file outside the hand-off
   * - ``milbank_rx_switch_test.rst``
     - the rate-switch test on the final netlist at zero delay and with SDF at ss and ff
   * - ``readback.rpt``
     - the read-back of netlist, SPEF and SDC in fresh sessions against sign-off's worst slacks

The SDC comes in one file for each mode and corner because the AHB and pixel budgets count from
the clock's mean arrival at the block's registers, which the SDC expresses as a
``-reference_pin`` on the register clock pin with the mean arrival at that corner. Each file's
closing comment gives the clock latency at those pins as numbers. The PHY budgets count from the
word clock's edge at its pin and are the same at every corner.

The read-back step loads the kit's Liberty for the corner, the logical netlist, the corner's
SPEF and the mode's SDC into a fresh OpenSTA session, with nothing else of the project, and
compares its worst setup and hold slack with the sign-off run's for each mode and corner; it fails
on a difference of more than 10 ps. The SPEF names the antenna diodes' pins, which the logical
netlist leaves out; the timer reports them as missing and times without their 0.9 fF each.

The SRAMs have a typical view only, so the slack of their read paths, the block's power and its
IR drop are estimates.

Placement and pins
------------------

The PHY abuts the south-west corner. All PHY signals, rst_link_n and scan_clk use the south edge
from x 200 to 555 um, clk_hs and clk_ls enter at x 598 to 600 um beside the clock mux, and the
other test ports follow at x 605 to 700 um. AHB, hclk, irq, clk_ref and rst_ref_n use the east
half of the north edge. pclk and the pixel ports use the east edge above the history SRAM. Pins
lie on met2 (north and south) and met3 (east). Every input and output pin meets a buffer first:
the word clocks a clkbuf_8 each inside the clock mux, hclk, pclk and clk_ref a clkbuf_8 beside
their pins, the scan ports a buf_2, and scan_en and scan_mode a buf_16 at the root of their trees.
The table `Pins by edge`_ gives every pin's edge, layer and position.

Release 1.1 keeps release 1.0's outline, pins and pin order, and every cell of release 1.0 that
the change did not replace stays where it was. Its LEF differs from release 1.0's only in the
antenna metal areas of seven input pins whose wires inside the block were routed again. The layout
carries 62 clusters of spare cells, tied off, for fixes in metal alone; the specification gives
the plan and doc/spare_cells.rst each cell's place.

Supply
------

The block has one supply, VDD at 1.8 V, and VSS. Its supply pins are the met5 shapes at the west
and east ends of each horizontal met5 strap (3.2 um wide, every 180 um, VDD and VSS alternating);
`Supply connection points`_ lists them. The chip's ring must join every strap at both ends,
because the grid is sized and its IR drop computed for feeding from both.

Port budgets
------------

The PHY's signals are timed against its own word clock at the block's pin: inputs are needed
2.0 ns after the edge at the earliest and at 45% of the period at the latest, and the
interpolator and frequency codes leave the block in time for 40% of the period at the PHY. The
block's budgets already include the clk_link insertion delay, so the PHY sees the block's pins
as registers clocked at the pin edge.

The AHB and pixel budgets count from the mean arrival of hclk and pclk at the block's registers
(45% of the period in and 50% out for AHB, 45% out for pixels), so the chip balances each of these
clocks between its own registers and the block's pins. In shift mode every port has 30% of
scan_clk each way against scan_clk's mean arrival. `Port budgets by mode`_ gives each port group
in each mode.

clk_link insertion
------------------

The PHY's timing must assume the clk_link insertion from the word clock's pin to the block's
registers that `clk_link insertion by mode and corner`_ gives at ss and ff in each rate mode. The
specification's limit on the latest sink is 3.5 ns at ss.

Clock rules
-----------

* The five functional sources (clk_hs, clk_ls, clk_ref, hclk and pclk) are asynchronous to each
  other and need no phase relation. clk_link is made inside, at the mux output.
* The word clocks are clk_hs at 78.75 MHz and clk_ls at 50.625 MHz. From release 1.1 either may
  stop, high or low, at any time. A stop of the clock that drives clk_link is declared within 36
  clk_ref cycles (1.44 us) of its last edge. In automatic mode the block then switches to the
  other word clock and locks within 400 clk_ref cycles of the switch. In a forced mode it
  retrains at the forced rate until that clock returns. Each loss sets STATUS bit 15 and
  IRQ_STATUS bit 6 (enable it in IRQ_ENABLE bit 6). The stopped side is shut by the block
  itself at either level, and no clk_link phase is shorter than 6.3 ns. A switch into a clock
  that does not run times out after 64 clk_ref cycles and counts as a further loss, so with both
  clocks stopped the block keeps switching and reporting until one returns. A stop shorter than 27
  clk_ref cycles may pass undeclared, and the lock timer then handles any loss of frame lock.
  Release 1.0 required both clocks to run: it has no monitor, and a clock that stopped high held
  clk_link high.
* pclk runs at up to 75 MHz (13.333 ns, the signed-off period). At full rate the block delivers
  14 beats every 15 clk_link cycles (73.5 M beats/s), so pclk must not be slower than that for
  the long-term rate, unless the transmitter clears the valid bit of spare words.
* hclk runs at 50 MHz (20 ns) and clk_ref at 25 MHz (40 ns), the periods that the block is
  signed off at.
* phy_rate_sel is a static level from a clk_ref register (1 selects full rate). It changes only
  while the link datapath is held in reset, at least one clk_ref cycle before the clock mux
  moves, and has no budget against clk_hs or clk_ls. The SDC bounds its path to the pin to 20 ns
  from clk_ref with clock latency ignored, so it settles at the PHY well within that clk_ref
  cycle.
* Crossings between the functional clocks are bounded by set_max_delay -ignore_clock_latency
  with set_false_path -hold. There are no clock groups, and the chip must not add any between
  these clocks, because they would remove the bounds.

Resets
------

Every reset is active low, asserted asynchronously, and can be asserted alone at any time; the
specification's table "Reset alone" gives the effect of each.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Release
   * - rst_link_n
     - clk_link
     - any time, synchronized inside. A link reset of any length is not taken for a loss of the
       link clock.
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

The resets may be released in any order: each domain waits for the others through its own
synchronizers, and the read handshake waits until both of its ends are out of reset. The link
locks only once rst_link_n and rst_ref_n are both released, and software sees it only once
ahb_hresetn is released; pixels flow once pix_rst_n is released too.

Scan
----

Every register is on one of 12 chains, scan_in[k] to scan_out[k]; `Scan chains`_ gives each
chain's length and clock domain. Release 1.1 appended its 26 new flops to the ends of chains 2, 3
and 5, so those chains are longer than in release 1.0; the two gate latches of the clock mux and
the spare flip-flops are on no chain. Shift runs at up to 20 MHz (scan_clk at 50 ns, closed at ss and
ff), with 30% of the period on each scan port.

* Shift: scan_mode 1 and scan_en 1, scan_clk running, and the four resets held inactive (high).
  In scan mode every internal reset comes straight from its port, so a reset asserted while
  shifting clears registers. Every domain, both sides of the clock mux included, shifts on
  scan_clk; the other clock ports may idle.
* Capture: scan_mode 1 and scan_en 0; one scan_clk edge loads every register with its functional
  next state. The clock gates follow their functional enables and every internal reset comes from
  its port.
* Function: scan_mode 0 and scan_en 0. scan_in is unused there and held low in the timed modes.

Power
-----

`Power and IR drop`_ gives the block's power, its rail current and the IR drop inside the block.
The static IR-drop limit of 3% (54 mV) on each rail is the chip's budget from its pads to the
block's cells; the block uses the share in that table, measured from its supply pins, and the
chip's grid from the pads to those pins must fit in the rest. SRAM power and the IR drop rest on
the SRAMs' typical-only views and are estimates.

Rate-switch results
-------------------

`Rate-switch runs`_ summarises the switch test of the release run; the full report is
``milbank_rx_switch_test.rst`` in the hand-off. Every clk_link phase stayed above the 6.3 ns
limit and every switch locked within 400 clk_ref cycles.

Open items
----------

* The SRAMs have a typical view only: SRAM read-path slack, block power and IR drop are estimates.
* clk_link insertion at ss has 12 ps in hand at full rate and 41 ps at fallback against the
  3.5 ns limit (see the insertion table). The and2 on clk_hs that keeps rise and fall within
  30 ps at full rate is slower than the integrated gate it replaced, so the full-rate margin is
  smaller than release 1.0's 80 ps.
* Rise and fall at the mux output are within 28 ps of each other at ss and ff against the
  30 ps limit, which leaves 2 ps.
* Global routing of the final layout ends with overflow near the scan ports and beside the
  history SRAM, which detailed routing clears (0 violations at sign-off).

.. include:: integration_tables.rst
