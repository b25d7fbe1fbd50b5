Rate-switch test and clock duty
===============================

The first rate-switch test on the routed netlist (``build/pnr``) with SDF delays at ss found
every full-rate high phase of clk_link at the mux output 6.200 ns long, under the 6.3 ns
limit; at ff, 505 phases were short (6.298 ns). Locks and traffic were correct.

The half period at 78.75 MHz is 6.349 ns, so the mux path may distort the high phase by at
most 49 ps. From the SDF, the nor2_2 combine added 0.16 ns to the falling clock edge and
0.07 ns to the rising one; the mux2i, resized to mux2i_1 by repair, gave 0.339 ns rising
against 0.215 ns falling; the clkbuf_16 root 0.524 against 0.430 ns. The net shortened the
high phase by 148 ps.

Fix (commit 8b2f492): four inverting stages, so that each stage's slow rising edge falls
alternately on the two clock edges: sdlclkp_1 (clk_hs) and sdlclkp_2 (clk_ls) gates, whose
sizes also cancel the difference between the nor2's inputs, nor2_2, mux2i_4 scan select,
clkinv_2 and clkinv_8 root. ``flow/keep_clock_mux.tcl`` keeps these seven cells and the nets
between them from any repair.

=======================================  ===========  ==========
Shortest clk_link phase at the mux       before       after
=======================================  ===========  ==========
SDF at ss, high                          6.200 ns     6.311 ns
SDF at ff, high                          6.298 ns     6.339 ns
zero delay                               6.349 ns     6.349 ns
STA, rise and fall apart (full, ss)      not run      14 ps
=======================================  ===========  ==========

The "after" figures come from the whole sign-off run of commit dc206d1 (``make switch-test``
and ``make clock-duty``): sixteen switches and a reset of rst_link_n at the low rate, worst
lock 254 clk_ref cycles after the request, no CRC failure after lock, 25,600 phases measured
in each run. The SDF is extracted with one set of RC rules for both corners.
