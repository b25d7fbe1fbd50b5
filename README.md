# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout of the release 2.0 run (commit 83af706, 2,851 x 1,782 um, release 1.2's
outline): deskew
SRAMs in the lower row above the lane band, the block buffer SRAMs in the upper row, the history
SRAM at the east end of the lower row, the decoder between the rows and in the north band, and the
PHY with the clock mux at the south-west corner.

## Targets and results

Release 1.2 (commit 3881ad6) is the released, signed-off version of the block. Release 2.0, a new
layout of release 1.2's function with the same outline, pins and pin order that takes back
clk_link insertion margin (ID 0x4D520200), is **not signed off and not released**: its whole
sign-off run failed on the pins, and the head's layout, which keeps release 1.2's pins, meets
insertion and skew but misses the full-rate clk_link phase at the slow ss edge and the rise and
fall match, and has not had its whole sign-off (see Status).

The table gives the release 2.0 run, `SIGNOFF_FLAGS=--release make signoff` on a clean clone of
commit 83af706 ([runs/release_2.0.rst](runs/release_2.0.rst)), whose pins were placed anew, and
the head's layout (commit ea3bda4, release 1.2's pins), where measured. "Slow end" is the
slowest word clock edge at the clk_hs or clk_ls pin for which the hand-off states the block
closed: 0.5 ns at ss and 0.15 ns at ff.

| Target | Limit | 83af706 (release run) | ea3bda4 (head) | State |
|---|---|---|---|---|
| Pins, pin order and outline against release 1.2 (sign-off frozen) | unchanged | **288 pins and 252 places in the order changed** | unchanged (frozen 3 of 3 items) | met at the head |
| clk_link insertion at ss with the SDC's modelled driver | <= 3.5 ns | 3.264 ns full, 3.212 ns fallback (release 1.2: 3.488, 3.459) | 3.286 ns full, 3.262 ns fallback | met |
| clk_link insertion at ss with a 0.5 ns edge at the pin | <= 3.5 ns | 3.424 ns full, 3.388 ns fallback (release 1.2: 3.653, 3.599) | 3.459 ns full, 3.426 ns fallback | met |
| clk_link skew at ss and ff | <= 0.6 ns | **0.636 ns** at ss, 0.267 ns at ff | 0.400 ns at ss, 0.183 ns at ff | met at the head |
| Shortest full-rate clk_link phase at the mux output (STA), both ends of each range | >= 6.3 ns | 6.313 / **6.283** ns at ss, 6.345 / 6.320 ns at ff | 6.306 / **6.280** ns at ss, 6.344 / 6.319 ns at ff | missed at ss, 0.5 ns |
| Rise and fall at the mux output, modelled driver | within 30 ps | **36 ps** full at ss, 4 ps at ff; fallback 22 / 3 ps | **43 ps** full at ss, 5 ps at ff; fallback 20 / 3 ps | missed at full rate, ss |
| Setup at ss, hold at ss and ff, all modes (sign-off) | slack >= 0 | met (slack 84 of 84); setup +1.034 ns, hold +0.140 ns in the --record run of the same layout | 84 of 84; setup +0.647 ns, hold +0.159 ns | met |
| Setup and hold at the slow end of each range | slack >= 0 | full +0.860 / +0.243 ns at ss, +4.662 / +0.135 ns at ff; shift hold +0.049 ns at ff | not run | met (83af706) |
| clk_link phases, 8 switches each way under traffic, SDF at ss and ff | none under 6.3 ns | shortest 6.312 ns (SDF at ss) | not run | met (83af706) |
| Frame lock after each switch | <= 400 clk_ref cycles | at most 254 cycles | not run | met (83af706) |
| Loss of the link clock declared, lock after it | <= 36 and <= 400 clk_ref cycles | at most 35 cycles, lock at most 324 (source) | not run | met (83af706) |
| ID | 0x4D520200 | read on the source and the routed netlist (zero delay, SDF at ss and ff); 54 timing-check violations at ff in the power-up reset | not run | met, check rule pending |
| ID tie cells: moving bit b's contact changes bit b alone | 16 cases | 16 of 16; three bad inputs fail | not run | met (83af706) |
| LEF against release 1.2's, antenna figures apart (L3) | equal size, pins, shapes, layers, supply pins, obstructions | not run (the views step came after the sign-off) | equal; antenna figures differ on 376 of 405 pins | met at the head |
| Releases 1.0 to 1.2 rebuilt from commit 3881ad6 | final DEF and netlist equal to the releases' | all six equal (sha256) | - | met |
| Equivalence of the routed netlist with the RTL | every compare point proved | EQUIVALENT, 741 of 741 | not run | met (83af706) |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% (54 mV) | 16.1 mV (0.89%) | not run | met (83af706) |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | 28 of 28 | 28 of 28 | met |
| LVS, antennas, routing, structure, crossings, mutants, gate-level simulation | sign-off | pass | not run | met (83af706) |
| Spare cells, scan shift, four-state reset, utilization | about 1%; every chain; no unknown; <= 60% | 780 + 65 ties in 65 clusters (1.04%); 12 chains, 0 mismatches; 0 unknown; 50.3% | not run | met (83af706) |

## Status

Release 2.0 is not signed off. The whole sign-off run of commit 83af706 passed every group it
reached but frozen, which found 288 pins moved and 252 changes in the pin order against release
1.2's final layout: the pin placer had placed the pins anew inside the same edge regions, so that
layout would not drop into the chip. Commit bf298c3 puts every signal pin on release 1.2's layer
and rectangle in the floorplan (generated from release 1.2's DEF), and commit ea3bda4 stops the
clock balance from slowing a long chain with a weak head, which with the new pins had left one
tap 0.5 ns late. On the head's layout sign-off's frozen (3 of 3), electrical (28 of 28) and
slack (84 of 84) groups pass, insertion is 3.286 ns at ss with the modelled driver and 3.459 ns
with a 0.5 ns edge, and skew 0.400 ns; the full-rate clk_link phase at ss with a 0.5 ns edge
(6.280 ns) and the full-rate rise and fall match at ss (43 ps) miss. The whole sign-off of the
head's layout and its own checks beyond the clock reports have not run. signoff/pending lists
the misses with their figures; runs/clock_trials.rst gives the thirteen clock trials and the
next steps.

## Release 2.0 (in progress)

The head holds release 2.0's sources and flow: release 1.2's function with ID 0x4D520200, whose
bits 15:0 each come from a tie cell of their own (u_regs.g_id_tie[N].u_tie, listed in
[doc/spare_cells.rst](doc/spare_cells.rst)) so that a later revision can change any of them by
moving one contact; a clock mux entry of five levels (clkbuf_8 port buffer, and2_4 gate, nor2_8
combine, nand2_4 root), three clkinv_8 hubs, six channel and four north taps, the root's net kept
from repair, long chains slowed by stations alone, and lane-input delay cells sized for a 0.5 ns
edge at ss; spare clusters and decap in the main flow; and release 1.2's pins. The hand-off SDC keeps its modelled driver and states,
for each corner, the range of word clock edges for which setup, hold, insertion and skew are
met: up to 0.5 ns at ss and 0.15 ns at ff. [signoff/milbank_rx.toml](signoff/milbank_rx.toml)
(milbank_rx-2.0) has the locked limits, goals and a [frozen] table against release 1.2's final
layout (pins, pin order, outline). `make finish` builds the layout into `build/flow`, `make views`
writes its hand-off views, and `make signoff` runs the whole sequence
([scripts/signoff.sh](scripts/signoff.sh)): releases 1.0 to 1.2 rebuilt from commit 3881ad6 and
held to their digests, the 2.0 layout, the sign-off command beside the own checks, and the views
with their comparison with release 1.2's (the LEF compared without antenna figures).

Open items:

- The full-rate clk_link phase at ss with a 0.5 ns edge at the pin is 6.280 ns against 6.3 ns,
  and rise and fall at the mux output with the modelled driver are 43 ps apart at full rate at
  ss against 30 ps. The entry's rise and fall move by 26 ps between the two ends of the ss range
  and by 30 to 50 ps from one layout to the next, while its cell sizes step them by 50 to 100 ps;
  a trim of the entry's sizes on the routed database and an entry whose rise and fall move less
  with the pin's edge are the next steps. Then the whole sign-off with --record and --release.
- The revision test logged 54 timing-check violations under SDF at ff outside a synchronizer's
  first stage in the 83af706 run, all within the power-up reset, on registers without a reset;
  every case passed.
- The four configuration registers (FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT, CDR_GAIN) stay
  static while the link runs by a written rule only (tests/static_config shows what breaking it
  does).
- The sign-off mutation run leaves four survivors from release 1.1 ([doc/design_review.rst](doc/design_review.rst)).
- Equivalence rests on one named assumption: the equivalence checker takes the clock trunk's
  copies of a clock gate to power up like the original (`cloned_gates: allow`).
- Decap capacitance is an estimate from the decap transistors' gate area, and the SRAMs have a
  typical view only: their paths are timed with a 10% derate and their power and IR drop are
  estimates.
- The sign-off run's RTL reader stopped once in CI with a heap error on RTL it had read cleanly
  before; `scripts/ci.sh` runs the function checks once more on exactly that message.
- The documents (specification, interface, integration notes) describe release 2.0 with the
  figures of the 83af706 layout, not yet those of the head's; doc/integration_tables.rst still
  holds release 1.2's tables.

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
| `make range-insertion`, `make range-duty`, `make range-timing` | clk_link insertion and skew, the phases and rise and fall at the mux output, and setup and hold, at both ends of each corner's range of word clock edges |
| `make id-ties`, `make id-ties-bad` | the 16-case ID tie test on the routed netlist, and its bad inputs, which must fail |
| `make switch-test`, `make clockloss-test`, `make revision-test`, `make static-config` | the rate-switch, clock-loss and revision tests on the routed netlist (zero delay, SDF at ss and ff), and the static-configuration runs |
| `make scan-sim`, `make xsim`, `make spares`, `make utilization`, `make unit` | scan shift, four-state reset, spare cells, utilization, and every unit bench |
| `make equivalence`, `make equivalence EQ_STAGE=final` | equivalence of the placed or the routed netlist with the RTL |
| `make views`, `make views-before`, `make views-compare` | release 2.0's hand-off views into `build/handoff` (GDS, netlists, LEF, SPEF for each extraction corner, SDC for each mode and corner, Liberty for each rate mode at ss and ff, the switch report, and their read-back against the sign-off run's slacks), release 1.2's into `build/handoff_1.2`, and what changed in each view |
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
