Milbank-RX interface
====================

Milbank-RX meets the chip at four interfaces. The PHY abuts its south-west corner and exchanges lane
words, votes and loop codes on the word clock. Software reaches the registers through a 32-bit
AHB-Lite slave on hclk. Pixels leave four to a beat on pclk with a valid/ready handshake, and a
crystal clock, clk_ref, times the link control. This document gives what can be seen at the ports
and registers. Formats, sequences and derived figures are in the specification.

Ports
-----

PHY budgets count from the edge of clk_hs or clk_ls at its pin, because the PHY abuts the clock
corner and the insertion delay is part of the problem. AHB and pixel budgets count from the mean
clock arrival at the registers. Every output comes straight from a register. Inputs are driven by
sky130_fd_sc_hd__buf_2 (clocks, rst_link_n, rst_ref_n and test controls by buf_4), and every output
drives 15 fF. The block is also closed for slower edges of clk_hs and clk_ls at the pin, up to the
limit for each corner that the specification gives (Release 2.0, Word clock edges). In shift mode
every port has 30% of scan_clk (15 ns) each way.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 16 48

   * - Port
     - Width
     - Dir
     - Clock
     - Timing budget
   * - clk_hs
     - 1
     - in
     - clock
     - 78.75 MHz, from the PHY's LC-PLL
   * - clk_ls
     - 1
     - in
     - clock
     - 50.625 MHz, from the PHY's ring PLL
   * - rst_link_n
     - 1
     - in
     - async
     - asserted asynchronously, released through a synchronizer on clk_link
   * - phy_rx_data
     - 128
     - in
     - clk_hs or clk_ls
     - lane n in bits 32n+31:32n, arrives 2.0 ns to 45% of the period after the pin edge
       (5.714 ns full, 8.888 ns fallback)
   * - phy_rx_early, phy_rx_late
     - 4, 4
     - in
     - clk_hs or clk_ls
     - as phy_rx_data, bit n for lane n
   * - phy_pi_code
     - 28
     - out
     - clk_hs or clk_ls
     - lane n in bits 7n+6:7n, valid 40% of the period before the next pin edge (5.079 ns full,
       7.901 ns fallback), held 0 ns after it
   * - phy_freq_word
     - 16
     - out
     - clk_hs or clk_ls
     - as phy_pi_code
   * - phy_rate_sel
     - 1
     - out
     - clk_ref
     - static level, set_max_delay of 20 ns from its register to the pin
   * - scan_clk
     - 1
     - in
     - clock
     - 20 MHz in shift mode
   * - scan_mode, scan_en
     - 1, 1
     - in
     - static
     - 0 in the functional modes, 1 in shift mode
   * - scan_in, scan_out
     - 12, 12
     - in, out
     - scan_clk
     - 30% of scan_clk each way; scan_out is 0 while scan_mode is 0 and shows the last flop of each chain while it is 1
   * - hclk
     - 1
     - in
     - clock
     - 50 MHz
   * - ahb_hresetn
     - 1
     - in
     - hclk
     - asserted asynchronously, released on an hclk edge and timed as an AHB input (9.0 ns), with
       recovery and removal checks
   * - ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hready
     - 1, 2, 1, 1
     - in
     - hclk
     - 45% of hclk (9.0 ns) after the edge
   * - ahb_haddr, ahb_hsize, ahb_hwdata
     - 12, 3, 32
     - in
     - hclk
     - 45% of hclk (9.0 ns) after the edge
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - 1, 1, 32
     - out
     - hclk
     - valid 50% of hclk (10.0 ns) before the next edge
   * - irq
     - 1
     - out
     - hclk
     - as ahb_hrdata
   * - clk_ref
     - 1
     - in
     - clock
     - 25 MHz crystal
   * - rst_ref_n
     - 1
     - in
     - async
     - asserted asynchronously, released through a synchronizer on clk_ref
   * - pclk
     - 1
     - in
     - clock
     - up to 75 MHz
   * - pix_rst_n
     - 1
     - in
     - async
     - asserted asynchronously, released through a synchronizer on pclk
   * - pix_ready
     - 1
     - in
     - pclk
     - 45% of pclk (6.0 ns) after the edge
   * - pix_data, pix_valid, pix_sof
     - 96, 1, 1
     - out
     - pclk
     - valid 45% of pclk (6.0 ns) before the next edge

PHY port
~~~~~~~~

Each lane's interpolator code spans one UI in 128 codes, and a larger code moves the sampling point
later. phy_freq_word is signed and the PHY applies it at 0.5 ppm per LSB, a positive word lowering
its frequency. phy_rate_sel is 1 for full rate (clk_hs) and 0 for the low rate (clk_ls). It changes
only while the link datapath is held in reset, except in a switch that a loss of the link clock
started, where it can change before the reset is seen, and the CDR can take up to three votes at
the new rate before it is held. The PHY must keep both word clocks running whatever
phy_rate_sel says. A vote enters a port register at the next clock edge and changes the lane's
code at the edge after, so the block's part of the CDR loop delay is two words.

Pixel port
~~~~~~~~~~

A beat moves on a pclk edge at which pix_valid and pix_ready are both high. While pix_valid is high
and pix_ready low, pix_data and pix_sof hold. pix_sof marks the beat that carries the video start
of frame. Beats leave in the order received, and no reset of either side replays or invents a beat.
A beat that finds the FIFO full is dropped, counted in DROPPED and flagged in IRQ_STATUS bit 0. The
stall of pix_ready that the FIFO absorbs is given in the specification (Pixel FIFO).

AHB-Lite slave
--------------

The slave takes 32-bit transfers only. A transfer is taken when ahb_hsel, ahb_hready and
ahb_htrans[1] are high (NONSEQ or SEQ). IDLE and BUSY transfers, or cycles with ahb_hsel low, get
OKAY with no wait state and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - read of a local register
     - OKAY, no wait state
   * - write of a writable register
     - OKAY, no wait state, applied at the end of the data phase
   * - read of a register marked "link" or of HISTORY
     - wait states until the link answers, then OKAY
   * - link read while the link handshake is not running
     - ERROR, no wait state before it
   * - link read that gets no answer within 64 wait states, or whose link end is reset before it
       answers
     - ERROR
   * - ahb_hsize other than 3'b010, or ahb_haddr[1:0] not zero
     - ERROR, no wait state before it
   * - write to a read-only, link or HISTORY address
     - ERROR, no wait state before it
   * - read or write of an unmapped address (0x024 to 0x03C, 0x060 to 0x7FC)
     - ERROR, no wait state before it

ERROR is the two-cycle response, ahb_hresp high with ahb_hreadyout low, then both high. A read
that follows a write of the same register returns the written value. A link read usually takes
about 7 wait states for a counter and 10 for a HISTORY row at full rate, and about 9 and 13 at
fallback. It can take up to two cycles longer when the deframer is writing a record.

The link handshake runs when both its ends are out of reset and the synchronized request and answer
tags agree. A reset of either domain (ahb_hresetn, or the link's port or datapath reset) clears both
ends, and a request is issued only when both ends are seen out of reset again. After ahb_hresetn
the local registers answer in the first cycle, and link reads answer ERROR for about 12 hclk
cycles at full rate and 16 at fallback until the handshake runs.

Registers
---------

Addresses are byte addresses on ahb_haddr[11:0]. Unused bits read 0 and ignore writes. "link"
registers are read through the handshake, and their values are taken in one clk_link cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D520201
     - [31:16] design code 0x4D52, [15:8] major release, [7:0] minor release
   * - 0x004
     - CTRL
     - RW
     - 0x00000F00
     - [1:0] rate_mode, [4] return_full (write 1, reads 0), [11:8] lane_enable
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] frame_lock, [1] full_rate, [2] link_in_reset, [3] switching, [7:4] lane_lock,
       [15:8] link_ctrl state
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [6:0] events, see below
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [6:0] one enable for each IRQ_STATUS bit
   * - 0x014
     - FAIL_THRESHOLD
     - RW
     - 16
     - [9:0] failures in the window above which an exceed event is sent
   * - 0x018
     - FALLBACK_FRAMES
     - RW
     - 64
     - [9:0] records after a restart during which an exceed event is early
   * - 0x01C
     - LOCK_TIMEOUT
     - RW
     - 1024
     - [15:0] lock timer expiry in clk_ref cycles
   * - 0x020
     - CDR_GAIN
     - RW
     - 0x0000BACB
     - [3:0] kp_acq, [7:4] ki_acq, [11:8] kp_trk, [15:12] ki_trk
   * - 0x040
     - FAIL_COUNT
     - RO link
     - 0
     - [9:0] failures in the window, [25:16] records since the window restarted (up to 512)
   * - 0x044
     - HISTORY_PTR
     - RO link
     - 0
     - [8:0] next history row to be written, [31] the pointer has wrapped
   * - 0x048
     - CORRECTED
     - RO link
     - 0
     - symbols corrected, parity symbols included
   * - 0x04C
     - UNCORRECTABLE
     - RO link
     - 0
     - uncorrectable blocks
   * - 0x050
     - CRC_FAILS
     - RO link
     - 0
     - frames that failed the CRC
   * - 0x054
     - DROPPED
     - RO link
     - 0
     - beats dropped at a full FIFO
   * - 0x058
     - FREQ_WORD
     - RO link
     - 0
     - [15:0] lane 0 frequency word, signed
   * - 0x05C
     - RETRAINS
     - RO
     - 0
     - [15:0] retrains, [31:16] fallbacks, each counting modulo 2^16
   * - 0x800 to 0xFFC
     - HISTORY
     - RO link
     - undefined
     - frame record of row ahb_haddr[10:2]

ID is a constant of the layout. Its value in each release is given below.

=======  ===========
Release  ID
=======  ===========
2.1      0x4D520201
2.0      0x4D520200
1.2      0x4D520102
1.1      0x4D520100
1.0      0x4D520100
=======  ===========

Release 1.1 should have read 0x4D520101, and this erratum means that ID alone cannot tell it from
release 1.0. The integration notes give the probe that does.

From release 2.0 on, each of bits 15:0 is driven by a tie cell of its own (a conb_1), through the
cell's high output where the bit is 1 and its low output where it is 0. A later revision changes
any of these bits in metal alone, by moving that bit's one contact to the other output of its tie
cell. Bits 31:16 change only with the base layers.

CORRECTED, UNCORRECTABLE, CRC_FAILS and DROPPED are 32-bit counters that saturate. Only rst_link_n
clears them, HISTORY_PTR and FREQ_WORD, so they survive retrains and switches. FAIL_COUNT restarts
at zero with the failure window, at rst_link_n, every retrain and every switch. RETRAINS counts on
clk_ref, and only rst_ref_n clears it. After rst_ref_n is asserted, RETRAINS keeps its old value
for up to three hclk cycles, then reads 0. The history SRAM is not cleared, so software reads the rows
below HISTORY_PTR, or all 512 once bit 31 is set.

rate_mode 0 is automatic, 1 forces full rate, 2 forces the low rate and 3 acts as 0. It reads back
as written. A write of 1 to return_full requests a return to full rate after a fallback, and has an
effect only in automatic mode at the low rate. A lane whose lane_enable bit is 0 stops its CDR
loop and holds its codes. Each lane_enable bit is synchronized into clk_link, so it can be written
at any time. FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT and CDR_GAIN reach the link and
link_ctrl as static values without synchronization. They must be written only while the link is
held in reset or before traffic starts. No hardware enforces this rule, and `Requests that meet`_
gives what a write while the link runs does, and what ahb_hresetn alone does to these registers.

The STATUS bits are synchronized copies, two or three hclk cycles late. full_rate is the level of
phy_rate_sel. link_in_reset is high while the link end of the handshake is not running. switching is
high from the start of a switch until its release is seen. It stays high through a retrain that a
loss starts during the switch, until that retrain's release is seen. After rst_ref_n, STATUS shows
a switch to full rate in progress. While clk_link is stopped without a link reset, frame_lock and
lane_lock keep the values they had when it stopped, and clock_lost (bit 15) is set once the loss is
declared. The link_ctrl state field is shown once two samples agree.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - STATUS bits
     - link_ctrl state
   * - 10:8
     - state: 0 RUN, 1 RETRAIN_ENTER, 2 RETRAIN_HOLD, 3 SWITCH_ENTER, 4 SWITCH_SELECT,
       5 SWITCH_WAIT, 6 RELEASE
   * - 11
     - a side clear of the mux's old side is requested: its enable did not fall, it read low before
       the select moved, or a link reset met the switch
   * - 12
     - the last retrain was caused by a lock-timer expiry and lock has not returned since
   * - 13
     - a retrain has taken place since the last switch
   * - 14
     - a return request is pending
   * - 15
     - clock_lost: a loss of the link clock has started the current action, which has not yet
       ended in RUN

Interrupts
----------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - Event
     - Set when
   * - 0
     - FIFO overflow
     - a beat is dropped at a full pixel FIFO
   * - 1
     - retrain
     - link_ctrl starts a retrain
   * - 2
     - fallback
     - link_ctrl starts a fallback (a switch that a forced rate starts is not one)
   * - 3
     - lock lost
     - frame lock falls while link_ctrl is in RUN
   * - 4
     - uncorrectable block
     - the decoder finds a block uncorrectable
   * - 5
     - CRC failure
     - a frame fails its CRC
   * - 6
     - clock loss
     - link_ctrl declares the link clock lost, in RUN or at the time-out of a wait for a word
       clock

Each event sets its bit in IRQ_STATUS within nine hclk cycles, also when several events come
closer together than an hclk cycle, and the bit stays set until software writes 1 to it. irq is a
registered level that is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE, and it
changes on the same hclk edge as those registers. A reset of the domain that sends an event sets no
bit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - HISTORY read of the row that the deframer replaces at a frame end
     - The deframer's read and write of the row are never split. A read that reaches the link side
       in the cycle of the deframer's read or later returns the new record, and one served before
       it returns the old record. The bus cannot tell the two cycles apart, so either is correct.
   * - W1C of an IRQ_STATUS bit in the same cycle as a new event of that bit
     - The event wins and the bit stays set.
   * - write of IRQ_ENABLE in the same cycle as an event
     - irq follows both on the same edge.
   * - CTRL.return_full written during a switch or a retrain
     - The request is kept and acted on when the action ends, if the link is then at the low rate
       in automatic mode. A request that arrives during a fallback therefore returns the link to
       full rate right after it. Otherwise the request is dropped.
   * - CTRL.rate_mode changed during a switch or a retrain
     - The action completes, also when it ends by the time-out of a wait for a lost clock, then a
       switch to the forced rate starts if it differs.
   * - link read during a retrain, a switch or rst_link_n
     - ERROR.
   * - link read pending when the link enters reset
     - ERROR, or OKAY with its own answer where the link end answered before the reset, within a
       few hclk cycles.
   * - beat at a full pixel FIFO
     - The beat is dropped, DROPPED counts it and IRQ_STATUS bit 0 is set.
   * - counter read while the counter changes
     - The value of one clk_link cycle, either before or after the change. Fields of one register
       are consistent. Two registers read in turn can come from different frames.
   * - RETRAINS read while a count changes
     - The old or the new count of each field.
   * - exceed event and lock-timer expiry in the same clk_ref cycle
     - One action starts, chosen by the order in the specification (Link control). The other cause
       is dropped.
   * - FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT or CDR_GAIN written while the link runs
     - This breaks the rule for these registers. For one clk_link or clk_ref cycle the value in use
       can mix old and new bits. A mixed FAIL_THRESHOLD sample can send an exceed event that neither
       value would send, which starts a retrain or a fallback (16 changed to 8 can be sampled as 0,
       which a window count of 2 exceeds). A LOCK_TIMEOUT written below the lock timer's running
       count expires only after the timer wraps, up to 65,536 clk_ref cycles (2.62 ms) late. The
       order is otherwise free.
   * - ahb_hresetn alone while the link runs
     - FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT and CDR_GAIN return to 16, 64, 1024 and
       0x0000BACB at once, with the hazards of the row above. Frame lock holds, pixels keep flowing
       and the link runs on the reset values. A write in the first cycle after the reset ends gets
       OKAY with no wait state and applies at once, so restoring the values then is again a write
       while the link runs.
   * - AHB transfer in the first cycle after ahb_hresetn rises
     - Served normally for a local register, ERROR for a link read.
   * - pix_ready in the first cycle after pix_rst_n or the link reset ends
     - No beat moves until the FIFO holds one, and pix_valid rises no earlier.
