# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout (2,851 x 1,782 um): deskew SRAMs in the lower row above the lane band, the
block buffer SRAMs in the upper row, the history SRAM at the east end of the lower row, the
decoder between the rows and in the north band, and the PHY with the clock mux at the
south-west corner.

## Targets and results

Figures from the release 1.0 run, `make signoff` with the release bars on a clean clone of
commit 4f5df10 ([runs/release_1.0.rst](runs/release_1.0.rst)), unless another run is named. Its
layout is equal to that of the fifth whole run (commit 119d84e).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at ss, 5% OCV, full rate | slack >= 0 with 0.38 ns uncertainty | +0.969 ns | sign-off slack | met |
| Setup at ss, 5% OCV, fallback | slack >= 0 with 0.60 ns uncertainty | +2.414 ns | sign-off slack | met |
| Hold at ss and ff, all three modes | slack >= 0 with 0.05 ns uncertainty | +0.153 ns (fallback, ss), +0.174 ns (ff) | sign-off slack | met |
| clk_link insertion, pin to sinks, mux and port buffer included | <= 3.5 ns in each rate mode | 3.420 ns full, 3.479 ns fallback (ss) | `make eco`, insertion report | met |
| clk_link skew over registers and SRAM clock pins | <= 0.6 ns | 0.458 ns (ss), 0.217 ns (ff) | `make eco`, insertion report | met |
| Port-register clock skew, every mode | 1.5 ns | 0.210 ns worst (shift mode: 1.98 ns in the second run) | sign-off clocks | met |
| Static IR drop per rail, SRAMs at 3 mW, fed at the met5 strap ends | <= 3% (54 mV) | 16.9 mV (0.94%) at 107.8 mW | sign-off ir | met |
| clk_link phases at the mux output, 8 switches each way under traffic | none under 6.3 ns | shortest 6.345 ns (SDF at ss), 6.346 ns (ff), 6.349 ns (zero delay) | `make switch-test` | met |
| Frame lock after each of 16 switches | <= 400 clk_ref cycles | at most 254 cycles | `make switch-test` | met |
| Rise and fall at the mux output (STA) | within 30 ps | at most 19 ps (ff), 8 ps (ss); shortest phase 6.330 ns | `make clock-duty` | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | all 28 items pass | sign-off electrical | met |
| Throughput | one block per 15 cycles | FIGURE block_cycles 15 (pclk at 13.333 ns) | bench, workload run | met |
| Decoder latency, last deskewed word to first corrected byte | <= 36 cycles | 24 cycles | RS unit bench | met |
| Outline | die area <= 5,080,000 um2 | 2,850.62 x 1,781.60 um, 5,078,660 um2 | floorplan script, sign-off goals | met |
| Instances | about 40,000 planned | 50,514 synthesized, 74,085 in the final layout | sign-off size | planned size corrected to about 52,000 |
| Pixel FIFO depth | 8 to 16 | 8 (stall allowance 2 pclk cycles) | trial synthesis | met |
| Utilization | 45% at the floorplan | 44.9% at the floorplan, 50.1% routed | floorplan log, `make utilization` | met |
| DRC, LVS, antennas, routing | no violation | 0, pass, 0, 0 | sign-off drc, lvs, antenna, routing | met |
| Equivalence, placed and final netlists | every compare point proved | 741 of 741 points proved on each, registers paired by name | `make equivalence` (CI), `make equivalence EQ_STAGE=final` | met |
| Hand-off views read back | worst slacks equal to sign-off's | 18 of 18 mode, corner and check figures within 0.3 ps | `make views` | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.2% and 97.4%; 96.7% and 90% | sign-off coverage, mutants | met |
| Global route before detailed routing | no overflow (flow rule) | 556 tracks (62 in one trial) | route log | open |

## Status

The design is **signed off and released as 1.0**. The release run (`SIGNOFF_FLAGS=--release
make signoff` on a clean clone of commit 4f5df10, [runs/release_1.0.rst](runs/release_1.0.rst))
gave `SIGNOFF PASS milbank_rx: 30 passed` under the release bars, with DRC, LVS, every mode at
ss, tt and ff, and the record of runs/signoff.csv
([runs/release_1.0_signoff.txt](runs/release_1.0_signoff.txt)), and every own check passed:
insertion and skew, duty at the mux output, equivalence of the routed netlist, scan shift
through all 12 chains, the four-state run, the rate-switch test at zero delay and with SDF at
ss and ff, and utilization. [signoff/pending](signoff/pending) is empty.

## Release 1.0

Release 1.0 is commit 4f5df10. `make signoff` rebuilds it from the committed files, and
`make views` writes its hand-off views into `build/handoff`: GDS with the SRAM layouts merged,
the logical and the physical netlist, the LEF abstract with supply pins at the met5 strap ends,
SPEF at ss, tt and ff, stand-alone SDC for full, fallback and shift at each corner, Liberty
models of both rate modes at ss and ff, and the rate-switch report. The netlist, SPEF and SDC,
read back in fresh timer sessions, gave sign-off's worst slacks in all 18 figures
([runs/release_1.0_readback.txt](runs/release_1.0_readback.txt)). The integration notes
([doc/integration.rst](doc/integration.rst)) give pins, budgets, insertion, clock, reset, scan and
power rules, with tables generated from this run. Later commits change documents and run
records only, and add the make target that writes the integration tables.

RTL freeze: the RTL as of commit 8b2f492. Any later RTL change needs a reason from a report,
a review or a failing test, written in its commit; none has been made since.

Open items, none of which breaks a limit of the specification:

- Equivalence rests on one named assumption: eqcheck takes the clock trunk's copies of a
  clock gate to power up like the original (`cloned_gates: allow`); without it the routed
  netlist ended inconclusive. Sign-off's own RTL check rests 152 of 17,594 compare points
  (Chien and Forney) on 20,000 random cycles.
- Global route ends with 556 tracks of overflow, which detailed routing clears. Padding the
  syndrome's XOR network took it from 2,585 to 62 in one trial; the later trees for the test
  controls, the fourth channel tap and the clock trunk's double-width wires brought new spots
  at the scan ports' hub on the south edge and in the 48 um channel between deskew SRAM 3 and
  the history SRAM ([runs/closure_trials.rst](runs/closure_trials.rst)).
- The flow's own extraction reads edges on long nets up to a third faster than sign-off's at
  ss, so the ECO's last round holds edges to 0.36 ns instead of 0.5 ns. A layout can still
  pass the flow and fail sign-off's electrical check; only sign-off decides.
- clk_link insertion at fallback has 21 ps in hand (3.479 ns against 3.5 ns at ss). A placement change moves it by up to
  0.2 ns, as the trials showed.
- A word clock that stops while high keeps its clock gate's latch open, so clearing its
  enable cannot free clk_link. A gate behind each latch would not fit the insertion budget,
  and the integration notes require both word clocks to run.
- The hand-off LEF has supply pins only at the met5 strap ends, where the IR check is fed; the
  layout's DEF and GDS still carry pin shapes over the straps' whole length as well.
- Three mutant survivors are caught only by unit benches or not at all: the overflow
  toggle's hold counter (its delay stays within the specified bound), the deskew age from 255
  (unreachable while a lane is locked) and the AHB error term (equivalent under AHB-Lite).
  The reasons are in [doc/design_review.rst](doc/design_review.rst).
- Unit bench weaknesses: the RS bench checks only the fail flag of uncorrectable blocks; the
  AHB, CDR and link-control benches print no count of checked items; the CDR bench checks
  the frequency word within 1,500 LSB against its own PHY model; the clock mux bench checks
  scan mode on four scan_clk edges; the aligner and deskew benches take the expected frame
  and word numbers from the received data.
- The sign-off run's RTL reader stopped once in CI with a heap error on RTL it had read
  cleanly before; `scripts/ci.sh` runs the function checks once more on exactly that message.
- The SRAMs have a typical view only: their paths are timed with a 10% derate and their power
  and IR drop are estimates.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the unit benches, the flow through placement, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the layout stages into `build/flow`, each from the last saved database |
| `make signoff` | the layout to GDS, `signoff run signoff/milbank_rx.toml` (`SIGNOFF_FLAGS=--release` adds the release bars), the project's own checks, and the hand-off views (`scripts/signoff.sh`) |
| `make views` | the hand-off views into `build/handoff`: GDS, logical and physical netlists, LEF, SPEF for each extraction corner, SDC for each mode and corner, Liberty for each rate mode at ss and ff, the switch report, and their read-back against the sign-off run's slacks |
| `make integration-tables` | rewrites `doc/integration_tables.rst` from the hand-off views and the sign-off run |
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
