Release 1.2 trials
==================

Three layouts of the metal-only change came before the release run, each on release 1.1's layout
rebuilt equal to its digests, in the working build. Each taught one rule of
``eco/metal/plan.py``.

A choice on random patterns alone
---------------------------------

The first plan took a net of the changed point's cone and a decode of the ID address by
simulation of 32,768 random patterns alone: a spare mux2 on the decode ``_028109_`` (an or4bb,
active low) before the local read-data term ``net20766``. The random patterns gave the new
function on every pattern, but the design did not. The revision test on that routed netlist
(zero delay, working copy of commit cb7f008) failed 15 of 21 cases::

    revision: c   HISTORY, then CTRL        row 13 00339e0f, 8 waits, then 00000f02     FAIL
    revision: c   HISTORY, then IRQ_STATUS  row 11 00339e0d, 8 waits, then 00000002     FAIL
    revision: c   HISTORY, then IRQ_ENABLE  row 10 0033bf0c, 8 waits, then 00000037     FAIL

Bit 1 was set on every local read; ID and the history rows read correctly. The equivalence
checker ended INCONCLUSIVE (registers without a partner) instead of proving the netlist. A SAT
miter (Yosys) of the point's cone, with the layout's cone and the mux against the patched
synthesis's cone, found a counterexample in 0.2 s: a value of the cone's registers and ports with
a non-ID address (ahb_haddr[4:2] set) for which the patched cone gives 1 and the new synthesis 0.
Which of its register values the random patterns missed was not analysed.

Fix: each candidate that passes the patterns is proved on its cone by that miter before it is
taken. The first two candidates (``_028109_`` and ``net29166``) fail the proof; the third is
proved. With the proved choice the routed netlist read every register correctly (21 of 21 cases at
zero delay) and the equivalence checker proved it (EQUIVALENT, every compare point).

A weak decode driver
--------------------

The proved choice was the decode ``_036701_``, the output of an or2_0, through a spare mux2. A
whole sign-off of that layout (``signoff run eco/milbank_rx_1.2.toml``, commit cb7f008's flow,
12:31 to 13:55) failed three groups::

    FAIL  electrical   25 of 28 items passed, 511 s
            fail slew/full/ss_100C_1v60: 3 pins over; worst spare_regs_1_mux2_0/S 0.5282 ns (at most 0.5)
    FAIL  gatesim      22 of 24 items passed, 1050 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL milbank_rx-1.2 (not signed off): 28 passed; failed: gatesim, electrical, record

- electrical: the or2_0 drove its old loads, the mux's select and 46 um more wire, and its edge
  at ss reached 0.528 ns against the SDC's 0.5 ns.
- gatesim: not a fault of the layout. During the run, a make call on the same build folder
  applied the release 1.1 patch alone to the patched copy of the sources, so the bench compiled
  for gate simulation expected 0x4D520100 where the netlist read 0x4D520102. The copy was
  restored from a saved one two minutes later. Since then own checks beside a sign-off run only
  through ``scripts/signoff.sh``, which never rebuilds the sources while the sign-off reads them.
- record: runs/signoff.csv had no row for the configuration yet.

The other 28 groups passed, among them frozen (7 of 7, 0 changes, 5 nets routed again), slack (84
of 84), DRC (3 of 3, 3,875 s), LVS and routing.

Fix: the plan ranks the proved candidates by the decode driver's strength after the levels after
the net. The inverter that follows the or2_0, ``_036702_`` (inv_2, active high), is taken, and an
active-high decode with the constant 1 is an OR, which the cluster's a21o makes with the tie's HI
on A2. Changed-net slew at ss is now 0.337 ns, and ``make metal-change`` fails a layout whose
changed nets break the limit. The record row was written by a --record run of the figure checks
(commit 8634dd2).
