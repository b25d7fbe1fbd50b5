Release 2.0 runs
================

``SIGNOFF_FLAGS=--release make signoff`` on clean clones of the head, each with an empty build
folder: ``scripts/signoff.sh`` rebuilds releases 1.0 to 1.2 from release 1.2's commit beside the
release 2.0 layout, runs the sign-off command on signoff/milbank_rx.toml with the release bars
beside the project's own checks of the 2.0 layout, and writes the hand-off views with their
read-back and their comparison with release 1.2's. The layout of every run is that of commit
8e7b737 (clock trial 14 of runs/clock_trials.rst): later commits change records, documents, the
benches' power-up and monitors, own checks, scripts around the sign-off and report targets only
(commit a730fd6 changes a comment in rtl/rx_clock_mux.sv, and synthesis gives the same netlist),
and the final DEF and netlist of runs 1, 3, 4, 5 and 7 equal those of the working build of
trial 14 (sha256). Runs 1 to 3
ran with release 1.2's benches, and the figures of the tables below are run 1's; run 3's clock,
timing, switch, clock-loss and tie reports are identical to them. Runs 4 to 7 ran with the PHY
power-up in the benches (runs/power_up.rst), and runs 6 and 7 with the reset-release check, the
link reset case and the timing-check rule of runs/reset_release.rst. Run 7 is the release. The earlier run of commit 83af706, whose pins had
been placed anew, is runs/release_2.0_83af706.rst.

Run 1 (commit 4b6de52)
----------------------

From 23:00::

    == release_1.2 (in the background): make release-1.2
    == layout: make finish                                          pass (298 s)
    == release_1.2: make release-1.2                                pass (725 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion: make range-insertion                              pass (105 s)
    == duty: make range-duty                                        pass (85 s)
    == timing: make range-timing                                    pass (78 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (29 s)
    == unit: make unit                                              pass (285 s)
    == spares: make spares                                          pass (17 s)
    == scan: make scan-sim                                          pass (9 s)
    == xsim: make xsim                                              pass (13 s)
    == switch: make switch-test                                     pass (210 s)
    == clockloss: make clockloss-test                               pass (308 s)
    == revision: make revision-test revision-previous ...           FAIL (156 s)
    == static_config: make static-config                            pass (4 s)
    == id_ties: make id-ties id-ties-bad                            pass (160 s)
    == utilization: make utilization                                pass (8 s)
    == views_1.2: make views-before                                 pass (256 s)
    == signoff: FAIL (4103 s)
    == views: make views SIGNOFF_REPORT=...                          pass (511 s)
    == views_compare: make views-compare                            stopped by hand (below)

Sign-off (runs/release_2.0_run1_signoff.txt) ended ``SIGNOFF FAIL milbank_rx-2.0 (not signed off):
30 passed; failed: mutants; not applicable: rebuilt, levels, faults``. Every other group passed:
lock, design, size, structure, bench (20 of 20), antenna, crossings, equiv, grid, coverage,
parasitics, electrical (28 of 28), slack (84 of 84), frozen (3 of 3), corners, placement,
clocks, constrained, exceptions, routing, sdc, power, macros, gatesim, rtl, ir, lvs, drc (3 of
3, 4,080 s), goals and record (18 of 18, against the --record row of the same layout).

The mutants check stopped before drawing its verdict::

    ERROR mutants      0 of 1 items passed, 735 s
            error run: with no mutant on, run test=errors of milbank_rx_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL, after: CHECK FAILED tb/milbank_rx_tb.sv:583
            at 13285.5 ns: beat frame 4 word 9 data a31b8699b0afff0900000004, expected
            b41b8699b0afff0900000004

In that run the check's netlist with its 150 candidate mutants all off lost 52 pixel beats in the
errors test, and its bench binary, run again by hand, failed the same way at every start (all
zeros, all ones, random starts at two seeds). The same bench passed the errors test in the same
run on the RTL (sign-off's bench check) and on the synthesized and final netlists (gatesim, 24 of
24). A run of the check alone on the same sources in the working copy (``signoff run ... --only
mutants``, 23:37) passed (46 of 50 caught, the four survivors listed in doc/design_review.rst),
and its candidates were those of the run of commit 83af706.

The cause lies in the check's own reading of the RTL. Its first step reads the RTL with Yosys
(read_slang, then proc, flatten and opt passes, script read_slang.ys in the check's folder) and
writes rtl.json. Both runs read the same rtl23.sv with the same script, but run 1's rtl.json has
11 memories and 21,468 cells, the working copy's 12 memories and 21,548 cells: run 1's reader
dropped the memory ``u_decoder.u_chien_forney.found_denominator``, which the errors test needs to
correct a symbol (its log differs at the second opt_clean, which removed 93 cells where the
other removed 13). Eighteen runs of the same script by hand, six and twelve side by side, gave 12
memories and 21,548 cells each time. The reader gives different netlists for the same input, so
the check's "RTL as Yosys reads it" was not the RTL in run 1; nothing in the RTL, netlists or
layout changed between the failing and the passing runs.

The revision step failed on its timing-check rule under SDF at ff, as on the 83af706 layout:
every case passed in all six runs, and 24 of the 45 timing-check violations at ff lie outside a
synchronizer's first stage, all setup checks between 4.15 and 4.27 ns of simulated time, at the
first word clock edges after time zero and inside the 300 ns power-up reset, on registers
without a reset (key-equation delta, deframer read data) and SRAM inputs (cause traced in
runs/power_up.rst). make stopped after
that target, so ``make revision-previous REVISION_PREVIOUS=build/release_1.2/src/build/metal``
ran in the working copy on the same layout::

    a   ID: ID reads 4d520102, expected 4d520200
    ID case failed on 4d520102: yes
    probe cases passed: 4 of 4
    REVISION PREVIOUS PASS

Run 2 (commit 582a5d5)
----------------------

From 00:44, with the revision step under ``make -k`` and the GDS left out of
the views comparison. The layout (385 s), releases 1.0 to 1.2 (853 s, every digest equal) and
the own checks up to the four-state run passed, and sign-off's lock, size, design, structure,
equiv and bench (20 of 20) passed, but its mutants check stopped after 16 s::

    ERROR mutants      0 of 1 items passed, 16 s
            error run: Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused
            cells and wires).

The kernel log holds, from the time of the check's read, ``yosys.bin[25856]: segfault at
7f6e033f6ff8 ip 0000561f20a0ca31 sp 00007f6e033f7000 error 6``: a write just below the stack
pointer, so the reader overflowed its 8 MB stack. With mutants failed the run could not sign off, and it was stopped at 01:06. Commit
d66d9e1 gives every step of ``make signoff`` a 1 GB stack (``ulimit -s``), as the sign-off
command gives its own simulations.

Run 3 (commit d66d9e1)
----------------------

From 01:08::

    == release_1.2 (in the background): make release-1.2
    == layout: make finish                                          pass (297 s)
    == release_1.2: make release-1.2                                pass (741 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion: make range-insertion                              pass (83 s)
    == duty: make range-duty                                        pass (59 s)
    == timing: make range-timing                                    pass (65 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (29 s)
    == unit: make unit                                              pass (304 s)
    == spares: make spares                                          pass (19 s)
    == scan: make scan-sim                                          pass (13 s)
    == xsim: make xsim                                              pass (20 s)
    == switch: make switch-test                                     pass (231 s)
    == clockloss: make clockloss-test                               pass (338 s)
    == revision: make -k revision-test revision-previous ...        FAIL (162 s)
    == static_config: make static-config                            pass (4 s)
    == id_ties: make id-ties id-ties-bad                            pass (179 s)
    == utilization: make utilization                                pass (6 s)
    == views_1.2: make views-before                                 pass (249 s)
    == signoff: pass (4307 s)
    == views: make views SIGNOFF_REPORT=...                          pass (653 s)
    == views_compare: make views-compare                            pass (50 s)
    failed steps: revision
    19 passed, 1 failed

Sign-off with the release bars passed (runs/release_2.0_signoff.txt)::

    SIGNOFF PASS milbank_rx-2.0: 31 passed; not applicable: rebuilt, levels, faults

Every group passed: lock, size, design, structure, equiv, bench (20 of 20), grid, antenna,
coverage, crossings, frozen (3 of 3), placement, parasitics, electrical (28 of 28), slack (84 of
84), routing, macros, power, gatesim (24 of 24), corners, clocks, constrained, exceptions, sdc,
ir, rtl, mutants (2 of 2: 93% of all mutants and 90% of control mutants caught, the four
survivors of doc/design_review.rst), lvs (11 of 11), drc (3 of 3, 4,286 s), goals (7 of 7) and
record (18 of 18). Its figures equal run 1's (setup +0.647 ns, hold +0.160 ns, 107.1 mW, IR drop
16.9 mV), and its check read the RTL into 12 memories and 21,548 cells.

The own checks passed but the revision step, which failed on its timing-check rule at ff exactly
as in run 1 (24 of 45 violations outside a synchronizer's first stage, every case passed);
revision-previous ran under ``make -k`` and passed (``REVISION PREVIOUS PASS``, the ID case
failing on 4d520102 and the four probe cases passing). The views read back 18 of 18 figures
(runs/release_2.0_readback.txt), and ``make views-compare`` found the LEF equal to release 1.2's
in size, pins, pin shapes, layers, supply pins and obstructions, with antenna figures differing
on 376 of 405 pins (runs/lef_compare_d66d9e1.txt); every other view differs, as a new layout
must, and the GDS was left out.

doc/integration_tables.rst was generated in run 3's checkout by ``make integration-tables`` from
its views and sign-off report, after ``make build/flow/reports/eco_insertion.rpt`` had written
the ECO stage's insertion reports of the same layout (3.271 ns full and 3.313 ns fallback at ss,
as above).

Run 4 (commit c12df64)
----------------------

The first run with the PHY power-up in the benches (word clocks low for 20 ns after the resets
are asserted, runs/power_up.rst) and the power-up steps, from 05:34::

    == release_1.2 (in the background): make release-1.2
    == layout: make finish                                          pass (249 s)
    == release_1.2: make release-1.2                                pass (547 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion: make range-insertion                              pass (67 s)
    == duty: make range-duty                                        pass (57 s)
    == timing: make range-timing                                    pass (51 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (25 s)
    == unit: make unit                                              pass (242 s)
    == spares: make spares                                          pass (12 s)
    == scan: make scan-sim                                          pass (7 s)
    == xsim: make xsim                                              pass (9 s)
    == switch: make switch-test                                     pass (160 s)
    == clockloss: make clockloss-test                               pass (292 s)
    == revision: make -k revision-test revision-previous ...        pass (146 s)
    == power_up: make -k power-up-reset power-up-revision           FAIL (357 s)
    == power_up_1.2: make power-up-previous                         pass (296 s)
    == power_up_bad: make power-up-bad                              pass (101 s)
    == power_up_trace: make power-up-trace (ff, then ss)            pass (35 s)
    == static_config: make static-config                            pass (4 s)
    == id_ties: make id-ties id-ties-bad                            pass (168 s)
    == utilization: make utilization                                pass (5 s)
    == views_1.2: make views-before                                 pass (164 s)
    == signoff: FAIL (3388 s)
    == views: make views SIGNOFF_REPORT=...                          pass (383 s)
    == views_compare: make views-compare                            pass (27 s)
    failed steps: power_up signoff
    22 passed, 2 failed

The layout's final DEF and netlist equal run 3's (sha256 2fac582a... and 6a333cda...).
Sign-off (runs/release_2.0_run4_signoff.txt) passed every group but record::

    FAIL  record       17 of 18 items passed, 0 s
            fail bench_loss_detect_cycles: 36, recorded as 35 (within 0.7)
    SIGNOFF FAIL milbank_rx-2.0 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The bench's clock-loss case declared the loss one clk_ref cycle later than in the recorded run,
because the word clocks now start 20 ns later against clk_ref; the goal of at most 36 cycles
passed. The figure was recorded again (``signoff run ... --only bench --record``, runs/signoff.csv).
The lock check was not applicable, because the clone lay in a folder where the locked limits
could not be found; runs 1 to 3 ran where they could.

Every own check passed but power_up. The revision test at its own seed passed with no timing
check outside a first stage (``REVISION PASS``, runs/revision_test_c12df64.rst), and at five seeds
it failed the rule at ff with seed 4 alone, with 3 removal checks at rst_link_n's release into
the clock mux (runs/power_up.rst, runs/power_up_c12df64.rst). Release 1.2's layout held the rule
in all 15 runs, both bad inputs failed it as they must, and the traces showed clk_link known from
its first edge at ss and at ff. The switch, clock-loss and revision reports are
runs/switch_test_c12df64.rst, runs/clockloss_test_c12df64.rst and runs/revision_test_c12df64.rst.

Run 5 (commit 9ea14fb)
----------------------

Run 4 again after the bench figures were recorded (runs/signoff.csv), from 06:54::

    == layout: make finish                                          pass (226 s)
    == release_1.2: make release-1.2                                pass (557 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion, duty, timing: make range-insertion, range-duty, range-timing   pass
    == equivalence, unit, spares, scan, xsim                        pass
    == switch: make switch-test                                     pass (208 s)
    == clockloss: make clockloss-test                               pass (298 s)
    == revision: make -k revision-test revision-previous ...        pass (129 s)
    == power_up: make -k power-up-reset power-up-revision           FAIL (255 s)
    == power_up_1.2: make power-up-previous                         pass (278 s)
    == power_up_bad: make power-up-bad                              pass (114 s)
    == power_up_trace: make power-up-trace (ff, then ss)            pass (33 s)
    == static_config, id_ties, utilization, views_1.2               pass
    == signoff: pass (3480 s)
    == views: make views SIGNOFF_REPORT=...                          pass (371 s)
    == views_compare: make views-compare                            pass (26 s)
    failed steps: power_up
    23 passed, 1 failed

Sign-off with the release bars passed (runs/release_2.0_run5_signoff.txt)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS milbank_rx-2.0: 31 passed; not applicable: rebuilt, levels, faults

Every group passed, lock (2 of 2) included, with run 3's figures (setup +0.647 ns, hold
+0.160 ns, IR drop 16.9 mV, power 107.1 mW) and the bench figures of the power-up (loss declared
after at most 36 clk_ref cycles, lock after 221). The final DEF and netlist equal runs 3 and 4's,
the views read back 18 of 18 figures, and the switch, clock-loss, revision and power-up reports
equal run 4's (runs/*_c12df64.rst). The power_up step failed as in run 4, at ff with seed 4 alone.

Run 6 (commit b2c65aa)
----------------------

The first run with the reset-release check, the link reset case and the timing-check rule of
runs/reset_release.rst, from 15:48::

    == layout: make finish                                          pass (168 s)
    == release_1.2: make release-1.2                                pass (396 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion, duty, timing, equivalence, unit, spares, scan, xsim   pass
    == reset_release: make -k reset-release reset-release-previous reset-release-bad   pass (97 s)
    == switch: make switch-test                                     FAIL (16 s)
    == clockloss: make clockloss-test                               pass (144 s)
    == revision: make -k revision-test revision-previous ...        pass (63 s)
    == power_up: make -k power-up-reset power-up-revision           pass (150 s)
    == power_up_1.2: make power-up-previous                         pass (146 s)
    == power_up_bad: make power-up-bad                              pass (44 s)
    == power_up_trace: make power-up-trace (ff, then ss)            pass (13 s)
    == link_reset: make -k link-reset-test reset-width              pass (242 s)

The switch test's SDF runs failed at once: the simulator could not read the release monitor,
which did not exist yet. The Makefile defined the monitor's variable after the rate-switch rule,
whose prerequisites make expands as it reads them, so the rule did not name the monitor. In the
working build the monitor was left from earlier runs. The run was stopped by hand during
sign-off's DRC, and commit 6602f2e moves the definitions ahead of every rule that names them.

Run 7 (commit 6602f2e)
----------------------

Run 6 again after the Makefile fix, from 16:16, in 41 min 39 s::

    == layout: make finish                                          pass (146 s)
    == release_1.2: make release-1.2                                pass (357 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion, duty, timing, equivalence, unit, spares, scan, xsim   pass
    == reset_release: make -k reset-release reset-release-previous reset-release-bad   pass (93 s)
    == switch: make switch-test                                     pass (85 s)
    == clockloss: make clockloss-test                               pass (162 s)
    == revision: make -k revision-test revision-previous ...        pass (60 s)
    == power_up: make -k power-up-reset power-up-revision           pass (147 s)
    == power_up_1.2: make power-up-previous                         pass (174 s)
    == power_up_bad: make power-up-bad                              pass (70 s)
    == power_up_trace: make power-up-trace (ff, then ss)            pass (14 s)
    == link_reset: make -k link-reset-test reset-width              pass (229 s)
    == static_config, id_ties, utilization, views_1.2               pass
    == signoff: pass (1862 s)
    == views: make views SIGNOFF_REPORT=...                          pass (266 s)
    == views_compare: make views-compare                            pass (14 s)
    failed steps: none
    26 passed, 0 failed

Sign-off with the release bars passed (runs/release_2.0_run7_signoff.txt), with signoff/pending
empty::

    PASS  mutants      2 of 2 items passed, 696 s
    PASS  drc          3 of 3 items passed, 1850 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS milbank_rx-2.0: 31 passed; not applicable: rebuilt, levels, faults

Every group passed with run 5's figures (setup +0.647 ns, hold +0.160 ns, power 107.1 mW, loss
declared after at most 36 clk_ref cycles, lock after 221). The final DEF and netlist equal run
5's (sha256 2fac582a... and 6a333cda...), releases 1.0 to 1.2 were rebuilt equal to their
digests, and the views read back 18 of 18 figures, equal to runs/release_2.0_readback.txt. Every
own check passed, the reset-release check on both layouts, its bad input, the link reset case
and the timing-check rule in every SDF run among them; runs/reset_release.rst gives their
figures, and runs/reset_release_6602f2e.rst, runs/power_up_6602f2e.rst,
runs/switch_test_6602f2e.rst and runs/clockloss_test_6602f2e.rst hold the reports. The own
reports equal those of the working build of commit b2c65aa but for run times.

Releases 1.0 to 1.2 rebuilt
---------------------------

``make release-1.2`` checked commit 3881ad6 out into build/release_1.2/src and ran that commit's
own make there without this make's variables: release 1.0's layout, release 1.1's change on it
and release 1.2's metal-only change on that, each held to its digests (725 s in run 1, beside
the 2.0 layout)::

    build/flow/final.def: OK
    build/flow/final.v: OK
    build/eco/final.def: OK
    build/eco/final.v: OK
    build/metal/final.def: OK
    build/metal/final.v: OK

Release 1.2's digests (releases/release_1.2.sha256) come from a clean rebuild of commit 3881ad6
(its own make in a fresh archive with the whole environment, 16:27 to 16:37), and a second clean
build by ``make release-1.2`` (10 min 11 s) gave the same digests, as did the run of commit
83af706 and runs 1 to 3 above (741 s in run 3). With the first digest changed the step stops::

    cd build/release_1.2/src && sha256sum --strict -c /tmp/bad.sha256
    build/metal/final.def: FAILED
    build/metal/final.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:593: release-1.2] Error 1

Sources
-------

The head sources are release 1.2's (commit 178d371 applied release 1.1's and 1.2's patches to
rtl/, constraints/, tb/, tests/ and design.json) with the new ID and the clock changes. ID reads
0x4D520200, and ID bits 15:0 come from 16 conb_1 tie cells in rtl/ahb_regs.sv. tb/ and the
own tests differ from release 1.2's patched sources where the ID does, in the two unit benches
that now compile the kit's cell models for the tie cells, and in one netlist name of the
clock-loss bench (release 1.1's change named the link activity divider ``eco_activity_count``;
a fresh synthesis keeps the source's name); tests/id_ties is new. From commit 181c0d8 they
differ in the power-up too: the bench package defines WORD_CLOCK_START and word_clock_start(),
each word clock source of the main, revision, switch and clock-loss benches waits for it, and
tests/power_up is new. runs/bench_diff_1.2.txt (``make bench-diff``) gives the whole difference::

    tb/milbank_rx_tb.sv (twice):            expect_reg(`__LINE__, ID, '1, 32'h4D52_0102);  ->  32'h4D52_0200
    tests/revision/revision_tb.sv:          `define REVISION_ID 32'h4D52_0102              ->  32'h4D52_0200
    tests/revision/revision.mk:             REVISION_ID ?= 32'h4D52_0102                   ->  32'h4D52_0200
                                            REVISION_PREVIOUS_ID ?= 4d520100               ->  4d520102
    tests/clockloss/clockloss_tb.sv:        dut.\eco_activity_count[4]                     ->  dut.\activity_count[4]
    tests/unit/ahb_regs/run.sh,
    tests/unit/event_toggle/run.sh:         + -DFUNCTIONAL -DUNIT_DELAY=, the kit's primitives.v and sky130_fd_sc_hd.v

The clock mux's RTL changed for the entry alone (runs/clock_trials.rst): clkbuf_8 port buffers
in the layout, and2_4 gates, a nor2_8 combine and a nand2_4 root whose other input is scan_clk
gated by scan_mode, where release 1.2 had and2 gates, a nor2_2 combine, a mux2i_4 scan select and
a clkinv_2 and a clkinv_8 root. The layout's ECO round then moves clk_hs's gate to the combine's
B input and gives clk_ls a clkbuf_2 port buffer (flow/trim_entry.tcl); the equivalence check
proves the routed netlist equal to the RTL. The mux's unit bench passes at 8 seeds; the
rate-switch and clock-loss tests below ran on the netlist with SDF at ss and ff.

Clock, before and after
-----------------------

Release 1.2's figures are from its release run (runs/release_1.2.rst), release 2.0's from
run 1's ``make range-insertion``, ``make range-duty`` and ``make range-timing``, and the PHY port
slack from ``make range-ports`` on the same layout:

==============================================  ======================  ======================
Figure                                          Release 1.2             Release 2.0
==============================================  ======================  ======================
insertion at ss, full / fallback, driver        3.488 / 3.459 ns        3.271 / 3.313 ns
insertion at ss, full / fallback, 0.5 ns edge   3.653 / 3.599 ns        3.443 / 3.477 ns
insertion at ff, full / fallback, driver        1.410 / 1.394 ns        1.320 / 1.341 ns
insertion at ff, full / fallback, 0.15 ns       -                       1.341 / 1.357 ns
entry (pin to mux output), ss, driver / 0.5 ns  1.364 / 1.53 ns         0.994 / 1.167 ns
trunk to the latest sink's tap, ss, 0.5 ns      1.27 ns                 1.74 ns (slowed, below)
tree under that tap, ss, 0.5 ns                 0.80 ns                 0.54 ns
skew at ss / ff                                 0.440 / 0.213 ns        0.400 / 0.183 ns
shortest full-rate phase, ss driver / 0.5 ns    6.333 / -               6.332 / 6.305 ns
shortest full-rate phase, ff driver / 0.15 ns   -                       6.346 / 6.328 ns
rise and fall apart, driver, full ss / ff       28 ps (worst)           17 / 3 ps
rise and fall apart, driver, fallback ss / ff   28 ps (worst)           19 / 7 ps
lane-input delay cells (dlygate4sd3_1)          124 (release 1.0 flow)  128 (tree stage's log)
lane-input hold at ss, driver / 0.5 ns          -                       +0.725 / +0.561 ns
clock-tree cells                                793                     753
clock power (sign-off, workload)                13.54 mW                13.64 mW
==============================================  ======================  ======================

Release 1.2's entry with a 0.5 ns edge is its mux output at 0.5 ns late-derated from the path
of its record (1.384 ns early). Release 2.0's latest sink is a lane aligner register under the
lane band's tap ``lane_1``, whose chain the balance slows with pairs of stations to meet the far
taps, so its trunk figure holds that delay; registers under the far taps end within 0.03 ns of
it. The clock-tree cells are counted in each final DEF: the cells that the tree builder and the
trunk name (clkbuf*, clk_*), the clock gates, and the mux's cells from the port buffers to the
root (715, 69 and 9 in release 1.2; 676, 70 and 7 in release 2.0). The lane-input delay cells
are 128 against 124, at about 10 um2 each; none was removed and no area or power is claimed back
from them. Clock power is sign-off's power check at the workload (release 1.2 by ``signoff run
eco/milbank_rx_1.2.toml --only power`` in its rebuilt checkout).

Timing at the slow ends (``make range-timing``, the flow's extraction, 0.5 ns edge at ss and
0.15 ns at ff), every mode met:

==========  =====================  =====================
Mode        ss, setup / hold       ff, setup / hold
==========  =====================  =====================
full        +0.471 / +0.594 ns     +4.150 / +0.177 ns
fallback    +2.084 / +0.561 ns     +5.164 / +0.177 ns
shift       +20.506 / +0.695 ns    +22.696 / +0.177 ns
==========  =====================  =====================

Setup and hold by mode and corner with the modelled driver (sign-off's slack check, run 1):

==========  =====================  =====================  =====================
Mode        ss, setup / hold       tt, setup / hold       ff, setup / hold
==========  =====================  =====================  =====================
full        +0.647 / +0.629 ns     +3.613 / +0.310 ns     +4.242 / +0.160 ns
fallback    +2.375 / +0.629 ns     +4.477 / +0.310 ns     +5.162 / +0.160 ns
shift       +20.447 / +0.690 ns    +22.171 / +0.319 ns    +22.748 / +0.160 ns
==========  =====================  =====================  =====================

Against release 1.2
-------------------

=============================================  ===================  ===================
Figure                                         Release 1.2          Release 2.0 (runs 1, 3)
=============================================  ===================  ===================
setup at ss, full (sign-off)                   +0.956 ns            +0.647 ns
hold, worst of all modes and corners           +0.174 ns            +0.160 ns
power (workload, tt)                           108.1 mW             107.1 mW
IR drop                                        17.0 mV (0.95%)      16.9 mV (0.94%)
cell area                                      648,322 um2          642,130 um2
synthesized cells                              50,818               51,074
placed cells (fill apart)                      -                    75,413
wire length                                    3.681 m              3.580 m
utilization                                    50.4%                50.2%
=============================================  ===================  ===================

Release 1.2's column is its release run (runs/release_1.2.rst). Setup at ss fell from +0.956 to
+0.647 ns: the worst path is now a lane CDR's phase accumulator (30 cells, a full adder chain),
whose launch register sits 0.311 ns later on the tree than its capture register (below).

Own checks
----------

=================================================  ==============================================
Check                                              Result (runs 1 and 3)
=================================================  ==============================================
clk_link insertion, skew, phases, match            every row met (table above)
setup and hold at the slow ends                    met in every mode (range-timing)
equivalence, routed netlist and RTL                EQUIVALENT, 741 of 741 compare points
unit benches                                       14 of 14 pass
spare cells                                        780 and 65 ties in 65 clusters, 1.05%: PASS
scan shift                                         12 chains, 0 mismatches: SCAN PASS
four-state run, source and routed netlist          0 unknown in 63,485 samples: XSIM PASS
rate switch, zero delay, SDF at ss and ff          shortest phase 6.335 ns (SDF at ss), lock <= 254
clock loss, source and netlist (zero, ss, ff)      detection <= 36 cycles (limit 36), lock <= 324,
                                                   shortest phase 6.335 ns: CLOCKLOSS PASS
revision test, source (3 seeds) and netlist        21 of 21 cases in every run; timing-check rule
                                                   failed at ff (above)
revision cases a and b on release 1.2's netlist    REVISION PREVIOUS PASS (run 3; run 1 by hand)
ID tie test and its bad inputs                     16 of 16: ID TIES PASS; each of the three bad
                                                   inputs failed as it must
static configuration (source)                      STATIC CONFIG PASS
utilization                                        50.2% (limit 60%)
PHY ports at both ends of each range               every row met (make range-ports)
=================================================  ==============================================

The switch, clock-loss, revision and ID tie reports of run 3 are runs/switch_test_d66d9e1.rst,
runs/clockloss_test_d66d9e1.rst, runs/revision_test_d66d9e1.rst and runs/id_ties_d66d9e1.rst
(generated by make switch-test, clockloss-test, revision-test and id-ties); run 1's were the
same.

Worst paths
-----------

From run 1's sign-off timing reports (``python3 scripts/path_summary.py --run
build/signoff/milbank_rx-2.0``; run 3's slacks are equal):

Times are in ns. Launch and capture are clock insertion delays.

=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================
Check  Mode      Corner        Slack    Launch  Capture  Data (cells)  Buffers  Uncertainty  CRPR    Cause
=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================
setup  full      ss_100C_1v60  0.6471   3.180   2.869    10.937 (30)   2%       -0.380       0.253   logic depth, 30 cells
setup  fallback  ss_100C_1v60  2.3746   1.877   1.693    3.511 (12)    69%      -0.600       0.000   input budget, 6.000 ns input delay
hold   full      ss_100C_1v60  0.6903*  2.942   3.200    0.675 (1)     0%       0.050        -0.267  SRAM input hold
hold   full      ff_n40C_1v95  0.1599   1.092   1.239    0.207 (1)     0%       0.050        -0.088  short path, 1 cell
hold   full      tt_025C_1v80  0.3187   1.669   1.845    0.312 (1)     0%       0.050        -0.158  short path, 1 cell
hold   fallback  ss_100C_1v60  0.6903*  2.983   3.246    0.675 (1)     0%       0.050        -0.272  SRAM input hold
hold   fallback  ff_n40C_1v95  0.1599   1.110   1.259    0.207 (1)     0%       0.050        -0.090  short path, 1 cell
hold   fallback  tt_025C_1v80  0.3187   1.695   1.873    0.312 (1)     0%       0.050        -0.161  short path, 1 cell
hold   shift     ss_100C_1v60  0.6903*  2.915   3.186    0.675 (1)     0%       0.050        -0.281  SRAM input hold
hold   shift     ff_n40C_1v95  0.1599   1.073   1.221    0.207 (1)     0%       0.050        -0.089  short path, 1 cell
hold   shift     tt_025C_1v80  0.3187   1.661   1.845    0.312 (1)     0%       0.050        -0.166  short path, 1 cell
=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================

A slack marked * passes through an SRAM. The slack check notes: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only.

- Setup full ss_100C_1v60: ``g_lane[2].u_cdr.phase[1]$_DFF_PP0_/Q`` to ``g_lane[2].u_cdr.phase[16]$_DFF_PP0_/D``, largest stage ``_077140_/COUT`` (fa_1) 0.961 ns, library setup time -0.676 ns.
- Setup fallback ss_100C_1v60: ``pix_ready`` to ``u_pixel_fifo.pix_data[47]$_DFFE_PP0P_/D``, largest stage ``hold40652/X`` (dlygate4sd3_1) 1.182 ns, library setup time -0.664 ns.
- Hold full ss_100C_1v60: ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[1].u_sram.u_macro/din0[22]``, largest stage ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` (sdfrtp_1) 0.674 ns, library hold time -0.056 ns.
- Hold full ff_n40C_1v95: ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` to ``u_decoder.u_syndrome.sums[8][1]$_DFFE_PP_/SCD``, largest stage ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` (sdfxtp_1) 0.207 ns, library hold time -0.062 ns.
- Hold full tt_025C_1v80: ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` to ``u_decoder.u_chien_forney.inverted_numerator[4][5]$_DFF_P_/D``, largest stage ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` (sdfxtp_1) 0.312 ns, library hold time -0.074 ns.
- Hold fallback ss_100C_1v60: ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[1].u_sram.u_macro/din0[22]``, largest stage ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` (sdfrtp_1) 0.674 ns, library hold time -0.056 ns.
- Hold fallback ff_n40C_1v95: ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` to ``u_decoder.u_syndrome.sums[8][1]$_DFFE_PP_/SCD``, largest stage ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` (sdfxtp_1) 0.207 ns, library hold time -0.062 ns.
- Hold fallback tt_025C_1v80: ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` to ``u_decoder.u_chien_forney.inverted_numerator[4][5]$_DFF_P_/D``, largest stage ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` (sdfxtp_1) 0.312 ns, library hold time -0.074 ns.
- Hold shift ss_100C_1v60: ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[1].u_sram.u_macro/din0[22]``, largest stage ``g_lane[1].u_descrambler.out_word[22]$_DFF_PP0_/Q`` (sdfrtp_1) 0.674 ns, library hold time -0.056 ns.
- Hold shift ff_n40C_1v95: ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` to ``u_decoder.u_syndrome.sums[8][1]$_DFFE_PP_/SCD``, largest stage ``u_decoder.g_solver[1].u_kes.theta[18][7]$_DFFE_PP_/Q`` (sdfxtp_1) 0.207 ns, library hold time -0.062 ns.
- Hold shift tt_025C_1v80: ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` to ``u_decoder.u_chien_forney.inverted_numerator[4][5]$_DFF_P_/D``, largest stage ``u_decoder.u_chien_forney.found_numerator[4][5]$_DFF_P_/Q`` (sdfxtp_1) 0.312 ns, library hold time -0.074 ns.

Views
-----

``make views`` wrote release 2.0's views from the final layout, and their read-back in fresh
timer sessions matched sign-off's worst slacks in 18 of 18 figures (runs/release_2.0_readback.txt).
In run 1, ``make views-compare`` spent its time on the XOR of the two whole GDS files (release
2.0 is a new layout, so every layer differs) and was stopped by hand after 15 minutes, with
nothing written; commit 582a5d5 leaves the GDS out of the comparison. The LEF comparison of run
1's views, ``python3 scripts/compare_views.py --before build/handoff_1.2 --after build/handoff
--only milbank_rx.lef``, found the LEF equal to release 1.2's in size, pins, pin shapes, layers,
supply pins and obstructions, with antenna figures differing on 376 of 405 pins
(the same list as run 3's, runs/lef_compare_d66d9e1.txt).

Layout
------

runs/layout.png is the routed layout of run 1 (``make finish``, build/flow/reports/final.png).

What is open
------------

- The revision test's rule on timing checks, which failed runs 1 and 3 on the benches' power-up
  and runs 4 and 5 at ff with seed 4, is closed: under the timing-check rule of run 7 the seed-4
  run's 3 removal checks are class (b) with data 0 at the named edge (runs/reset_release.rst).
- A link reset in traffic can cut one clk_link pulse short (specification, Link reset
  assertion); the link reset case records it, and the RTL change that removes it is listed for
  the next release that may change the netlist.
- The sign-off's RTL reader is not stable on these sources (runs 1 and 2); CI runs the function
  checks once more when they fail in the reader alone.
- The small margins the entry's trim left: 5 ps on the full-rate phase at ss with a 0.5 ns edge
  and 23 ps on the low rate's insertion at ss with a 0.5 ns edge.
