Closure trials after the second whole run
=========================================

The second whole run (commit afac9e7) failed sign-off on electrical and clocks. This record
covers the layout trials that led to the flow of the third whole run. Each trial ran the flow
from synthesis or from a saved stage in a build folder of its own, with the working copy named
in the table; figures are from the flow's own reports (ECO stage, extracted wires, ss unless
stated) and, where named, from ``signoff run --only``.

Slew: causes in the second run
------------------------------

Of the 892 pins over the SDC's 0.5 ns at ss, each was traced back through buffers and
inverters to the cell or port that drives its tree::

    858  port scan_en          (worst 1.17 ns at clock-gate SCE pins)
     24  port scan_mode
     10  clk_link_tap_north_1  (a tap net driven by a clkinv_8, 0.502 to 0.503 ns)
      2  an o211ai_1 ahead of a hold cell (0.504 ns)

The 137 SRAM address pins in the same report are held to 0.5 ns under [[timing.macro_pin]]
and were all below it. The flow's own repairs saw only 4 and 5 violations, because both test
controls are constant in every mode that the flow times: placement's repair with
``-case_ports`` split their nets for fanout and never saw their edges.

Trials
------

=====  ===========================================  ========  ========  ==========  ============================
Trial  Change against the trial before              GR        Setup     Insertion   Other findings
                                                    overflow  full, ss  full, ss
=====  ===========================================  ========  ========  ==========  ============================
base   outline frozen, flow of the second run       1,677     +1.474    3.335       as the second run
t1     clk_hs/clk_ls port buffers (clkbuf_8),       2,585     +0.973    3.464       ECO's limit count read 0
       scan port buffers, scan_en/scan_mode trees
       built at the chain stitch, ECO limit round,
       balance target following the unslowed taps,
       delay cells ahead of the mux's scan muxes
t2     padding on the syndrome logic                62        +0.940    3.432       sign-off: 850 slew pins
t3     ECO limit count read from a report file      62        +0.795    3.442       957 limits before, 7 after
t4     trees built after global placement, kept;    86        -0.951    3.690 FAIL  skew 0.684; AHB inputs
       scan flops keep their placement group;                                       with hold cells
       repair cells inside the fence join it
t8     scan port buffers back at their pins         201       +0.537    3.657 FAIL  26 limits left
t9     as t8, far-corner registers left unfenced    651       +0.365    3.558 FAIL  24 limits left
t10    t9 with four channel taps                    1,263     +1.089    3.388       skew 0.600
t11    t9 and t10 in the flow, 1,400 um segments,   503       +0.928    3.382       skew 0.607 FAIL
       scan port buffers found by their signal net                                  0 limits left
t12    tap driver held back up to a 0.45 ns edge    672       +0.800    3.372       skew 0.442, 0 limits left;
                                                                                    the third whole run's layout
t14    clkbuf_8 at hclk, pclk and clk_ref           556       +0.934    3.419       skew 0.458, 0 limits left
t15    ECO's last round counts against 0.36 ns      556       +0.850    3.420       sign-off: 2 pins, an o21ai_0
t16    drivers left over the limit sized up         556       +0.850    3.420       sign-off electrical passes
=====  ===========================================  ========  ========  ==========  ============================

t5, t6 and t7 ran the tree step only, on t4's placement (target of the tap balance, by the
placement's estimate; t4 itself reached 3.607 ns there):

=====================================================  ============
Change                                                 Target (ns)
=====================================================  ============
clock gate copies of at most 20 registers (from 40)    3.768
tree builder clusters of 40 behind each gate           3.801
gate copies also split at 200 um                       3.674
gates fed two stations before the tap by a clkbuf_16   4.093
1,400 um trunk segments, every chain from a hub        3.582
t4's flow without the scan flops' placement groups     3.762 [1]
root inverter pair of the mux removed                  4.090 [2]
=====================================================  ============

[1] Ran from its own placement.

[2] The mux2i_4 then drove the two hub inverters with a 1.09 ns edge, and placement's repair put
a buf_6 on that net; the RTL change was withdrawn.

Findings
--------

Port buffers. clkbuf_8 at clk_hs and clk_ls was chosen on the routed mux of the second run by
STA at ss and ff, with pin slews of 0.05 to 0.15 ns. The largest rise-fall difference at the mux
output was 7 ps at ss and 15 ps at ff, against 18 ps for clkbuf_4, 29 ps for clkbuf_2, 31 ps for
buf_4 and 65 ps for clkbuf_1. It adds about 0.2 ns to every clk_link arrival.

Scan trees. The first trees, built on the stitch stage's placement, were rebuilt by the next
repair, which sees their nets as constant, and t2's sign-off still counted 850 slow pins behind
scan_en. Global placement's own repair also re-buffered scan_en. The trees are now built after
global placement, with both nets kept whole through it, and are kept from repair afterwards.
The ECO's last round frees them while it sees their slews on extracted wires.

ECO limit round. report_check_types prints and returns nothing, so the first count read 0 on
every layout. Read back from its report file, the count gave 900 on the second run's layout
(sign-off: 892) and 2 with the controls held constant, as the flow had seen them.

Scan flops. The scan swap created each twin outside its placement group, so the mux's ten
select-synchronizer flops left the clock mux region. In t2 the clk_hs side's five sat 1.1 mm
away, and sign-off measured 282.8 fF on their scan mux's output and 2.25 ns edges at their
clock pins. The swap now keeps the group.

pix_rst_n. The trial of the delay cells ahead of the mux's scan muxes had failed recovery on
u_pixel_fifo.u_rd_reset by 2.25 ns. Its layout showed about 50 repair buffers on pix_rst_n,
stacked along the far-corner fence's edge near x 2,300 um: repair had put them inside the
exclusive fence, which they did not belong to, and legalizing pushed them out. New cells that
repair puts inside the fence now join it. With the delay cells kept, no later trial failed there.

Insertion. The port buffers take 0.2 ns of the 3.5 ns. The latest sinks are the registers behind
clock gates under the far taps, whose gate and tree take 0.85 to 1.0 ns after the tap. Tap
balancing then slows every other tap to them. Smaller or split gate groups, an earlier feed for
the gates and the mux without its root pair all made it later. A fourth tap in the decoder
channel split the east channel tap (732 sinks, a tree of four levels and 1.07 ns in t9) into
taps whose trees took three levels and 0.88 ns at most, and brought insertion under the limit
(t10).

Global route. Padding the syndrome's XOR network cut overflow from 2,585 to 62 (t1 to t2). Later
trials ranged from 86 to 1,263, with the tightest spots at the scan ports' hub (x 650 to 720 um,
south edge), in the 48 um channel between deskew SRAM 3 and the history SRAM, and at the channel
mouths, where the trunk's double-width wires and the test trees' repeaters meet. Detailed routing
cleared it in every trial.

Skew. With a fourth channel tap, a tap whose gated registers come last kept its free registers
0.5 ns earlier, because the smaller tap driver that holds them back was refused for any
estimated edge over 0.35 ns (t11, skew 0.607 ns). That limit came from the second run's tap net,
whose clkinv_8 read 0.476 ns on the placement's estimate and 0.503 ns at sign-off, so it is now
0.45 ns (t12, skew 0.442 ns).

Far-corner clocks. The third whole run (t12's layout) failed electrical on one net: hclk's
0.5 mm wire to its scan mux, loaded with antenna diodes, read 0.513 ns at sign-off and 0.420 ns
on the flow's own extraction. Clock inputs get no buffer from buffer_ports and repair leaves
clock nets alone; hclk, pclk and clk_ref now get a clkbuf_8 beside their pins (t14). The flow's
extraction reads long nets up to about a fifth faster than sign-off's, so its 0 is no proof.
