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

Figures from the second whole sign-off run, `make signoff` on a clean checkout of commit
afac9e7 ([runs/signoff_2.rst](runs/signoff_2.rst)), unless another run is named. The flow has
not changed since that commit; later commits touch the CI scripts, the documents and the
IR check's feed points, whose figure comes from a run of its own on the same layout.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at ss, 5% OCV, full rate | slack >= 0 with 0.38 ns uncertainty | +1.576 ns | sign-off slack | met |
| Setup at ss, 5% OCV, fallback | slack >= 0 with 0.60 ns uncertainty | +1.403 ns | sign-off slack | met |
| Hold at ss and ff, all three modes | slack >= 0 with 0.05 ns uncertainty | +0.171 ns (ff), +0.577 ns (ss, shift) | sign-off slack | met |
| clk_link insertion, pin to sinks, mux included | <= 3.5 ns in each rate mode | 3.335 ns full, 3.351 ns fallback (ss) | `make eco`, insertion report | met |
| clk_link skew over registers and SRAM clock pins | <= 0.6 ns | 0.488 ns (ss), 0.256 ns (ff) | `make eco`, insertion report | met |
| Static IR drop per rail, SRAMs at 3 mW, fed at the met5 strap ends | <= 3% (54 mV) | 17.6 mV (0.98%) at 107.4 mW | sign-off ir, on the same layout, commit 34de7de's sources | met |
| clk_link phases at the mux output, 8 switches each way under traffic | none under 6.3 ns | shortest 6.312 ns (SDF at ss), 6.329 ns (ff), 6.349 ns (zero delay) | `make switch-test`, [runs/switch_test_afac9e7.rst](runs/switch_test_afac9e7.rst) | met |
| Frame lock after each of 16 switches | <= 400 clk_ref cycles | at most 254 cycles | `make switch-test` | met |
| Rise and fall at the mux output (STA) | within 30 ps | at most 25 ps | `make clock-duty` | met |
| Throughput | one block per 15 cycles | FIGURE block_cycles 15 | bench, workload run | met |
| Decoder latency, last deskewed word to first corrected byte | <= 36 cycles | 24 cycles | RS unit bench | met |
| Instances | about 40,000 planned | 50,514 synthesized, 73,410 placed with repair and tree cells | sign-off size, placement | planned size corrected to about 52,000 |
| Pixel FIFO depth | 8 to 16 | 8 (stall allowance 2 pclk cycles) | trial synthesis | met |
| Utilization | 45% at the floorplan | 44.9% at the floorplan, 49.7% routed | floorplan log, sign-off placement | met |
| Slew, capacitance and fanout | Liberty and the SDC's 0.5 ns | 892 pins over 0.5 ns at ss | sign-off electrical | open |
| A buffer at each switching port | every port | 8 ports without | sign-off electrical | open |
| Port-register clock skew, shift mode | 1.5 ns | 1.98 ns at ss | sign-off clocks | open |
| DRC, LVS, antennas, routing | no violation | 0, pass, 0, 0 | sign-off drc, lvs, antenna, routing | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.2% and 97.4%; 93.3% and 85% | sign-off coverage, mutants | met |

## Status

The design is **not signed off**. The second whole run gave `SIGNOFF FAIL` with 27 checks
passed and two failed (clocks and electrical); the three open items stand in
[signoff/pending](signoff/pending) with their figures and causes. Setup, hold, clock insertion
and skew, duty, IR drop, DRC, LVS, equivalence, crossings, gate-level simulation and the
rate-switch test are closed.

RTL freeze: the RTL as of commit 8b2f492. Any later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Open work:

- scan_en needs a buffer tree (the flow's constraints hold it by case analysis during repair),
  and the remaining slow nets after the ECO need a final repair that sign-off's extraction
  agrees with.
- Port buffers at clk_hs and clk_ls (with the mux's rise and fall matched again), at scan_in[0]
  and scan_in[1], and after the scan_out gates.
- In shift mode the clock mux's ten select-synchronizer flops get scan_clk 2 ns before the
  other port registers. A measured delay chain on that scan clock branch mends it (port skew
  1.02 ns at ss in a trial layout), but in that trial the ECO stage rebuffered pix_rst_n badly
  and broke its setup, so the chain is not in the flow yet.
- The met5 straps are block pins over their whole length as well as at their ends; the IR
  check is fed at the ends, but the pin shapes should be cut back to the ends.
- Global route still ends with about 1,700 tracks of overflow at the syndrome XOR cluster,
  which detailed routing clears.
- A word clock that stops while high keeps its clock gate's latch open, so clearing its
  enable cannot free clk_link; the integration notes require both word clocks to run.
- The sign-off run's RTL reader stopped once in CI with a heap error on RTL it had read
  cleanly before; `scripts/ci.sh` runs the function checks once more on exactly that message.
- The SRAMs have a typical view only: their paths are timed with a 10% derate and their power
  and IR drop are estimates.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the flow through placement, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the layout stages into `build/flow`, each from the last saved database |
| `make signoff` | the layout to GDS and views, `signoff run signoff/milbank_rx.toml`, and the project's own checks (`scripts/signoff.sh`) |
| `make scan-sim`, `make xsim`, `make switch-test`, `make clock-duty`, `make utilization` | the own checks of a routed layout |
| `python3 model/gen_cases.py` | rewrites the generated test inputs in `tests/cases/` from the reference model |

The project needs the `signoff` command (sign-off checks, version 1.6d), the kits sky130A
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout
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
