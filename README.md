# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout of release 1.2 (2,851 x 1,782 um): deskew SRAMs in the lower row above the lane
band, the block buffer SRAMs in the upper row, the history SRAM at the east end of the lower row,
the decoder between the rows and in the north band, and the PHY with the clock mux at the
south-west corner.

## Targets and results

Release 1.2 gives the ID register the release (0x4D520102), as a change in metal alone on release
1.1's layout. Figures from the release 1.2 run, `SIGNOFF_FLAGS=--release make signoff` on a clean
clone of commit 3881ad6, which gave `SIGNOFF PASS milbank_rx-1.2` with every own check passing
([runs/release_1.2.rst](runs/release_1.2.rst)), unless another run is named.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at ss, 5% OCV, full rate | slack >= 0 with 0.38 ns uncertainty | +0.956 ns (release 1.1: +0.956) | sign-off slack | met |
| Setup at ss, 5% OCV, fallback | slack >= 0 with 0.60 ns uncertainty | +1.066 ns (release 1.1: +1.066) | sign-off slack | met |
| Hold at ss and ff, all three modes | slack >= 0 with 0.05 ns uncertainty | +0.174 ns (ff); at ss +0.555 ns (a removal check) and +0.659 ns on data paths | sign-off slack | met |
| clk_link insertion, pin to sinks, mux and port buffer included | <= 3.5 ns in each rate mode | 3.488 ns full (12 ps margin), 3.459 ns fallback (41 ps) at ss, with the SDC's buf_4 at the clock pins | `make metal-insertion` | met |
| clk_link insertion with a slower edge at the pin | figure for integration | 3.5 ns reached at about 0.16 ns (clk_hs) and 0.28 ns (clk_ls); 3.653 / 3.599 ns at the SDC's 0.5 ns | `make metal-insertion-slew` | shown |
| clk_link skew over registers and SRAM clock pins | <= 0.6 ns | 0.440 ns (ss), 0.213 ns (ff) | `make metal-insertion` | met |
| Rise and fall at the mux output (STA) | within 30 ps | 28 ps at worst | `make metal-duty` | met |
| ID | 0x4D520102 | 0x4D520102 on the source and the routed netlist (zero delay, SDF at ss and ff) | `make metal-revision`, bench | met |
| Release probe and history reads with a local read next (V1, V3) | read-back of IRQ_ENABLE bit 6; both words right | 21 of 21 cases on source and netlists; on release 1.1 the ID case fails (4d520100) and the probe passes | `make metal-revision` | met |
| Cells added, removed, moved, resized (frozen against release 1.1) | 0 each | 0, 0, 0, 0 | sign-off frozen, goals | met |
| Nets routed again | <= 20 | 5 (+155.6 um of wire) | sign-off goals, `eco/metal/compare.py` | met |
| Base layers, clock tree, pins, pin order, outline, via4 and met5 (frozen) | unchanged | unchanged | sign-off frozen | met |
| Releases 1.0 and 1.1 rebuilt | final.def and final.v equal to the releases' | equal (sha256) | `scripts/signoff.sh`, steps release_1.0 and release_1.1 | met |
| Changed point, setup at ss and hold at ff | slack >= 0 | +3.784 ns full, +3.564 ns fallback (1.1: +4.190, +3.970); hold +0.329 ns, through the new term +0.941 ns (1.1: +0.811) | `make metal-change` | met |
| Equivalence of the routed netlist with the patched RTL | every compare point proved | EQUIVALENT | `make metal-equivalence` | met |
| Loss of the link clock declared | within 36 clk_ref cycles of its last edge | at most 36 cycles (clock-loss test), 35 in the bench | `make metal-clockloss`, bench figure | met |
| Frame lock after a loss-started switch | <= 400 clk_ref cycles | at most 324 cycles (source, 4 seeds), 257 (routed netlist, zero delay and SDF at ss and ff) | `make metal-clockloss` | met |
| clk_link phases, 8 switches each way under traffic | none under 6.3 ns | shortest 6.333 ns (SDF at ss) | `make metal-switch` | met |
| Frame lock after each of 16 switches | <= 400 clk_ref cycles | at most 254 cycles | `make metal-switch` | met |
| Static IR drop per rail, SRAMs at 3 mW, fed at the met5 strap ends | <= 3% (54 mV) | 17.0 mV (0.95%) at 108.1 mW | sign-off ir | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | all 28 items pass; changed nets at most 0.337 ns | sign-off electrical | met |
| Spare cells | about 1% of the logic cells, tied, off every chain and tree | 744 cells in 62 clusters, 0.99%; 1 in use | `make metal-spares` | met |
| Scan shift | every chain | 12 chains, 5,659 flops, 0 mismatches | `make metal-scan` | met |
| Throughput | one block per 15 cycles | FIGURE block_cycles 15 | bench, workload run | met |
| DRC, LVS, antennas, routing | no violation | 0, pass (11 of 11), 0, 0 | sign-off drc, lvs, antenna, routing | met |
| Hand-off views read back | worst slacks equal to sign-off's | 18 of 18 figures within 0.4 ps | `make views-metal` | met |
| LEF | as release 1.1's | identical; GDS XOR differs only on mcon, met1, via, met2, via2 and met3 | `make views-compare` | met |

## Status

The design is **signed off and released as 1.2** (commit 3881ad6), with the steps below
([runs/release_1.2.rst](runs/release_1.2.rst)).

- `SIGNOFF_FLAGS=--release make signoff` on a clean clone of commit 3881ad6, build folder empty,
  passed every step in one go: release 1.0 and release 1.1 rebuilt equal to their digests, the 1.2
  ECO built on them, `SIGNOFF PASS milbank_rx-1.2` under the release bars with the [frozen] table
  against release 1.1's layout, the own checks of the 1.2 layout, and the views with their
  read-back and their comparison with release 1.1's.
- The sign-off inside that run was `signoff run eco/milbank_rx_1.2.toml --release`
  ([runs/release_1.2_signoff.txt](runs/release_1.2_signoff.txt)): `SIGNOFF PASS milbank_rx-1.2:
  31 passed`, report.json with verdict PASS and release true. The configuration lists no pending
  item, and [signoff/pending](signoff/pending) is empty.
- A trial of an earlier choice of decode failed sign-off's slew check and a plan made on random
  patterns alone failed the revision test; [runs/metal_trials.rst](runs/metal_trials.rst) records
  both and the rules that followed.

Later commits change documents and run records only.

## Release 1.2

Release 1.2 is commit 3881ad6. ID reads 0x4D520102: [31:16] 0x4D52, [15:8] the major release,
[7:0] the minor release. The RTL change is ID_VALUE alone, in
[eco/release_1.2.patch](eco/release_1.2.patch), which make applies after release 1.1's patch to a
copy in `build/metal/src`, with the bench's expected ID and the revision and static-configuration
tests. The layout change is metal only: the scripts in [eco/metal/](eco/metal/) start from release
1.1's routed database, which make rebuilds and holds to [eco/release_1.1.sha256](eco/release_1.1.sha256),
find the one changed compare point, prove a change built from spares on its cone, and join the
ID decode to bit 1 of the local read data through the register bank's spare a21o, with its
constant from the cluster's tie cell. Only the five nets whose pins changed are routed again, on
met1 to met3, with every other net held. [eco/milbank_rx_1.2.toml](eco/milbank_rx_1.2.toml) is its
sign-off configuration: the locked limits, a [frozen] table against release 1.1's final layout
(base layers, clock tree, pins, pin order, outline; via4 and met5 unchanged; no exceptions) and
its own goals. `make metal-layout` builds it into `build/metal`, `make views-metal` writes its
hand-off views, and `make signoff` runs the whole sequence. The specification, the interface
document and the integration notes describe release 1.2, with the table of releases, the erratum
that release 1.1 reads 0x4D520100 and the probe that tells it from release 1.0.

Open items, none of which breaks a limit of the specification:

- The four configuration registers (FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT, CDR_GAIN) stay
  static while the link runs by a written rule only. Breaking it can send a false exceed event
  (a retrain or a fallback) or expire LOCK_TIMEOUT up to 65,536 clk_ref cycles late, and
  ahb_hresetn alone returns all four to their reset values at once while the link runs
  (tests/static_config shows each; doc/interface.rst and doc/integration.rst state them).
- clk_link insertion at ss has 12 ps in hand at full rate (3.488 ns) and 41 ps at fallback
  (3.459 ns), with the SDC's buf_4 driving the clock pins (0.061 ns and 0.078 ns edges). The
  hand-off SDC allows 0.5 ns there, which gives 3.653 ns; the limit holds up to about 0.16 ns at
  clk_hs and 0.28 ns at clk_ls (doc/integration.rst).
- Rise and fall at the mux output are 28 ps apart against 30 ps.
- The revision bit takes its constant from a tie cell that still ties the rest of its cluster; a
  release that may change base layers should give each revision bit a tie cell of its own.
- The metal ECO's route stops on any routing or antenna violation of the changed nets; it has no
  automatic layer change for an antenna fault (the release route had none). The ID and probe
  cases ran on release 1.1's netlist at zero delay in the release run (with SDF before it), and the
  static-configuration runs use the source alone.
- The sign-off mutation run leaves four survivors: the clk_link divider's increment (caught by
  the clock-loss test) and release 1.0's three; see [doc/design_review.rst](doc/design_review.rst).
  It draws its mutants at random and drew none of ID_VALUE; `make metal-id-mutants` catches all 32
  single-bit mutants of the constant.
- Equivalence rests on one named assumption: the equivalence checker takes the clock trunk's
  copies of a clock gate to power up like the original (`cloned_gates: allow`). Sign-off's own RTL
  check rests 148 of 17,672 compare points (Chien and Forney) on 20,000 random cycles.
- Five nets of release 1.0 that release 1.1's cells load keep edges between 0.36 and 0.46 ns in
  the flow's own extraction, within sign-off's 0.5 ns limit.
- The hand-off LEF has supply pins only at the met5 strap ends; the layout's DEF and GDS still
  carry pin shapes over the straps' whole length as well.
- Decap capacitance (7.9 nF) is an estimate from the decap transistors' gate area.
- The clock mux bench, the clock-loss and revision tests run at zero delay or with SDF; pulse
  widths are not checked at transistor level.
- The sign-off run's RTL reader stopped once in CI with a heap error on RTL it had read cleanly
  before; `scripts/ci.sh` runs the function checks once more on exactly that message.
- The SRAMs have a typical view only: their paths are timed with a 10% derate and their power
  and IR drop are estimates.

## Release 1.1

Release 1.1 is commit 793b3ff, signed off by `SIGNOFF_FLAGS=--release make signoff` on a clean
clone of that commit and `signoff run eco/milbank_rx.toml --release` on the same build
(`SIGNOFF PASS milbank_rx-eco: 32 passed`; setup +0.956 ns full and +1.066 ns fallback at ss, hold
+0.174 ns, [runs/release_1.1.rst](runs/release_1.1.rst)). `make release-1.1` rebuilds it from
release 1.0 and checks its final DEF and netlist against eco/release_1.1.sha256; a checkout of
793b3ff rebuilds it with `make signoff` there. It closes release 1.0's open item of a word clock that stops
high: a monitor in clk_ref declares the link clock lost within 36 clk_ref cycles, the link switches
to the other rate in automatic mode (retrains in a forced mode), STATUS bit 15 and IRQ bit 6 report
it, and each side's gate is a latch with a clear and an and2, so a stopped side is shut at either
level. The change is an ECO on release 1.0's routed database: the RTL, constraint and test changes
are the patch [eco/release_1.1.patch](eco/release_1.1.patch), which make applies to a copy in
`build/eco/src`; the scripts in [eco/](eco/) take the changed cones in by name, add 62 spare-cell
clusters and decap, route the changed nets and repair on extracted wires; and
[eco/milbank_rx.toml](eco/milbank_rx.toml) is its sign-off configuration with the same locked
limits, a [frozen] table and its own targets. `make eco-layout` builds it into `build/eco`,
`make views-eco` writes its hand-off views into `build/handoff`, and `make signoff` runs the whole
sequence of release 1.1 at that commit. Pins, outline and the LEF's pins are as handed over in
release 1.0. Its open items carry on into release 1.2 and are listed there.

## Release 1.0

Release 1.0 is commit 4f5df10, signed off by `SIGNOFF_FLAGS=--release make signoff` on a clean
clone of that commit ([runs/release_1.0.rst](runs/release_1.0.rst)): `SIGNOFF PASS milbank_rx:
30 passed` under the release bars, setup +0.969 ns full and +2.414 ns fallback at ss, hold +0.153
ns, insertion 3.420 and 3.479 ns at ss, IR drop 16.9 mV. Its RTL, constraints and layout scripts
(rtl/, constraints/, flow/) are frozen in this repository: `make finish` rebuilds its database in
`build/flow`, `make views` writes its hand-off views, and `make signoff` checks that the rebuilt
final DEF and netlist equal the release's line for line (eco/release_1.0.sha256) before the ECO
starts from them. A checkout of commit 4f5df10 also rebuilds it alone, with `make signoff` there.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the unit benches, the bench, the revision and static-configuration tests on the patched sources of release 1.2 and the unit benches of the modules that releases 1.1 and 1.2 change, the flow through placement, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the layout stages of release 1.0 into `build/flow`, each from the last saved database |
| `make signoff` | release 1.0's layout and its check against the release, release 1.1's ECO and its check (`make release-1.1`), the release 1.2 metal ECO, `signoff run eco/milbank_rx_1.2.toml` (`SIGNOFF_FLAGS=--release` adds the release bars) beside the project's own checks of the 1.2 layout, and the hand-off views with their comparison with release 1.1's (`scripts/signoff.sh`) |
| `make metal-layout` | the release 1.2 metal ECO into `build/metal`: patched sources, their synthesis, plan and patch, route of the changed nets, final database, GDS |
| `make metal-change`, `make metal-insertion`, `make metal-insertion-slew`, `make metal-duty`, `make metal-equivalence` | the changed point's timing against release 1.1, insertion (also with slower edges at the clock pins), duty and equivalence of the 1.2 layout |
| `make metal-checks`, `make metal-revision`, `make metal-static-config`, `make metal-id-mutants` | the own checks of the 1.2 layout (unit benches, spares, scan shift, four-state, rate switch, clock loss, utilization), the revision test with its cases on release 1.1, the static-configuration runs and the mutants of the ID constant |
| `make eco-layout`, `make release-1.1` | the release 1.1 ECO into `build/eco`, and the same with its digest check |
| `make views-metal`, `make views-eco`, `make views` | the hand-off views of release 1.2, 1.1 or 1.0 into `build/handoff`: GDS, logical and physical netlists, LEF, SPEF for each extraction corner, SDC for each mode and corner, Liberty for each rate mode at ss and ff, the switch report, and their read-back against the sign-off run's slacks |
| `make views-before`, `make views-compare` | release 1.1's views into `build/handoff_1.1`, and what changed in each view of release 1.2 |
| `make integration-tables-metal` | rewrites `doc/integration_tables.rst` from release 1.2's views and sign-off run |
| `make spare-list-metal` | rewrites `doc/spare_cells.rst` from the 1.2 layout, spares in use marked |
| `make unit` | every unit bench under `tests/unit` |
| `make equivalence`, `make equivalence EQ_STAGE=final` | equivalence of the placed or the routed netlist with the RTL |
| `make scan-sim`, `make xsim`, `make switch-test`, `make clock-duty`, `make utilization` | the own checks of a routed layout |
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
