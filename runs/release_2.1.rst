Release 2.1 runs
================

``SIGNOFF_FLAGS=--release make signoff`` on clean clones of the head, each with an empty build
folder, as for release 2.0 (runs/release_2.0.rst): releases 1.0 to 1.2 rebuilt from release
1.2's commit beside the release 2.1 layout, the sign-off command with the release bars beside the
project's own checks, and the hand-off views with their read-back and their comparison with
release 1.2's. Release 2.1 is a new layout of release 2.0's flow on the mended RTL (design review,
F1 to F7). Run D signed off the layout of the first seven mends with every own check passing.
Run E, with the mend of F8, failed sign-off on slew; run F, with the ECO stage's limit rounds
mended, passed sign-off with five own steps failed.

Layout probes
-------------

Before the release runs the working build laid out the RTL at three points of the mends with
``make finish`` and the range reports. The first probe (faults 1 and 3 to 6, the ID of 2.1)
missed lane-input hold at ss with a 0.5 ns edge::

    final full ss: setup wns 1.029 ns, tns 0.000 ns, hold wns -0.175 ns, tns -0.238 ns
    final fallback ss: setup wns 2.129 ns, tns 0.000 ns, hold wns -0.247 ns, tns -0.455 ns

The worst path ran from phy_rx_data[98] to lane 3's raw_q[2], whose delay cell the later setup
repair had sized up into a clkbuf_2 and rebuffered with an inverter pair, giving back 0.7 ns of
the delay that the clock tree stage had inserted for hold. Commit 9f4424b keeps the lane-input
delay cells from resizing, and the second probe (same RTL) met hold again::

    final full ss: setup wns 0.810 ns, tns 0.000 ns, hold wns 0.604 ns, tns 0.000 ns
    final fallback ss: setup wns 1.929 ns, tns 0.000 ns, hold wns 0.604 ns, tns 0.000 ns

=================================================  ===========  ===========  ===========
Probe (commit)                                     1 (cbd5b87)  2 (9f4424b)  3 (c7958e9)
=================================================  ===========  ===========  ===========
clk_link insertion, full, ss, 0.5 ns edge          3.404 ns     3.419 ns     3.378 ns
clk_link insertion, fallback, ss, 0.5 ns edge      3.477 ns     3.492 ns     3.411 ns
clk_link skew at ss                                0.521 ns     0.560 ns     0.427 ns
shortest full-rate phase, ss, 0.5 ns edge          6.304 ns     6.304 ns     6.305 ns
hold at ss with a 0.5 ns edge, full rate           -0.175 ns    0.604 ns     0.392 ns
=================================================  ===========  ===========  ===========

Run A (commit b0cf83a)
----------------------

The first whole run, with the CDR mend as it then stood (gains 0x0000BACB and a sweep of a fixed
rate), was stopped by hand at the rate-switch test when the search of commit a26d934 had
replaced that sweep. By then its unit step had failed on the lane_cdr bench (42 of 680 spread
releases at fallback locked after 30 us), and the sign-off, still running, had reported two
faults of its own::

    FAIL  crossings    18 of 20 items passed, 358 s
            fail synchroniser/pix_rst_n: pix_rst_n, u_pixel_fifo.u_drop_sync.*: matches no
            crossing that an earlier entry has not taken
            fail qualified/u_regs.link_word: u_regs.g_link_word[0].u_sync.stage[0] takes
            u_regs.link_word with no select, enable or clock gate that follows from a listed
            synchroniser out of hclk
    ERROR coverage     1 of 2 items passed, 667 s
            error run: run test=cdr of milbank_rx_tb does not pass: BENCH FAIL, after: cdr
            phase error at full rate at most 0.064 UI

The drop resample is taken by the entry of the pix_rst_n reset, so its own entry went. The word
address of a link read now crosses bit by bit through two flops, which makes it a synchronizer
crossing, not qualified data. The cdr run held lane 0 disabled for 6 us of the spread and
expected lanes 1 to 3 to follow it, which their new bound of 244 ppm no longer allows: the run
now holds them for 0.6 us (190 ppm), and the specification states the bound. On the head the
crossings check passed 19 of 19 on the third probe's layout, and every bench run passed
(commit 7164fae). Run A's own checks up to the stop had passed: the range reports, equivalence, spares, scan
shift, four-state reset, the reset-assertion audit with its bad copy, and the reset-release check
on both layouts with its bad input.

Run B (commit 7164fae)
----------------------

Run B had the mended RTL of release 2.1 and was stopped by hand before sign-off's DRC and LVS
had ended, once three faults had shown. Its layout met the clock and timing targets (range reports: insertion at
most 3.390 ns at ss with a 0.5 ns edge, skew 0.473 ns, shortest phase 6.305 ns), and the
switch, clock-loss, reset-assertion, reset-release and link reset tests passed. Sign-off failed
one group::

    FAIL  electrical   25 of 28 items passed, 608 s
            fail slew/full/ss_100C_1v60: 3 pins over; worst load_slew41430/A 0.7005 ns (at most
            0.5), _076728_/D 0.6379 ns (at most 0.5)

The ECO round had left both nets over the flow's own limit of 0.36 ns (0.49 and 0.62 ns in its
extraction): a buf_16 that drives one buffer 480 um away, and an a21boi_1 that drives a nor4_4
input. Its second repair sized drivers up once, on the nets that were over the limit before that
repair routed them again. Commit 58e743d repeats the repair up to three times while any edge is
left over the limit, and on the same RTL the working build then passed electrical 28 of 28 and
slack 84 of 84 (``signoff run --only slack,electrical``).

The revision test and the five-seed revision runs failed on their FREQ_WORD case, which expected
0 where lane 0's search leaves the word where it locked (0x04C0); commit dc55a1d reads it against
phy_freq_word. The same runs refused one check under the timing-check rule, at ff with seed 5::

    ff 5  $setup    u_regs.g_link_word[0].u_sync.stage[0]$_DFF_PP0_      ref 79841534.000
          event 79841404.000  limit 167 ps  $setup outside a crossing's first stage and class (a)

The word address of a link read now crosses through synchronizers of its own, which the
constraints bounded from its registers but did not list among the clk_link synchronizers that the
rule reads. Commit 52e6a05 lists them.

Run C (commit 52e6a05)
----------------------

From 04:44::

    == layout: make finish                                          pass (333 s)
    == release_1.2: make release-1.2                                pass
    == insertion: make range-insertion                              pass (99 s)
    == duty: make range-duty                                        pass (55 s)
    == timing: make range-timing                                    pass (70 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (31 s)
    == unit: make unit                                              pass (363 s)
    == spares, scan, xsim                                           pass
    == reset_assertion: make reset-assertion reset-assertion-bad    pass (87 s)
    == reset_release: make -k reset-release ...                     pass (219 s)
    == switch: make switch-test                                     pass (230 s)
    == clockloss: make clockloss-test                               pass (448 s)
    == revision: make -k revision-test revision-previous ...        pass (162 s)
    == power_up: make -k power-up-reset power-up-revision           pass (277 s)
    == power_up_1.2: make power-up-previous                         pass (287 s)
    == power_up_bad: make power-up-bad                              FAIL (102 s)
    == power_up_trace                                               pass (17 s)
    == link_reset: make -k link-reset-test reset-width              pass (565 s)
    == static_config: make static-config                            pass (4 s)
    == id_ties: make id-ties id-ties-bad                            FAIL (136 s)
    == utilization: make utilization                                pass (4 s)
    == views_1.2: make views-before                                 pass (284 s)
    == signoff: FAIL (4265 s)

Sign-off (runs/release_2.1_runC_signoff.txt) ended ``SIGNOFF FAIL milbank_rx-2.1 (not signed
off): 30 passed; failed: record; not applicable: rebuilt, levels, faults``. Every other group
passed: lock, design, size, structure, crossings (19 of 19), frozen (3 of 3), parasitics,
electrical (28 of 28), slack (84 of 84), placement, corners, coverage, bench (20 of 20), antenna,
grid, equiv, power, routing, macros, clocks, constrained, exceptions, sdc, rtl, gatesim (24 of
24), ir, mutants, lvs (11 of 11) and drc (3 of 3, 4,244 s). The record check had no row to
compare with::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for milbank_rx-2.1: run once with --record,
            and commit it

The row was then written from run C's layout with ``signoff run --record`` over the checks that
give the recorded figures (bench, size, placement, routing, exceptions, constrained, slack and
power), so the next whole run compares with it.

Two own steps failed on their bad inputs, which had been taken from release 2.0's layout.
power-up-bad judged the ff seed-4 run without the mux's sides, but on 2.1's layout that run has no
check on the sides (ss seed 3 and ff seed 2 have), and it required the word clocks started with the
resets to be refused, where the rule allowed all 34 of that run's checks. id-ties-bad expected the
fault of a wrong bit 0 on tie 0's LO output, where release 2.1's ID takes the HI output. Commits
c3c0a6f and 513fed6 take the run from the layout, keep the early power-up as a recorded run, and
accept the fault on either output; ``make power-up-bad id-ties id-ties-bad`` with LAYOUT and CHECKS naming run C's layout and a folder of their own then passed: the raised hold refused 5,747 of 5,777 checks, run ff_2 judged without the mux's sides refused 5 of 23, the early power-up had 0 of 34 refused (recorded), and each ID tie bad input failed as it must. After the sign-off, the hand-off views were written and read back 18 of 18, and the LEF equalled release 1.2's but for the antenna figures of 383 of 405 pins.

==========================================  ==============================================
Figure (run C)                              Value
==========================================  ==============================================
setup slack (sign-off)                      +0.454 ns (fallback, ss)
hold slack (sign-off)                       +0.112 ns (shift, ff)
clk_link insertion at ss, 0.5 ns edge       3.457 ns full, 3.492 ns fallback
clk_link skew                               0.592 ns at ss, 0.271 ns at ff
shortest full-rate phase, ss, 0.5 ns edge   6.303 ns
rate switch                                 shortest phase 6.333 ns, lock at most 254 cycles
clock loss                                  declared within 36 cycles, lock at most 324
reset releases                              30 registers, 13 groups, skew at most 0.958 ns
IR drop                                     17.1 mV (0.95%)
power (tt, workload), cell area             107.6 mW, 639,060 um2
==========================================  ==============================================

Search after the first lock
---------------------------

After run C, lane 0's frequency search was found to run only from rst_link_n to its first lock:
with a PHY that applies its codes three or four words late, a link that lost its signal for 13
to 39 us after lock did not pull in again, since the vote-driven integral ran to near its upper
bound while the transmitter swept. The lane_cdr bench's signal-loss test (commit f2aef70: 400
losses at PHY delays 3 and 4, both rates, votes absent or random, up to 100 ppm of crystal error)
failed 68 of 400 on run C's RTL, 60 of them with the lanes never error-free again in the 100 us
window. With the search taken whenever lane 0's aligner is not locked (commit 87c9c61) it passed
400 of 400, the slowest error-free 34.8 us after the signal returned, and the bench's other
tests gave the same figures as before (``sh tests/unit/lane_cdr/run.sh``). The sign-off bench
and coverage passed 20 of 20 and 3 of 3 on that RTL (``signoff run --only bench,coverage``).

The working build laid the new RTL out with run C's scripts (probe 4, commit a15ef59). It failed
the skew limit::

    clk_link full ss, 0.5 ns edge: insertion 3.373 ns (limit 3.50), skew 0.647 ns (limit 0.60), 5130 sinks: FAIL

The two earliest sinks were SRAM clock pins under ``channel_3`` at 2.558 ns, which the tree
under that tap reached 0.27 ns after its driver, 0.11 ns before the earliest register (2.672
ns); without them the skew would have been 0.533 ns. Their paths had 4.5 ns of read setup and
0.9 ns of input hold slack at ss (an STA probe of every SRAM clock pin: at least 3.5 ns and
0.6 ns). Commit 905da75 gives such a pin clkbuf_1 cells in the tree stage until it comes no
earlier than the earliest register; one cell each served both pins, and probe 5 met every range
report::

    clk_link full ss, 0.5 ns edge: insertion 3.370 ns (limit 3.50), skew 0.563 ns (limit 0.60), 5130 sinks: pass
    clk_link fallback ss, 0.5 ns edge: insertion 3.426 ns (limit 3.50), skew 0.563 ns (limit 0.60), 5130 sinks: pass
    0.5 ns edge: clk_link duty full ss: high 6.396 ns, low 6.302 ns (limit 6.30), rise and fall 0.047 ns apart (limit 9.000): pass
    final full ss: setup wns 1.084 ns, tns 0.000 ns, hold wns 0.632 ns, tns 0.000 ns
    final full ff: setup wns 4.778 ns, tns 0.000 ns, hold wns 0.166 ns, tns 0.000 ns
    phy ports: pass at both ends of each range, both rate modes

The own checks that had thin margins on run C passed on probe 5 in the working build: the switch
and clock-loss tests, the power-up reset margin (8.514 ns, at least 5 ns), the link reset case
and the reset widths. Sign-off's structure, equivalence, crossings (19 of 19), electrical (28 of
28), clocks (27 of 27) and gatesim (24 of 24) passed on it (``signoff run --only``). The record
row for milbank_rx-2.1 was written again from probe 5 (``signoff run --record`` over bench, size,
placement, routing, exceptions, constrained, slack and power, all passing): setup slack 1.296 ns
(full, ss, lane 0's vote register to its integral) where run C had 0.454 ns (fallback, ss, the
pix_ready input to the pixel FIFO's output register, which has 3.164 ns here), hold 0.134 ns,
50,408 cells after synthesis (50,727), 107.9 mW.

Run D (commit eb614ae)
----------------------

From 08:27, on a clean clone with an empty build folder. Its final DEF and netlist equal probe
5's (sha256). Every step passed::

    == layout: make finish                                          pass (360 s)
    == release_1.2: make release-1.2                                pass (706 s)
    == insertion: make range-insertion                              pass (75 s)
    == duty: make range-duty                                        pass (53 s)
    == timing: make range-timing                                    pass (50 s)
    == ports: make range-ports                                      pass (68 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (26 s)
    == unit: make unit                                              pass (301 s)
    == spares, scan, xsim                                           pass
    == reset_assertion: make reset-assertion reset-assertion-bad    pass (74 s)
    == reset_release: make -k reset-release ...                     pass (166 s)
    == switch: make switch-test                                     pass (164 s)
    == clockloss: make clockloss-test                               pass (340 s)
    == revision: make -k revision-test revision-previous ...        pass (136 s)
    == power_up: make -k power-up-reset power-up-revision           pass (295 s)
    == power_up_1.2: make power-up-previous                         pass (292 s)
    == power_up_bad: make power-up-bad                              pass (98 s)
    == power_up_trace                                               pass (17 s)
    == link_reset: make -k link-reset-test reset-width              pass (496 s)
    == static_config: make static-config                            pass (3 s)
    == id_ties: make id-ties id-ties-bad                            pass (123 s)
    == utilization: make utilization                                pass (3 s)
    == views_1.2: make views-before                                 pass (262 s)
    == signoff: pass (3359 s)
    == views: make views SIGNOFF_REPORT=...                         pass (461 s)
    == views_compare: make views-compare                            pass (32 s)
    == tables: make integration-tables ...                          pass (29 s)
    == spare_list: make spare-list                                  pass (8 s)
    failed steps: none
    30 passed, 0 failed

Sign-off (runs/release_2.1_runD_signoff.txt) ended ``SIGNOFF PASS milbank_rx-2.1: 31 passed;
not applicable: rebuilt, levels, faults``, with the record check's 18 figures within 2% of the row
written from probe 5, DRC 3 of 3 (3,341 s), LVS 11 of 11, slack 84 of 84, electrical 28 of 28,
crossings 19 of 19, gatesim 24 of 24 and mutants 2 of 2 (26 of 30 and 17 of 20 caught, the same
seven survivors as run C). The views were read back 18 of 18, and the LEF equalled release 1.2's
but for the antenna figures of 384 of 405 pins. doc/integration_tables.rst and doc/spare_cells.rst
are the files that the run's last two steps wrote.

==========================================  ==============================================
Figure (run D)                              Value
==========================================  ==============================================
setup slack (sign-off)                      +1.296 ns (full, ss)
hold slack (sign-off)                       +0.134 ns (shift, ff)
clk_link insertion at ss, 0.5 ns edge       3.370 ns full, 3.426 ns fallback
clk_link skew                               0.563 ns at ss, 0.238 ns at ff
shortest full-rate phase, ss, 0.5 ns edge   6.302 ns
PHY ports, worst slack                      lane-input hold +0.789 ns, code setup +1.593 ns
rate switch                                 shortest phase 6.333 ns, lock at most 254 cycles
clock loss                                  declared within 36 cycles, lock at most 324
power-up reset margin                       8.514 ns (arrival 11.486 ns at ss)
reset releases                              30 registers, 13 groups, skew at most 1.023 ns
link reset                                  shortest high pulse 0.389 ns at ss, 0.123 ns at ff
reset widths                                rst_link_n 2 ns, rst_ref_n 1, pix_rst_n 2, ahb_hresetn 1
IR drop                                     16.8 mV (0.93%)
power (tt, workload), cell area             107.9 mW, 646,870 um2
==========================================  ==============================================

Search after a rate switch
--------------------------

After run D, lane 0 was found to search after every forced rate switch, retrain and fallback,
since each resets its aligner with the datapath. The search started from a frequency that was
already the transmitter's and went on in its last direction. With the transmitter spreading and
a PHY delay of four words, a sweep that met the spread's turn ran to a bound and back (lock 553
clk_ref cycles after the write), and one that passed the transmitter locked several hundred ppm
from it and lost lock 14 to 19 us later.

Commit 1afa4ac searches from rst_link_n until the aligner locks, and again after a loss of lock
while the datapath runs (a lock_seen flop on the ungated clock, cleared while hold is set) or
after 1,536 running words without lock. Commit 1441f36 takes the search step in lane 0 alone, so
that synthesis drops the search registers from lanes 1 to 3: the first layout of the mend
(probe 6) had 58 such registers, 5,188 clk_link sinks against run D's 5,130.

The lane_cdr bench's rate-switch test (commits 66ccacc and 6a92779) runs 500 links, each locked
at full rate at a random point of the spread with up to 100 ppm of crystal error and then forced
through 16 switches between the rates, with hold for 0.76 us and a new data phase at each. Every
lane must lock within the 400 clk_ref cycles of the switch lock limit less the table's other
entries and a frame, and stay locked and error-free up to the next write
(``sh tests/unit/lane_cdr/run.sh``)::

    05f2ce7: rate switches: 23 of 1014 switches at PHY delay 0 and 1 failed, 295 of 4147 at PHY delay 2 to 4 missed (listed, bound 5%)
    1441f36: rate switches: 0 of 1552 switches at PHY delay 0 and 1 failed, 156 of 5072 at PHY delay 2 to 4 missed (listed, bound 5%)

The misses after the mend lock late: the 0.5 UI phase pull-in at the acquisition gains moves lane
0's frequency by up to 1,024 ppm, and with a loop delay of 5 to 7 words that kick can carry it
beyond capture while the spread moves on. 33 lock only after the 1,536-word count has started the
search (without the count, in the first form of the mend, 52 of 6,751 did not lock within the
bench's 40.96 us window). Trials in scratch copies of the RTL, none of them adopted, missed too:
holding lane 0's integral for the first 24 words after the release missed 29 of 7,755 switches,
the tracking ki for lane 0 until the first lock 65 of 7,493, and a search after each switch in
the direction of the last locked trend 190 of 6,347. Without the spread the first form of the
mend missed none of 8,000 switches. The other tests of the bench pass on the mend as on run D's
RTL; the slowest return after a loss of the signal is 52.1 us (34.8 us on run D's RTL, limit
81.92 us). Over four seeds, on run D's RTL and on the first form of the mend, the return's median
(10.6 to 11.7 us) and 99th percentile (23.9 to 26.8 us) were alike. With seeds 2 to 4 (the
bench's seed is 1) one to three of the 680 spread releases locked after 30 us, at most 38.0 us,
on both RTLs, and with seed 3 one release of the signal-loss test on run D's RTL was not
error-free for 41 us before its loss.

The loop model (commit 599f6db) keeps the frequency after a retrain: phase in within 41 words
at N = 0 and 148 at N = 4 (worst of 64 seeds), 2.92 us or 74 clk_ref cycles at fallback, in
place of the 46 cycles that the search had given. The switch lock tables of the specification
grow by 28 cycles, to 343 and 362, and 395 and 414 at the largest lane skew; the last is over the
limit and stands in signoff/pending.

The working build laid the mend out with run D's scripts. Probe 6 (commit 1afa4ac) carried the
search registers in lanes 1 to 3 and was not taken further. Probe 7 (commit 1441f36) met the
range reports but setup at ss::

    clk_link full ss, 0.5 ns edge: insertion 3.359 ns (limit 3.50), skew 0.490 ns (limit 0.60), 5143 sinks: pass
    final full ss: setup wns -0.012 ns, tns -0.012 ns, hold wns 0.662 ns, tns 0.000 ns

The path ran from lane 1's aligner lock to its CDR integral, through four slew buffers on one
long net (0.9 ns) that the ECO stage's limit rounds had put in after its setup repair: the route
stage's report of the same layout had +1.232 ns at ss. A setup repair at the 0.5 ns edge in the
ECO session (probe 8) found no violation there, because the driving cell of the SDC holds the
clock ports against set_input_transition and the repair ran before the limit rounds. Commit
0936423 repairs setup again after the limit rounds, before the shift constraints replace the
full ones, and routes the changed nets again. In probe 10 that repair resized two cells on 9
failing endpoints (WNS -0.040 to +0.218 ns by the repair's own measure)::

    clk_link full ss, 0.5 ns edge: insertion 3.360 ns (limit 3.50), skew 0.491 ns (limit 0.60), 5143 sinks: pass
    clk_link fallback ss, 0.5 ns edge: insertion 3.428 ns (limit 3.50), skew 0.491 ns (limit 0.60), 5143 sinks: pass
    0.5 ns edge: clk_link duty full ss: high 6.393 ns, low 6.305 ns (limit 6.30), rise and fall 0.044 ns apart (limit 9.000): pass
    final full ss: setup wns 0.225 ns, tns 0.000 ns, hold wns 0.660 ns, tns 0.000 ns
    final full ff: setup wns 4.672 ns, tns 0.000 ns, hold wns 0.177 ns, tns 0.000 ns

Probe 10 also had the 0.5 ns edge setting in its ECO script, which did nothing (a warning said
that the driving cell held the ports), and commit 0936423 leaves it out. Before the layouts, the
sign-off function checks passed on commit 1afa4ac's RTL (``signoff run --only
lock,design,bench,coverage,mutants``: bench 20 of 20, coverage 3 of 3, mutants 2 of 2 with the
same seven survivors).

Run E (commit dcc341f)
----------------------

From 18:45, on a clean clone with an empty build folder. Its final DEF and netlist equal probe
10's (sha256). Sign-off (runs/release_2.1_runE_signoff.txt) ended ``SIGNOFF FAIL milbank_rx-2.1
(not signed off): 30 passed; failed: electrical``::

    FAIL  electrical   19 of 28 items passed, 748 s
            fail slew/full/ss_100C_1v60: 17 pins over; worst load_slew49265/A 1.215 ns (at most 0.5), scan_in_buffer_115/X 1.208 ns (at most 0.5)
            fail slew/full/ff_n40C_1v95: 2 pins over; worst load_slew50366/A 0.5093 ns (at most 0.5), load_slew49265/A 0.5031 ns (at most 0.5)
    PASS  slack        84 of 84 items passed, 758 s
    PASS  drc          3 of 3 items passed, 3909 s

The slow edges are on nets that the ECO stage's second setup repair and its route round changed
after the limit rounds had last measured them (commit 0936423); that repair is what met setup.
The record check passed 18 of 18 against the row written from probe 10, LVS 11 of 11, crossings
19 of 19, gatesim 24 of 24 and mutants 2 of 2 (the same seven survivors). The own steps::

    == switch: make switch-test                                     FAIL (217 s)
    == power_up_bad: make power-up-bad                              FAIL (148 s)
    == link_reset: make -k link-reset-test reset-width              FAIL (650 s)
    == signoff: FAIL (3927 s)
    == tables: make integration-tables ...                          FAIL (27 s)
    failed steps: switch power_up_bad link_reset signoff tables
    25 passed, 5 failed

The switch test locked every switch within 254 clk_ref cycles with no clk_link phase under
6.338 ns, but the timing-check rule refused one of the 93 checks of the SDF run at ss::

    $setup    g_lane[1].u_cdr.u_gate.u_cell_copy0                  ref 197237093.000  event 197236701.000  limit 435 ps

The event lies where the bench asserts rst_link_n in traffic (the step 'rst_link_n at low'),
and the rule classes reset releases only. The link reset case passed, but the reset-width script
stopped with STA-2200 on ahb_hresetn at ss, and two bad inputs of power-up-bad (the run without
the mux's sides and the classes not refused) did not fail the rule as required on this layout.
The integration tables refuse a switch report with a failed run, so doc/integration_tables.rst
and doc/spare_cells.rst stay run D's. None of the three was analysed further.

==========================================  ==============================================
Figure (run E)                              Value
==========================================  ==============================================
setup slack (sign-off)                      +0.304 ns
hold slack (sign-off)                       +0.149 ns
clk_link insertion at ss, 0.5 ns edge       3.360 ns full, 3.428 ns fallback
clk_link skew                               0.491 ns at ss, 0.229 ns at ff
shortest full-rate phase, ss, 0.5 ns edge   6.305 ns
setup at ss with a 0.5 ns edge              +0.225 ns (full), +1.782 ns (fallback)
PHY ports, worst slack                      lane-input hold +0.749 ns, code setup +1.581 ns
rate switch                                 shortest phase 6.338 ns, lock at most 254 cycles
clock loss                                  declared within 34 cycles, lock at most 257
power-up reset margin                       8.401 ns (arrival 11.599 ns at ss)
spares                                      780 cells and 65 ties in 65 clusters (1.05%)
utilization                                 50.4%
power (tt, workload), cell area             108.1 mW, 651,370 um2
==========================================  ==============================================

Run F (commit 1b0b0ba)
----------------------

Run E's slow edges were on two kinds of net. Since commit 0936423 the ECO stage's limit rounds
ran under the full constraints, which hold scan_in[*] at 0, so the scan-in port nets were never
measured there; before that commit the rounds had run under the shift constraints. The rest lay
on nets from above the history SRAM to below it, which route 2 mm round its west end because the
SRAM blocks met1 to met4 and reaches the core's east edge, so that repair's buffers landed on the
SRAM and were legalized to its ends. Commit c6b1cd3 frees every input that the constraints hold
by case analysis during the rounds, runs them again under the shift constraints after the last
repairs, and puts a buffer beside each west corner of the SRAM on such a net. On run E's route
database sign-off's electrical check went from 19 to 28 of 28 items::

    before: fail slew/full/ss_100C_1v60: 17 pins over; worst load_slew49265/A 1.215 ns (at most 0.5)
    limit rounds free of case analysis: fail slew/full/ss_100C_1v60: 2 pins over; worst load_slew50387/A 1.035 ns (at most 0.5), load_slew50373/A 0.536 ns (at most 0.5)
    with the corner buffers: PASS  electrical   28 of 28 items passed

The bench gained +test=bus_pipeline (pipelined AHB-Lite transfers, commit c2afbcd), and the
record row was written again from this layout (commit 1b0b0ba).

Run F ran on a clean clone with an empty build folder. Its final DEF equals the working build's
(sha256). Sign-off (runs/release_2.1_runF_signoff.txt) ended ``SIGNOFF PASS milbank_rx-2.1: 31
passed; not applicable: rebuilt, levels, faults`` with the release bars: electrical 28 of 28,
slack 84 of 84, DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, mutants 2 of 2 (the same seven
survivors) and record 18 of 18. The own steps::

    == switch: make switch-test                                     FAIL (74 s)
    == clockloss: make clockloss-test                               FAIL (133 s)
    == power_up_bad: make power-up-bad                              FAIL (45 s)
    == link_reset: make -k link-reset-test reset-width              FAIL (252 s)
    == tables: make integration-tables ...                          FAIL
    failed steps: switch clockloss power_up_bad link_reset tables
    25 passed, 5 failed

Every switch and clock-loss case passed, but the timing-check rule refused four setup checks of
the SDF runs at ss: lane 1's CDR clock gate when rst_link_n is asserted (as in run E), and three
on the history SRAM, during the datapath resets of two switches and one clock loss::

    $setup    u_deframer.u_history.u_macro    ref 79059350.000  event 79059278.000  limit 103 ps
    $setup    u_deframer.u_history.u_macro    ref 146241462.000  event 146241402.000  limit 103 ps
    $setup    u_deframer.u_history.u_macro    ref 205277874.000  event 205277805.000  limit 103 ps

A copy of the switch run with a monitor on the SRAM's pins (not part of the flow) showed, for
both switch events, datapath_run falling 12 ns before the edge, csb0 high from 11 ns before it,
and din0[10] reaching its reset value 15 ps before clk0 rose, through the long path round the
SRAM. The SRAM is deselected then and ignores din0. The clock-loss event was not probed. The
rule classes reset releases only, not assertions in traffic. The reset-width script stopped with
STA-2200 on ahb_hresetn as in run E, power-up-bad again found no power-up run with checks on the
mux's sides to form its second bad input, and the integration tables refused the failed switch
report. doc/integration_tables.rst and doc/spare_cells.rst stay run D's. These stand in
signoff/pending.

==========================================  ==============================================
Figure (run F)                              Value
==========================================  ==============================================
setup slack (sign-off)                      +0.292 ns
hold slack (sign-off)                       +0.156 ns
clk_link insertion at ss, 0.5 ns edge       3.360 ns full, 3.428 ns fallback
clk_link skew                               0.490 ns at ss, 0.229 ns at ff
shortest full-rate phase, ss, 0.5 ns edge   6.305 ns
setup at ss with a 0.5 ns edge              +0.212 ns (full), +1.783 ns (fallback)
PHY ports, worst slack                      lane-input hold +0.817 ns, code setup +1.581 ns
rate switch                                 shortest phase 6.337 ns, lock at most 254 cycles
clock loss (source and netlist runs)        declared within 36 cycles, lock at most 324
power-up reset margin                       8.401 ns (arrival 11.599 ns at ss)
spares                                      780 cells and 65 ties in 65 clusters (1.04%)
utilization                                 50.4%
power (tt, workload), cell area             108.1 mW, 651,464 um2
==========================================  ==============================================

Run G (commit 6b84fef)
----------------------

Forced rate switches in the spread locked late with a PHY delay of 3 or 4 words. After a switch
every lane pulls in up to 0.5 UI of a new data phase by its votes, and at the acquisition gains
those 32 votes also moved lane 0's integral by up to 1,024 ppm, which the loop did not pull back
while the spread moved on. Commit bab3474 gives every lane settling gains for 96 running words
after a hold (kp_acq + 1, ki_acq - 1), so the pull-in moves the frequency by at most 256 ppm and
the doubled step holds twice the offset. The lane_cdr bench (commit 2cd3ed9) now fails on every
late lock with the bound of the largest lane skew, and gained clock losses in the spread, which
`make cdr-rate-changes` runs (commit 5b10012)::

                                      RTL before bab3474        commit 5b10012
    forced switches, late or errors   98 of 7,829               0 of 8,000
    clk_hs lost, locked late          -                         175 of 1,000
    clock losses, locked late         707 of 1,873              246 of 1,941

The clock losses are not mended. The loop stands with the lost clock for about 2.8 us, so the
frequency that lane 0 kept lies up to about 900 ppm from the transmitter, beyond what it captures
at a PHY delay of 2 to 4 words (signoff/pending). The record row was written again from this
layout (commit 6b84fef).

Run G ran on a clean clone with an empty build folder; its final DEF equals the working build's
(sha256). Sign-off (runs/release_2.1_runG_signoff.txt) ended ``SIGNOFF PASS milbank_rx-2.1: 31
passed; not applicable: rebuilt, levels, faults`` with the release bars: electrical 28 of 28,
slack 84 of 84, DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, mutants 2 of 2 and record 18 of 18.
29 of the 30 own steps passed. The switch and clock-loss tests, the reset-width script, the
power-up bad inputs and the integration tables, which failed in run F, passed on this layout;
the timing-check rule allowed every check of the switch and clock-loss runs. The clk_link
insertion with a 0.5 ns edge failed::

    clk_link full ss, 0.5 ns edge: insertion 3.544 ns (limit 3.50), skew 0.526 ns (limit 0.60), 5175 sinks: FAIL
    clk_link fallback ss, 0.5 ns edge: insertion 3.590 ns (limit 3.50), skew 0.526 ns (limit 0.60), 5175 sinks: FAIL
    failed steps: insertion
    29 passed, 1 failed

The tree's taps were placed anew with the changed netlist. The leaf trees of channel_4 and
north_0, which carry gated sinks, have latencies up to 0.97 and 1.00 ns (0.78 and 0.87 ns in run
F), and the trunk balances every tap to the latest unslowed one, so its target rose from 3.220 to
3.397 ns at the clock tree stage. No change of the tree was tried; the item stands in
signoff/pending.

==========================================  ==============================================
Figure (run G)                              Value
==========================================  ==============================================
setup slack (sign-off)                      +1.592 ns
hold slack (sign-off)                       +0.171 ns
clk_link insertion at ss, modelled driver   3.390 ns full, 3.421 ns fallback
clk_link insertion at ss, 0.5 ns edge       3.544 ns full, 3.590 ns fallback (limit 3.5)
clk_link skew                               0.526 ns at ss, 0.253 ns at ff
shortest full-rate phase, ss, 0.5 ns edge   6.304 ns
rate switch                                 shortest phase 6.339 ns, lock at most 254 cycles
clock loss (source and netlist runs)        declared within 35 cycles, lock at most 306
reset widths (ss)                           rst_link_n 1.503, rst_ref_n 1.009, pix_rst_n 0.564, ahb_hresetn 1.046 ns
power-up reset margin                       10.219 ns (arrival 9.781 ns at ss)
spares                                      792 cells and 66 ties in 66 clusters (1.07%)
utilization                                 50.3%
power (tt, workload), cell area             108.4 mW, 645,037 um2
==========================================  ==============================================
