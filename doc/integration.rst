Milbank-RX integration notes
============================

Milbank-RX is a flat sky130hd hard block of 2,850.62 by 1,781.60 um. It uses every metal layer
from met1 to met5, so the chip routes around it and not across it. Its ports and registers are
specified in the interface document, and its behaviour, sequences and budgets in the
specification. Release 2.1 (commit eb614ae) is the release for the chip, in place of release 2.0
(commit 6602f2e) or 1.2 (commit 3881ad6). Its release run D (runs/release_2.1.rst) gave
SIGNOFF PASS with the release bars and passed every own check; the figures below are of its
layout. Its lane 0 still searches after every rate switch, which can make a switch in the
down-spread miss its lock (design review, F8). The repository's head mends that and adds
settling gains after each hold (specification, Clock and data recovery). Its layout, release run G
(commit 6b84fef), passes the sign-off command with the release bars and 29 of the 30 own steps;
the clk_link insertion with a 0.5 ns edge at the word clock pin is 3.544 ns at full rate and
3.590 ns at fallback against 3.5 ns (runs/release_2.1.rst). The generated tables at the end of
these notes and the reset widths come from run G, the other figures from run D. Release 2.1 is a new layout of release 2.0's flow on RTL that mends seven faults
(specification, Release 2.1), with the outline, pins, pin order and supply points of release
1.2, so it replaces release 2.0 or 1.2 in the chip without a change to the chip's floorplan. The
block is closed for a stated range of word clock edges at each corner (`Word clock edges`_), and
its ID reads 0x4D520201. The antenna figures of the pins and all of the block's timing change
with the new layout, so the chip must run its antenna check and its timing again with release
2.1's LEF and Liberty. Software that polls link registers sees one more wait state than in release
2.0, an interrupt up to one hclk cycle later, and a CDR_GAIN reset value of 0x0000BACB. The tables at the end of these notes are generated from the
release run that their heading names (see `Tables from the release run`_). The prose states the
rules that they follow.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Release
     - Commit
     - ID
   * - 1.0
     - 4f5df10
     - 0x4D520100
   * - 1.1
     - 793b3ff
     - 0x4D520100 (erratum, should read 0x4D520101)
   * - 1.2
     - 3881ad6
     - 0x4D520102
   * - 2.0
     - 6602f2e (run 7)
     - 0x4D520200
   * - 2.1
     - eb614ae (run D)
     - 0x4D520201

Release 1.1 reads the ID of release 1.0, so ID alone cannot show whether the block reports a loss
of the link clock. Software that reads 0x4D520100 tells release 1.1 from release 1.0 by IRQ_ENABLE
bit 6, which exists from release 1.1 on. With the block's interrupt masked at the CPU:

#. Read IRQ_ENABLE and keep the value.
#. Write the kept value with bit 6 set.
#. Read IRQ_ENABLE. Bit 6 reads 1 in release 1.1 and later, and 0 in release 1.0.
#. Write the kept value back.

The read-back may be the very next transfer, because a local read returns the value written in
the cycle before. irq rises as soon as bit 6 is enabled if IRQ_STATUS bit 6 (clock loss) is
already set, which is why the interrupt is masked. In the revision test, with bit 6 pending, irq
stayed high for 4 hclk cycles with the read-back next and for 5 with one transfer between, until
the restore.

Hand-off views
--------------

``make views`` writes every view of release 2.1 into ``build/handoff/`` from its final layout.
``make views-before`` writes release 1.2's views into ``build/handoff_1.2/`` with the make of
release 1.2's commit, and ``make views-compare`` compares the two. Names carry the mode and the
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
       exceptions as numbers, and no file outside the hand-off. The closing comment states the
       range of word clock edges for which the block is closed at that corner
   * - ``milbank_rx_switch_test.rst``
     - the rate-switch test on the final netlist at zero delay and with SDF at ss and ff
   * - ``readback.rpt``
     - the read-back of netlist, SPEF and SDC in fresh sessions against sign-off's worst slacks
   * - ``changes_from_1.2.txt``
     - what differs from each view of release 1.2, with the LEF compared without its antenna
       figures and their differences listed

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
the word clocks a port buffer each inside the clock mux (a clkbuf_8 on clk_hs, a clkbuf_2 on clk_ls),
hclk, pclk and clk_ref a clkbuf_8 beside their pins, the scan ports a buf_2, and scan_en and
scan_mode a buf_16 at the root of their trees.
The table `Pins by edge`_ gives every pin's edge, layer and position.

Release 2.1, like release 2.0, keeps release 1.2's outline, pins, pin order and supply pins (at
the head, whose floorplan puts each pin on release 1.2's layer and rectangle). Its LEF must equal release 1.2's
in size, pins, shapes, layers, supply pins and obstructions. Only the antenna figures of the pins
may differ, because they follow the routing inside the block, which is new; ``make views-compare``
lists them, and the chip must run its antenna check again with the new LEF. In run D of release 2.1 the LEF equalled release 1.2's in all of these, and its antenna figures
differed on 384 of 405 pins. Every cell is placed anew,
and the layout carries 64 clusters of spare cells (768 cells and 64 ties in run D), tied off,
for fixes in metal alone, none of them in use. The specification gives the plan, and doc/spare_cells.rst each
cell's place.

Release 1.1 keeps release 1.0's outline, pins and pin order, and every cell of release 1.0 that
the change did not replace stays where it was. Its LEF differs from release 1.0's only in the
antenna metal areas of seven input pins whose wires inside the block were routed again. The layout
carries 62 clusters of spare cells, tied off, for fixes in metal alone.

Release 1.2 keeps release 1.1's outline, pins and pin order and every cell, fill and decap
included, so no cell is added, removed, moved or resized. Only mcon, met1 to met4 and their vias
change, where five nets of the register bank were routed again to one spare a21o and its cluster's
tie cell. The LEF is that of release 1.1.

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
as registers clocked at the pin edge. This holds for every word clock edge within its corner's
range (`Word clock edges`_).

The AHB and pixel budgets count from the mean arrival of hclk and pclk at the block's registers
(45% of the period in and 50% out for AHB, 45% out for pixels), so the chip balances each of these
clocks between its own registers and the block's pins. In shift mode every port has 30% of
scan_clk each way against scan_clk's mean arrival. `Port budgets by mode`_ gives each port group
in each mode.

Word clock edges
----------------

The block is closed for a range of word clock edges at the clk_hs and clk_ls pins at each corner.
Each range runs from the edge of the hand-off SDC's modelled driver, sky130_fd_sc_hd__buf_4, to the
slow end below. The driver's own delay is counted from the pin, and its transition at the pins is
about 0.10 ns at ss and 0.045 ns at ff.

=============  =================================================
Corner         Slow end of the range (transition at the pin)
=============  =================================================
ss_100C_1v60   0.5 ns
ff_n40C_1v95   0.15 ns
=============  =================================================

The PHY and the chip's wiring to the block must therefore deliver clk_hs and clk_ls with a
transition at the pin of at most 0.5 ns at ss and at most 0.15 ns at ff, and the
chip's timing checks this at the block's pins with its own parasitics. The limit at ff is lower
because a slow edge cannot be closed there. A first stage's fall delay would exceed its rise
delay by about 0.1 ns and shorten the low phase of clk_link at full rate to about 6.25 ns, under
the 6.3 ns limit. Within the ranges the block is held to every target of the specification. The
PHY's timing must take, for each figure below, the worse of the two ends of its corner's range.

The PHY's timing must assume the clk_link insertion from the word clock's pin to the block's
registers. `clk_link insertion by mode and corner`_ gives it at ss and ff in each rate mode with
the modelled driver, and the table below gives the latest sink and the shortest clk_link phase at
both ends of each range (``make range-insertion`` and ``make range-duty`` on the release run's
layout). The specification's limit on the latest sink is 3.5 ns at ss, and on every phase 6.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner, edge at the pin
     - Latest sink, full (ns)
     - Latest sink, fallback (ns)
     - Shortest phase, full (ns)
     - Shortest phase, fallback (ns)
   * - ss, modelled driver
     - 3.205
     - 3.255
     - 6.330
     - 9.854
   * - ss, 0.5 ns
     - 3.370
     - 3.426
     - 6.302
     - 9.842
   * - ff, modelled driver
     - 1.289
     - 1.314
     - 6.347
     - 9.870
   * - ff, slow end (0.15 ns)
     - 1.307
     - 1.332
     - 6.326
     - 9.859

The next table gives the worst slack of the PHY ports against their budgets at both ends of each
range, the worse of the two rate modes, in the flow's extraction of release 2.1's layout
(``make range-ports`` in run D).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner, edge at the pin
     - Lane inputs, setup (ns)
     - Lane inputs, hold (ns)
     - Codes out, setup (ns)
     - Codes out, hold (ns)
   * - ss, modelled driver
     - +5.681
     - +0.960
     - +1.757
     - +4.599
   * - ss, 0.5 ns
     - +5.830
     - +0.789
     - +1.593
     - +4.748
   * - ff, modelled driver
     - +6.452
     - +1.442
     - +5.093
     - +1.753
   * - ff, slow end (0.15 ns)
     - +6.467
     - +1.423
     - +5.075
     - +1.768

Lane inputs are phy_rx_data, phy_rx_early and phy_rx_late, and the codes are phy_pi_code and
phy_freq_word.

Release 1.2 was closed for the modelled driver alone. With an ideal 0.5 ns edge at the pin its
latest sink at ss came at 3.653 ns at full rate and 3.599 ns at fallback, over the 3.5 ns limit,
so a chip that keeps release 1.2 needs a transition at the pin of at most about 0.16 ns for clk_hs
and 0.28 ns for clk_ls at ss.

Power-up
--------

At power-up the PHY must keep clk_hs and clk_ls low for at least 20 ns after
rst_link_n and rst_ref_n are asserted, and start them only then. The assertion reaches the clock
mux's gate latches through the mux's enable flops (from rst_link_n) and through link_ctrl's
latch-clear flops (from rst_ref_n, through its synchronizer). On release 2.1's layout the latest
arrival is 11.5 ns at ss, at the clk_hs latch's clear, and the 20 ns leave a margin of 8.5 ns
(``make power-up-reset`` in run D of runs/release_2.1.rst). Every bench of the block starts the word clocks
20 ns after the resets.

A word clock edge that comes earlier can close a gate latch before the reset has set its input.
clk_link may then take undefined edges while the link is still held in reset. Registers with a
reset stay cleared, while registers without one and the SRAMs may take any value, which the link
writes again before it uses it. In simulation with SDF, with the word clocks started at the
resets, clk_link went unknown 3.45 ns after them at ff on release 2.0's layout (3.52 ns on
release 1.2's). Timing checks then fired on clk_link registers and SRAM inputs in 3 of 10 runs
on release 2.0 and in 1 of 10 on release 1.2, all within the first 8 ns, and every case of the
revision test still passed. The figures are from the runs of runs/power_up.rst.

Link reset
----------

rst_link_n may be released at any time relative to the word clocks. The clock mux's two sides take
its release without a synchronizer, and the reset-release check proves on the routed netlist
that the release can change only a synchronizer's first stage, which resolves as any
synchronizer stage does (specification, Reset releases).

Each reset port must be held low for its minimum assertion width below. The width at a corner is
the most that any reset pin behind logic gates alone needs at the port, that is its own minimum
pulse width plus the pulse's shrinkage along the reset buffers (latest assertion less earliest
release), by STA of the routed layout (``make reset-width`` in run G of runs/release_2.1.rst).
The requirement is the larger of the two corners, rounded up to the next whole nanosecond. A
chip that holds each of the four resets low for at least 2 ns meets every one of them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Port
     - Width at ss (ns)
     - Width at ff (ns)
     - Minimum assertion, and the worst pin at ss
   * - rst_link_n
     - 1.503
     - 0.518
     - 2 ns, ``u_clock_mux.enable_ls``
   * - rst_ref_n
     - 1.009
     - 0.316
     - 2 ns, ``u_regs.u_ref_event_reset.stage[1]``
   * - pix_rst_n
     - 0.564
     - 0.278
     - 1 ns, ``u_pixel_fifo.u_wr_reset.stage[1]``
   * - ahb_hresetn
     - 1.046
     - 0.343
     - 2 ns, ``u_regs.cdr_gain[14]``

One clk_link pulse may be cut short at a link reset in traffic. The assertion clears the
selected side's enable asynchronously, and when it reaches the enable just before the word
clock rises, the gate latch shuts late and the gate can pass a pulse of a few hundred ps, or the
latch can go metastable for a moment. Every clk_link register is reset by the same assertion,
but an SRAM row written in that cycle is undefined, so software must not rely on a history row
written at the moment of a link reset.
In simulation with SDF on release 2.1's layout the shortest high pulse at the mux output was
0.389 ns at ss and 0.123 ns at ff, and the link locked again after every step
(``make link-reset-test`` in run D). Releases 1.0 to 2.0 behave in the same way.

Configuration registers
-----------------------

FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT and CDR_GAIN reach the link and link_ctrl without
synchronization and must stay static while the link runs. Software must write them only while
rst_link_n holds the link in reset or before traffic starts. This is a written rule, and no
hardware lock enforces it. What breaking the rule does is documented behaviour, which
tests/static_config shows on the released design.

* A FAIL_THRESHOLD change can be sampled for one cycle as a mix of old and new bits. Changed from
  16 to 8, it was sampled once as 0, and a window count of 2 sent an exceed event that neither
  value would send, which starts a retrain or a fallback.
* A LOCK_TIMEOUT written below the lock timer's running count expires only after the timer
  wraps. Written as 500 at a count of 802, after retrains every 1,049 cycles at 1024, the next
  retrain came 65,234 clk_ref cycles (2.61 ms) after the write. It can come up to 65,536 cycles
  late.
* ahb_hresetn alone, with the link running, returns all four registers to their reset values at
  once (16, 64, 1024 and 0x0000BACB, seen by the link 1 ns after the reset fell). Frame lock
  holds, pixels keep flowing and the link runs on the reset values. A single CRC failure that had
  retrained the link at a threshold of 0 caused no action after the reset. A write in the first
  cycle after the reset ends gets OKAY with no wait state and takes effect on the same edge, so
  restoring the values while the link runs breaks the rule again.

Scan
----

Every register is on one of 12 chains, scan_in[k] to scan_out[k]; `Scan chains`_ gives each
chain's length and clock domain. Releases 2.0 and 2.1 stitch every register anew, so their chain
lengths differ from release 1.2's, where release 1.1's 26 flops sat at the ends of chains 2, 3 and 5. The
two gate latches of the clock mux and the spare flip-flops are on no chain. Shift runs at up to
20 MHz (scan_clk at 50 ns, closed at ss and ff), with 30% of the period on each scan port.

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
``milbank_rx_switch_test.rst`` in the hand-off. Every clk_link phase must last at least 6.3 ns
and every switch must lock within 400 clk_ref cycles. In run D of release 2.1 the shortest phase
was 6.333 ns (SDF at ss) and the slowest lock took 254 clk_ref cycles.

Open items
----------

* The SRAMs have a typical view only: SRAM read-path slack, block power and IR drop are estimates.
* FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT and CDR_GAIN stay static by a written rule only
  (see `Configuration registers`_), and ahb_hresetn alone changes them while the link runs.
* A link reset in traffic can cut one clk_link pulse short (`Link reset`_). A later release that
  changes the netlist can remove this by clearing each side's enable on an edge of its own clock,
  keeping the latch clear for a stopped clock.
* A fallback that a loss of a word clock starts can miss the 400 clk_ref-cycle lock limit in the
  spread: the CDR loops stand with the lost clock for about 2.8 us, and the kept frequency can
  then lie beyond what lane 0 captures with a PHY that applies its codes two or more words after
  the port. In the unit bench (make cdr-rate-changes, commit 5b10012) 175 of 1,000 losses of
  clk_hs and 71 of 941 of clk_ls locked late at the largest lane skew, while every one of 8,000
  forced switches locked in time. Lane 0 searches after rst_link_n and after a loss of lock, so
  the link pulls in again after a loss of its signal. With a PHY delay of 4 words at fallback the
  loop model still locks 4 of its 242 releases after rst_link_n after the unit bench's 30 us and
  after the 41 us lock timer.
* Thin margins at ss on this layout: the shortest full-rate phase with a 0.5 ns edge 6.302 ns
  against 6.3 ns, and clk_link skew 0.563 ns against 0.6 ns.

.. include:: integration_tables.rst
