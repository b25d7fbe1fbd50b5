Release 2.1 runs
================

``SIGNOFF_FLAGS=--release make signoff`` on clean clones of the head, each with an empty build
folder, as for release 2.0 (runs/release_2.0.rst): releases 1.0 to 1.2 rebuilt from release
1.2's commit beside the release 2.1 layout, the sign-off command with the release bars beside the
project's own checks, and the hand-off views with their read-back and their comparison with
release 1.2's. Release 2.1 is a new layout of release 2.0's flow on the mended RTL (design review,
F1 to F6).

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
