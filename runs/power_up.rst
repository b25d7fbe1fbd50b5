PHY power-up in the benches
===========================

The revision test holds release 2.0 to one rule beyond its cases: under SDF, no timing check may
fire outside a synchronizer's first stage. Up to commit 17a642c the benches started both word
clocks at time zero, with the resets asserted, and on the layout of commit 8e7b737 (release run 3,
commit d66d9e1) 24 setup checks fired at ff between 4.15 and 4.27 ns while every case passed.
This record traces that to the power-up, gives the power-up that the benches now model, and shows
the rule on both layouts before and after.

Cause
-----

``make power-up-trace`` runs the revision bench on the routed netlist with one corner's SDF,
stops it with every signal dumped, and lists the clock mux's latches, source gates and root
(scripts/power_up_trace.py). With the old power-up and seed 1 at ff, the first clk_ls edge
reached the low-rate gate latch at 3.18 ns. The latch's D (the enable flop, cleared by
rst_link_n) was unknown until 3.14 ns and its clear (link_ctrl's latch-clear flop, reset through
rst_ref_n's synchronizer) until 3.99 ns. The latch closed on an unknown value and clk_link took an
unknown edge at the mux root at 3.45 ns. Every clk_link register and SRAM saw that edge as a
possible rising edge, and where a data pin settled within its setup window, a check fired.
Release 1.2's layout takes the same unknown edge at 3.52 ns, and logged no check at seed 1 only
because no data pin changed inside a setup window of it.

=========================================  ==================  =================
Old power-up, SDF at ff, seed 1 (ns)       release 1.2         release 2.0
=========================================  ==================  =================
first clk_ls edge at the pin               3.081               3.081
low-rate latch closes                      3.182               3.181
latch D known                              3.214               3.140
latch clear known                          3.318               3.991
clk_link root unknown from                 3.524               3.449
checks outside a first stage, to 12 ns     0                   24
=========================================  ==================  =================

An ECO trial (runs/power_up_trim_clears.tcl, not in the flow) moved the mux's clear gates beside
the mux, so that the latch D settled at 1.51 ns, but the latch still went unknown at 3.24 ns. The
kit's dlrtn model has no table row for the gate closing while its clear is unknown, and the clear
came at 4.08 ns through the clk_ref synchronizer near link_ctrl and a 22-buffer chain. That run
logged 15 checks, and the trial was not kept. The fault lay in the bench, not in the layout.

Power-up of the benches
-----------------------

The benches now model the PHY's power-up. They hold both word clocks low for WORD_CLOCK_START
(tb/milbank_rx_tb_pkg.sv) after the resets are asserted, and then start them at the random phase
of before. The main bench and the revision, rate-switch and clock-loss benches
all use that one definition. +word_clocks_at_reset starts them with the resets again, and serves
as a bad input.

The time comes from static timing of the final layout at ss, with the reset-to-output arcs of the
flops enabled (``make power-up-reset``, flow/report_power_up.tcl). The latest assertion at a mux
latch is 12.002 ns, from rst_ref_n to the clk_ls latch's clear:

=====================================  ============  =================  =================
Mux latch input                        from          release 2.0 (ns)   release 1.2 (ns)
=====================================  ============  =================  =================
u_clock_mux.u_latch_hs/D               rst_link_n    7.865              8.263
u_clock_mux.u_latch_hs/RESET_B         rst_ref_n     11.867             9.591
u_clock_mux.u_latch_ls/D               rst_link_n    8.991              9.306
u_clock_mux.u_latch_ls/RESET_B         rst_ref_n     12.002             9.894
=====================================  ============  =================  =================

The path runs from the rst_ref_n pin on the north edge through 8 buffers to the clk_ref reset
synchronizer (u_ref_reset.stage[1], 3.138 ns), three buffers and its scan mux (4.518 ns), 22
buffers to link_ctrl's latch-clear flop (u_link_ctrl.clear_latch_ls, RESET_B at 10.651 ns, Q at
11.220 ns), and a buffer, a nand2 and a buffer to the latch's clear. WORD_CLOCK_START is 20 ns:
the arrival plus a margin of 8.0 ns. The margin covers the 5% OCV of sign-off (0.6 ns), the
latch's recovery time (0.146 ns), a slow reset edge at the pin, and reset buffering that a later
layout may lengthen. ``make power-up-reset`` fails when the margin falls under 5 ns, and did so
with the word clocks started at 15 ns (margin 2.998 ns, commit 3b94448 on the working build).
Release 1.2's layout leaves 10.1 ns. The arrivals in the table are release run 4's.

Before and after
----------------

``make power-up-revision`` runs the revision test on the routed netlist at the test's seed and
four more, with zero delay and with each corner's SDF (tests/power_up/power_up.mk), and
``make power-up-previous`` does the same on release 1.2's rebuild, where the five ID reads fail
on 1.2's ID. The table counts the checks outside a synchronizer's first stage. The new
power-up's columns are release run 4's (commit c12df64, runs/power_up_c12df64.rst; run 5's equal
them), and the old
power-up's come from the same targets with POWER_UP_ARGS=+word_clocks_at_reset at commit 7203288,
on the working build of the same layout and on release 1.2's rebuild. Every case passed in every
run on release 2.0, and every case but the ID reads on release 1.2.

================  ============  ============  ============  ============
Run (seeds 1-5)   2.0, old      2.0, new      1.2, old      1.2, new
================  ============  ============  ============  ============
SDF at ss         0 1 0 0 0     0 0 0 0 0     0 0 15 0 0    0 0 0 0 0
SDF at ff         24 0 0 37 0   0 0 0 3 0     0 0 0 0 0     0 0 0 0 0
================  ============  ============  ============  ============

With the old power-up, 3 of 10 SDF runs failed the rule on release 2.0 and one on release 1.2
(ss, seed 3: 15 setup checks at 6.7 to 7.0 ns on pixel FIFO clock gates and on the register
bank's answer data). Every one of those checks lay inside the first 8 ns. With the new power-up,
clk_link is known from 0.27 ns (ff) or 0.76 ns (ss) on release 2.0, and from 0.36 or 1.04 ns on
release 1.2, and on both it takes its first edge at about 914 ns, after rst_link_n's release, with
no check before it (``make power-up-trace`` at ss and at ff, seed 1, on both layouts: "clk_link
root unknown after time zero at: never").

One run still fails the rule. At ff with seed 4 on release 2.0, rst_link_n's release reaches the
mux's clk_ls side at 862.897 ns, 146 ps before a clk_ls edge, and the removal checks of three
flops fire (limit 206 ps)::

    t       instance                                       check     t_ref   t_event  limit  short_by
    862897  u_clock_mux.enable_ls$_DFF_PN0_                $removal  863043  862897   206    60
    862897  u_clock_mux.u_sync_hs_in_ls.stage[1]$_DFF_PN0_ $removal  863044  862897   206    59
    862897  u_clock_mux.u_sync_want_ls.stage[1]$_DFF_PN0_  $removal  863044  862897   206    59

The mux takes rst_link_n directly (rtl/rx_clock_mux.sv), so its release is not synchronized into
either side, and the constraints time only its assertion (ports_reset.sdc). From the RTL, each
of the three flops has its reset value at D at that edge: the second stages follow first stages
that are still cleared, and the enable is the AND of a cleared second stage. So the release
cannot change them. Only a first stage can see a 1 at D there (the select), and it resolves as a
synchronizer stage does. The rule counts them all the same, and it stays a listed miss
(signoff/pending, revision_ff_checks). Closing it needs a release of rst_link_n through a
synchronizer on each side's clock in the RTL, or a rule that tells these checks apart; both are
outside release 2.0.

Inputs that must fail
---------------------

``make power-up-bad`` runs two inputs on release 2.0's netlist at ff, seed 1, and passes only if
each fails the rule with a complete run and its SDF applied in full. In release run 4:

* the old power-up (+word_clocks_at_reset): 24 checks outside a first stage;
* a copy of the ff SDF with the D hold requirement of ``activity_count[0]``, a clk_link
  register, raised to 3.0 ns (tests/power_up/raise_hold.py): 5,485 hold checks of that register,
  the first at 940.5 ns, after the power-up reset.

With the hold left at -0.1 ns the second input logged no check, and the target failed
("POWER-UP BAD INPUTS NOT SHOWN", commit 3b94448 on the working build).

Other benches
-------------

The rate-switch and clock-loss tests pass with the new power-up. Before is release run 3 (commit
d66d9e1), after is release run 4 (commit c12df64, runs/switch_test_c12df64.rst and
runs/clockloss_test_c12df64.rst). Both runs built 8e7b737's layout, with equal final DEF and
netlist (sha256 2fac582a and 6a333cda).

=======================================  ===============  ===============
Figure                                   before           after
=======================================  ===============  ===============
switch, shortest high/low (SDF at ss)    6.363 / 6.335    6.363 / 6.335
switch, shortest high/low (SDF at ff)    6.345 / 6.353    6.345 / 6.353
switch, slowest lock (clk_ref cycles)    254              254
switch, timing checks at ss / ff         127 / 26         95 / 18
clock loss, detection (zero, ss, ff)     35, 35, 35       35, 36, 36
clock loss, slowest lock (zero, ss, ff)  257, 257, 257    256, 257, 257
clock loss, shortest phase               6.335 ns (ss)    6.335 ns (ss)
sign-off gatesim (main bench, netlists)  24 of 24         24 of 24
sign-off bench figures: loss, lock       35, 219          36, 221
sign-off bench figure: block cycles      15               15
=======================================  ===============  ===============

The gatesim check runs the main bench on the synthesized and the final netlist from three random
starts and from all ones; the bench figures are those that sign-off records from the main bench
(runs/signoff.csv). The detection limit is 36 clk_ref cycles, and the worst netlist case of the
clock-loss test sits on it at ss and ff (35 before), as does the main bench's. The clock-loss
test's source runs at four seeds gave 36 before and after.
The shift of the word clocks' start by 20 ns moves the last edge of each stopped clock against
clk_ref, and the count depends on that phase.

Not checked: the power-up trace at other seeds.
