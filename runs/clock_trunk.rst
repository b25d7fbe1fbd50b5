Clock trunk
===========

With the tree builder alone (commit dc206d1, first whole sign-off run) clk_link met its skew
limit but not its insertion limit::

    clk_link full ss: insertion 4.050 ns (limit 3.50), skew 0.448 ns (limit 0.60), 5096 sinks: FAIL
    clk_link full ff: insertion 1.559 ns (limit 3.50), skew 0.165 ns (limit 0.60), 5096 sinks: pass

The builder drove all 5,096 sinks from the mux output through 10 to 21 levels of small
buffers, several nearly unloaded. The mux path itself takes about 1.2 ns at ss, 0.4 ns more
than the plan's budget, because its cells are chosen for matched edges, not speed.

Fix (commit 405676b, ``flow/clock_trunk.tcl``): a trunk of single clkinv_16 stations, segments
of at most 1.05 mm run up the gaps between the SRAMs, from the mux to eleven taps: eight on
the sink clusters of the lane band, decoder channel and north band, three beside SRAM clock
pins more than 0.8 mm from any tap. Each chain inverts an even number of times. Near taps get
more stations and a smaller head, so the trunk's own length equalizes the taps. Clock gates
are copied per region (14 become 67 groups of at most 40 registers). The builder adds only the
leaf trees. Station slews are 0.08 to 0.25 ns.

=====================================  =================  =================
clk_link at ss, routed and extracted   builder tree       designed trunk
=====================================  =================  =================
insertion, full                        4.050 ns           3.335 ns
insertion, fallback                    4.076 ns           3.351 ns
skew                                   0.448 ns           0.488 ns
insertion and skew at ff               1.559, 0.165 ns    1.373, 0.256 ns
full setup WNS at ss (ECO)             +0.331 ns          +1.175 ns
=====================================  =================  =================

The "designed trunk" column comes from a layout of the same RTL in ``build/trunk``; the whole
sign-off run of commit afac9e7 repeats it from a clean checkout. Detailed routing ended with
0 violations and 0 antenna violations in both. Global route still ends with 1,000 to 1,900
tracks of overflow at the syndrome XOR cluster of the decoder channel, which detailed routing
clears; a lower density target (15,162) and routability-driven placement did not help.
