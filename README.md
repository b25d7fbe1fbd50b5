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

Release 1.2 (commit 3881ad6) is the released version of the block. Release 2.0, a new layout of
release 1.2's function with the same outline, pins and pin order that takes back clk_link
insertion margin (ID 0x4D520200), **passed sign-off with the release bars** in run 3 of
`SIGNOFF_FLAGS=--release make signoff` on a clean clone of commit d66d9e1
([runs/release_2.0.rst](runs/release_2.0.rst)), and meets every clock target at both ends of each
corner's range of word clock edges. It is **not yet released**: one own check, the revision
test's rule that no timing check under SDF at ff fire outside a synchronizer's first stage,
fails (24 setup checks at 4.1 to 4.3 ns, inside the power-up reset, while every case passes), and
the bench is release 1.2's and stays unchanged. The checks come from an unknown clk_link edge at
the first clk_ls edge after time zero, which release 1.2's layout takes as well
([runs/power_up.rst](runs/power_up.rst)). See Status.

The table gives run 3 of release 2.0 on commit d66d9e1; runs 1 (commit 4b6de52) and 3 built the
same layout, that of commit 8e7b737 (final DEF and netlist equal by sha256), and their clock,
switch, clock-loss and tie reports are identical. The PHY port slack is `make range-ports` on
that layout. "Slow end" is the slowest word clock edge at the clk_hs or clk_ls pin
for which the hand-off states the block closed: 0.5 ns at ss and 0.15 ns at ff.

| Target | Limit | Release 2.0, run 3 (d66d9e1) | State |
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
| ID | 0x4D520200 | read on the source and the routed netlist (zero delay, SDF at ss and ff); release 1.2's netlist fails the ID case and passes the probes | met |
| Revision test, every own check passing | every case; no timing check outside a synchronizer's first stage | every case passes; 24 setup checks at ff between 4.1 and 4.3 ns, inside the power-up reset, from an unknown clk_link edge at 3.45 ns that release 1.2's layout takes too (runs/power_up.rst) | **missed** (signoff/pending) |
| ID tie cells: moving bit b's contact changes bit b alone | 16 cases | 16 of 16; three bad inputs fail | met |
| Releases 1.0 to 1.2 rebuilt from commit 3881ad6 | final DEF and netlist equal to the releases' | all six equal (sha256) | met |
| Equivalence of the routed netlist with the RTL | every compare point proved | EQUIVALENT, 741 of 741 | met |
| Whole sign-off with the release bars | SIGNOFF PASS | `SIGNOFF PASS milbank_rx-2.0: 31 passed` (run 3); runs 1 and 2 failed in mutants (Status) | met |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% (54 mV) | 16.9 mV (0.94%) | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | 28 of 28 | met |
| DRC, LVS, antennas, routing, structure, crossings, gate-level simulation, coverage | sign-off | pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24) | met |
| Mutants (sign-off) | 26 of 30 and 14 of 20 caught, every run passes with no mutant on | 2 of 2 items (run 3); runs 1 and 2 stopped in the check's RTL reader (Status) | met |
| Spare cells, scan shift, four-state reset, utilization | about 1%; every chain; no unknown; <= 60% | 780 + 65 ties in 65 clusters (1.05%); 12 chains, 0 mismatches; 0 unknown; 50.2% | met |
| Power (workload, tt), cell area | recorded | 107.1 mW (release 1.2: 108.1), 642,130 um2 (648,322) | recorded |

## Status

Release 2.0 took three release runs. Run 1 (commit 4b6de52) passed every sign-off group but
mutants: the sign-off's RTL reader (Yosys with read_slang) had dropped the memory
`u_chien_forney.found_denominator` from its netlist of unchanged sources, so the check's runs with
no mutant on failed the errors test, while the same bench passed on the RTL and both netlists and
the check passed alone on the same sources. In run 2 (commit 582a5d5) the same reader died with a
segfault below its stack pointer; that run was stopped. Commit d66d9e1 gives `make signoff` a
1 GB stack and run 3 passed the mutants check (2 of 2) with every other group; the reader's
instability is recorded in runs/release_2.0.rst and `scripts/ci.sh` grants one more run when the
function checks fail in it alone. In runs 1 and 3 the revision test failed only on its
timing-check rule at ff, which stands in signoff/pending with its figures. `make power-up-trace`
(commit 80b94a6, [runs/power_up.rst](runs/power_up.rst)) found the cause. The bench starts both
word clocks at time zero, and with seed 1 the first clk_ls edge closes the mux's low-rate gate
latch at 3.18 ns at ff, before the resets have reached it, so clk_link takes an unknown edge at
3.45 ns. Release 1.2's layout takes the same edge at 3.52 ns and logged no violation only because
none of its data pins changed inside a setup window of it. An ECO trial that placed the mux's
clear gates beside the mux still left the edge, since the kit's latch model goes unknown when it
closes with its clear unknown, and it was not kept. The fix belongs to the bench, which must stay
release 1.2's for this release.

The entry's trim in the ECO round (commit 8e7b737) met the last clock targets: rise and fall at the
mux output 17 ps apart at full rate at ss (43 ps before), and the shortest full-rate phase 6.305 ns
at ss with a 0.5 ns edge (6.280 ns before), for 15 ps less insertion at full rate and 46 ps more
at the low rate. The margins are small where it spent them: 5 ps on that phase, 23 ps on the
low rate's insertion with a 0.5 ns edge.

## Release 2.0

Release 2.0 is a new layout of release 1.2's function with the same outline, pins and pin order,
which takes back clk_link insertion margin. Its ID reads 0x4D520200, and ID bits 15:0 each come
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
antenna figures, the GDS left out). [runs/clock_trials.rst](runs/clock_trials.rst) gives the
clock trials 0 to 14.

Open items:

- The revision test's rule on timing checks under SDF at ff fails: 24 setup checks between 4.1 and
  4.3 ns of simulated time, at the first word clock edges after time zero and inside the 300 ns
  power-up reset, on registers without a reset and SRAM inputs. Every case of the test passes in
  every run. They come from an unknown clk_link edge at power-up that release 1.2's layout takes
  too, and release 1.2 logged none by the timing of its data pins (runs/power_up.rst). The bench
  is release 1.2's and stays as it is for release 2.0 (signoff/pending, revision_ff_checks). A
  later bench could start the word clocks once the resets have reached the mux, or apply the rule
  only after the power-up reset.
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
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the unit benches, the revision and static-configuration tests on the source, the flow through placement, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the layout stages of release 2.0 into `build/flow`, each from the last saved database |
| `make signoff` | releases 1.0 to 1.2 rebuilt and checked (`make release-1.2`) beside release 2.0's layout, `signoff run signoff/milbank_rx.toml` (`SIGNOFF_FLAGS=--release` adds the release bars) beside the project's own checks, and the hand-off views with their comparison with release 1.2's (`scripts/signoff.sh`) |
| `make range-insertion`, `make range-duty`, `make range-timing`, `make range-ports` | clk_link insertion and skew, the phases and rise and fall at the mux output, setup and hold, and the PHY ports' slack against their budgets, at both ends of each corner's range of word clock edges |
| `make id-ties`, `make id-ties-bad` | the 16-case ID tie test on the routed netlist, and its bad inputs, which must fail |
| `make switch-test`, `make clockloss-test`, `make revision-test`, `make static-config` | the rate-switch, clock-loss and revision tests on the routed netlist (zero delay, SDF at ss and ff), and the static-configuration runs |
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
