First placement
===============

The first placement (RTL of commit 4adaac6, full-rate mode at ss, ideal clocks, wires estimated
from placement) missed setup by 0.81 ns::

    mode full, placed design, ideal clocks, wires estimated from placement
    setup wns -0.813 ns, tns -5.46 ns, hold wns 0.041 ns (ss)

Every failing path started at ``phy_rx_early`` or ``phy_rx_late``. These arrive at 45% of the
period (5.71 ns after the word clock's pin edge) and went through about 6.6 ns of adder logic
into the CDR phase registers: synthesis had moved the vote select in front of the phase and
integral adders to save area.

Fix (commit 7e4693b): each lane's votes enter port registers first. The extra word of loop
delay doubles the dither of the proportional path, so the acquisition gain was lowered by one
step (CDR_GAIN 0xBACC). The CDR unit bench then locks from 0.5 UI in about 250 words and from
0.5% offset in about 1,145 words.

==========================  ===========  ==========
Full rate at ss, placed     before       after
==========================  ===========  ==========
setup WNS                   -0.813 ns    +0.384 ns
setup TNS                   -5.46 ns     0
hold WNS                    0.041 ns     0.049 ns
utilization                 49.8%        49.9%
trial global route          2,219        2,359
overflow (tracks)
==========================  ===========  ==========

The fallback mode had +1.50 ns and +1.56 ns of slack. The farthest clk_link sink lay 2,808 um
from the mux output after the fix, within the 3,000 um rule, and the farthest SRAM clock pin
(history SRAM, clk0) 2,386 um. The "after" column comes from the CI run of commit 4952183.
