Release 1.1 engineering change: trials
======================================

These runs built the release 1.1 ECO layout on release 1.0's final database (build/flow, equal
to the release's DEF and netlist) in the working copy, each in the folder build/eco, before the
whole sign-off of release 1.1. Figures of the flow come from its own extraction; "sign-off"
marks figures of the sign-off command.

Gate sizes
----------

The and2 sizes were first chosen on a scratch copy of release 1.0's routed layout, with each
sdlclkp replaced by a dlrtn_1 and an and2 and the touched nets estimated from their pin spread.
That estimate, checked on release 1.0 itself, was within 5 ps of the routed figures at the mux
output and 4 to 14 ps pessimistic on insertion. and2_2 was worst on both sides, and and2_0 on
clk_hs and and2_4 on clk_ls were the only pair within 30 ps at ss, tt and ff with no growth of
the fallback insertion (fall less rise at the mux output, 0.05 to 0.15 ns pin slews):

=========  ==========  ==========  ==========  ==========================
Side       and2        ss (ps)     ff (ps)     Insertion at ss (ns)
=========  ==========  ==========  ==========  ==========================
clk_hs     and2_0      +28         +29         3.477 (release 1.0: 3.420)
clk_hs     and2_4      +5          +35         3.435
clk_ls     and2_1      +22         +14         3.506
clk_ls     and2_4      -32         +21         3.466 (release 1.0: 3.479)
=========  ==========  ==========  ==========  ==========================

The first ECO layout then read -32 ps at fallback ss, over the limit, and 3.480 ns of fallback
insertion, 1 ps less margin than release 1.0. A second study on that layout, with every
candidate's nets routed again, found no and2 size, latch size or clock pin that helped. The
clk_ls latch, whose Q also feeds the other side's synchronizer since E6, had been placed 30 to
45 um from its and2, so its clock pin hung that wire on clk_ls. Beside its and2 it gave 3.457 ns
and -28 ps. Moving the clk_hs latch as well gave +31 ps at full rate and ss, so only the clk_ls
latch was moved.

Slew on the new nets
--------------------

============================================  ============  ===========  ==============  =========
ECO layout                                    Misses [1]    Worst (ns)   Setup ss (ns)   Routing
============================================  ============  ===========  ==============  =========
first, repair at the SDC's 0.5 ns             18            0.97         +0.831          0
every net repaired at 0.36 ns                 -             -            -               930 [2]
new nets at 0.36 ns, then rounds              420           1.30         -               683 [2]
new nets at 0.36 ns, held last round          132           0.93         +0.830          0
as above, new gates spread by two sites       26            1.19         +0.827          0
as above, drive-0 gates at drive 1            5             0.46         +0.827          0
============================================  ============  ===========  ==============  =========

[1] Slew, load and fanout misses on the extracted wires, at 0.5 ns in the first row and 0.36 ns
in the others, on nets that reach a new cell.

[2] Violations left by detailed routing, which did not converge; the run was stopped.

The first layout left slews of up to 0.97 ns on new nets around link_ctrl. Repairing every net at
0.36 ns, as the release's own last repair does for the gap between this extraction and sign-off's,
added 856 buffers on nets of the release, and detailed routing no longer converged. Held to the
nets that reach a new cell, the repair converged, but the misses stayed: the worst nets ran two
to four times the distance between their pins (eco_050723_ to its load, 90 um apart, 365 um of
wire) through 46 to 65 global-route edges over capacity beside link_ctrl, where the new gates
had been legalized at full density, and the weakest cells of synthesis (o21ai_0, nor4_1 and the
like, sized for clk_ref's 40 ns) drove them. Two free sites beside each new gate cut the over-
capacity edges from 65 to 46 and the misses to 26, and giving each of the 56 new drive-0 gates its
drive-1 cell cut them to 5, all on release nets that a new cell loads (worst 0.46 ns). Sign-off's
electrical check then passed 28 of 28 items on that layout.

Partial sign-off of that layout
-------------------------------

``signoff run eco/milbank_rx.toml --only frozen,rebuilt,structure,crossings,slack,clocks,electrical``
on the layout of commit 4b1516a:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   FAIL  structure    6 of 7 items passed, 82 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": u_clock_mux.u_latch_hs, u_clock_mux.u_latch_ls
   PASS  crossings    19 of 19 items passed, 153 s
   FAIL  frozen       4 of 5 items passed, 250 s
           fail listed: 2 frozen.except names that match no change: u_clock_mux.u_gate_hs, u_clock_mux.u_gate_ls
   PASS  electrical   28 of 28 items passed, 388 s
   PASS  slack        84 of 84 items passed, 390 s
   PASS  clocks       27 of 27 items passed, 930 s

The latches were then allowed with their reason, and the clock gates, which the and2 replaces in
the same place, left the except list. The flow's insertion and duty reports of this layout:
3.488 ns full and 3.459 ns fallback at ss (12 and 41 ps to spare), rise and fall at the mux
output 28 ps apart at full ss and ff and at fallback ss, 22 ps at fallback ff.
