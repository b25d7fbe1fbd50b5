First route
===========

The first layout through the clock trees, routing and the ECO stage (layout folder
``build/pnr``, RTL of commit 7e4693b) used the tree builder's trees behind a hand-built trunk
of clkinv_16 pairs and repaired hold in the full mode only. Its own reports read::

    clk_link full ss: insertion 3.15 ns, skew 1.24 ns
    shift ss: hold wns -1.51 ns (TNS -200)

These figures were wrong. The layout tool's extraction does not reach its timer unless the
parasitics pass through a SPEF file (message LPN-0014), so every timing report after routing
had no wires. Timed again through a SPEF, the same database gave:

=============================  ===============  ==============
ECO database, ss               reported         with wires
=============================  ===============  ==============
full setup WNS                 +0.62 ns         +0.31 ns
clk_link insertion, skew       3.15, 1.24 ns    5.20, 1.84 ns
shift hold WNS                 -1.51 ns         -6.06 ns
global-route overflow          2,579            2,579
=============================  ===============  ==============

Causes: the first trunk station drove 0.75 pF at a fanout of six (0.72 ns slew), and the
near taps were padded late; gated branches ran 0.1 to 0.5 ns behind free ones. In shift mode
scan_clk reached the hclk, pclk and clk_ref scan muxes through about 8 ns of repair buffers.

Fixes (commit 8b2f492): every stage now times through a SPEF; the builder makes one tree per
clock and balances the gated branches; hold is repaired in the shift mode as well; the
buffer row's channels were widened to 120 um, which removed the worst overflow spot (about
2,100 of the 2,579 tracks between buffer SRAMs 2 and 3). Skew then met its limit (0.43 ns)
but insertion did not (4.15 ns), which the clock trunk record takes up.
