Power-up trace of the clock mux
===============================

The revision test fails release 2.0 on one rule: under SDF at ff, no timing check may fire
outside a synchronizer's first stage. On the layout of commit 8e7b737 (release run 3, commit
d66d9e1) 24 setup checks fire between 4.15 and 4.27 ns of simulated time, on registers without a
reset and on SRAM inputs, while every case of the test passes. Release 1.2's layout logged none.
This record finds the cause with ``make power-up-trace``, which runs the revision bench on the
routed netlist with the ff SDF and seed 1, stops it at 12 ns with every signal dumped, and lists
the clock mux's latches, source gates and root from time zero (scripts/power_up_trace.py).

Cause
-----

The bench drives both word clocks from time zero, with rst_link_n and rst_ref_n asserted. With
seed 1 the first clk_ls edge reaches the low-rate gate latch at 3.18 ns. At that time the resets
have not yet reached the latch. Its D input (the enable flop, cleared by rst_link_n) is still
unknown until 3.14 ns, and its clear (from link_ctrl's latch-clear flop in the clk_ref domain,
reset through rst_ref_n's synchronizer) until 3.99 ns. The latch closes on an unknown value, and
clk_link takes an unknown edge at the mux root at 3.45 ns. Every clk_link register and SRAM sees
that edge as a possible rising edge, and where a data pin settles from unknown within its setup
window, a check fires.

Release 1.2's layout takes the same unknown edge. Its latch D settles at 3.21 ns, after the
latch closed at 3.18 ns, and clk_link goes unknown at 3.52 ns. No data pin of that netlist
changed inside a setup window of the edge, so its run logged no violation. The rule therefore
passed on release 1.2 by the timing of data pins at power-up, not because the mux was shut.

========================================  ==================  =================
Trace (SDF at ff, seed 1, times in ns)    release 1.2         release 2.0
========================================  ==================  =================
layout                                    3881ad6 (rebuilt)   8e7b737
first clk_ls edge at the pin              3.081               3.081
low-rate latch closes                     3.182               3.181
latch D known                             3.214               3.140
latch clear known                         3.318               3.991
clk_link root unknown from                3.524               3.449
checks outside a first stage, to 12 ns    0                   24
========================================  ==================  =================

ECO trial
---------

Placement had put each side's clear gate (an a21oi of rst_link_n and link_ctrl's clear) beside
link_ctrl, 1.9 mm from the mux, so rst_link_n ran from its pin next to the mux to link_ctrl and
back through about 30 buffers (2.8 ns at ff). An ECO trial (runs/power_up_trim_clears.tcl,
sourced after flow/trim_entry.tcl in the ECO stage, in a build folder of its own) moved both
gates to the mux end of their buffer chains and fed their reset input from the reset's first
buffer at the pin. Insertion, skew and the shortest phases stayed within 2 ps of the committed
layout's, and the ECO round read +0.471 ns of setup at ss in full mode, as the committed
layout's range-timing report does. The latch D then settled at 1.51 ns, well before the first edge, but the
latch still went unknown at 3.24 ns, because the model of the kit's dlrtn latch has no table row
for the gate closing while its clear is unknown, and the clear came at 4.08 ns. That run logged
15 checks outside a first stage (4.29 to 4.41 ns). The clear comes from rst_ref_n, whose pin is at
the north edge, through the clk_ref synchronizer near link_ctrl and a 22-buffer chain to the
latch-clear flops beside the mux (2.1 ns at ff). The trial was not kept, because it does not
remove the unknown edge and the block's pins may not move.

In silicon a latch that closes on 0 stays at 0 whether its clear acts or not, so in the trial the
unknown edge came from the model alone. On either committed layout the latch may close on any
value at power-up, which can clock clk_link registers while the link is still held in reset,
before any of them holds state that matters. A link reset under traffic is covered by the switch
test, which asserts rst_link_n with clk_ls selected and measures every clk_link phase. The
unknown edge comes from the bench starting the clocks at time zero, met with a latch model that
is pessimistic about an unknown clear, and either layout passes or fails the rule by the timing
of its data pins. The bench must stay release 1.2's for release 2.0, so the rule remains a listed
miss (signoff/pending, revision_ff_checks). A later bench could start the word clocks only once
the resets have reached the mux, or apply the rule only after the power-up reset.

Reports
-------

Both excerpts below come from ``make power-up-trace`` (scripts/power_up_trace.py) at commit
80b94a6, on the working build of 8e7b737's layout (DEF and netlist equal to
run 3's) and on release 1.2's rebuild with
``LAYOUT=build/release_1.2/src/build/metal`` and that commit's views and constraints.

::

    Power-up trace of build/flow/final.v, SDF at ff, seed 1
    signal                          known from    changes
    clk_ls                          0             0:0 3081:1
    u_clock_mux.u_latch_ls.D        3140          0:x 3140:0
    u_clock_mux.u_latch_ls.RESET_B  3991          0:x 3991:1
    u_clock_mux.u_latch_ls.GATE_N   0             0:0 3181:1
    u_clock_mux.u_latch_ls.Q        never         0:x
    u_clock_mux.u_gate_ls.X         105           0:x 105:0 3291:x
    u_clock_mux.u_root.Y            266           0:x 266:0 3449:x
    clk_link root unknown after time zero at: 3449 ps
    timing check violations up to 12000 ps: 24, outside a synchronizer's first stage: 24

    Power-up trace of build/release_1.2/src/build/metal/final.v, SDF at ff, seed 1
    signal                          known from    changes
    clk_ls                          0             0:0 3081:1
    u_clock_mux.u_latch_ls.D        3214          0:x 3214:0
    u_clock_mux.u_latch_ls.RESET_B  3318          0:x 3318:1
    u_clock_mux.u_latch_ls.GATE_N   0             0:0 3182:1
    u_clock_mux.u_latch_ls.Q        never         0:x
    u_clock_mux.u_gate_ls.X         87            0:x 87:0 3264:x
    u_clock_mux.u_root.Y            362           0:x 362:0 3524:x
    clk_link root unknown after time zero at: 3524 ps
    timing check violations up to 12000 ps: 0, outside a synchronizer's first stage: 0

Not checked: other seeds, and the ss corner's trace. The trace is a report and passes or fails
nothing; its script stops on a missing signal or an unreadable line (seen on a file with one
signal, and on one with a bad value line).
