Release 1.1 run
===============

``SIGNOFF_FLAGS=--release make signoff`` on a clean clone of commit 793b3ff, with an empty build
folder (a link to a new cache folder), 09:15 to 10:05. ``scripts/signoff.sh`` rebuilt release
1.0's layout and held it to the release, built the engineering change on it, ran the sign-off
command on the ECO's configuration with the release bars beside the project's own checks of the
ECO layout, and wrote the hand-off views with their read-back::

    == layout: make finish                                    pass (400 s)
    == release_1.0: sha256sum --strict -c eco/release_1.0.sha256   pass (0 s)
    == eco: make eco-source eco-layout frozen-except          pass (277 s)
    == signoff (beside the own checks): signoff run eco/milbank_rx.toml --release
    == insertion: make eco-insertion                          pass (56 s)
    == duty: make eco-duty                                    pass (37 s)
    == equivalence: make eco-equivalence                      pass (28 s)
    == unit: make eco-unit                                    pass (273 s)
    == spares: make eco-spares                                pass (19 s)
    == scan: make eco-scan                                    pass (24 s)
    == xsim: make eco-xsim                                    pass (26 s)
    == switch: make eco-switch                                pass (254 s)
    == clockloss: make eco-clockloss                          pass (548 s)
    == clockloss_1.0: make release-1.0-clockloss              FAIL (78 s)
    == utilization: make eco-utilization                      FAIL (21 s)
    == signoff: FAIL (1364 s)
    == views: make views-eco                                  FAIL (616 s)
    failed steps: clockloss_1.0 utilization signoff views
    12 passed, 4 failed

The four failures, and what followed on the same build:

- signoff: the RTL reader of the mutants check (Yosys with read_slang) stopped 20 s into the run,
  in its OPT_CLEAN pass, with no error in its log (``ERROR mutants 0 of 1 items passed: Yosys
  cannot read the RTL``). The same sources had passed the mutants check in the working build
  (1,138 s) and in CI; the reader's heap crash seen in CI at release 1.0 is the same kind of
  fault. Every other group that had finished passed (23 of them, frozen 5 of 5 among them). The
  run was stopped after 22 minutes, since its verdict could only be FAIL, and ``signoff run
  eco/milbank_rx.toml --release`` was started again on the same build (below).
- views: written, but the read-back had no sign-off report to compare with, since the first
  run was stopped; ``make views-eco`` was run again after the second sign-off run.
- utilization: the script counted the 195,546 decap cells of the ECO's fill as standard cells
  (95.7% of the core). Decap now counts with fill (commit 209c157): 50.4%.
- clockloss_1.0: the clock-loss test's divider check, added after its last run on release 1.0,
  names a net that release 1.0's netlist lacks, so every run stopped at elaboration, and the
  step's own guard (each netlist run must show its loss cases failing) failed it. The check is
  left out for release 1.0 (commit 209c157), and the step then passed.

Release sign-off
----------------

``signoff run eco/milbank_rx.toml -j 10 --out build/signoff/milbank_rx-eco --release`` on the same
build, 09:48 to 11:00 (the whole log is runs/release_1.1_signoff.txt)::

    PASS  frozen       5 of 5 items passed, 650 s
    PASS  lvs          11 of 11 items passed, 2196 s
    PASS  drc          3 of 3 items passed, 4154 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS milbank_rx-eco: 32 passed; not applicable: levels, faults

report.json has verdict PASS and release true. The record check passed against the rows that the
working build's runs of the same layout wrote (commit 793b3ff). The mutants check left four
survivors: release 1.0's three and one in the clk_link divider, which the clock-loss test catches
(doc/design_review.rst).

Release 1.0 rebuilt
-------------------

``make finish`` rebuilt release 1.0's database from the frozen rtl/, constraints/ and flow/, and
its final.def and final.v were equal to those of the release run of commit 4f5df10, byte for byte
(sha256 in eco/release_1.0.sha256, taken from that run). The ECO starts from that database.

What changed
------------

The change is the patch eco/release_1.1.patch: the link clock monitor, the bounded waits and the
loss action in link_ctrl, the clk_link divider in the top, IRQ bit 6 in ahb_regs, the gate latches
with a clear and the and2s in rx_clock_mux, the constraints for them, and the tests. Its reason
is release 1.0's open item of a word clock that stops high, and the clock-loss test failing on
the 1.0 routed netlist (below).

The frozen check compared the final layout with release 1.0's final DEF, with placement, pins, pin
order and outline kept:

============================  ==========  ==================================================
Figure                        Value       Cells
============================  ==========  ==================================================
cells removed                 512         the old fan-in cones of the 195 changed points
cells resized                 2           u_clock_mux.u_gate_hs and u_gate_ls, sdlclkp to and2
cells moved                   0
cells added                   2,263       699 patched cells, 806 spares and ties, 758 repair
nets rerouted                 3,180
============================  ==========  ==================================================

eco/frozen_except.toml lists the 512 removed cells; fill and decap are not start cells for the
check, and the two clock gates keep their place. The ECO's own targets, as sign-off goals: 0
start cells moved (limit 0), 2 resized (2), 512 removed (600), 2,263 added (3,000), loss detection
35 clk_ref cycles in the bench (36) and lock after a loss 219 (400).

=============================================  ===================  ===================
Figure                                         Release 1.0          Release 1.1
=============================================  ===================  ===================
setup at ss, full / fallback (sign-off)        +0.969 / +2.414 ns   +0.956 / +1.066 ns
hold, worst of all modes and corners           +0.153 ns            +0.174 ns
clk_link insertion at ss, full / fallback      3.420 / 3.479 ns     3.488 / 3.459 ns
margin to 3.5 ns, full / fallback              80 / 21 ps           12 / 41 ps
skew at ss                                     0.458 ns             0.440 ns
rise and fall apart at the mux, worst          19 ps                28 ps
power (workload, tt)                           107.8 mW             108.1 mW
IR drop                                        16.9 mV (0.94%)      17.0 mV (0.95%)
cell area                                      633,120 um2          648,322 um2
synthesized cells                              50,514               50,763
placed cells (logic)                           74,085               75,845
utilization                                    50.1%                50.4%
wire length                                    3.546 m              3.681 m
scan flops in chains                           5,633                5,659
=============================================  ===================  ===================

The fallback setup slack fell from 2.414 to 1.066 ns: its worst path is now an AHB read through
the new read-data cone (ahb_haddr[11] to ahb_hrdata[6], an or4_1 of 1.36 ns), with 9.0 ns of the
hclk period taken by the input budget.

Own checks
----------

=================================================  ==============================================
Check                                              Result
=================================================  ==============================================
clk_link insertion, full and fallback, ss          3.488 and 3.459 ns (limit 3.5; 12 and 41 ps)
clk_link insertion, full and fallback, ff          1.410 and 1.394 ns
clk_link skew, ss and ff                           0.440 and 0.213 ns (limit 0.6)
mux output, rise and fall apart (STA)              28 ps (full ss and ff, fallback ss), 22 ps
                                                   (fallback ff); limit 30
equivalence, routed netlist and patched RTL        EQUIVALENT, 741 of 741 compare points
unit benches of the patched sources                11 of 11 pass
spare cells                                        744 and 62 ties in 62 clusters, 0.99%: PASS
scan shift                                         12 chains, 5,659 flops, 0 mismatches
four-state run, source and routed netlist          0 unknown in 63,485 samples, each
rate switch, zero delay, SDF at ss and ff          shortest phase 6.333 ns (ss), lock <= 254
clock loss, source (4 seeds)                       detection <= 36 cycles, lock <= 324 cycles,
                                                   shortest phase 6.349 ns
clock loss, netlist: zero delay, SDF at ss and ff  detection <= 35 cycles, lock <= 257 cycles,
                                                   shortest phase 6.333 ns (ss), divider period
                                                   16 clk_link rises in every interval checked
clock loss on release 1.0's netlist                every loss case fails (see below)
utilization                                        50.4% (limit 60%), at commit 209c157
=================================================  ==============================================

The switch and clock-loss reports are runs/switch_test_793b3ff.rst and
runs/clockloss_test_793b3ff.rst (generated by make eco-switch and make eco-clockloss). Their SDF
runs list timing-check violations only at the first stages of synchronizers, which leave the
registers as they are.

Spare cells and decap
---------------------

62 clusters of twelve spare cells and a tie cell, 744 cells and 62 ties, 0.99% of 74,927 logic
cells (``make eco-spares``: PASS; every input on a tie net, outputs open, none on a clock net or
in a scan chain). The fill step placed 195,546 decap cells (113,529 decap_12, 31,146 decap_8,
8,442 decap_6, 13,728 decap_4, 28,701 decap_3) and 31,220 fill cells, about 7.9 nF by the decap
transistors' gate area (an estimate; an ngspice check of each decap at tt gave about 7% less).
Their leakage from the Liberty is 0.69 uW at ss and 0.63 uW at tt. Sign-off's power figure rose
from 107.8 to 108.1 mW, most of it the new logic and repair buffers.

Clock-loss test on release 1.0
------------------------------

``make release-1.0-clockloss`` ran the netlist runs of the clock-loss test on release 1.0's
routed netlist, rebuilt in this run. Every run failed, as it must:

.. code-block:: text

   release 1.0, zero: 14 loss cases failed, as they must
   release 1.0, ss: 14 loss cases failed, as they must
   release 1.0, ff: 14 loss cases failed, as they must

   SDF at ss, part 1, on release 1.0's netlist:
   clk_hs stopped high, skew 0        -       -      6.361      6.369        14.6  FAIL
   clk_ls stopped low                 -       -      6.367      6.375        20.6  FAIL
   clk_hs stopped low, skew 120       -       -      6.365      6.373        26.0  FAIL
   clk_ls stopped high                -       -      6.345      6.353        31.6  FAIL
   restart, rise 1 ns ahead           -       -      6.345      6.353        36.5  FAIL
   restart, fall 1 ns ahead           -       -      6.354      6.362        44.4  FAIL
   forced, clk_hs stops high          -       -      6.370      6.378       132.2  FAIL
   forced full, clk_hs lost           -       1      6.348      6.356       157.2  FAIL
   ERROR: ... no loss declared within 108 clk_ref cycles of the last clk_hs edge

That is the run at commit 209c157, in the same build; at 793b3ff the step had failed at
elaboration, as above. On release 1.1's netlist the same test passes every case (below).

Worst paths
-----------

From the sign-off run's timing reports (scripts/path_summary.py):

Times are in ns. Launch and capture are clock insertion delays.

=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================
Check  Mode      Corner        Slack    Launch  Capture  Data (cells)  Buffers  Uncertainty  CRPR    Cause
=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================
setup  full      ss_100C_1v60  0.9562   3.391   2.959    10.413 (41)   19%      -0.380       0.135   logic depth, 41 cells
setup  fallback  ss_100C_1v60  1.0661   1.778   1.606    8.838 (16)    25%      -0.600       0.000   input budget, 9.000 ns input delay
hold   full      ss_100C_1v60  0.6586*  3.070   3.361    0.676 (1)     0%       0.050        -0.268  SRAM input hold
hold   full      ff_n40C_1v95  0.1737   1.190   1.324    0.184 (1)     0%       0.050        -0.133  short path, 1 cell
hold   full      tt_025C_1v80  0.3202   1.765   1.955    0.295 (1)     0%       0.050        -0.190  short path, 1 cell
hold   fallback  ss_100C_1v60  0.6586*  3.057   3.346    0.676 (1)     0%       0.050        -0.266  SRAM input hold
hold   fallback  ff_n40C_1v95  0.1737   1.179   1.312    0.184 (1)     0%       0.050        -0.132  short path, 1 cell
hold   fallback  tt_025C_1v80  0.3202   1.751   1.940    0.295 (1)     0%       0.050        -0.189  short path, 1 cell
hold   shift     ss_100C_1v60  0.6586*  3.009   3.288    0.676 (1)     0%       0.050        -0.256  SRAM input hold
hold   shift     ff_n40C_1v95  0.1737   1.165   1.294    0.184 (1)     0%       0.050        -0.129  short path, 1 cell
hold   shift     tt_025C_1v80  0.3202   1.745   1.930    0.295 (1)     0%       0.050        -0.185  short path, 1 cell
=====  ========  ============  =======  ======  =======  ============  =======  ===========  ======  ==================================

A slack marked * passes through an SRAM. The slack check notes: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only.

- Setup full ss_100C_1v60: ``g_lane[1].u_aligner.locked$_DFF_PP0_/Q`` to ``g_lane[1].u_cdr.integral[21]$_DFFE_PP0P_/D``, largest stage ``_081335_/COUT`` (fa_2) 0.754 ns, library setup time -0.651 ns.
- Setup fallback ss_100C_1v60: ``ahb_haddr[11]`` to ``u_regs.ahb_hrdata[6]$_DFFE_PN0P_/D``, largest stage ``eco_059683_/X`` (or4_1) 1.363 ns, library setup time -0.324 ns.
- Hold full ss_100C_1v60: ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[2].u_sram.u_macro/din0[30]``, largest stage ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` (sdfrtp_1) 0.676 ns, library hold time -0.056 ns.
- Hold full ff_n40C_1v95: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.184 ns, library hold time -0.040 ns.
- Hold full tt_025C_1v80: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.295 ns, library hold time -0.075 ns.
- Hold fallback ss_100C_1v60: ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[2].u_sram.u_macro/din0[30]``, largest stage ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` (sdfrtp_1) 0.676 ns, library hold time -0.056 ns.
- Hold fallback ff_n40C_1v95: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.184 ns, library hold time -0.040 ns.
- Hold fallback tt_025C_1v80: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.295 ns, library hold time -0.075 ns.
- Hold shift ss_100C_1v60: ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` to ``u_deskew.g_lane[2].u_sram.u_macro/din0[30]``, largest stage ``g_lane[2].u_descrambler.out_word[30]$_DFF_PP0_/Q`` (sdfrtp_1) 0.676 ns, library hold time -0.056 ns.
- Hold shift ff_n40C_1v95: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.184 ns, library hold time -0.040 ns.
- Hold shift tt_025C_1v80: ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` to ``u_decoder.word_data[30]$_DFF_P_/D``, largest stage ``u_deskew.read_data_q[0][30]$_DFF_P_/Q`` (sdfxtp_1) 0.295 ns, library hold time -0.075 ns.

Hand-off views
--------------

``make views-eco`` wrote the views of release 1.1 from the ECO layout; after the release sign-off
below, the read-back of netlist, SPEF and SDC in fresh timer sessions matched its worst slacks in
18 of 18 figures (runs/release_1.1_readback.txt). Against
release 1.0's views:

=============================  =================================================================
View                           Change from release 1.0
=============================  =================================================================
GDS                            new cells and wires of the change, spares, decap in the free rows
logical netlist                73,991 to 75,742 instances (patched cones, spares, repair buffers)
physical netlist               438,837 to 343,014 instances: decap in the free rows in place of
                               many small fill cells
LEF                            outline, the 405 pins' shapes, layers and the obstructions equal;
                               the antenna metal areas of 7 input pins changed with their rerouted
                               wires (ahb_haddr[11], ahb_haddr[6], ahb_hwdata[1], [4], [5],
                               ahb_hwrite, scan_out[10])
SPEF                           74,486 to 75,486 nets
SDC                            the case analysis moves from the integrated gates' GCLK to the
                               and2 outputs, the shift mode holds the latches' clock pins low, and
                               the reference pins of the AHB and pixel budgets and their latency
                               figures follow the new tree loads
Liberty                        the same 734 timing arcs per model, with the new slacks
switch report                  the rate-switch test on the release 1.1 netlist
=============================  =================================================================

Not run or not checked
----------------------

The clock mux and the clock-loss test check pulse widths at zero delay and with SDF, not at
transistor level. The rate switch and clock-loss netlist runs use one seed each; the source runs
of the clock-loss test use four seeds. Decap capacitance is an estimate.
