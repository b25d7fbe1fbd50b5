Release 2.0 run of commit 83af706
=================================

``SIGNOFF_FLAGS=--release make signoff`` on a clean clone of commit 83af706, with an empty build
folder, from 20:34. It did not sign release 2.0 off: sign-off's frozen check found the pins
moved. ``scripts/signoff.sh`` rebuilt releases 1.0 to 1.2 from release 1.2's
commit beside the release 2.0 layout, ran the sign-off command on signoff/milbank_rx.toml with
the release bars beside the project's own checks of the 2.0 layout, and wrote the hand-off views
with their read-back and their comparison with release 1.2's::

    == release_1.2 (in the background): make release-1.2
    == layout: make finish                                          pass (282 s)
    == release_1.2: make release-1.2                                pass (671 s)
    == signoff (in the background): signoff run signoff/milbank_rx.toml -j 8 --release
    == insertion: make range-insertion                              FAIL (100 s)
    == duty: make range-duty                                        FAIL (102 s)
    == timing: make range-timing                                    pass (76 s)
    == equivalence: make equivalence EQ_STAGE=final                 pass (41 s)
    == unit: make unit                                              pass (292 s)
    == spares: make spares                                          pass (13 s)
    == scan: make scan-sim                                          pass (7 s)
    == xsim: make xsim                                              pass (11 s)
    == switch: make switch-test                                     pass (207 s)
    == clockloss: make clockloss-test                               pass (373 s)
    == revision: make revision-test revision-previous ...           FAIL
    == static_config: make static-config                            pass (4 s)
    == id_ties: make id-ties id-ties-bad                            pass (141 s)
    == utilization: make utilization                                pass (6 s)
    == views_1.2: make views-before                                 pass (217 s)

The insertion step failed on skew (0.636 ns at ss), the duty step on the full-rate phase at ss
with a 0.5 ns edge (6.283 ns) and the full-rate match at ss (36 ps), and the revision step on
its timing-check rule at ff (below).

Release sign-off
----------------

``signoff run signoff/milbank_rx.toml -j 8 --out build/signoff/milbank_rx-2.0 --release`` inside
that run, as far as it had gone when this record was written (the log is
runs/release_2.0_83af706_signoff.txt)::

    N/A   lock         there is no [locked copy; folder path elided], so nothing was compared
    PASS  size         2 of 2 items passed, 21 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  bench        20 of 20 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  grid         7 of 7 items passed, 396 s
    PASS  crossings    19 of 19 items passed, 505 s
    PASS  parasitics   3 of 3 items passed, 538 s
    PASS  electrical   28 of 28 items passed, 554 s
    PASS  slack        84 of 84 items passed, 580 s
    FAIL  frozen       1 of 3 items passed, 605 s
            fail pins: 288 changes: ahb_haddr[0] (was met2 2383.88 1781.115 2384.02 1781.6,
              is met2 2202.64 1781.115 2202.78 1781.6), ... and 283 more
            fail pin_order: 252 changes: ahb_haddr[0] (was top edge after ahb_hsize[0], is top
              edge after ahb_haddr[1]), ... and 247 more
    PASS  corners      15 of 15 items passed, 686 s
    PASS  antenna      1 of 1 items passed, 753 s
    PASS  macros       11 of 11 items passed, 757 s
    PASS  placement    4 of 4 items passed, 851 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  coverage     3 of 3 items passed, 1084 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  exceptions   3 of 3 items passed, 1092 s
    PASS  constrained  26 of 26 items passed, 1095 s
    PASS  clocks       27 of 27 items passed, 1096 s
    PASS  sdc          34 of 34 items passed, 1111 s
    PASS  power        7 of 7 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1361 s
    PASS  rtl          7 of 7 items passed, 1398 s
    PASS  mutants      2 of 2 items passed, 1482 s
    PASS  lvs          11 of 11 items passed, 2235 s

The pin placer had placed the pins anew from the new netlist inside the same edge regions, so
this layout would not drop into the chip in release 1.2's place. Commit bf298c3 puts every signal
pin on release 1.2's layer and rectangle; its layout is trial 12 of runs/clock_trials.rst, where
frozen passes (3 of 3), and commit ea3bda4 (trial 13) brings insertion and skew back. The lock check found no locked
copy next to the clone's folder (the clone lay outside the project's usual place) and compared
nothing. The IR drop was 16.1 mV (0.89%). DRC was still running when this record was written.

Releases 1.0 to 1.2 rebuilt
---------------------------

``make release-1.2`` checked commit 3881ad6 out into build/release_1.2/src and ran that commit's
own make there without this make's variables: release 1.0's layout, release 1.1's change on it
and release 1.2's metal-only change on that, each held to its digests (671 s, beside the 2.0
layout)::

    build/flow/final.def: OK
    build/flow/final.v: OK
    build/eco/final.def: OK
    build/eco/final.v: OK
    build/metal/final.def: OK
    build/metal/final.v: OK

Release 1.2's digests (releases/release_1.2.sha256) come from a clean rebuild of commit 3881ad6
(its own make in a fresh archive with the whole environment, 16:27 to 16:37), and a second clean
build by ``make release-1.2`` (10 min 11 s) gave the same digests, as did this run. With the
first digest changed the step stops::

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
a fresh synthesis keeps the source's name); tests/id_ties is new::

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
a clkinv_2 and a clkinv_8 root. Its unit bench passes at 8 seeds; the rate-switch and clock-loss
tests below ran on the netlist with SDF at ss and ff.

Clock, before and after
-----------------------

Release 1.2's figures are from its release run (runs/release_1.2.rst), release 2.0's from this
run's ``make range-insertion``, ``make range-duty`` and ``make range-timing``:

==============================================  ======================  ======================
Figure                                          Release 1.2             Release 2.0
==============================================  ======================  ======================
insertion at ss, full / fallback, driver        3.488 / 3.459 ns        3.264 / 3.212 ns
insertion at ss, full / fallback, 0.5 ns edge   3.653 / 3.599 ns        3.424 / 3.388 ns
insertion at ff, full / fallback, driver        1.410 / 1.394 ns        1.319 / 1.299 ns
insertion at ff, full / fallback, 0.15 ns       -                       1.334 / 1.320 ns
entry (pin to mux output), ss, driver / 0.5 ns  1.364 / 1.53 ns         1.028 / 1.188 ns
trunk to the latest tap, ss, 0.5 ns             1.27 ns                 1.15 ns
tree under the latest tap, ss, 0.5 ns           0.80 ns                 1.09 ns
skew at ss / ff                                 0.440 / 0.213 ns        0.636 / 0.267 ns
shortest full-rate phase, ss driver / 0.5 ns    6.333 / -               6.313 / 6.283 ns
shortest full-rate phase, ff driver / 0.15 ns   -                       6.345 / 6.320 ns
rise and fall apart, driver, full ss / ff       28 ps (worst)           36 / 4 ps
rise and fall apart, driver, fallback ss / ff   28 ps (worst)           22 / 3 ps
lane-input delay cells (dlygate4sd3_1)          124 (release 1.0 flow)  125
lane-input hold at ss, driver / 0.5 ns          -                       +0.403 / +0.243 ns
clock-tree cells and their power                803, 13.54 mW           784, 13.53 mW
==============================================  ======================  ======================

Release 1.2's entry with a 0.5 ns edge is its mux output at 0.5 ns late-derated from the path
of its record (1.384 ns early). The clock-tree cells are the tree buffers, trunk, hub and tap
inverters, the clock gates and the mux's cells, and their power is sign-off's power check at the
workload (release 1.2 by ``signoff run eco/milbank_rx_1.2.toml --only power`` in its rebuilt
checkout, release 2.0 by the --record run on the layout of commit f75f866, which this run rebuilt). No area or power is
claimed back from the lane-input delay cells: 125 against 124, none removed.

Timing at the slow ends (``make range-timing``, the flow's extraction, 0.5 ns edge at ss and
0.15 ns at ff), every mode met:

==========  =====================  =====================
Mode        ss, setup / hold       ff, setup / hold
==========  =====================  =====================
full        +0.860 / +0.243 ns     +4.662 / +0.135 ns
fallback    +1.705 / +0.279 ns     +5.003 / +0.135 ns
shift       +21.533 / +0.516 ns    +23.207 / +0.049 ns
==========  =====================  =====================

Against release 1.2
-------------------

=============================================  ===================  ===================
Figure                                         Release 1.2          83af706
=============================================  ===================  ===================
setup at ss, full (sign-off, --record run)     +0.956 ns            +1.034 ns
hold, worst of all modes and corners           +0.174 ns            +0.140 ns
power (workload, tt)                           108.1 mW             107.7 mW
IR drop                                        17.0 mV (0.95%)      16.1 mV (0.89%)
cell area                                      648,322 um2          647,200 um2
synthesized cells                              50,818               51,074
wire length                                    3.681 m              3.648 m
utilization                                    50.4%                50.3%
=============================================  ===================  ===================

Release 1.2's column is its release run (runs/release_1.2.rst); this run's setup, hold, power,
cell area, cells and wire length are those of the --record run on the same layout (commit
f75f866).

Own checks
----------

=================================================  ==============================================
Check                                              Result
=================================================  ==============================================
clk_link insertion, skew, phases, match            as in the table above; skew and the ss phase
                                                   and match missed
setup and hold at the slow ends                    met in every mode (range-timing)
equivalence, routed netlist and RTL                EQUIVALENT, 741 of 741 compare points
unit benches                                       14 of 14 pass
spare cells                                        780 and 65 ties in 65 clusters, 1.04%: PASS
scan shift                                         12 chains, 0 mismatches
four-state run, source and routed netlist          0 unknown in 63,485 samples
rate switch, zero delay, SDF at ss and ff          shortest phase 6.312 ns (ss), lock <= 254
clock loss, source and netlist (zero, ss, ff)      detection <= 35 cycles, lock <= 324, shortest
                                                   phase 6.344 ns: CLOCKLOSS PASS
revision test, source (3 seeds) and netlist        21 of 21 cases in every run; timing-check rule
                                                   failed at ff (below)
revision cases a and b on release 1.2's netlist    ID case fails reading 4d520102, 4 of 4 probe
                                                   cases pass: REVISION PREVIOUS PASS
ID tie test and its bad inputs                     16 of 16; each bad input failed as it must
static configuration (source)                      PASS
utilization                                        50.3% (limit 60%)
=================================================  ==============================================

The switch, clock-loss, revision and ID tie reports are runs/switch_test_83af706.rst,
runs/clockloss_test_83af706.rst, runs/revision_test_83af706.rst and runs/id_ties_83af706.rst
(generated by make switch-test, clockloss-test, revision-test and id-ties in this run).

The revision test's step failed on its rule for timing checks under SDF at ff: 54 violations lie
outside a synchronizer's first stage, all between 4.2 and 4.4 ns of simulated time, inside the
300 ns power-up reset, on registers without a reset (key-equation and Chien-Forney registers)
and on SRAM inputs; every case passed in all six runs. Because make stopped after that target,
``make revision-previous REVISION_PREVIOUS=build/release_1.2/src/build/metal`` ran on the same
clone after the step::

    a   ID: ID reads 4d520102, expected 4d520200
    ID case failed on 4d520102: yes
    probe cases passed: 4 of 4
    REVISION PREVIOUS PASS

Views
-----

The views, their read-back and the comparison with release 1.2's views (``make views``,
``make views-compare``) had not run when this record was written; with the pins moved, the LEF
comparison must fail on them.

Layout
------

runs/layout.png is this run's routed layout (``make finish``, build/flow/reports/final.png).

What is open
------------

Release 2.0 is not signed off. The frozen pins and pin order of this run are mended at the head
(commits bf298c3 and ea3bda4, trials 12 and 13 of runs/clock_trials.rst), whose layout passes
sign-off's frozen, electrical and slack groups and meets insertion and skew, and misses the
full-rate phase at ss with a 0.5 ns edge (6.280 ns) and the full-rate match at ss (43 ps);
signoff/pending lists each with its figure. The whole sign-off of the head's layout has not run.
