Milbank-RX design review
========================

The plan was checked twice against the requirements before design work, by working concrete cases
through it and recomputing its budgets from the kit's Liberty and LEF. Findings R1 to R14 come from
the first check and S1 to S6 from the second. Every finding held for the plan, and the plan and the
specification were corrected as listed. The bench runs are those of the top-level testbench
(+test=NAME), which sign-off also repeats on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - The window subtracted the failure bit of every row it overwrote. Random rows at power-up made
       a clean link's count wrap from 0 to 1,023 and retrain, and old failures were subtracted again
       512 frames after each restart.
     - A fill counter lets the window subtract only once 512 records follow its restart, which
       happens at rst_link_n, every retrain and every switch. An early exceed after a retrain falls
       back.
     - +test=fallback (530 clean frames with no action, failures up to the threshold with no
       action, one more and a retrain, failures again and a fallback, then 600 clean frames with
       no action), make xsim (FAIL_COUNT never unknown after any reset, four states, RTL and
       netlist)
   * - R2
     - high
     - An OR combine and a mux2 scan select fall 0.2 to 0.27 ns slower than they rise, so clk_link's
       low phase at ss was 5.6 to 5.85 ns on every full-rate cycle. Enables that followed the select
       alone could overlap in a switch.
     - Four inverting stages (two gate sizes, nor2_2, mux2i_4, clkinv_2 and clkinv_8) matched
       within 30 ps and kept from repair in the layout. A side's enable
       rises only after the other is seen low, and both reset low.
     - make switch-test (eight switches each way under traffic on the final netlist with SDF at
       ss and ff and with zero delay, every clk_link phase measured, rst_link_n while clk_ls is
       selected), flow/report_clock_duty.tcl (make clock-duty, high and low phase at the mux
       output by STA in each rate mode at ss and ff), +test=switch, +test=resets
   * - R3
     - high
     - A switch or rst_link_n reset only the FIFO's write pointer, so the read side replayed old
       beats. A 12-entry Gray pointer over 24 states changed three bits at its wrap.
     - The FIFO resets as one unit. Its pointers take 2 x DEPTH states from the middle of the
       reflected Gray sequence, so one bit changes at every step.
     - +test=resets (rst_link_n, rst_ref_n and pix_rst_n each alone in traffic with pix_ready
       low, no beat replayed or invented), +test=workload (over 300 pointer wraps), and the
       one-bit-step assertion in ``pixel_fifo`` in every run
   * - R4
     - high
     - phy_rate_sel, launched on clk_ref, was budgeted against the PHY clock edge. The timer paired
       unrelated edges, missed by 9 to 12 ns, and synthesis relaxed a whole clock.
     - A static level bounded by set_max_delay with its reason, with no output delay against
       clk_hs or clk_ls.
     - ``signoff run --early`` on the placed DEF in CI, placed timing of the full and fallback
       modes (make place)
   * - R5
     - high
     - With a 0.6 ns mux and a clkbuf trunk at 0.6 ns a mm, the ss Liberty put the farthest
       clk_link sink at 3.7 to 3.9 ns with derate, over 3.5 ns.
     - A clkinv_16 trunk at 0.36 ns a mm and a budget of 0.8 + 1.1 + 1.15 ns with 0.45 ns margin.
       Lane-input hold cells are sized from the measured tree.
     - flow/report_clock_insertion.tcl after make cts, make route and make eco (insertion and
       skew of every clk_link sink, SRAM clock pins included, each rate mode at ss and ff)
   * - R6
     - medium
     - After ahb_hresetn alone the bus side sampled the link side's old acknowledge, so the first
       history read returned the previous row with OKAY and later ones ran one behind.
     - A request tag echoed in the acknowledge, and only a matching answer is taken. S4 widens the
       reset rule.
     - +test=resets (ahb_hresetn during a history read, then reads from the first cycle after it),
       +test=history (a history read during rst_link_n answers ERROR within 70 hclk cycles). A read
       that runs into the 64-cycle time-out is not yet covered.
   * - R7
     - medium
     - With the mux in the PHY strip the history SRAM's clock pin lay 3.4 mm away in R0. The
       512x32 macro is 416.5 um tall and did not fit a 400 um row.
     - Mux region at x 500 to 620. Each SRAM takes the orientation nearer the mux, which mirrors
       columns 1 to 3 and the history SRAM. Row heights come from the LEF and halos.
     - flow/report_clock_distance.tcl in make place (every clk_link sink within 3.0 mm of the
       mux output, SRAM clock pins included), make check-floorplan in CI (orientations and
       positions)
   * - R8
     - medium
     - Two low-rate markers take 9.5 us of the 16 us after a switch. A datapath reset that cleared
       lane 0's integrator would restart the PHY up to 0.5% off, and no markers would line up in
       time.
     - The integrators and the frequency word are held through switches and retrains, and only
       rst_link_n clears them. The acquisition gains are derived in the specification.
     - make switch-test (lock time of each of 16 switches on the final netlist with the word
       clocks under 0.5% down-spread), +test=switch (lock time of 16 switches, frequency word
       kept), +test=cdr (tracking at both rates), tests/unit/lane_cdr
   * - R9
     - medium
     - Reset synchronizers and link_ctrl's reset register are chain flops that drive asynchronous
       resets, so shifting reset other chain flops. The mux's synchronizers had no scan clock.
     - In scan mode every internal reset comes from its port, and the mux's flops shift on scan_clk
       through a local scan mux.
     - make scan-sim (random patterns through all 12 chains of the final netlist in shift mode,
       no reset pin of a chain flop falling), +test=capture (every domain on scan_clk with the
       resets from their ports, a switch each way)
   * - R10
     - medium
     - A history read on port 1 of the row written on port 0 in the same cycle gives undefined data
       in the SRAM model.
     - The history SRAM uses port 0 alone, the deframer's read and write come first, and the
       interface states which record a colliding read returns.
     - +test=history (reads swept across the frame end)
   * - R11
     - low
     - The decoder estimates were low, 51,000 cells in total against 41,000, although the die still
       held at about 46%.
     - Estimates raised. The trial synthesis (51,535 cells) set the FIFO depth to 8 and the planned
       size to about 52,000 cells.
     - trial synthesis, counts per module in the specification
   * - R12
     - low
     - Chien search and Forney keep 15 cycles a block only with eight or more dividers or a queue,
       since two lanes with 32-bit bursts put eight errors in one word.
     - 16 dividers, one for each position of a cycle, and no queue.
     - +test=errors (eight errors in one word of every block of a frame, at the block rate)
   * - R13
     - low
     - Twelve entries absorb a stall of about 7 pclk cycles and need about 3 us to recover, eight
       entries only 2 cycles, while the plan said "short stalls".
     - The specification states, from the model's sweep of every clock phase and frame position,
       that DEPTH - 6 cycles are absorbed and DEPTH - 2 always drop, so the 8 entries absorb 2
       cycles and a stall of 6 always drops.
     - +test=stalls (40 stalls of 2 cycles with no drop, stalls of 3 to 5 cycles with every drop
       counted, 8 stalls of 6 cycles that each drop with DROPPED exact and irq raised)
   * - R14
     - low
     - SRAM read data arrive after the falling edge, the only view is typical at 25 C, and the 100 C
       view of a sibling macro disagrees badly with it.
     - Read data are registered at once, and their slack is marked as an estimate with a 10% derate.
     - sign-off timing at ss and ff with the 10% SRAM derate
   * - S1
     - high
     - Lane 3 arrives 5 words early and locks one frame later than lanes 0 to 2. The read started
       with lane 3 a frame ahead, every block mixed two frames, and the CRC count forced a retrain
       on a good link.
     - The common read starts only when the latest markers of all four lanes lie within 120 words.
     - +test=skew (each lane in turn the last, 120, 116, 113 to 119 and 100 to 115 words behind
       the earliest, which locks a frame after the others, then one lane in noise for a frame)
   * - S2
     - high
     - With two dividers behind a fixed-delay queue, eight errors in the last word of one block and
       eight in the first word of the next overran the queue, and four values missed the XOR.
       Errors in the parity word made it worse.
     - 16 dividers and no queue, so every word is corrected at a fixed delay, the first at L+24.
     - +test=errors (eight errors in a parity word, then eight in word 0 of the next block)
   * - S3
     - high
     - A link that never found two markers wrote no records, so neither retrain nor fallback
       started and the display stayed dark. A lane dropping lock in traffic did the same.
     - The lock timer runs whenever frame lock is absent, after reset too, and its expiry retrains
       and then falls back. Four missed markers end a lane's lock.
     - +test=nolock (no markers from power-up), +test=skew (three missed markers keep lock, four
       lose it)
   * - S4
     - medium
     - With both tags at 1, rst_link_n cleared the acknowledge, and the next read found the tags
       equal at once and returned stale data with OKAY. A short ahb_hresetn with a request in
       flight let the next request take the old answer.
     - Either domain's reset clears both ends of the handshake. A request is issued only when both
       ends are seen out of reset, and link reads get ERROR until then.
     - +test=resets (link reads from the first cycle after rst_link_n with the request tags at 1
       and at 0, and after ahb_hresetn)
   * - S5
     - high
     - A PHY that stopped clk_hs on phy_rate_sel left the clk_hs enable high, so clk_ls never took
       over and the link reset was never released. An LC-PLL failure blocked fallback the same way.
     - Both word clocks must run whatever phy_rate_sel says. link_ctrl clears an old enable not
       seen low within 64 clk_ref cycles, which recovers a clock that stopped low.
     - +test=clockstop (the deselected clock stops low in four switches)
   * - S6
     - medium
     - A retrain's reset, asserted at random phase to clk_link, could leave integrator bits half
       updated and change the history SRAM's address inside its setup window.
     - The loops freeze and SRAM accesses finish first, the datapath reset is asserted on a
       clk_link edge, and only then do phy_rate_sel and the mux move.
     - +test=switch (frequency word kept, history rows after 16 switches), +test=fallback (history
       rows after retrains and a fallback), +test=history (rst_ref_n aimed at every cycle around a
       record's write, every frame counted in CRC_FAILS keeps its record)

Release 1.1
-----------

Release 1.1 adds the link clock monitor and the clearable gate latches as an engineering change
on the release 1.0 layout. Its plan was checked in the same way before the change was written,
with findings E1 to E5. E6 was found later by the clock-loss test and E7 by the clock mux's unit
bench, not by the check. The
clock-loss runs are those of tests/clockloss (make clockloss-test), on the source and on the
routed netlist at zero delay and with SDF at ss and ff, and the bench's clockloss run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - E1
     - high
     - A clock that stops outside RUN hung the block. After a fallback from a dead clk_hs, a
       return to full rate waited in SWITCH_WAIT for the new enable with no time-out, and a clock
       that stopped in a retrain's hold left RELEASE waiting for ever. The monitor judged only in
       RUN, so nothing was reported.
     - SWITCH_WAIT allows the new side's enable 64 clk_ref cycles after the old side is down, and
       RELEASE 64 cycles for the release. A time-out in either is a loss of the awaited clock,
       handled as a loss in RUN.
     - Clock-loss runs "return into stopped clk_hs", "clk_hs stopped in the hold" and "both
       stopped, clk_ls back"; tests/unit/link_ctrl (each time-out)
   * - E2
     - medium
     - rst_link_n alone stops clk_link and the divider while link_ctrl stays in RUN. With
       rst_link_n low for 1.2 us the count had reached 31 to 38 when the link came back, so a
       routine link reset was taken for a loss.
     - The count is held at zero while the link port is seen in reset.
     - Clock-loss runs "rst_link_n 0.5 us", "1.2 us" and "5 us" in mid-traffic (no loss, no
       switch, no interrupt); +test=clockloss (1.2 us)
   * - E3
     - medium
     - A switch started by a loss ran SWITCH_ENTER to its time-out (65 cycles instead of 5) and
       SWITCH_WAIT to its 64-cycle clear, which gave 428 clk_ref cycles to frame lock and 480 at
       the largest lane skew, against 400.
     - A loss-started switch waits at most 8 cycles for the datapath reset and clears the lost
       side 8 cycles after the select moves: 322 cycles by the specification's table, 374 at the
       largest skew.
     - Clock-loss runs with lane skew 0 and 120 words, on the source and on the routed netlist
       with SDF at ss and ff (lock cycles after the switch)
   * - E4
     - medium
     - The clear was decided from the enable flop, but the latch holds the gate. (a) clk_hs
       stopping high within half a period after its enable fell kept the latch open with no clear
       coming. (b) A stopped clock that restarted just before the latch clear could have a 1 ns
       pulse cut out of it.
     - The clear resets enable and synchronizers first and the latch one clk_ref cycle later, so a
       latch clear only ends a phase of at least 40 ns. SWITCH_WAIT also clears the old side's
       latch once its enable is seen low.
     - Clock-loss runs "forced switch, clk_hs stopped high after its enable fell" and the restart
       runs with the restart's rise and fall 1 ns before the latch clear (no clk_link phase under
       6.3 ns)
   * - E5
     - low
     - After a loss the acknowledge still read the old release. If the first clk_ref edge after
       the new enable came within 23 ns, RELEASE saw the stale 1 and entered RUN while the
       datapath was still being reset, raising a false lock-lost event.
     - After an acknowledge time-out the switch waits, once the new enable is seen, until the
       datapath reset is seen before it releases.
     - Every clock-loss run of a lost clock at four or more seeds of random clk_ref phase (no
       lock-lost event after a loss-started switch); tests/unit/link_ctrl
   * - E6
     - high
     - With clk_ls stopped high, the side clear dropped enable_ls while its latch still held 1.
       clk_hs's side saw the low enable and started, and the latch clear 40 ns later ended the
       held phase of clk_link, leaving a clk_link phase of 0.7 to 4.9 ns before the next clk_hs
       edge (clock-loss test, two of four seeds, before the fix).
     - Each side waits for the other side's gate latch, not its enable, to be seen shut before
       its own enable rises.
     - Clock-loss run "clk_ls stopped high" at eight seeds, on the source and on the routed
       netlist with SDF at ss and ff
   * - E7
     - medium
     - The plan had rst_link_n reset the gate latches at once. A link reset that fell in a high
       phase of the selected clock then cut clk_link's pulse short (0.033 ns in the clock mux's
       unit bench), and such a pulse reaches the SRAMs' clock pins, which no reset holds.
     - rst_link_n resets the enables and synchronizers only, and each latch shuts at its
       source's next low phase. A latch that a stopped clock holds open through the reset is shut
       by the clear of the loss that follows. This ends the cut of a high phase in progress, but
       not of a pulse whose enable is cleared just before its source rises (K3).
     - tests/unit/rx_clock_mux (16 link resets at random phase, a stopped-high clock held
       through a reset), clock-loss runs with rst_link_n in each step of the loss sequence (no
       phase under 6.3 ns, phases ended in a reset included)

Release 1.2
-----------

A first plan for release 1.2, a hardware write lock on FAIL_THRESHOLD, FALLBACK_FRAMES,
LOCK_TIMEOUT and CDR_GAIN made in metal alone, was checked in the same way and withdrawn after W1.
The revision identification that replaced it was checked with findings V1 to V5. The revision runs
are those of tests/revision (make metal-revision), on the patched source at three seeds and on the
routed netlist at zero delay and with SDF at ss and ff.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - W1
     - high
     - ahb_hresetn alone returns the four registers to their reset values at once while the link
       runs, which is the unsynchronized change that the lock was to rule out. A mixed
       FAIL_THRESHOLD sample sends a false exceed event, and a LOCK_TIMEOUT below the running
       count expires up to 65,536 clk_ref cycles late.
     - Plan withdrawn. The four registers stay static by a written rule, and the interface and the
       integration notes state what breaking it and ahb_hresetn alone do.
     - tests/static_config (make metal-static-config) on the release 1.2 source, as documented
       behaviour: a mixed sample of 0 between 16 and 8 sends an exceed event at a count of 2,
       LOCK_TIMEOUT 500 written at a count of 802 retrains 65,234 cycles later, and ahb_hresetn
       alone in traffic leaves the link running on the reset values
   * - V1
     - high
     - A term ORed into the input of the hrdata bit 1 register is true whenever ahb_haddr holds the
       ID address. While a history read waits, AHB-Lite holds the next address on the bus, so a
       read of ID next would load the history word with bit 1 set.
     - The ID select joins bit 1 of the local read data before the choice against the link
       answer. eco/metal/plan.py never takes a net that reads the link answer register or the
       changed point's own register, and proves every candidate on its cone.
     - Revision case c (a history read with ID and each of the nine other local registers read
       in its wait states, both words checked, also at the low rate) on the source and the routed
       netlist; routed equivalence with every compare point proved. A netlist built on a decode
       chosen by random patterns alone failed 15 of 21 cases, with bit 1 set on every local read.
       A copy of the patched source with this case's fault planted (ID_VALUE left at 0x4D520100
       and bit 1 of the hrdata register set whenever ahb_haddr holds ID) passes the ID case and
       fails case c: the history row and the CRC_FAILS and FREQ_WORD words read with ID next have
       bit 1 set.
   * - V2
     - high
     - A rebuilt 1.1 base compared only with itself would hide a tool or script change that moved
       a repair buffer or a spare, and the metal change would be drawn for a base that differs
       from the released one.
     - make rebuilds release 1.0 and then the 1.1 change and checks each against sha256 digests
       of its final DEF and netlist in eco/. Release 1.1's digests come from a clean rebuild of
       commit 793b3ff, and a second build from the current scripts gave the same.
     - make signoff step release_1.1, seen to fail on a changed digest
   * - V3
     - medium
     - The probe sets IRQ_ENABLE bit 6, and from release 1.1 on irq rises at once if IRQ_STATUS
       bit 6 is already set. A read-back as the very next transfer must also see the write.
     - The integration notes give the probe with the interrupt masked at the CPU and IRQ_ENABLE
       restored after it. The local read data apply the cycle's write, so the read-back may
       follow at once.
     - Revision cases b1 to b4 (read-back next and with a transfer between, each with IRQ_STATUS
       bit 6 clear and pending) on the 1.2 source and on the 1.1 and 1.2 routed netlists. On the
       1.1 netlist the ID case fails reading 4d520100 and every probe case passes. On release
       1.0's netlist every probe case fails.
   * - V4
     - medium
     - A spare output, or a tie cell's high output, that was left open has no mcon contact. A
       frozen comparison that took every layer up to mcon as base would fail at the first new
       connection.
     - The changed masks are mcon, met1 to met4 and their vias. The frozen table keeps the base
       layers, the same cells in the same places with fill, and holds via4 and met5 as well.
     - The sign-off frozen check on the 1.2 layout (0 changes in base_layers, clock_tree, pins,
       pin_order, outline, via4 and met5) and its DRC and LVS runs (0 violations, LVS match). A run
       with met1 among the held layers failed on the five new mcon and met1 connections.
   * - V5
     - low
     - The bench checks the exact ID, so a patch that changed only ID_VALUE would fail the bench
       on the patched RTL and netlist.
     - The patch carries the bench's expected ID with the constant.
     - The bench's register run on the patched RTL in CI and on the routed netlist in sign-off's
       gate simulation. Sign-off's mutation run draws its sample at random and drew no mutant of
       ID_VALUE, so make metal-id-mutants plants each of the 32 single-bit mutants of ID_VALUE in a
       copy of the patched source: the revision test's ID case catches all 32 and passes on the
       unchanged source

Release 2.0 plan review
-----------------------

Release 2.0 is a new layout of release 1.2's function with the same outline and pins, made to
take back the clk_link insertion margin. Its plan was checked in the same way, against the
requirements, the rest of the plan and the built release 1.2, with findings L1 to L5. P1 and P2
were found in the same way after the first release runs. The make targets named in the sections of
releases 1.1 and 1.2 above are those of their release commits.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - L1
     - high
     - A block closed for a 0.5 ns word clock edge at every corner misses the 6.3 ns phase limit
       at ff. With that edge the port buffer's fall delay is about 0.105 ns longer than its rise
       delay (0.011 ns with the modelled buf_4), so at full rate the low phase is already about
       6.25 ns after the first stage, before the mux adds its own difference. No cell choice
       cures this, and a duty check at ss alone would not show it.
     - The hand-off SDC keeps its modelled driver and states for each corner the range of edges
       at the pin for which the block is closed: up to 0.5 ns at ss, and at ff up to
       0.15 ns. The shortest clk_link phase must be
       at least 6.3 ns at ss and ff at both ends of each range.
     - make range-duty (rise and fall at the mux output by STA and the shortest phase, each rate
       mode) and make range-insertion (insertion and skew), both at each end of each corner's
       range, and make switch-test with SDF at ss and ff
   * - L2
     - medium
     - Release 2.0 edits files that the 1.0 rebuild reads: the Makefile's wildcard over the RTL,
       the synthesis script, and flow scripts that the change scripts of 1.1 and 1.2 also
       source. Any such edit alters the rebuilt 1.0 or 1.1, the digest check stops make signoff,
       and release 2.0, whose frozen start is the end of that chain, cannot be signed off.
     - Releases 1.0 to 1.2 are rebuilt from commit 3881ad6. make release-1.2 checks that commit
       out into build/release_1.2/src and runs its own make there without the head's variables,
       holding 1.0 and 1.1 to the digests in that commit and 1.2 to
       releases/release_1.2.sha256, taken from a clean rebuild of the commit. The change scripts
       of 1.1 and 1.2 are no longer at the head.
     - make release-1.2 as a step of make signoff, seen failing once on a changed digest
       (runs/release_2.0.rst)
   * - L3
     - medium
     - The LEF gives antenna figures for each pin, and these follow the routing inside the
       block. Release 1.1's LEF already differed from 1.0's on seven input pins that were routed
       again, and a new layout changes nearly every pin. A LEF required to equal 1.2's would
       fail, and a chip that kept 1.2's LEF would check its antennas against the wrong figures.
     - The LEF must equal 1.2's in size, pins, shapes, layers, supply pins and obstructions. The
       comparison leaves the antenna figures out and lists their differences, and the
       integration notes tell the chip to run its antenna check and its timing again with the
       new LEF and Liberty.
     - make views-compare (the LEF against release 1.2's from make views-before, antenna figures
       left out and their differences listed)
   * - L4
     - medium
     - Placement runs the tie fan-out repair on both outputs of conb_1, which gives every load a
       new tie cell and deletes the original. The 16 ID tie cells would lose their names, and a
       bit whose constant reached two gates would get two tie cells, so a revision that moves
       one contact would change only one of its paths.
     - The ID tie cells (u_regs.g_id_tie[N].u_tie) and their nets are dont_touch and kept out of
       the repair, and placement stops unless each keeps exactly one load.
     - make id-ties (on the routed netlist each bit's connection is moved to the tie's other
       output in turn, and ID bit N alone must change, 16 cases)
   * - L5
     - low
     - A slow edge clocks the port registers about 0.165 ns later at ss. Delay cells sized from
       the insertion with the modelled driver would lose that much hold margin at the slow end
       of the range.
     - The 136 lane-input delay cells are sized from the port registers' insertion at the slow
       end of the ss range (0.5 ns edge), so they shrink only by the insertion that the new tree
       removes there. Area or power that they give back is claimed only as measured.
     - make range-timing (hold at ss and ff at the slow end of each corner's range, every mode)
       and the sign-off hold check with the modelled driver
   * - P1
     - high
     - The plan kept release 1.2's benches, which start both word clocks at time zero with the
       resets asserted. At ff the first clk_ls edge closes the mux's low-rate latch before the
       power-up reset has reached its D and clear, and clk_link takes an unknown edge (3.45 ns
       on release 2.0's layout, 3.52 ns on release 1.2's). On 2.0, 24 setup checks fire outside
       a synchronizer's first stage, against none allowed. Release 1.2 passed the same rule only
       because none of its data pins changed inside the edge's setup windows.
     - The benches model the PHY's power-up: the word clocks rest low for 20 ns after the resets
       are asserted, the latest arrival of the reset at the mux latches at ss (12.0 ns by STA)
       with a margin of 8.0 ns. The integration notes state it as a requirement on the PHY. The
       old power-up stays as an input on which the rule must fail. One run still fails the rule,
       at rst_link_n's release, which the mux takes unsynchronized (runs/power_up.rst); that
       needs the RTL and stays listed.
     - make power-up-reset (STA, margin of at least 5 ns), make power-up-revision and
       power-up-previous (the revision test on 2.0's and 1.2's layouts, zero delay and SDF at ss
       and ff, five seeds), make power-up-trace at ss and ff, and make power-up-bad (the old
       power-up, and an ff SDF with one clk_link register's hold raised, must fail the rule)
   * - P2
     - high
     - With the PHY power-up, the revision test at ff with seed 4 logged 3 removal checks at
       862.9 ns, where rst_link_n's release reached the mux's clk_ls side 146 ps after a clk_ls
       edge (enable_ls and the second stages of u_sync_want_ls and u_sync_hs_in_ls). Each had
       its reset value at D at that edge, so the release could not change it, but the rule
       counted every check outside a register named stage[0]. A reset synchronizer on each side
       would not help, since its own second stage takes the raw release in the same way, and it
       would move cells at a clock entry with 5 ps of phase margin.
     - The mux keeps its RTL and layout. The reset-release check proves each unsynchronized
       release on the routed netlist, register by register, in classes (a) first stage,
       (b) data held at the reset value while the group is held, and (c) proven in the
       specification, and every SDF run judges its timing checks by one rule built on those
       classes (specification, Reset releases).
     - make reset-release on 2.0's and 1.2's layouts and reset-release-bad (a netlist copy whose
       second stage takes sel_ls directly must fail); the revision test at five seeds on both
       layouts, the rate-switch and clock-loss tests and the power-up trace under the new rule;
       make power-up-bad, where the ff seed-4 run judged without the mux's sides must fail
       (runs/reset_release.rst)

Release 2.0 reset-release plan review
-------------------------------------

The plan for P2 was checked against the requirements, the rest of the plan, the mux, the
synchronizers, link_ctrl, the reset and crossing constraints and the power-up record, for cases
in which the argument or its checks are wrong or unsafe. The class (b) argument held for every
register of each side under both sources and in any release order, and the gate latches were
found safe at their clear's release. Findings K1 to K4 changed the plan as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - high
     - The revision run at seed 1 logs 115 checks at ss and 19 at ff, all on first stages of
       ordinary crossings whose reset is synchronized in their own domain (link_ctrl's
       synchronizers, the FIFO's pointer synchronizers, the AHB status synchronizers). A class
       (a) that held only registers with an unsynchronized release would have put all of them in
       no class, and the rule would have failed a correct design, the rate-switch test's 95 and
       18 checks as well.
     - The rule allows setup and hold on the data pin of each crossing's first stage that the
       constraints' synchronizer lists name and that passes the structural test of class (a).
       Class (a) itself allows setup and hold on the data pin and recovery and removal at the
       group's release.
     - The revision test at five seeds, and the rate-switch and clock-loss tests at ss and ff,
       each with its checks by class (runs/reset_release.rst)
   * - K2
     - medium
     - Traced to the input ports without case analysis, rst_link_n reaches every clk_link
       register through the reset synchronizers' scan bypass, and ahb_hresetn every bus
       register, so most registers would fail or be excused, and a removal miss on a reset
       tree that STA times would be hidden. rst_link_n's input delay on the link clock would
       drop the mux's clk_hs side out of the list at full rate, and a group by release net alone
       would span five clocks.
     - The trace runs with scan_mode and scan_en at 0. A source is an input port or a register
       of another clock, except a port whose release the constraints time on the register's own
       clock with recovery and removal (ahb_hresetn into the bus side). rst_link_n's input delay
       does not count. A group is one clock's registers whose reset pins share one net after the
       last logic gate, every source named. Skew is the release arrival less the clock arrival,
       earliest against latest with the derates, at ss and ff.
     - make reset-release: 30 registers in 13 groups on 2.0's and on 1.2's layout, each group
       with its sources and skews, and make reset-release-bad
   * - K3
     - high
     - In traffic, rst_link_n's assertion can clear the selected side's enable just before its
       clock rises. The gate latch, still transparent, shuts after the rise, so the gate passes
       a pulse of a few hundred ps, or the latch goes metastable while the clock is high. A
       side clear that meets a clock restarting at that instant does the same. The enable's
       clear arc into the latch is not timed, the benches reached that window only by chance,
       releases 1.0 to 1.2 share it, and the documents said that a link reset never cuts a
       clk_link pulse short.
     - The specification and the integration notes state that one clk_link pulse may be cut
       short at a link reset in traffic, that every clk_link register is reset by the same
       assertion and an SRAM row written in that cycle is undefined, and that rst_link_n must
       be held low for at least 2 ns (from STA). The RTL change that removes the case (each
       side's enable cleared on an edge of its own clock, the latch clear kept for a stopped
       clock) is listed for the next release that may change the netlist.
     - make link-reset-test (the assertion stepped across the window in 20 ps steps at ss and
       ff, at full rate and at fallback, lock after every release) and make reset-width
   * - K4
     - low
     - The release can straddle a clock edge by tens of ps across a side: the first stage is
       released before edge k and takes the 1, its second stage just after, so that stage's
       removal check is reported at edge k and, correctly, it takes the 1 at edge k+1. A
       condition on the output at its reset value after the next edge would have failed it.
     - The rule reads the data input at the clock edge that the check names, and a check at
       the group's release is one whose reset-pin event comes from the group's own net.
     - The revision runs under the new rule, with the ff seed-4 run's three checks shown with
       their data at the named edge (runs/reset_release.rst)

Release 2.1 faults
------------------

Release 2.1 mends six faults of release 2.0 that were seen at the ports (F1 to F6), a case of F2
that its first mend left (F7), and a fault that the first mend of F7 brought (F8). Each has a test
that fails on the RTL before its mend and passes on release 2.1's: release 2.0's RTL for F1 to F6,
commit 52e6a05's for F7 and commit 05f2ce7's for F8.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - high
     - Full rate forced, clk_hs stops and the loss is declared, then CTRL forces the low rate. Every
       retrain on the dead clock ended by time-out, which was taken as a new loss and started
       another retrain at the dead rate, so RUN, where a forced rate is acted on, was never
       reached again.
     - A loss in a forced mode whose rate differs from the current one starts the switch to the
       forced rate. Such a switch is neither a fallback nor a retrain.
     - +test=force_switch_loss (both directions, clock stopped high and low)
   * - F2
     - high
     - With the PHY applying codes two or more words late, lane 0's integral ran the wrong way
       during pull-in from 2,000 ppm up, and a data lane wound up by wrong votes reached its
       bound and never recovered.
     - A frequency search in lane 0, and a narrow integral range for lanes 1 to 3
       (specification, Clock and data recovery).
     - tests/unit/lane_cdr: steady offsets, spread releases and a wound-up lane at PHY delays 0
       to 4, both rates
   * - F3
     - high
     - A word clock stopped after the select reached its side but before its enable rose. Its
       synchronizers kept the select, and when the clock restarted later, with the link on the
       other clock, its enable rose and both gate latches were open together.
     - The old side of a switch is cleared when its enable reads low as the select moves, or a
       link reset meets the switch.
     - +test=restart_glitch (both directions); tests/unit/link_ctrl (one-cycle clear of clk_ls
       after power-up)
   * - F4
     - high
     - A link read pending at a link-end reset. The cleared answer tag could reach the bus side
       one hclk cycle before the cleared link_alive, so the read ended OKAY with the previous
       read's data.
     - The answer tag crosses in three stages, one more than link_alive.
     - tests/unit/ahb_regs (the two synchronizers made to see the reset one cycle apart, both
       orders)
   * - F5
     - medium
     - An rst_link_n pulse shorter than a clk_ref period was missed by link_ctrl's plain
       synchronizer, and the fall of frame lock that it caused raised the lock-lost interrupt.
     - link_ctrl catches the link reset asynchronously and resamples it, and the levels that a
       link reset changes cross in three stages.
     - +test=short_link_reset (20 pulses of 2 to 1,000 ns)
   * - F6
     - medium
     - pix_rst_n asserted while beats were dropped changed the FIFO's full flag in mid-cycle, and
       with it the inputs of DROPPED and the overflow event, which that reset leaves running.
       The same pattern was found in link_ctrl, the event receivers and the AHB link end.
     - Every register that a reset of another group leaves running sees that reset on its own
       clock's edges only (specification, Resets).
     - tests/unit/pixel_fifo (pix_rst_n on a drop edge with the reset skewed); make
       reset-assertion and reset-assertion-bad
   * - F7
     - high
     - With the PHY applying codes three or four words late, the link lost its signal for 13 to
       39 us after its first lock. Lane 0 searched only from rst_link_n to its first lock, so the
       pull-in after the loss rested on the vote-driven integral, which ran to near its upper bound
       while the transmitter swept, and the link retrained every lock timer span.
     - Lane 0 searches again when its aligner loses lock while the datapath runs, and after
       1,536 running words without lock (specification, Clock and data recovery).
     - tests/unit/lane_cdr, signal loss: 400 losses at PHY delays 3 and 4, both rates, votes
       absent or random; 68 of 400 failed on commit 52e6a05's RTL, 0 after the mend
   * - F8
     - high
     - Forced rate switches while the transmitter spreads, PHY delay 4. The first mend of F7 made
       lane 0 search after every switch, retrain and fallback, from a frequency that was already
       the transmitter's and in the sweep's last direction. A sweep that met the spread's turn
       ran to a bound and back, and lock came 553 clk_ref cycles after the write. A sweep that
       passed the transmitter locked several hundred ppm from it, and a lane lost lock 14 to
       19 us later with CRC failures.
     - A retrain, fallback or switch resets the aligner with hold set and starts no search
       (specification, Clock and data recovery). The pull-in by the votes that follows still
       misses the lock limit in some switches with a PHY delay of 2 to 4 words (README, open
       items).
     - tests/unit/lane_cdr, rate switches: 500 runs of 16 switches in the spread, PHY delay 0 to
       4; on commit 05f2ce7's RTL 23 of 1,014 switches at delay 0 and 1 failed and 295 of 4,147
       at delay 2 to 4 missed, after the mend 0 of 1,552 and 156 of 5,072

Mutant survivors
----------------

Sign-off counts only the top-level runs. The mutants that those runs left, and a one-line fault
that passed every test before its test was added, are listed below with the test that catches each
one now. Where no top-level run can catch a mutant, the last column gives the
reason. Such a mutant is caught only by a unit bench under tests/unit, which is run by its own
run.sh, and sign-off still counts it as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Mutant
     - Caught by
     - Note
   * - the synchronizer stage of bit 12 of the fallback count in ``ahb_regs`` without its reset
     - +test=capture (the power-up reset is applied with every clock stopped, and RETRAINS is read
       at the first scan_clk edge), tests/unit/ahb_regs (RETRAINS read in the first cycle after
       ahb_hresetn with 4,096 fallbacks counted)
     - A clock edge during the reset would flush such a register. The capture run keeps every clock
       stopped until the resets end, so a register that the reset misses keeps its power-up value
       (all ones in the mutant runs).
   * - bit 0 of the clk_link divider's increment stuck at 1 in the top (release 1.1), so that its
       top bit changes every 8 clk_link cycles instead of 16
     - tests/clockloss (make eco-clockloss: every interval between changes of the top bit must be
       16 clk_link rises; on a copy with this mutant every row fails)
     - The bench may not reach inside the design, and at 8 cycles the monitor still sees the link
       clock and declares a loss within the specified bound, so no port shows the difference.
   * - ``write_next`` in the deframer without its reset
     - +test=capture (HISTORY_PTR reads 0 after the same power-up), tests/unit/deframer (a reset
       pulse between a record's read and its write drops the write)
     - In functional mode rst_link_n stops clk_link and the datapath stays in reset for many
       cycles after it, so only the capture run, whose datapath reset is rst_link_n itself, shows it.
   * - bit 12 of the Gray fallback count (an earlier draw)
     - tests/unit/link_ctrl (counts started at 65,535 retrains and 4,095 fallbacks),
       tests/unit/ahb_regs (every Gray bit of both counts, and counts across bits 12 and 15)
     - It needs 4,096 fallbacks, which take far longer than a bench run.
   * - the hold counter of the FIFO overflow toggle counting down from zero
     - tests/unit/event_toggle (the first event of a burst sets its bit within four hclk cycles)
     - The toggle moves up to three clk_link cycles late, which stays within the bound of five
       clk_link and five hclk cycles in the specification (Clocks and modes), and the pins do not
       show when a beat was dropped.
   * - the deskew age of a lane counting on from 255
     - tests/unit/deskew (a lane that relocks between markers)
     - A lane's lock rises together with its marker, and the flywheel marks every 241st word while
       it stays locked, so the age of a locked lane never reaches 255.
   * - ``state == SWITCH_SELECT`` with state[0] held at 0 in ``clear_old`` of ``link_ctrl``, so
       that the old side's clear lasts two cycles
     - tests/unit/link_ctrl (the clk_ls side clear after power-up lasts exactly one cycle)
     - The longer clear acts on a side that is not in use, and no port shows it.
   * - ``!clearing`` held false where ``link_ctrl`` takes the old enable as low
     - tests/unit/link_ctrl (the latch clear outlasts its side clear)
     - The top-level runs of sign-off's mutants check pass with it.
   * - ``vote_down`` of lane 3's CDR held at 1, so that a word without a vote moves its integral
       down
     - tests/unit/lane_cdr (a copy with the mutant in lanes 1 to 3 made five spread releases at
       fallback lock after 30 us)
     - The loop takes the bias of one word in ten as a small phase offset, and the top-level
       runs stay locked.
   * - ``response == ERROR_SECOND`` held true in the link request of ``ahb_regs``
     - none, equivalent
     - The change matters only for a transfer taken in the first error cycle or while a link read
       waits. Both are this slave's own data phase with ahb_hreadyout low, and AHB-Lite then drives
       ahb_hready low, so no transfer can be taken.
   * - ``response == ERROR_SECOND`` changed to ``response != ERROR_SECOND`` in the link request of
       ``ahb_regs``, so that a link read taken in the second cycle of an ERROR sends no request
     - +test=bus_pipeline (160 pipelined transfers, among them link reads taken in the second
       cycle of each kind of ERROR), tests/unit/ahb_regs (the same case, 16 reads)
     - The read ends OKAY with the previous link read's data. The other runs' master idles the bus
       in every data phase, so none of them takes a transfer in an ERROR's second cycle.
