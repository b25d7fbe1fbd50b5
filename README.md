# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout of release 2.0 (commit 8e7b737's flow, built again by the release runs,
2,851 x 1,782 um, release 1.2's outline and pins): deskew SRAMs in the lower row above the lane
band, the block buffer SRAMs in the upper row, the history SRAM at the east end of the lower row,
the decoder between the rows and in the north band, and the PHY with the clock mux at the
south-west corner.

## Targets and results

Release 2.0 (commit 6602f2e, ID 0x4D520200) is the released version of the block, in place of
release 1.2 (commit 3881ad6). It is a new layout of release 1.2's function with the same outline,
pins and pin order that takes back clk_link insertion margin, and it **passed sign-off with the
release bars and every own check** in release run 7 (`SIGNOFF_FLAGS=--release make signoff` on
a clean clone of commit 6602f2e, [runs/release_2.0.rst](runs/release_2.0.rst)), with
signoff/pending empty. The chip must keep two rules that the block cannot check itself: at
power-up the PHY holds the word clocks low for 20 ns after the resets are asserted, and
rst_link_n is held low for at least 2 ns ([doc/integration.rst](doc/integration.rst), Power-up
and Link reset). rst_link_n may be released at any time relative to the word clocks, which the
reset-release check proves on the routed netlist ([runs/reset_release.rst](runs/reset_release.rst)).

The table gives run 7 of release 2.0 on commit 6602f2e. Runs 3 to 7 built the same layout, that of
commit 8e7b737 (final DEF and netlist equal by sha256). Later commits add the reset-release check
on the placed layout to CI (commit 1ff4a15, which lets the check take the placed database) and
change documents and run records only. The PHY port slack is `make range-ports`
on that layout. "Slow end" is the slowest word clock edge at the clk_hs or clk_ls pin for which
the hand-off states the block closed: 0.5 ns at ss and 0.15 ns at ff.

| Target | Limit | Release 2.0, run 7 (6602f2e) | State |
|---|---|---|---|
| Pins, pin order and outline against release 1.2 (sign-off frozen) | unchanged | 3 of 3 items; LEF equal in size, pins, shapes, layers, supply pins, obstructions; antenna figures differ on 376 of 405 pins | met |
| clk_link insertion at ss with the SDC's modelled driver | <= 3.5 ns, recorded | 3.271 ns full, 3.313 ns fallback (release 1.2: 3.488, 3.459) | recorded |
| clk_link insertion at ss with a 0.5 ns edge at the pin | <= 3.5 ns | 3.443 ns full, 3.477 ns fallback (release 1.2: 3.653, 3.599) | met |
| clk_link skew at both ends of each corner's range | <= 0.6 ns | 0.400 ns at ss, 0.183 ns at ff | met |
| Shortest clk_link phase at the mux output (STA), both ends of each range | >= 6.3 ns | full 6.332 / 6.305 ns at ss, 6.346 / 6.328 ns at ff; fallback at least 9.844 ns | met |
| Rise and fall at the mux output, modelled driver | within 30 ps | full 17 ps at ss, 3 ps at ff; fallback 19 / 7 ps | met |
| Setup at ss, hold at ss and ff, all modes (sign-off, modelled driver) | slack >= 0 | 84 of 84; setup +0.647 ns, hold +0.160 ns | met |
| Setup and hold at the slow end of each range (own STA) | slack >= 0 | full +0.471 / +0.594 ns at ss, +4.150 / +0.177 ns at ff; every mode met | met |
| PHY port slack at both ends of each range | >= 0 | lane-input hold +0.561 ns at ss (0.5 ns), codes setup +0.696 ns at ss (0.5 ns) | met |
| clk_link phases, 8 switches each way under traffic, SDF at ss and ff | none under 6.3 ns | shortest 6.335 ns (SDF at ss) | met |
| Frame lock after each switch | <= 400 clk_ref cycles | at most 254 cycles | met |
| Loss of the link clock declared, lock after it | <= 36 and <= 400 clk_ref cycles | at most 36 cycles, lock at most 324 | met |
| Word clocks held low at power-up (benches, integration notes) | latest reset arrival at the mux latches at ss + at least 5 ns | 20 ns; arrival 12.002 ns (rst_ref_n to the clk_ls latch's clear), margin 7.998 ns | met |
| ID | 0x4D520200 | read on the source and the routed netlist (zero delay, SDF at ss and ff); release 1.2's netlist fails the ID reads and passes the probes | met |
| Revision test, every own check passing | every case; every timing check under SDF allowed by the timing-check rule, five seeds, on 2.0's and 1.2's layouts | every case passes, every check allowed in 15 of 15 runs on each layout; the ff seed-4 run's 3 removal checks are class (b), data 0 at the edge; the old power-up, a raised hold and that run judged without the mux's sides fail the rule | met |
| Reset releases (`make reset-release`) | every unsynchronized release in class (a), (b) or (c); skew under half a period | 30 registers in 13 groups on 2.0 and on 1.2, 13 (a), 15 (b), 2 (c); skew at most 1.039 ns at ss (bound 6.667); the bad netlist fails | met |
| Link reset assertion, 20 ps steps, ss and ff, full rate and fallback | lock again after every step, <= 400 clk_ref cycles | every step, lock at most 229 cycles; shortest clk_link high pulse 0.398 ns at ss and 0.118 ns at ff (a listed property) | met |
| rst_link_n minimum assertion width (STA) | stated | 2 ns (1.363 ns at ss, 0.520 ns at ff) | recorded |
| ID tie cells: moving bit b's contact changes bit b alone | 16 cases | 16 of 16; three bad inputs fail | met |
| Releases 1.0 to 1.2 rebuilt from commit 3881ad6 | final DEF and netlist equal to the releases' | all six equal (sha256) | met |
| Equivalence of the routed netlist with the RTL | every compare point proved | EQUIVALENT, 741 of 741 | met |
| Whole sign-off with the release bars | SIGNOFF PASS | `SIGNOFF PASS milbank_rx-2.0: 31 passed` (runs 3, 5 and 7); runs 1 and 2 failed in mutants, run 4 in record, run 6 was stopped (Status) | met |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% (54 mV) | 16.9 mV (0.94%) | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | 28 of 28 | met |
| DRC, LVS, antennas, routing, structure, crossings, gate-level simulation, coverage | sign-off | pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24) | met |
| Mutants (sign-off) | 26 of 30 and 14 of 20 caught, every run passes with no mutant on | 2 of 2 items (runs 3 to 5 and 7); runs 1 and 2 stopped in the check's RTL reader (Status) | met |
| Spare cells, scan shift, four-state reset, utilization | about 1%; every chain; no unknown; <= 60% | 780 + 65 ties in 65 clusters (1.05%); 12 chains, 0 mismatches; 0 unknown; 50.2% | met |
| Power (workload, tt), cell area | recorded | 107.1 mW (release 1.2: 108.1), 642,130 um2 (648,322) | recorded |

## Status

Release 2.0 has had seven release runs. Run 1 (commit 4b6de52) passed every sign-off group but
mutants: the sign-off's RTL reader (Yosys with read_slang) had dropped the memory
`u_chien_forney.found_denominator` from its netlist of unchanged sources. In run 2 (commit
582a5d5) the same reader died with a segfault below its stack pointer, and that run was stopped.
Commit d66d9e1 gives `make signoff` a 1 GB stack, and runs 3, 5 and 7 passed the mutants check;
`scripts/ci.sh` grants one more run when the function checks fail in the reader alone.

Runs 1 and 3 failed the revision test's rule on timing checks at ff, which the benches' power-up
caused: they started both word clocks with the resets, before the reset had reached the clock
mux's gate latches. Since commit 181c0d8 every bench holds the word clocks low for 20 ns after the
resets ([runs/power_up.rst](runs/power_up.rst)). Run 4 failed sign-off's record check on the
clock-loss figure that this moved (recorded again in commit 9ea14fb), and runs 4 and 5 still
failed the rule in one of fifteen runs, at ff with seed 4, where rst_link_n's release reached the
mux's clk_ls side inside the removal window of three flops. Those flops had their reset value at
D, but the rule counted every check outside a register named stage[0].

Release 2.0 keeps its RTL, constraints and layout, and proves the mux's unsynchronized releases
instead ([runs/reset_release.rst](runs/reset_release.rst)). `make reset-release` lists every
register whose asynchronous clear or set is released by a port or by a register of another
clock, traced with the scan controls at 0, and puts each in a class: (a) a synchronizer first
stage, (b) data held at the reset value while its group is held, or (c) proven in the
specification (the two gate latches). Every SDF run now judges its timing checks by one rule
built on those classes, with the data value at each release read from a monitor compiled with
the bench. Under it the three checks are class (b), all fifteen runs pass on both layouts, and
the rate-switch and clock-loss tests pass as well. A link reset in traffic can still cut one
clk_link pulse short, as in releases 1.0 to 1.2: the specification and the integration notes
state it, `make link-reset-test` shows the link locking again after every step of the assertion
across that window, and rst_link_n needs 2 ns of assertion. Run 6 (commit b2c65aa) stopped at
the rate-switch test, which the Makefile had not yet made wait for the monitor; run 7 passed
everything.

The entry's trim in the ECO round (commit 8e7b737) met the last clock targets: rise and fall at the
mux output 17 ps apart at full rate at ss (43 ps before), and the shortest full-rate phase 6.305 ns
at ss with a 0.5 ns edge (6.280 ns before), for 15 ps less insertion at full rate and 46 ps more
at the low rate. The margins are small where it spent them: 5 ps on that phase, 23 ps on the
low rate's insertion with a 0.5 ns edge.

## Release 2.0

Release 2.0 is commit 6602f2e, signed off in release run 7 with `SIGNOFF PASS milbank_rx-2.0: 31
passed` and every own check ([runs/release_2.0.rst](runs/release_2.0.rst)); a checkout of it
rebuilds and signs it off with `SIGNOFF_FLAGS=--release make signoff`. It is a new layout of
release 1.2's function with the same outline, pins and pin order, which takes back clk_link
insertion margin. At power-up the PHY must hold clk_hs and clk_ls low for 20 ns after the resets
are asserted, and rst_link_n must be asserted for at least 2 ns; it may be released at any time
relative to the word clocks. Its ID reads 0x4D520200, and ID bits 15:0 each come
from a tie cell of their own (u_regs.g_id_tie[N].u_tie, listed in
[doc/spare_cells.rst](doc/spare_cells.rst)), so that a later revision can change any of them by
moving one contact. The clock mux entry has five levels (port buffer, and2_4 gate, nor2_8
combine, nand2_4 root), and the ECO round puts clk_hs's gate on the combine's faster input and
gives clk_ls a clkbuf_2 port buffer so that rise and fall match (flow/trim_entry.tcl); three
clkinv_8 hubs drive six channel and four north taps, the root's net is kept from repair, long
chains are slowed by stations alone, and the lane-input delay cells are sized for a 0.5 ns edge
at ss. Spare clusters and decap are in the main flow, and every pin sits on release 1.2's layer
and rectangle. The hand-off SDC keeps its modelled driver and states, for each corner, the range
of word clock edges for which the block is closed: up to 0.5 ns at ss and 0.15 ns at ff.
[signoff/milbank_rx.toml](signoff/milbank_rx.toml) (milbank_rx-2.0) has the locked limits, goals
and a [frozen] table against release 1.2's final layout (pins, pin order, outline). `make finish`
builds the layout into `build/flow`, `make views` writes its hand-off views, and `make signoff`
runs the whole sequence ([scripts/signoff.sh](scripts/signoff.sh)): releases 1.0 to 1.2 rebuilt
from commit 3881ad6 and held to their digests, the 2.0 layout, the sign-off command beside the
own checks, and the views with their comparison with release 1.2's (the LEF compared without
antenna figures, the GDS left out), and the power-up checks of tests/power_up: the reset's
arrival at the mux latches against the benches' word clock start (`make power-up-reset`), the
revision test at five seeds on 2.0's and 1.2's layouts (`make power-up-revision`,
`make power-up-previous`), its two bad inputs (`make power-up-bad`) and the power-up trace at ss
and ff, with the reset-release check on both layouts and its bad input, the link reset case and
rst_link_n's assertion width, and the timing-check rule in every SDF run.
[runs/clock_trials.rst](runs/clock_trials.rst) gives the clock trials 0 to 14. The
benches and own tests differ from release 1.2's patched sources only where the ID does and in
the power-up ([runs/bench_diff_1.2.txt](runs/bench_diff_1.2.txt), `make bench-diff`).

Open items:

- A link reset in traffic can cut one clk_link pulse short, and an SRAM row written in that cycle
  is undefined (integration notes, Link reset). The next release that may change the netlist can
  remove this by clearing each side's enable on an edge of its own clock, keeping the latch clear
  for a stopped clock. The link reset case runs one seed without down-spread, the simulator models
  no metastability and drops pulses shorter than a gate's delay, and a side clear that meets a
  restarting clock is not simulated (runs/reset_release.rst).
- The PHY must hold its word clocks low for 20 ns after the resets are asserted at power-up, and
  rst_link_n must be asserted for at least 2 ns (integration notes); the block checks neither.
- The reset-release check uses the full-rate constraints only, and the timing-check rule finds a
  check's pin by its limit in the SDF, taking the scan enable pins as silent because every bench
  holds scan_en at 0.
- The clock-loss declaration takes up to 36 clk_ref cycles with the benches' power-up, the limit
  itself (35 before); the count depends on the phase of the stopped clock against clk_ref.
- The sign-off's RTL reader gave a netlist without one memory in one run and crashed in another,
  on unchanged sources (runs/release_2.0.rst); a sign-off run can therefore fail its mutants
  check for a reason outside the design.
- The full-rate phase at ss with a 0.5 ns edge keeps 5 ps over the 6.3 ns limit and the low
  rate's insertion with a 0.5 ns edge 23 ps under 3.5 ns; the taps are balanced on estimated
  wires, and a balance on the routed chains, or the nand2-gate entry of runs/clock_trials.rst,
  would give more.
- The four configuration registers (FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT, CDR_GAIN) stay
  static while the link runs by a written rule only (tests/static_config shows what breaking it
  does).
- The sign-off mutation run leaves four survivors from release 1.1 ([doc/design_review.rst](doc/design_review.rst)).
- Equivalence rests on one named assumption: the equivalence checker takes the clock trunk's
  copies of a clock gate to power up like the original (`cloned_gates: allow`).
- Decap capacitance is an estimate from the decap transistors' gate area, and the SRAMs have a
  typical view only: their paths are timed with a 10% derate and their power and IR drop are
  estimates.
- The lane-input delay cells (128) leave 0.56 ns of hold at ss with a 0.5 ns edge, more than
  needed; no layout with fewer was built, so no area or power is claimed back.

## Release 1.2

Release 1.2 is commit 3881ad6: ID 0x4D520102, a metal-only change on release 1.1's layout that
gives the ID register the release, signed off by `SIGNOFF_FLAGS=--release make signoff` on a
clean clone of that commit (`SIGNOFF PASS milbank_rx-1.2: 31 passed`,
[runs/release_1.2.rst](runs/release_1.2.rst)). `make release-1.2` rebuilds it, with releases 1.0
and 1.1, from a checkout of that commit in `build/release_1.2/src` and holds its final DEF and
netlist to [releases/release_1.2.sha256](releases/release_1.2.sha256); `make views-before`
writes its hand-off views there. A checkout of 3881ad6 also rebuilds and signs it off alone with
`make signoff`.

## Release 1.1

Release 1.1 is commit 793b3ff: the fallback from a lost word clock, as an ECO on release 1.0's
layout, signed off with `SIGNOFF PASS milbank_rx-eco: 32 passed`
([runs/release_1.1.rst](runs/release_1.1.rst)). `make release-1.2` rebuilds it in
`build/release_1.2/src/build/eco` and holds it to the digests of commit 3881ad6; a checkout of
793b3ff rebuilds and signs it off alone with `make signoff`.

## Release 1.0

Release 1.0 is commit 4f5df10, signed off with `SIGNOFF PASS milbank_rx: 30 passed`
([runs/release_1.0.rst](runs/release_1.0.rst)). `make release-1.2` rebuilds it in
`build/release_1.2/src/build/flow` and holds it to its digests; a checkout of 4f5df10 rebuilds
and signs it off alone with `make signoff`.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the unit benches, the revision and static-configuration tests on the source, the flow through placement, the reset-release check on the placed layout with its bad input, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the layout stages of release 2.0 into `build/flow`, each from the last saved database |
| `make signoff` | releases 1.0 to 1.2 rebuilt and checked (`make release-1.2`) beside release 2.0's layout, `signoff run signoff/milbank_rx.toml` (`SIGNOFF_FLAGS=--release` adds the release bars) beside the project's own checks, and the hand-off views with their comparison with release 1.2's (`scripts/signoff.sh`) |
| `make range-insertion`, `make range-duty`, `make range-timing`, `make range-ports` | clk_link insertion and skew, the phases and rise and fall at the mux output, setup and hold, and the PHY ports' slack against their budgets, at both ends of each corner's range of word clock edges |
| `make id-ties`, `make id-ties-bad` | the 16-case ID tie test on the routed netlist, and its bad inputs, which must fail |
| `make power-up-reset`, `make power-up-revision`, `make power-up-previous`, `make power-up-bad`, `make power-up-trace` | the reset's arrival at the mux latches against the benches' word clock start, the revision test at five seeds on release 2.0's and 1.2's layouts, the inputs that must fail its rule, and a trace of the mux at power-up (`POWER_UP_CORNER=ss` or `ff`) |
| `make reset-release`, `make reset-release-previous`, `make reset-release-bad` | the reset-release check on release 2.0's and 1.2's routed netlists (every unsynchronized reset release by group, class and skew), and its bad input, which must fail |
| `make link-reset-test`, `make reset-width` | rst_link_n's assertion stepped across the gate latch's closing edge (SDF at ss and ff, full rate and fallback), and its minimum assertion width from STA |
| `make switch-test`, `make clockloss-test`, `make revision-test`, `make static-config` | the rate-switch, clock-loss and revision tests on the routed netlist (zero delay, SDF at ss and ff, every check judged by the timing-check rule), and the static-configuration runs |
| `make scan-sim`, `make xsim`, `make spares`, `make utilization`, `make unit` | scan shift, four-state reset, spare cells, utilization, and every unit bench |
| `make equivalence`, `make equivalence EQ_STAGE=final` | equivalence of the placed or the routed netlist with the RTL |
| `make views`, `make views-before`, `make views-compare` | release 2.0's hand-off views into `build/handoff` (GDS, netlists, LEF, SPEF for each extraction corner, SDC for each mode and corner, Liberty for each rate mode at ss and ff, the switch report, and their read-back against the sign-off run's slacks), release 1.2's into `build/handoff_1.2`, and what changed in each view but the GDS |
| `make release-1.2` | releases 1.0, 1.1 and 1.2 rebuilt from commit 3881ad6 and held to their digests |
| `make integration-tables`, `make spare-list` | rewrite `doc/integration_tables.rst` from the views and the sign-off run, and `doc/spare_cells.rst` from the layout |
| `python3 model/gen_cases.py` | rewrites the generated test inputs in `tests/cases/` from the reference model |

The project needs the `signoff` command (sign-off checks, version 1.6d), the kits sky130A
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`, OpenROAD with OpenSTA (`sta`), Yosys, Verilator, KLayout
with its Python module, and Python 3 with NumPy for the model. The synthesis, layout, simulation
and equivalence programs and their versions are listed in [tools/README.rst](tools/README.rst).
`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with formats, timing,
  floorplan, clocking and power budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and covering tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/runs.rst): the table of runs and a record of each run that decided something
