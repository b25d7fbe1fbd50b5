Third and fourth whole sign-off runs
====================================

Both ran ``make signoff`` on a clean clone, the third of commit 99f2539 and the fourth of
commit d621e81. Each was stopped during DRC, after every other check had reported, because
electrical had already failed and the fix needed a new layout. Neither wrote a final report.

Third run
---------

The layout was that of trial t12 in the closure trials (the flow is deterministic: the clone
reproduced its logs line for line). Every check that reported passed except electrical, LVS and
IR drop included::

    FAIL  electrical   25 of 28 items passed, 475 s
          fail slew/full/ss_100C_1v60: 4 pins over; worst antload1/A 0.5131 ns (at most 0.5),
            u_hclk_mux.u_cell/A0 0.5131 ns (at most 0.5)
    PASS  clocks       27 of 27 items passed, 790 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  lvs          11 of 11 items passed, 1640 s

The four pins are one net: hclk's 0.43 mm wire from a repair buffer to its scan mux, loaded
with antenna diodes and an antenna load cell. The flow's extraction read 0.420 ns there. Clock inputs get no
buffer from buffer_ports and repair leaves clock nets alone. Port skew in shift mode, the port
buffers and the scan trees, which the second run had failed, all passed.

Fix: a clkbuf_8 beside each of the hclk, pclk and clk_ref pins (commit d621e81).

Fourth run
----------

::

    FAIL  electrical   25 of 28 items passed, 447 s
          fail slew/full/ss_100C_1v60: 3 pins over; worst load_slew40806/A 0.5589 ns (at most 0.5),
            g_lane[2].u_aligner.locked$_DFF_PP0_/SCE 0.5181 ns (at most 0.5)
    PASS  slack        72 of 72 items passed, 450 s
    PASS  clocks       27 of 27 items passed, 756 s
    PASS  ir           2 of 2 items passed, 962 s

The flow's extraction had read these pins at 0.418 and 0.437 ns, so the ECO's last round, which
counted against 0.5 ns, saw nothing to do. Its extraction reads edges on long nets up to a third
faster than sign-off's at ss.

Fix (commit 119d84e): the last round counts and repairs against 0.36 ns, and sizes up the driver
of any net that repair leaves over it. On the fourth run's routed database the round left 34
pins over 0.36 ns by the flow's count, and ``signoff run --only size,electrical`` then passed all
28 electrical items.

Not checked in either run: DRC (stopped) and the project's own checks after sign-off.
