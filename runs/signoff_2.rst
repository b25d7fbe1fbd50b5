Second whole sign-off run
=========================

``make signoff`` with ``SIGNOFF_FLAGS=--record`` from a clean checkout of commit afac9e7: the
designed clock trunk, the second slew repair in the ECO stage and the corrected capture run.
Layout to GDS and views in 6 minutes, the sign-off run in 50 (DRC 2,953 s)::

    SIGNOFF FAIL milbank_rx (not signed off): 27 passed; failed: clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          first run (dc206d1)    second run (afac9e7)
==============================  =====================  =====================
setup WNS, full / fallback, ss  +0.228 / +0.228 ns     +1.576 / +1.403 ns
hold WNS, worst (ff)            +0.167 ns              +0.171 ns
clk_link insertion, skew (ss)   4.050, 0.448 ns        3.335, 0.488 ns
gatesim                         capture run failed     24 of 24
exceptions                      one matched no path    3 of 3
slew over 0.5 ns at ss          656 pins               892 pins
shift port skew at ss           2.87 ns                1.98 ns (limit 1.5)
power, IR drop                  107.4 mW, 2.4 mV       107.4 mW, 2.4 mV
global-route overflow           1,924                  1,677
DRC (deck), router, LVS         0, 0, pass             0, 0, pass
==============================  =====================  =====================

Coverage stood at 99.2% of lines and 97.4% of branches, mutants at 93.3% of all and 85% of
control. The run wrote ``runs/signoff.csv``, so the record check compares from the next run.

What still fails, with its cause (each stands in ``signoff/pending``):

- electrical, slew: 892 pins over the SDC's 0.5 ns at ss, worst 1.17 ns at clock-gate test
  enables. scan_en gets no buffer tree, because the flow's full-mode constraints hold it by
  case analysis while repair runs; the rest are long nets behind repair and hold buffers (SRAM
  address pins, decoder registers) that the ECO's last repair leaves slow. The second slew
  repair moved the count from 656 to 892, because the new trunk and its gate copies changed
  the placement; it did not mend the cause.
- electrical, port buffers: clk_hs and clk_ls enter the matched mux gates directly,
  scan_in[0] and scan_in[1] the first flops of chains 0 and 1, and several scan_out pins leave
  from their gates.
- clocks, port skew in shift mode: the clock mux's ten select-synchronizer flops get scan_clk
  through their local scan muxes at 1.22 ns, against a mean of 3.20 ns over the port
  registers at ss.

The project's own checks on this layout: insertion and skew pass (3.335 and 0.488 ns at ss,
1.373 and 0.256 ns at ff, both rate modes), the duty at the mux output passes (shortest high
phase 6.332 ns at ss, rise and fall at most 25 ps apart), the scan shift simulation and the
four-state run pass, and the rate-switch test passes with zero delay and with SDF at ss and
ff (shortest phase 6.312 ns, worst lock 254 clk_ref cycles, ``switch_test_afac9e7.rst``).
The verdict lines of the run are in ``signoff_2_report.txt``.

IR drop, fed at the strap ends
------------------------------

The ir check of this run fed each rail over its 30 met5 pin shapes, and the grid's pins cover
the whole length of each met5 strap, so the supply entered everywhere along the straps and
read only 2.4 mV. The plan feeds the grid only at the west and east end of each strap, where
the chip's ring joins it. With those 20 points a rail given as ``[power] sources`` (commit
34de7de), ``signoff run --only power,ir`` on the same layout gave::

    PASS  ir           2 of 2 items passed, 587 s
            note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources

    ir_drop_mv 17.64, ir_drop_pct 0.98, power_mw 107.37

against the limit of 54 mV (3%). The pin shapes along the straps remain to be cut back to
their ends in the grid script.

