Release 1.2 run
===============

``SIGNOFF_FLAGS=--release make signoff`` on a clean clone of commit 3881ad6, with an empty build
folder (a link to a new cache folder), 14:08 to 15:33. ``scripts/signoff.sh`` rebuilt release
1.0's layout and held it to its digests, rebuilt release 1.1's change on it and held that to its
digests, built the metal-only change of release 1.2 on it, ran the sign-off command on
eco/milbank_rx_1.2.toml with the release bars beside the project's own checks of the 1.2 layout,
and wrote the hand-off views with their read-back and their comparison with release 1.1's::

    == layout: make finish                                        pass (293 s)
    == release_1.0: sha256sum --strict -c eco/release_1.0.sha256  pass (1 s)
    == release_1.1: make release-1.1                              pass (210 s)
    == metal: make metal-source metal-layout                      pass (109 s)
    == signoff (beside the own checks): signoff run eco/milbank_rx_1.2.toml --release
    == change: make metal-change                                  pass (69 s)
    == insertion: make metal-insertion                            pass (35 s)
    == insertion_slew: make metal-insertion-slew                  pass (75 s)
    == duty: make metal-duty                                      pass (33 s)
    == timing: make metal-timing                                  pass (54 s)
    == equivalence: make metal-equivalence                        pass (24 s)
    == unit: make metal-unit                                      pass (217 s)
    == spares: make metal-spares                                  pass (14 s)
    == scan: make metal-scan                                      pass (9 s)
    == xsim: make metal-xsim                                      pass (12 s)
    == switch: make metal-switch                                  pass (184 s)
    == clockloss: make metal-clockloss                            pass (343 s)
    == revision: make metal-revision                              pass (148 s)
    == static_config: make metal-static-config                    pass (4 s)
    == id_mutants: make metal-id-mutants                          pass (14 s)
    == utilization: make metal-utilization                        pass (9 s)
    == views_1.1: make views-before                               pass (180 s)
    == signoff: pass (3573 s)
    == views: make views-metal                                    pass (537 s)
    == views_compare: make views-compare                          pass (230 s)
    failed steps: none
    24 passed, 0 failed

Every step passed in one go.

Release sign-off
----------------

``signoff run eco/milbank_rx_1.2.toml -j 8 --out build/signoff/milbank_rx-1.2 --release``, inside
that run (the whole log is runs/release_1.2_signoff.txt)::

    PASS  equiv        6 of 6 items passed, 377 s
    PASS  frozen       7 of 7 items passed, 510 s
    PASS  electrical   28 of 28 items passed, 535 s
    PASS  slack        84 of 84 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 935 s
    PASS  ir           2 of 2 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  lvs          11 of 11 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 3559 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS milbank_rx-1.2: 31 passed; not applicable: rebuilt, levels, faults

report.json has verdict PASS and release true, and the configuration lists no pending item. The
frozen check found 0 changes in base_layers, clock_tree, pins, pin_order, outline, via4 and met5,
and its figures were cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 5. The record check passed against the row that a --record run of the figure
checks wrote (commit 8634dd2). The mutants check left release 1.1's four survivors
(doc/design_review.rst).

Releases 1.0 and 1.1 rebuilt
----------------------------

``make finish`` rebuilt release 1.0's database from the frozen rtl/, constraints/ and flow/, and
``make release-1.1`` rebuilt release 1.1's change on it from eco/release_1.1.patch and the scripts
of eco/. Each final DEF and netlist equalled its release's byte for byte::

    build/flow/final.def: OK
    build/flow/final.v: OK
    build/eco/final.def: OK
    build/eco/final.v: OK

Release 1.1's digests (eco/release_1.1.sha256) were taken from a clean rebuild of commit 793b3ff
and equalled those of a second build from the current scripts. With one digest changed the check
fails::

    build/eco/final.def: FAILED
    build/eco/final.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match

What changed
------------

The RTL change is ID_VALUE, 0x4D520100 to 0x4D520102, in eco/release_1.2.patch on top of release
1.1's patch; the patch also carries the bench's expected ID and the revision and
static-configuration tests. Its reason: release 1.1 reads the ID of release 1.0, and the revision
test's ID case fails on release 1.1's routed netlist (below).

``eco/metal/plan.py`` compared release 1.1's synthesis with the patched one and found one changed
compare point, then proved its choice on the point's cone::

    changed u_regs.ahb_hrdata[1]$_DFFE_PN0P_/D
    plan: u_regs.ahb_hrdata[1]$_DFFE_PN0P_/D differs on 79 of 32768 patterns
    plan: 54 candidates pass the patterns; each is proved on its cone in turn, ...
      net20766 (4 levels to the point) through a mux on decode _028109_ (active low) (drive 4, 7 levels), constant 1: differs
      net20766 (4 levels to the point) through a mux on decode net29166 (active low) (drive 2, 8 levels), constant 1: differs
      net20766 (4 levels to the point) through a mux on decode _036702_ (drive 2, 10 levels), constant 1: proved
    plan: net20766 passes through a spare andor on the decode _036702_ with constant 1, before 1 pins

The spare used is the a21o ``spare_regs_1_andor_0`` at (2406.26, 1101.60) um, in the register
bank's cluster 1, 17.1 um from the middle of the cells that it joins, with the HI output of its
cluster's tie ``spare_regs_1_tie`` on A2 (doc/spare_cells.rst lists it as used, with its
connections). X = A1 A2 + B1 drives the C1 input of the a221oi ``_086359_``, which chooses between
local data, write data and the link answer; B1 takes the local read-data term ``net20766``, and A1
the decode ``_036702_`` (inv_2). Three of the a21o's inputs left the tie-low net; the other spares
of the cluster stay on it.

=============================  ===========  ===========  ===============================
Net routed again               Before (um)  After (um)   Layers after
=============================  ===========  ===========  ===============================
spare_regs_1_andor_0_out       0            43.5         met1, met2
spare_regs_1_tie_high          0            26.1         met1, met2, met3
_036702_ (decode)              72.1         120.1        met1, met2, met3
net20766 (read-data term)      9.8          51.7         met1, met2, met3
spare_regs_1_tie_low           93.4         89.3         met1, met2, met3
total                          175.3        330.8        +155.6 um
=============================  ===========  ===========  ===============================

The route held the other 75,483 nets as special wiring (1,062,566 shapes) and ended with 0 routing
and 0 antenna violations. Against release 1.1's final DEF (eco/metal/compare.py): 0 cells added,
removed, resized or moved; special nets, pins, die area and rows unchanged; 5 nets routed again.

The changed point, on release 1.1's layout (start) and release 1.2's (final), in the flow's
extraction (``make metal-change``); "through" is the path through the a221oi's C1, which both
layouts have:

==============  ==================  ==================  ===================  ===================
Mode, corner    Setup at D, 1.1     Setup at D, 1.2     Through C1, 1.1      Through C1, 1.2
==============  ==================  ==================  ===================  ===================
full, ss        +4.190 ns           +3.784 ns           setup +4.200         setup +3.784
fallback, ss    +3.970 ns           +3.564 ns           setup +3.980         setup +3.564
full, ff        hold +0.329 ns      hold +0.329 ns      hold +0.811          hold +0.941
fallback, ff    hold +0.329 ns      hold +0.329 ns      hold +0.811          hold +0.941
==============  ==================  ==================  ===================  ===================

The setup paths start at ahb_haddr with the AHB input budget of 9.0 ns. The worst hold at the D
pin is the register's own hold loop, which the change leaves alone; the path through the new
term gains 0.130 ns of hold at ff. The changed nets' worst slew at ss is 0.337 ns (limit 0.5).

=============================================  ===================  ===================
Figure                                         Release 1.1          Release 1.2
=============================================  ===================  ===================
setup at ss, full / fallback (sign-off)        +0.956 / +1.066 ns   +0.956 / +1.066 ns
hold, worst of all modes and corners           +0.174 ns            +0.174 ns
clk_link insertion at ss, full / fallback      3.488 / 3.459 ns     3.488 / 3.459 ns
skew at ss                                     0.440 ns             0.440 ns
rise and fall apart at the mux, worst          28 ps                28 ps
power (workload, tt)                           108.1 mW             108.1 mW
IR drop                                        17.0 mV (0.95%)      17.0 mV (0.95%)
cell area                                      648,322 um2          648,322 um2
synthesized cells                              50,763               50,818
placed cells (logic)                           75,845               75,845
spare cells in use                             0                    1 (and a tie's HI)
wire length                                    3.681 m              3.681 m (+156 um)
=============================================  ===================  ===================

Release 1.1's column is its release run (runs/release_1.1.rst). The synthesized cell count is the
patched source's synthesis, which is files.synth for sign-off; the layout keeps release 1.1's
cells.

Own checks
----------

=================================================  ==============================================
Check                                              Result
=================================================  ==============================================
changed point, setup and hold, changed-net slew    as above; slew 0.337 ns at ss (limit 0.5)
clk_link insertion, full and fallback, ss          3.488 and 3.459 ns (limit 3.5; 12 and 41 ps)
clk_link insertion, full and fallback, ff          1.410 and 1.394 ns
clk_link skew, ss and ff                           0.440 and 0.213 ns (limit 0.6)
insertion at ss with an ideal edge at the pin      full 3.470 / 3.494 / 3.518 / 3.564 / 3.653 ns,
(0.10 / 0.15 / 0.20 / 0.30 / 0.50 ns)              fallback 3.415 / 3.440 / 3.464 / 3.510 /
                                                   3.599 ns
mux output, rise and fall apart (STA)              28 ps at worst (limit 30)
equivalence, routed netlist and patched RTL        EQUIVALENT, every compare point proved
unit benches of the patched sources                11 of 11 pass
spare cells                                        744 and 62 ties in 62 clusters, 0.99%, 1 in
                                                   use and listed: PASS
scan shift                                         12 chains, 5,659 flops, 0 mismatches
four-state run, source and routed netlist          0 unknown in 63,485 samples, each
rate switch, zero delay, SDF at ss and ff          shortest phase 6.333 ns (ss), lock <= 254
clock loss, source (4 seeds) and netlist (zero,    detection <= 36 cycles, lock <= 324 (source)
SDF at ss and ff)                                  and 257 (netlist), shortest phase 6.333 ns
revision test, source (3 seeds) and netlist        21 of 21 cases in every run: REVISION PASS
(zero, SDF at ss and ff)
revision cases a and b on release 1.1's netlist    ID case fails reading 4d520100, 4 of 4 probe
                                                   cases pass: REVISION PREVIOUS PASS
static configuration (source)                      threshold, timeout and reset runs: PASS
mutants of ID_VALUE                                32 of 32 caught by the ID case
utilization                                        50.4% (limit 60%)
=================================================  ==============================================

The switch, clock-loss and revision reports are runs/switch_test_3881ad6.rst,
runs/clockloss_test_3881ad6.rst and runs/revision_test_3881ad6.rst (generated by make
metal-switch, metal-clockloss and metal-revision). Their SDF runs list timing-check violations only
at the first stages of synchronizers, which leave the registers as they are.

Runs on release 1.1
-------------------

The revision test's ID and probe cases on release 1.1's routed netlist, rebuilt in this run
(``make metal-revision``, zero delay)::

    a   ID                                    read 4d520100, expected 4d520102                          FAIL
    b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
    b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
    b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
    b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
    ID case failed on 4d520100: yes
    probe cases passed: 4 of 4
    REVISION PREVIOUS PASS

Before this run, in the working build, the whole revision test ran on release 1.1's routed
netlist with release 1.1's own ID expected (0x4D520100): 21 of 21 cases passed at zero delay and
with SDF at ss and ff. On release 1.0's routed netlist the four probe cases fail: IRQ_ENABLE reads
back 0x35 after 0x75 is written, since bit 6 does not exist there.

The fault of review finding V1 was planted once in a copy of the patched source, by hand:
ID_VALUE left at 0x4D520100 and, at the end of the hrdata register's clocked block,
``if (address == ADDR_ID) ahb_hrdata[1] <= 1'b1;``. The revision test (seed 1) then passed the
ID case and failed three cases of c::

    revision: c   HISTORY, then ID       row 14 00339e12, 8 waits, then 4d520102   FAIL
    revision: c   CRC_FAILS, then ID     00000002, 6 waits, then 4d520102          FAIL
    revision: c   FREQ_WORD, then ID     00000002, 5 waits, then 4d520102          FAIL

Static configuration
--------------------

``make metal-static-config`` on the patched source shows what breaking the rule does (tests/
static_config, documented behaviour)::

    Mixed FAIL_THRESHOLD sample
    ---------------------------
    FAIL_THRESHOLD 16 changes to 8, a crossing sample reads 0, window count 2
    three frames at 16, then three at 8: 0 and 0 exceed events
    mixed sample one cycle long, at cycles -4 to 24 from the CRC word: exceed event at 5
    LOCK_TIMEOUT below the running count
    ------------------------------------
    LOCK_TIMEOUT 1024: retrains 1049 and 1049 clk_ref cycles apart, 25 of them in the retrain itself.
    LOCK_TIMEOUT 500 written at a count of 802. The next retrain came 66061 cycles after the one
    before it (65536 + 500 + 25 expected) and 65234 cycles (2609.4 us) after the write. A value that
    took effect at once would have expired in the cycle after the write. Later retrains came 525
    cycles apart.
    0 checks failed, 2789.6 us simulated
    ahb_hresetn alone in traffic
    ----------------------------
    FAIL_THRESHOLD 0, FALLBACK_FRAMES 0, LOCK_TIMEOUT 2048 and CDR_GAIN abcb were written before the
    link reset ended. One CRC failure then gave 1 retrain and 0 fallbacks.
    ahb_hresetn pulse of three hclk cycles: 1 ns after its fall the link side had 16 64 1024 bacc, and
    reads from the first cycle after its release gave 16 64 1024 bacc with no wait state.
    Frame lock held, no action started, and 634 beats left in the three frames after the pulse.
    One CRC failure after the pulse gave 0 retrains and 0 fallbacks, IRQ_STATUS 00000020.
    A second pulse, then a write of FAIL_THRESHOLD 0 in the first cycle after its release: OKAY with
    0 wait states, data phase ended on hclk edge 2 after the release, link side changed on edge 2,
    read back 0 in the next transfer.
    One CRC failure after the write gave 0 retrains and 1 fallbacks.
    0 checks failed, 85.1 us simulated
    Failed runs: none
    STATIC CONFIG PASS

Worst paths
-----------

From the sign-off run's timing reports (scripts/path_summary.py), unchanged from release 1.1:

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

The worst hold figure of sign-off at ss, +0.555 ns, is a removal check of pclk's reset
synchronizer into the pixel FIFO's data registers, which the table of data paths above leaves
out; the read-back matched it.

Hand-off views
--------------

``make views-metal`` wrote the views of release 1.2, and the read-back of netlist, SPEF and SDC in
fresh timer sessions matched sign-off's worst slacks in 18 of 18 figures (the largest difference 0.4 ps) (runs/release_1.2_readback.txt).
``make views-compare`` compared them with release 1.1's views, written from the rebuilt 1.1
layout in the same run (build/handoff_1.1):

=============================  =================================================================
View                           Change from release 1.1
=============================  =================================================================
GDS                            XOR by layer: diff, poly, licon, li1 0; mcon 18 shapes, met1 33,
                               via 27, met2 22, via2 9, met3 7; via3, met4, via4, met5 0
logical and physical netlists  the a221oi's C1, the a21o's four pins and the tie's HI (14 lines)
LEF                            identical
SPEF                           the five routed nets (up to +10 fF each) and 216 neighbours whose
                               coupling to them changed by at most 0.8 fF
SDC                            identical in every mode and corner
Liberty                        the setup arcs of the AHB inputs whose paths pass the a21o (up to
                               +0.42 ns); other arcs in the fifth digit, from coupling
switch report                  the rate-switch test on the release 1.2 netlist (new in the
                               comparison, since release 1.1's views were written without it)
=============================  =================================================================


Not run or not checked
----------------------

The revision test's netlist runs use one seed; its source runs use three. Its ID and probe cases
ran on release 1.1's netlist at zero delay only in this run. The static-configuration runs use the
source alone, and the mixed FAIL_THRESHOLD sample is applied to the deframer in a unit bench, so
link_ctrl's response to that event is taken from the specification. The SAT proof of the plan
cuts the cone at registers and ports, so it proves the change for every register value, reachable
or not; the routed equivalence check is the proof of the whole design. The clock-loss and switch
tests check pulse widths at zero delay and with SDF, not at transistor level.
