Reset releases
==============

Release 2.0 keeps the clock mux, whose two sides take rst_link_n's release and link_ctrl's side
clear without a synchronizer. The specification (Resets, Reset releases) gives the argument, and
two own checks carry it: ``make reset-release`` proves each unsynchronized release on the routed
netlist register by register, and one timing-check rule, built on its class list, judges the
checks of every SDF run. The figures below are release run 7's (commit 6602f2e,
``SIGNOFF_FLAGS=--release make signoff`` on a clean clone, runs/release_2.0.rst) unless a line
names another run.

Groups and classes
------------------

``make reset-release`` (scripts/reset_release.py with flow/report_reset_release.tcl) traces every
asynchronous clear and set of the routed netlist with scan_mode and scan_en at 0. Of 2,703
registers with one, 130 have it tied (spares), 183 are released by ahb_hresetn alone, which the
constraints time on hclk with recovery and removal, and 30 take their release from a port or from
a register of another clock. The rest are released by a register of their own clock, a reset
synchronizer's second stage. The 30 fall in 13 groups, each in one class:

=========  ======================  ======================================  ===  ===  ===  ========  ========  =====
Clock      Group                   Release sources                         (a)  (b)  (c)  Skew ss   Skew ff   Bound
=========  ======================  ======================================  ===  ===  ===  ========  ========  =====
clk_hs     mux side                rst_link_n, link_ctrl clear_hs          2    3         0.741     0.275     6.349
clk_ls     mux side                rst_link_n, link_ctrl clear_ls          2    3         0.905     0.344     9.877
clk_hs     u_latch_hs              link_ctrl clear_latch_hs                          1    0.360     0.135     6.349
clk_ls     u_latch_ls              link_ctrl clear_latch_ls                          1    0.371     0.139     9.877
clk_link   u_link_reset            rst_link_n                              1    1         0.657     0.258     6.349
clk_link   u_regs.u_link_end_reset ahb_hresetn                             1    1         0.610     0.234     6.349
clk_link   u_pixel_fifo.u_wr_reset pix_rst_n                               1    1         0.564     0.214     6.349
pclk       u_pixel_fifo.u_rd_reset pix_rst_n, datapath_run (clk_link)      1    1         1.039     0.390     6.667
clk_ref    u_ref_reset             rst_ref_n                               1    1         0.461     0.179     20.0
clk_ref    u_ref_link_reset        rst_link_n, rst_ref_n                   1    1         0.643     0.247     20.0
clk_ref    u_ref_host_reset        ahb_hresetn, rst_ref_n                  1    1         0.497     0.189     20.0
hclk       u_regs.u_link_event_    rst_link_n                              1    1         0.644     0.247     10.0
           reset
hclk       u_regs.u_ref_event_     rst_ref_n                               1    1         0.516     0.195     10.0
           reset
=========  ======================  ======================================  ===  ===  ===  ========  ========  =====

Skews and bounds are in ns. Each mux side holds its two first stages in class (a) and its two
second stages and its enable flop in class (b); each reset synchronizer holds its first stage in
(a) and its second in (b). A group's skew is the latest release arrival less the earliest clock
arrival over its registers, less the earliest release arrival less the latest clock arrival,
with the SDC's derates, for each source; the table gives the larger source. The bound is half a
period of the group's clock, with clk_link at clk_hs's period. A port's release is counted from
the port, because its input delay window is common to every register of the group:
ahb_hresetn's window of 9 ns on hclk would otherwise put u_regs.u_link_end_reset at 9.754 ns
against its 6.349 ns bound, although every register sees the same edge.

The two gate latches are class (c). The specification's table "Reset releases proven by hand"
gives their proof, and the check prints it with the STA bound that it needs: when rst_ref_n's
assertion releases a latch clear and its side clear together, the two releases lie within
2.491 ns (clk_hs) and 2.586 ns (clk_ls) of each other at ss, and 0.821 and 1.073 ns at ff,
against more than two periods before the side's enable can rise. On the clk_ls side the latch
clear is released first.

Every one of the 85 first stages that the constraints' synchronizer lists name passes the
structural test of class (a). Loads through pairs of inverters count as buffered, because
release 1.2's router put inverter pairs between the stages of link_ctrl's u_hs_enabled and
u_ls_enabled; a load that the constants make insensitive (a scan data pin with its scan enable
at 0) does not count, and the report lists each one.

Release 1.2's rebuilt netlist (``make reset-release-previous``) gives the same 30 registers in
13 groups and classes, with mux-side skews of 0.698 and 0.807 ns at ss and a largest skew of
1.172 ns (u_pixel_fifo.u_rd_reset at ss).

Bad input
---------

``make reset-release-bad`` runs the check on a copy of the netlist in which
u_clock_mux.u_sync_want_ls.stage[1] takes sel_ls directly (tests/reset_release/bad_netlist.py).
It fails for exactly the two registers of that synchronizer, as required::

    no class: u_clock_mux.u_sync_want_ls.stage[0]$_DFF_PN0_ (a: loads none; b: next state X from D=X, SCD=X, SCE=0, reset value 0)
    no class: u_clock_mux.u_sync_want_ls.stage[1]$_DFF_PN0_ (a: loads _051357_/B_N; b: next state X from D=X, SCD=0, SCE=0, reset value 0)
    RESET RELEASE BAD INPUT FAILS AS REQUIRED

On the working build of commit b2c65aa the check also failed, with its verdict line, when its
proof file had no table (``RESET_RELEASE_PROOFS=README.md``), on a netlist with an unknown cell
(a nand9_4) and on one with an unparsed line. The rule ended with status 2, "cannot judge", on a
missing check file and on an unparsed row.

The timing-check rule
---------------------

scripts/timing_check_rule.py judges the check file of each SDF run. A check is allowed only when
it is setup or hold on the data pin of a first stage named by the synchronizer lists that passes
the structural test, setup or hold on the data pin of a class (a) register or its recovery or
removal at a release of its reset pin, or recovery or removal on a class (b) or (c) register at
a release of its reset pin with its data input at its reset value at the clock edge that the
check names. The release times and data values come from a monitor that each bench compiles from
the class list (scripts/reset_monitor.py), so they are read from the same run. The check file
names no pin, so the rule finds it by the check's limit in the run's SDF, and a limit that names
no pin or two pins is refused. Every other check fails the run.

The runs below are those of release run 7. "Old rule" counts the checks outside a register named
stage[0], the rule before this release; the other columns are the new rule's classes.

==============================  ======  ========  ========  ===  ===  ===  =======  =======
Run                             Checks  Old rule  Crossing  (a)  (b)  (c)  Refused  Verdict
==============================  ======  ========  ========  ===  ===  ===  =======  =======
revision test, ss               115     0         115       0    0    0    0        pass
revision test, ff               19      0         19        0    0    0    0        pass
power-up revision, 2.0, ss x5   96-120  0         all       0    0    0    0        pass
power-up revision, 2.0, ff 1-3  15-22   0         all       0    0    0    0        pass
power-up revision, 2.0, ff 4    27      3         22        2    3    0    0        pass
power-up revision, 2.0, ff 5    19      0         19        0    0    0    0        pass
power-up revision, 1.2, ss x5   97-134  0         all       0    0    0    0        pass
power-up revision, 1.2, ff x5   11-26   0         all       0    0    0    0        pass
rate switch, ss                 95      0         95        0    0    0    0        pass
rate switch, ff                 18      1         16        1    1    0    0        pass
clock loss, ss, part 1          68      0         68        0    0    0    0        pass
clock loss, ss, part 2          100     1         98        1    1    0    0        pass
clock loss, ff, part 1          18      0         18        0    0    0    0        pass
clock loss, ff, part 2          29      3         24        2    3    0    0        pass
power-up trace, ss and ff       0       0         0         0    0    0    0        pass
==============================  ======  ========  ========  ===  ===  ===  =======  =======

The three checks of the ff seed-4 run that failed the old rule are class (b). rst_link_n's
release reaches the clk_ls side 146 ps after a clk_ls edge, and each register has its reset
value at D at that edge (times in ps, from tests/power_up's report)::

    $removal  u_clock_mux.enable_ls$_DFF_PN0_                 release 863043  edge 862897  data 0 at the edge
    $removal  u_clock_mux.u_sync_hs_in_ls.stage[0]$_DFF_PN0_  release 863044  edge 862897  class (a)
    $removal  u_clock_mux.u_sync_hs_in_ls.stage[1]$_DFF_PN0_  release 863044  edge 862897  data 0 at the edge
    $removal  u_clock_mux.u_sync_want_ls.stage[0]$_DFF_PN0_   release 863044  edge 862897  class (a)
    $removal  u_clock_mux.u_sync_want_ls.stage[1]$_DFF_PN0_   release 863044  edge 862897  data 0 at the edge

The rate-switch test's recovery and removal checks at ff, and those of the clock-loss test's
second part, fall at releases of pix_rst_n into u_pixel_fifo.u_rd_reset and of a side clear into
the mux's clk_hs side, each with data 0 at its edge. No run of the rate-switch or clock-loss
test logged a check that the rule refuses, so no bench change was needed.

Inputs that must fail the rule (``make power-up-bad``, SDF at ff):

===============================================================  ======  =======
Input                                                            Checks  Refused
===============================================================  ======  =======
word clocks started with the resets (+word_clocks_at_reset)      45      24
hold requirement of activity_count[0] raised to 3.0 ns           5,504   5,485
the ff seed-4 run judged without the mux's two side groups       27      5
===============================================================  ======  =======

Each failed with refused checks, not with a run that the rule could not read.

Link reset assertion
--------------------

``make link-reset-test`` (tests/link_reset) asserts rst_link_n once a step, aimed so that the
enable's fall at the gate latch's D pin comes a set time after its GATE_N rises, from the two
delays that a first reset of the same run measures. The steps are 20 ps apart over at least
+-300 ps and go on while the pulse is still cut. Each assertion is held 400 ns, and frame lock
must come back within 400 clk_ref cycles of the release.

========  ========  =====  ===============  ==========  ============  ========  ===================
Corner    Rate      Steps  Window (ps)      Cut steps   Shortest high Lowest    Lock (clk_ref)
========  ========  =====  ===============  ==========  ============  ========  ===================
ss        full      57     -820 to +300     28          0.398 ns      6.336 ns  142 to 143
ss        fallback  58     -840 to +300     29          0.424 ns      9.857 ns  227 to 229
ff        full      31     -300 to +300     9           0.118 ns      6.353 ns  142 to 143
ff        fallback  31     -300 to +300     10          0.136 ns      9.883 ns  226 to 228
========  ========  =====  ===============  ==========  ============  ========  ===================

Every step locked again, and no clk_link level went unknown. The checks of these runs are
recorded by the rule's classes but not judged: at ss at full rate 15,638 of 15,659 are refused,
nearly all width checks of clk_link registers at the short pulses, with setup checks on the
gate latch in the window and on SRAM inputs at a cut pulse. With the lock limit set to 100
cycles (``LINK_RESET_ARGS="+lock_limit=100 +span=20"``, working build of commit b2c65aa) every
run failed and the test ended LINK RESET FAIL.

The simulator does not model metastability: its latch shuts about 230 ps (ss) or 70 ps (ff)
before GATE_N, as its timing check sets, and it drops a pulse shorter than a gate's delay, so at
ss cuts of up to 0.33 ns never reach the mux output, where silicon would show a runt. The runs
use one seed, no down-spread and one hold time, and a side clear that meets a restarting clock is
not covered.

``make reset-width`` derives rst_link_n's minimum assertion width from STA: for every reset pin
that it reaches with scan_mode and scan_en at 0, the pin's minimum pulse width plus the latest
assertion less the earliest release, with the derates. The worst pin is the first stage
u_clock_mux.u_sync_want_ls.stage[0] (all five clk_ls-side flops tie with it): at ss 0.555 ns
plus 7.875 ns less 7.068 ns, 1.363 ns; at ff 0.520 ns. The path runs from the rst_link_n pin
through about 14 buffers, an inverter and the side's a21oi clear gate and 16 more buffers. The
specification and the integration notes require 2 ns.

Not covered
-----------

* The check uses the full-rate constraints only, where clk_link takes clk_hs's period; at
  fallback the bound for clk_link groups would be larger.
* The three-valued evaluation is exact within a cell but pessimistic across reconvergent cells,
  which can only fail a register.
* The rule takes the scan enable pins as silent, because every bench holds scan_en at 0.
