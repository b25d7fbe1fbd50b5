Release 2.0 clock trials
========================

The clk_link insertion of release 2.0 is counted from the clk_hs or clk_ls pin to every
register and SRAM clock pin at ss, with the 5% late derate, on the routed layout with
extracted wires. Each trial below was built with ``make BUILD=build/clock`` from the head
sources and read with ``flow/report_clock_insertion.tcl`` and ``flow/report_clock_duty.tcl``
on ``route.odb`` (``PIN_SLEW`` empty for the SDC's driving cell, 0.5 at ss and 0.15 at ff for
the slow end of each range). The ECO stage of the main flow stopped on a placement check of
its filler cells in trials 0 to 5 (``DPL-0033``, mended in trial 6), so those figures are of
the routed layout before the ECO round.

Budget
------

The budget is set at ss with a 0.5 ns edge at the pin and the 5% late derate, part by part.
The built column gives the latest sink of trial 4 at full rate (a register behind a copy of a
clock gate under tap ``channel_4``), read from the tap lines of the insertion report.

================================================  ========  =========
Part, clk_link at ss with a 0.5 ns edge           Budget    Built
================================================  ========  =========
entry: pin to mux output (gate, combine, root)    1.00 ns   1.23 ns
trunk: hub, head and stations to the tap net      1.30 ns   1.25 ns
clock gate copy and its leaf tree                 0.80 ns   0.74 ns
insertion                                         3.10 ns   3.22 ns
margin to 3.5 ns                                  0.40 ns   0.28 ns
================================================  ========  =========

A tap's free sinks follow their tap net by 0.3 to 0.7 ns, and the chains of the nearer taps
are lengthened until their latest sinks meet the gated branches, which set the insertion. The
entry misses its budget by 0.23 ns. The cell bench gave 1.10 ns for it, and the routed wires,
the third hub and the derate add the rest.

Trial 0: the release 1.2 structure on the new layout
----------------------------------------------------

The head sources with the release 1.2 mux (port clkbuf_8, and2 gates, nor2 combine, mux2i
scan select, clkinv_2 and clkinv_8 root) and trunk missed the limit even with the modelled
driver::

    clk_link full ss: insertion 3.582 ns (limit 3.50), skew 0.573 ns (limit 0.60), 5101 sinks: FAIL
      mux output 1.385 ns
    clk_link full ss (0.5 ns edge): insertion 3.751 ns, skew 0.573 ns: FAIL
      mux output 1.555 ns
    latest sink u_pixel_fifo.g_entry[7].stored[44]$_DFF_P_/CLK

The pin to the mux output takes 1.39 to 1.56 ns, eight logic levels of which the port
buffer alone is two. The latest sinks are pixel fifo entries under tap ``north_1`` at
x 1,660 um, 2.75 mm of trunk from the hub, whose leaf tree with its clock gates takes 0.73 ns
for 1,074 sinks.

Trial 1: entry of four levels
-----------------------------

The gates stay and2 cells, because the full and fallback constraints set the shut side's
``u_gate_ls/X`` and ``u_gate_hs/X`` to 0. The port buffers are gone, the gated clocks join in
a nor2_8, and the root is a nand2_8 whose second input is the scan clock gated by
``scan_mode`` in a nand2_2. That makes four inverting levels from the pin, where there were
eight. Scan mode shuts both source gates behind their latches (``open & ~scan_mode``), which
the combine needs and which leaves the latches, their clears and the handshake as they were.
A cell bench of the candidate entries at ss and ff (OpenSTA on the kit's Liberty, root loaded
by two clkinv_16 and 20 fF) chose the sizes: and2_0 gates are the only ones that keep rise
and fall within 30 ps with nor2_8 and nand2_8, and a nand2_4 root, which also matched, left a
0.47 ns edge on the root net. nand2 gates with a nand3 combine and two inverters would be
0.3 ns faster still, but they would change the gate pins that the constraints and the unit
bench name. ``sh tests/unit/rx_clock_mux/run.sh`` passes with eight seeds.

Trial 2: smaller leaf trees
---------------------------

With the entry fixed, every tap of trial 1 reached its driver by about 2.4 to 2.6 ns and the
latest sinks followed 0.7 to 0.8 ns later, behind leaf trees over clusters up to 1 mm wide
(two taps in the north band, four in the decoder channel). The trunk measured on trial 0's
routed layout costs 0.26 ns a mm at 1.4 mm spacing and 0.34 ns a mm at 0.55 mm, and a chain
of clkinv_16 with distributed wire gives 0.25, 0.24 and 0.24 ns a mm at 1.4, 1.8 and 2.2 mm
on the extracted 2x width and spacing (0.107 ohm and 0.157 fF a um), against 0.30 ns a mm for
minimum width, 0.27 for 3x and 0.29 for 4x width. The capacitance, not the resistance, sets
the station delay, so the segment stays at 1.4 mm, where the station slew is 0.27 ns, and the
NDR stays at double width and spacing. The north band gets four taps and the channel six,
and a third hub carries the added heads.

Trial 3: pixel fifo storage and lane delay cells
------------------------------------------------

In trial 2 the pixel fifo entries were no longer the latest sinks: with four north taps the
fifo's gated sinks under ``north_2`` came by 3.222 ns at ss with a 0.5 ns edge, behind the
channel's gated sinks at 3.237 ns. Trial 3 still fenced the fifo storage (``g_entry*``, 784
cells) into an inclusive region at x 900 to 1,400 um of the north band, 0.5 mm nearer the mux,
and sized the lane-input delay cells for the slow end of the edge range. The placement
estimate got worse (latest register 3.350 ns against 3.282 ns, the new latest a gated group
under ``north_0``), and global routing failed::

    [WARNING GRT-1285] 1967 nets must cross the edge of the area from (0.0, 1338.6) to
    (1566.3, 1781.6) um, but at these settings the router counts 1685 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The fifo's 96-bit write and read paths then cross the buffer row from the deframer and to the
east pins. The fence was taken out again, so the fifo storage stays where placement puts it,
near its data, and the tap count keeps its clk_link path off the longest.

Trial 4: lane delay cells for the slow edge
-------------------------------------------

A driving cell hides ``set_input_transition``, so the clock tree step cannot time the lane
ports with a 0.5 ns edge. The delay cells are sized instead for the hold margin plus the lag
that the slow edge adds to the port registers' clock at ss. Without a port buffer the slow
edge costs only the first stage's extra delay: the mux output of trial 2 moved from 1.168 to
1.246 ns at full rate and from 1.108 to 1.201 ns at fallback, where trial 0 lost 0.17 ns. The
lag is set to 0.10 ns. Trial 4 is trial 2 with that change, and its trunk and taps came out
as trial 2's.

Trial 5: stronger gates, rejected
---------------------------------

The cell bench gave and2_4 gates with a nand2_4 root (two hubs) the smallest spread between
the driving cell and a 0.5 ns edge, 33 ps against 58 ps for and2_0, and 0.15 ns less delay.
Built, it took 0.08 to 0.11 ns off the insertion but stretched the high phase at full rate::

    clk_link full ss (0.5 ns edge): insertion 3.133 ns, skew 0.427 ns: pass
    clk_link duty full ss (0.5 ns edge): high 6.438 ns, low 6.260 ns (limit 6.30): FAIL
    clk_link duty full ff (0.15 ns edge): high 6.414 ns, low 6.284 ns (limit 6.30): FAIL

The routed wires added 20 to 40 ps to the bench's rise and fall difference, so the low phase
missed the limit at both corners. Its root drove one buffer that repair had put on the root
net, so its mux output figure leaves that buffer to the trunk. The sources went back to trial
4's mux and hubs. In this
layout placement had left the two local scan muxes on separate nets of scan_clk, where the
clock tree step's delay cells had assumed one net (``ODB-1200`` in ``insert_buffer``). Each
such net now gets a delay cell of its own.

Results
-------

Each figure comes from ``route.odb`` of its trial in ``build/clock`` (kept as
``build/clock/base``, ``t1``, ``t2``, ``t4`` and ``t5``), with the two report scripts run for
each mode and each end of the range. Insertion is at the latest sink, and "match" is the rise and
fall difference at the mux output with the SDC's driving cell.

====================================  ========  ========  ========  ========  ========
Figure                                Trial 0   Trial 1   Trial 2   Trial 4   Trial 5
====================================  ========  ========  ========  ========  ========
mux output, full ss, driver / 0.5 ns  1.385 /   1.084 /   1.168 /   1.147 /   0.611 /
                                      1.555     1.158     1.246     1.229     0.714
insertion full ss, driver             3.582     3.217     3.158     3.138     3.030
insertion full ss, 0.5 ns edge        3.751     3.291     3.237     3.220     3.133
insertion fallback ss, driver         3.505     3.170     3.099     3.103     3.009
insertion fallback ss, 0.5 ns edge    3.672     3.259     3.192     3.194     3.117
skew ss (both ends)                   0.573     0.538     0.370     0.363     0.427
insertion and skew full ff, driver    1.433,    1.288,    1.259,    1.255,    1.242,
                                      0.274     0.225     0.176     0.178     0.201
shortest phase full ss, driver        6.326     6.322     6.307     6.318     6.310
shortest phase full ss, 0.5 ns        6.299     6.297     6.313     6.303     6.260
shortest phase full ff, driver        6.341     6.348     6.337     6.339     6.319
shortest phase full ff, 0.15 ns       6.316     6.312     6.325     6.323     6.284
match full ss / ff, driver            0.023 /   0.027 /   0.042 /   0.031 /   0.039 /
                                      0.008     0.001     0.012     0.010     0.030
match fallback ss / ff, driver        0.014 /   0.037 /   0.047 /   0.045 /   0.015 /
                                      0.006     0.002     0.013     0.012     0.022
lane delay cells (dlygate4sd3_1)      128       125       124       128       123
area of the lane delay cells          1082 um2  1070 um2  1076 um2  1116 um2  1071 um2
trunk and hub inverters               137       113       107       107       98
other clock buffers and inverters     546       600       581       581       582
====================================  ========  ========  ========  ========  ========

After trial 5 the sources were set back to trial 4's, and ``make -k route BUILD=build/clock``
rebuilt that layout with the same insertion, skew and timing to the picosecond.

Timing of trial 4 on its routed layout (``make -k route BUILD=build/clock``, then
``flow/report_stage_timing.tcl`` with ``PIN_SLEW`` 0.5 at ss and 0.15 at ff for the slow
ends). The slow end gives the same worst paths as the driving cell, none of which starts at
a word clock pin.

==========  ==============  ==============  ==============  ==============
Mode        setup WNS, ss   hold WNS, ss    hold WNS, ff    slow end, ss
==========  ==============  ==============  ==============  ==============
full        +0.684 ns       +0.533 ns       +0.139 ns       +0.684, +0.533
fallback    +3.217 ns       +0.533 ns       +0.139 ns       +3.217, +0.533
shift       +21.120 ns      +0.541 ns       -0.180 ns       +21.120, +0.541
==========  ==============  ==============  ==============  ==============

The lane inputs alone, timed from the ports at full rate: hold +0.954 ns at ss with the
driving cell and +0.789 ns with a 0.5 ns edge, +1.467 and +1.447 ns at ff with the driving
cell and a 0.15 ns edge. Setup from the lane ports keeps more than 5.7 ns.

At fallback every phase keeps more than 9.78 ns at both ends of both ranges. The highest ff
edge that keeps the 6.3 ns phase is 0.20 ns (trial 2, full rate, low phase
6.311 ns at 0.20 ns and 6.297 ns at 0.25 ns; ``PIN_SLEW="0.15 0.20 0.25 0.30 0.35 0.40"`` on
``flow/report_clock_duty.tcl``). The hand-off keeps 0.15 ns.

Trial 6: entry sizes read on the routed layouts
-----------------------------------------------

The ECO stage's filler failure came from decap: ``remove_fillers`` takes only spacer cells, and
the padding check counts a decap as a core cell beside a padded tie cell. Commit aff1cec puts
decap in once, at the end of the ECO stage, with the padding off while the rows are filled;
from then on the layouts reach ``final.odb``.

The entry cells were then sized by timing the mux output of trial 4's routed database with
each combination of gate (and2_0, and2_1, and2_2, and2_4), combine (nor2_2, nor2_4, nor2_8)
and root (nand2_2, nand2_4, nand2_8) put in by ``replace_cell``, in one session for each mode,
corner and pin edge, and again with a port clkbuf_4, clkbuf_8 or clkbuf_16 inserted ahead of
the gate. Fall less rise at the mux output, full rate, flow's estimate (ps; the phase limit
at the slow edge allows at most +49):

=============================================  ========  ========  ========  ========  =========
Entry                                          ss        ss 0.5    ff        ff 0.15   rise, 0.5
=============================================  ========  ========  ========  ========  =========
and2_0, nor2_8, nand2_8 (trial 4)              -34       +47       -11       +27       1.171 ns
and2_4, nor2_8, nand2_4                        -15       +37       -41       -6        1.062 ns
and2_1, nor2_8, nand2_4                        +11       +87       -60       -24       1.173 ns
clkbuf_4 port, and2_0, nor2_8, nand2_8         -11       +2        0         +20       1.493 ns
clkbuf_8 port, and2_0, nor2_8, nand2_8         +1        +28       +4        +28       1.435 ns
clkbuf_8 port, and2_4, nor2_8, nand2_4         +21       +47       -26       -2        1.305 ns
=============================================  ========  ========  ========  ========  =========

Without a port buffer the difference moves by 50 to 80 ps at ss between the driving cell and a
0.5 ns edge, so the 30 ps match and the 6.3 ns phase leave a window of one or two picoseconds,
against steps of 50 to 100 ps between cell sizes. A port buffer narrows the move to 13 to 27 ps
and opens a window of some 50 ps, but adds 0.13 to 0.32 ns at the mux output with a 0.5 ns
edge, and about 0.28 ns for the sizes that meet every end, which the 3.5 ns limit at a 0.5 ns
edge does not leave room for. The low rate has its own gate: and2_4 on clk_ls gave +24 ps at ss
and +7 ps at ff where and2_0 gave -49 and -13 ps. Commit 86f49ff took and2_4 on clk_ls and
kept trial 4's entry on clk_hs.

Trial 7: the layout of commit 86f49ff
-------------------------------------

``make finish`` on commit 86f49ff, then ``make range-insertion range-duty range-timing`` on its
``final.odb``. Insertion was 3.346 / 3.422 ns at full rate (driving cell / 0.5 ns edge) and
2.990 / 3.093 ns at fallback, against trial 4's 3.138 / 3.220 ns. The path to the latest sink
showed why: the ECO round's repair on extracted wires had put a clkbuf_16 (``wire40473``) on
the root's net to the hubs, which the tree leaves free, and it took 0.36 ns at ss with a
0.5 ns edge::

    u_clock_mux.u_root      nand2_8     1.040 ns
    wire40473               clkbuf_16   1.399 ns
    clk_link_hub_2_0        clkinv_16   1.613 ns

The entry's rise and fall also moved by 30 to 50 ps from trial 4's on the same cells: the
shortest full-rate phase fell to 6.285 ns at ss with a 0.5 ns edge and 6.297 ns at ff with a
0.15 ns edge, and the low-rate match was 50 ps at ss and 34 ps at ff. Swapping the combine's
inputs, timed on this layout in the flow's estimate, moved the full-rate difference by -17 ps
at ss and -3 ps at ff and the low-rate one by +23 ps at ss; it was not taken.

Trial 8: port buffers back, the root's net kept
-----------------------------------------------

With the root's net kept (``set_dont_touch`` after the tree) and a clkbuf_8 port buffer ahead
of each gate, both gates and2_0 (``make finish BUILD=build/trial2``), every phase and match
passed with room: full rate 6.321 ns and 28 ps at ss with the driving cell, 6.347 ns at ss
with a 0.5 ns edge, 6.324 ns at ff with a 0.15 ns edge, the low rate within 19 ps. But the port
buffers put the mux output at 1.403 ns with the driving cell and 1.562 ns with a 0.5 ns edge,
0.44 and 0.52 ns later than trial 7's, and insertion at ss reached 3.583 and 3.742 ns at full
rate, over the limit. The port buffers went out again.

Trial 9: the root's net kept, no port buffers
--------------------------------------------

Commit c656e21 keeps the root's net and leaves the entry as in commit 86f49ff (and2_0 on
clk_hs, and2_4 on clk_ls, nor2_8, nand2_8). ``make finish BUILD=build/trial3``, then
``make range-insertion range-duty``:

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.261 / 3.337 ns    2.905 / 3.008 ns
insertion at ff, driving cell / 0.15 ns    1.313 / 1.296 ns    1.202 / 1.193 ns
skew at ss / ff                            0.480 / 0.231 ns    0.480 / 0.231 ns
mux output at ss, driving cell / 0.5 ns    1.182 / 1.258 ns    -
shortest phase at ss, driving cell         6.307 ns            9.852 ns
shortest phase at ss, 0.5 ns edge          6.313 ns            9.803 ns
shortest phase at ff, driving cell         6.337 ns            9.869 ns
shortest phase at ff, 0.15 ns edge         6.324 ns            9.835 ns
rise and fall apart, driving cell, ss/ff   42 / 12 ps          25 / 7 ps
=========================================  ==================  ==================

Every phase keeps 6.3 ns at both ends of both ranges, and insertion keeps 163 ps to the limit
with a 0.5 ns edge. The full-rate match at ss with the driving cell, 42 ps, misses the 30 ps
target: at this layout its rise and fall move by +78 ps between the driving cell and a 0.5 ns
edge, so a match within 30 ps with the driving cell would leave the slow end's phase under
6.3 ns.

Sign-off's electrical check then failed trial 9 on its port_buffers item: "2 ports meet logic
with no buffer or pad between: clk_hs, clk_ls" (``signoff run signoff/milbank_rx.toml --only
electrical`` on commit c656e21's layout). A clock port must meet a buffer before logic, so the
port buffers had to come back, and trial 8 showed that the and2_0 gates cost too much behind
them.

Trial 10: port buffers with stronger gates
------------------------------------------

Behind a clkbuf_8, trial 6's table gave and2_4 gates with a nor2_8 and a nand2_4 root within
30 ps and 6.3 ns at every end, 0.13 ns faster at the mux output than trial 8's and2_0 and
nand2_8. Commit ff8b804 (``make finish``, then ``make range-insertion range-duty``):

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.482 / 3.642 ns    3.441 / 3.613 ns
insertion at ff, driving cell / 0.15 ns    1.402 / 1.417 ns    1.385 / 1.405 ns
skew at ss / ff                            0.622 / 0.266 ns    0.622 / 0.266 ns
mux output at ss, driving cell / 0.5 ns    1.223 / 1.383 ns    1.182 / 1.355 ns
shortest phase at ss, driving cell         6.339 ns            9.868 ns
shortest phase at ss, 0.5 ns edge          6.309 ns            9.858 ns
shortest phase at ff, driving cell         6.317 ns            9.837 ns
shortest phase at ff, 0.15 ns edge         6.342 ns            9.861 ns
rise and fall apart, driving cell, ss/ff   10 / 32 ps          8 / 39 ps
=========================================  ==================  ==================

With an ideal edge at the pin, insertion at ss reaches 3.482 ns at 0.15 ns and 3.507 ns at
0.20 ns at full rate, and 3.430, 3.454 and 3.479 ns at 0.10, 0.15 and 0.20 ns at fallback
(``flow/report_clock_insertion.tcl`` with ``PIN_SLEW``).

The entry is 0.04 ns slower than trial 9's with the driving cell and 0.13 ns slower with a 0.5 ns
edge, but the tree behind it takes 2.26 ns where trial 9's took 2.08 ns. The placement, which
follows every change of the netlist, shared the sinks out among the taps differently: the north
band's west tap has 593 sinks here against 325 there, and the balance, made at the tree on
estimated wires, left the slowed chain of tap ``channel_0`` ending at 3.06 ns with a 0.5 ns edge
while the free sinks of tap ``north_3`` and the gated sinks of tap ``channel_1`` come at 3.02
to 3.22 ns. Skew is 0.622 ns at ss.

Sign-off's electrical check (``signoff run ... --only electrical`` on this layout) then failed
on slew: the nand2_4 root drove the three clkinv_16 hubs with 0.622 ns edges at ss, over the
0.5 ns limit, now that its net is kept from repair.

Trial 11: clkinv_8 hubs
-----------------------

Commit f75f866 gives the hubs clkinv_8 cells, half the load on the root; the placement is trial
10's, since only the tree changed. ``make finish`` from the tree on, then ``make range-insertion
range-duty``:

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.264 / 3.424 ns    3.212 / 3.388 ns
insertion at ff, driving cell / 0.15 ns    1.319 / 1.334 ns    1.299 / 1.320 ns
skew at ss / ff                            0.636 / 0.267 ns    0.636 / 0.267 ns
mux output at ss, driving cell / 0.5 ns    1.028 / 1.188 ns    0.976 / 1.152 ns
shortest phase at ss, driving cell         6.313 ns            9.855 ns
shortest phase at ss, 0.5 ns edge          6.283 ns            9.829 ns
shortest phase at ff, driving cell         6.345 ns            9.874 ns
shortest phase at ff, 0.15 ns edge         6.320 ns            9.855 ns
rise and fall apart, driving cell, ss/ff   36 / 4 ps           22 / 3 ps
=========================================  ==================  ==================

With an ideal edge at the pin, insertion at ss is 3.264, 3.289 and 3.334 ns at 0.15, 0.20 and
0.30 ns at full rate, and 3.229, 3.253 and 3.299 ns at fallback. The lighter root net took
0.22 ns off insertion, but moved the entry's rise and fall by +26 ps: the full-rate match at ss
misses by 6 ps and the phase at the slow end of the ss range by 17 ps. The skew is that of trial
10's taps.

The whole sign-off run of this layout (commit 83af706, runs/release_2.0_83af706.rst) then failed on its
frozen check: the pin placer had placed the pins anew inside their edge regions, 288 pins moved
and 252 changes in the pin order against release 1.2's final layout.

Trial 12: release 1.2's pins
----------------------------

Commit bf298c3 puts every signal pin on release 1.2's layer and rectangle in the floorplan.
``make finish``, then ``make range-insertion range-duty``, and ``signoff run ... --only frozen``
(3 of 3 items passed):

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.557 / 3.731 ns    3.532 / 3.698 ns
insertion at ff, driving cell / 0.15 ns    1.396 / 1.417 ns    1.385 / 1.403 ns
skew at ss / ff                            0.915 / 0.357 ns    0.915 / 0.357 ns
shortest phase at ss, driving cell         6.307 ns            9.856 ns
shortest phase at ss, 0.5 ns edge          6.280 ns            9.828 ns
shortest phase at ff, driving cell         6.343 ns            9.873 ns
shortest phase at ff, 0.15 ns edge         6.319 ns            9.855 ns
rise and fall apart, driving cell, ss/ff   42 / 6 ps           21 / 3 ps
=========================================  ==================  ==================

The pins changed the placement, and with it the taps' share of sinks and the balance: skew rose
to 0.915 ns and insertion to 3.557 ns with the driving cell. Sign-off's electrical check
failed on one trunk segment's slew (0.806 ns) and slack on one shift hold at ff (0.016 ns short).

Trial 13: no smaller head on long segments
------------------------------------------

Trial 12's latest tap was ``channel_4``: the balance had slowed its 2,287 um chain with a
clkinv_4 head, which drives the chain's first segment as a station does, here 1,143 um, and it
left 0.80 ns edges there and ended 0.5 ns later after routing than the tree had estimated.
Commit ea3bda4 slows a chain whose segments are longer than 500 um by pairs of stations alone
(channel_4 then has four clkinv_16 stations). ``make finish`` from the tree on, then ``make
range-insertion range-duty``:

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.286 / 3.459 ns    3.262 / 3.426 ns
insertion at ff, driving cell / 0.15 ns    1.329 / 1.349 ns    1.318 / 1.334 ns
skew at ss / ff                            0.400 / 0.183 ns    0.400 / 0.183 ns
shortest phase at ss, driving cell         6.306 ns            9.857 ns
shortest phase at ss, 0.5 ns edge          6.280 ns            9.828 ns
shortest phase at ff, driving cell         6.344 ns            9.873 ns
shortest phase at ff, 0.15 ns edge         6.319 ns            9.855 ns
rise and fall apart, driving cell, ss/ff   43 / 5 ps           20 / 3 ps
=========================================  ==================  ==================

Insertion and skew now meet their limits at both ends of both ranges with release 1.2's pins.
The entry is trial 12's, and so are its misses: the full-rate phase at ss with a 0.5 ns edge and
the full-rate match at ss.

Trial 14: entry trimmed on the routed layout (head)
---------------------------------------------------

Trial 13's entry left clk_link's falling edge 43 ps after its rising one at full rate at ss with
the driving cell. The cause is the nor2 combine: its output rises through two p-channel
transistors in series, and with clk_hs's gate on input A the switching transistor is the one
away from the output. Liberty's ss tables give input B a rise 35 to 40 ps faster than A's and a
fall 8 ps faster. An STA sweep on trial 13's routed and extracted layout (cells resized and pins
swapped in the timer, wires as routed) found no size of port buffer, gate, combine or root that
met both the 30 ps match and the 6.3 ns phase at the slow ss edge without costing more insertion
than the limit leaves (clkbuf_4 port buffers: 30 ps for 55 ps more insertion). With the gates
swapped on the combine, full rate came to 17 ps, and the low rate, now on input A, rose to 44 ps;
of the low rate's port buffers, only a clkbuf_2 brought it under 30 ps (20 ps) within its
insertion margin.

Commit 8e7b737 makes that a step of the ECO round (flow/trim_entry.tcl): on the routed layout,
clk_hs's gate goes to the combine's B input and clk_ls's to A, u_port_ls becomes a clkbuf_2, and
the four nets touched are routed again with the round's repairs. ``make finish`` from the ECO
round on, then ``make range-insertion range-duty range-timing``:

=========================================  ==================  ==================
Figure                                     full                fallback
=========================================  ==================  ==================
insertion at ss, driving cell / 0.5 ns     3.271 / 3.443 ns    3.313 / 3.477 ns
insertion at ff, driving cell / 0.15 ns    1.320 / 1.341 ns    1.341 / 1.357 ns
skew at ss / ff                            0.400 / 0.183 ns    0.400 / 0.183 ns
shortest phase at ss, driving cell         6.332 ns            9.857 ns
shortest phase at ss, 0.5 ns edge          6.305 ns            9.844 ns
shortest phase at ff, driving cell         6.346 ns            9.869 ns
shortest phase at ff, 0.15 ns edge         6.328 ns            9.860 ns
rise and fall apart, driving cell, ss/ff   17 / 3 ps           19 / 7 ps
=========================================  ==================  ==================

Every clock target is met at both ends of both ranges. The margins are small where the trim
spent them: 5 ps on the full-rate phase at ss with a 0.5 ns edge, 23 ps on the low rate's
insertion at ss with a 0.5 ns edge. Sign-off's frozen, electrical and slack groups passed on this
layout (3/3, 28/28, 84/84; setup +0.647 ns, hold +0.160 ns).

Open items
----------

- The taps are still balanced at the tree on estimated wires; a balance made again on the
  routed, extracted chains would take out what routing moves, and give the trim more room.
- nand2 gates with a nand3 combine, a clkinv_4 and a clkinv_16 root measured 0.67 ns at ss with
  the driving cell on the cell bench; they need ``set_case_analysis 1`` on the gates' outputs
  in the full and fallback constraints, and the unit bench reads ``gated_hs`` and ``gated_ls``
  as active high. Not built.
