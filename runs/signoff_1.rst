First whole sign-off run
========================

``make signoff`` from a clean checkout of commit dc206d1: the layout to GDS and views in
5 minutes, then ``signoff run`` in 52 minutes (DRC alone took 3,131 s), then the project's own
checks. The verdict::

    SIGNOFF FAIL milbank_rx (not signed off): 25 passed; failed: gatesim, clocks,
    electrical, exceptions, record; not applicable: frozen, rebuilt, levels, faults

Passed, among others: bench (12 runs, FIGURE block_cycles 15), coverage (99.2% of lines,
97.4% of branches), mutants (93.3% of all, 80% of control), equiv, rtl (153 of 17,594 points
on random cycles), structure, crossings, slack in all three modes at ss, tt and ff (worst
setup +0.228 ns at ss, worst hold +0.167 ns at ff), sdc, constrained, placement, routing
(0 violations), antenna, grid, power (107.4 mW, SRAMs counted at 3 mW each), ir (2.4 mV,
0.13%, fed at the 30 met5 pin shapes at the strap ends), drc and lvs.

The failures and what followed:

- gatesim: the capture run failed on the final netlist from every start, on its check that
  scan_out stays 0 with scan_mode at 1. In the scan netlist scan_out shows each chain's last
  flop in scan mode; the check was wrong and now holds pix_valid only (commit afac9e7).
- electrical: 656 pins over the SDC's 0.5 ns slew limit at ss, the worst 1.86 ns behind hold
  delay cells that the ECO placed after its slew repair. The ECO repairs slew again after
  hold (commit 405676b).
- exceptions: the scan_out bound matched no path, since scan_out is gated by scan_mode and
  constant in the functional modes; it was removed (commit 405676b).
- clocks: in shift mode ten port registers of the clock mux's select synchronizers (chains
  0 and 1) get scan_clk through their local scan muxes at 1.04 ns, against a mean of 3.90 ns
  over the port registers at ss; the bar is 1.5 ns (3% of 50 ns). Not mended yet.
- record: ``runs/signoff.csv`` did not exist yet; the next run records it.

Own checks: insertion failed (4.050 ns at ss against 3.5 ns, skew 0.448 ns), which the clock
trunk record takes up. Duty at the mux output, the scan shift simulation (12 chains, 1,516
cycles, no mismatch), the four-state run (63,485 samples of 9 control outputs, none unknown),
the rate-switch test (zero delay, ss and ff SDF, no short phase, worst lock 254 clk_ref
cycles) and utilization (49.8%) passed.
