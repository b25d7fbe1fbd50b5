# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout of release 2.1 (release 2.0's flow on the mended RTL, 2,851 x 1,782 um,
release 1.2's outline and pins): deskew SRAMs in the lower row above the lane band, the block
buffer SRAMs in the upper row, the history SRAM at the east end of the lower row, the decoder
between the rows and in the north band, and the PHY with the clock mux at the south-west corner.

## Targets and results

Release 2.1 (ID 0x4D520201) is a new layout of release 2.0's sources with six faults mended that
were seen at the ports: a forced rate that could not be left after a clock loss, CDR loops that
failed to pull in with a slow PHY, a clk_link glitch when a stopped word clock restarted, a link
read that could end OKAY with another read's data, a short rst_link_n pulse that raised an
interrupt, and reset assertions that reached running registers through logic
([doc/design_review.rst](doc/design_review.rst), Release 2.1 faults). It keeps release 1.2's
outline, pins and pin order. In release run C (commit 52e6a05) the sign-off
command passed 30 of its 31 checks with the release bars, DRC, LVS and slack included, and every
own check passed, two of them after their bad inputs were corrected. It failed only its record
check, because runs/signoff.csv had no row for the new configuration name milbank_rx-2.1; the row
is now recorded from run C's layout, and **release 2.1 is not yet signed off** until a whole run
gives SIGNOFF PASS (Status).

The chip must keep two rules that the block cannot check itself: at power-up the PHY holds the
word clocks low for 20 ns after the resets are asserted, and each reset is held low for its
minimum assertion width, 2 ns for rst_link_n ([doc/integration.rst](doc/integration.rst),
Power-up and Link reset).

The table gives release run C on commit 52e6a05 (`SIGNOFF_FLAGS=--release make signoff` on a
clean clone, [runs/release_2.1.rst](runs/release_2.1.rst)). Later commits change documents, run
records and the bad inputs of two own checks, which were run again on run C's layout (Status).
"Slow end" is the slowest word clock edge at the clk_hs or clk_ls pin for which the hand-off
states the block closed: 0.5 ns at ss and 0.15 ns at ff.

| Target | Limit | Release 2.1, run C (52e6a05) | State |
|---|---|---|---|
| The six faults of release 2.0 | a test that fails on 2.0's RTL and passes on 2.1's | top bench force_switch_loss, restart_glitch, short_link_reset; unit benches lane_cdr, ahb_regs, pixel_fifo; sign-off bench 20 of 20, unit benches 14 of 14 | met |
| CDR pull-in, PHY delay 0 to 4 words, both rates (unit bench) | every lane error-free within 30 us and after | 60 of 60 steady offsets (0.05% to 0.5%) and 680 of 680 spread releases, the slowest release error-free after 26.4 us; a wound-up data lane back within 17.4 us | met |
| Reset assertions reaching running registers (`make reset-assertion`) | none outside a stated class | pass; release 2.0's RTL lists 27 registers and the bad copy 4 | met |
| Pins, pin order and outline against release 1.2 (sign-off frozen) | unchanged | 3 of 3 items; LEF equal in size, pins, shapes, layers, supply pins, obstructions; antenna figures differ on 383 of 405 pins; views read back 18 of 18 | met |
| clk_link insertion at ss with the SDC's modelled driver | <= 3.5 ns, recorded | 3.287 ns full, 3.324 ns fallback (release 2.0: 3.271, 3.313) | recorded |
| clk_link insertion at ss with a 0.5 ns edge at the pin | <= 3.5 ns | 3.457 ns full, 3.492 ns fallback (release 2.0: 3.443, 3.477) | met |
| clk_link skew at both ends of each corner's range | <= 0.6 ns | 0.592 ns at ss, 0.271 ns at ff | met |
| Shortest clk_link phase at the mux output (STA), both ends of each range | >= 6.3 ns | full 6.331 / 6.303 ns at ss, 6.346 / 6.327 ns at ff; fallback at least 9.840 ns | met |
| Rise and fall at the mux output, modelled driver | within 30 ps | full 18 ps at ss, 3 ps at ff; fallback 24 / 7 ps | met |
| Setup at ss, hold at ss and ff, all modes (sign-off, modelled driver) | slack >= 0 | 84 of 84; setup +0.454 ns (fallback, ss), hold +0.112 ns (shift, ff) | met |
| Setup and hold at the slow end of each range (own STA) | slack >= 0 | full +0.678 / +0.636 ns at ss, +4.713 / +0.174 ns at ff; every mode met | met |
| PHY port slack at both ends of each range | >= 0 | not measured on run C's layout (`make range-ports` was not run); sign-off's port budgets pass in slack 84 of 84 | open |
| clk_link phases, 8 switches each way under traffic, SDF at ss and ff | none under 6.3 ns | shortest 6.333 ns (SDF at ss) | met |
| Frame lock after each switch | <= 400 clk_ref cycles | at most 254 cycles | met |
| Loss of the link clock declared, lock after it | <= 36 and <= 400 clk_ref cycles | at most 36 cycles, lock at most 324 | met |
| Word clocks held low at power-up (benches, integration notes) | latest reset arrival at the mux latches at ss + at least 5 ns | 20 ns; arrival 14.499 ns (rst_ref_n to the clk_hs latch's clear), margin 5.501 ns | met |
| ID | 0x4D520201 | read on the source and the routed netlist (zero delay, SDF at ss and ff); release 1.2's netlist fails the ID reads and passes the probes | met |
| Revision test, every own check passing | every case; every timing check under SDF allowed by the timing-check rule, five seeds, on 2.1's and 1.2's layouts | every case passes, every check allowed in 15 of 15 runs on each layout; the raised hold and the run with the mux's sides left out of the classes fail the rule | met |
| Reset releases (`make reset-release`) | every unsynchronized release in class (a), (b) or (c); skew under half a period | 30 registers in 13 groups on 2.1 and on 1.2, 13 (a), 15 (b), 2 (c); skew at most 0.958 ns at ss; the bad netlist fails | met |
| Link reset assertion, 20 ps steps, ss and ff, full rate and fallback | lock again after every step, <= 400 clk_ref cycles | every step; shortest clk_link high pulse 0.394 ns at ss and 0.116 ns at ff (a listed property) | met |
| Reset ports' minimum assertion width (STA) | stated | rst_link_n 2 ns (1.127 at ss), rst_ref_n 2 ns (1.284), pix_rst_n 1 ns (0.848), ahb_hresetn 2 ns (1.293) | recorded |
| ID tie cells: moving bit b's contact changes bit b alone | 16 cases | 16 of 16; three bad inputs fail | met |
| Releases 1.0 to 1.2 rebuilt from commit 3881ad6 | final DEF and netlist equal to the releases' | all six equal (sha256) | met |
| Equivalence of the routed netlist with the RTL | every compare point proved | EQUIVALENT, 741 of 741 | met |
| Whole sign-off with the release bars | SIGNOFF PASS | `SIGNOFF FAIL milbank_rx-2.1 (not signed off): 30 passed; failed: record` (run C): no recorded row for the new name; runs A and B were stopped (Status) | open |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% (54 mV) | 17.1 mV (0.95%) | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | 28 of 28 | met |
| DRC, LVS, antennas, routing, structure, crossings, gate-level simulation, coverage | sign-off | pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24) | met |
| Mutants (sign-off) | 26 of 30 and 14 of 20 caught, every run passes with no mutant on | 2 of 2 items; seven survivors, each caught by a unit bench or shown equivalent | met |
| Spare cells, scan shift, four-state reset, utilization | about 1%; every chain; no unknown; <= 60% | 768 + 64 ties in 64 clusters (1.05%); 12 chains, 0 mismatches; 0 unknown; 50.2% | met |
| Power (workload, tt), cell area | recorded | 107.6 mW (release 2.0: 107.1), 639,060 um2 (642,130) | recorded |

## Status

Release 2.1 has had three release runs ([runs/release_2.1.rst](runs/release_2.1.rst)). Run A
(commit b0cf83a) carried a first CDR mend that left 42 of the lane_cdr bench's 680 spread
releases locking late at fallback, and its sign-off found a crossing entry that matched nothing
and the word address of a link read listed as qualified data; the top bench's cdr run also
expected lanes 1 to 3 to follow the spread for 6 us with lane 0 disabled. It was stopped once the
search of commit a26d934 had passed the bench. Run B (commit 7164fae) failed sign-off's
electrical group on two slow edges (0.70 and 0.64 ns against 0.5 ns) that the ECO stage's single
round of limit repair had left, its revision test expected FREQ_WORD to read 0, and the
timing-check rule refused a setup check on a first stage of the new word-address synchronizers,
which the constraints had not yet listed. Run C (commit 52e6a05) passed every own check but two, and the sign-off
command's 30 checks but record. The two own checks failed on their bad inputs, not on the design:
power-up-bad judged release 2.0's ff seed-4 run and power-up, which on 2.1's layout give no
refused check, and id-ties-bad expected the wrong bit 0 on the LO output, where 2.1's ID takes
the HI output. With the bad inputs chosen from the layout (commits c3c0a6f and 513fed6) both passed
on run C's layout. The record check failed because no row for milbank_rx-2.1 existed in
runs/signoff.csv; `signoff run --record` over the checks that give the recorded figures wrote
it from run C's layout. A whole run of the head is the next step, and release 2.1 is signed off
only when it gives SIGNOFF PASS.

Each fault has a test that fails on release 2.0's RTL and passes on release 2.1's: the top bench's
force_switch_loss, restart_glitch and short_link_reset, and the unit benches of lane_cdr (PHY
delays 0 to 4), ahb_regs (the two link-end synchronizers one cycle apart) and pixel_fifo (pix_rst_n
at a drop edge with its path skewed). `make reset-assertion` audits the RTL for every other reset
assertion that could reach a running register through logic, and fails on release 2.0's RTL and
on its bad copy.

## Release 2.1

Release 2.1 is release 2.0's flow and floorplan on the mended RTL. The clock mux entry has five
levels (port buffer, and2_4 gate, nor2_8 combine, nand2_4 root), and the ECO round puts clk_hs's
gate on the combine's faster input and gives clk_ls a clkbuf_2 port buffer so that rise and fall
match (flow/trim_entry.tcl); three clkinv_8 hubs drive six channel and four north taps, the
root's net is kept from repair, long chains are slowed by stations alone, and the lane-input
delay cells are sized for a 0.5 ns edge at ss and kept from resizing. Spare clusters and decap
are in the main flow, and every pin sits on release 1.2's layer and rectangle. ID bits 15:0 each
come from a tie cell of their own (u_regs.g_id_tie[N].u_tie, listed in
[doc/spare_cells.rst](doc/spare_cells.rst)), so that a later revision can change any of them by
moving one contact. The hand-off SDC keeps its modelled driver and states, for each corner, the
range of word clock edges for which the block is closed: up to 0.5 ns at ss and 0.15 ns at ff.
[signoff/milbank_rx.toml](signoff/milbank_rx.toml) (milbank_rx-2.1) has the locked limits, goals
and a [frozen] table against release 1.2's final layout (pins, pin order, outline). `make finish`
builds the layout into `build/flow`, `make views` writes its hand-off views, and `make signoff`
runs the whole sequence ([scripts/signoff.sh](scripts/signoff.sh)): releases 1.0 to 1.2 rebuilt
from commit 3881ad6 and held to their digests, the 2.1 layout, the sign-off command beside the
own checks, the views with their comparison with release 1.2's (the LEF compared without
antenna figures, the GDS left out), the power-up checks of tests/power_up, the reset-assertion
audit of the RTL with its bad copy, the reset-release check on both layouts with its bad input,
the link reset case and the reset ports' assertion widths, and the timing-check rule in every
SDF run. [runs/clock_trials.rst](runs/clock_trials.rst) gives the clock trials of release 2.0.
The benches and own tests differ from release 1.2's patched sources where the ID, the power-up
and the mended behaviour do ([runs/bench_diff_1.2.txt](runs/bench_diff_1.2.txt),
`make bench-diff`).

Open items:

- Lane 0's frequency search passes the unit bench's 680 spread releases and 60 steady offsets
  at PHY delays 0 to 4, but the loop model (model/cdr_loop.py) still puts about 0.75% of releases
  at fallback with a PHY delay of 3 or 4 beyond the bench's 30 us (18 of 2,400), about half of
  them after lock while tracking. The steady 0.5% offset at fallback with a PHY delay of 4 locks
  with 3.4 us to spare, the tracking error at fallback with a PHY delay of 1 reached 0.303 UI, and
  the search runs once after rst_link_n, so a lane 0 that lost its frequency later would need
  rst_link_n. With lane 0 disabled, lanes 1 to 3 follow the spread only within 244 ppm.
- `make range-ports` (the PHY port slack at the slow end of each range) was not run on release
  2.1's layout, and doc/integration_tables.rst, which `make integration-tables` writes from a
  release run's views and reports, still holds release 2.0's tables; the integration notes'
  prose gives release 2.1's figures. doc/spare_cells.rst is written from run C's layout.
- A forced rate written after a clock loss takes effect when the retrain on the dead clock ends,
  up to 74 clk_ref cycles later; with the largest lane skew that the deskew accepts the lock can
  come about 452 clk_ref cycles after the write (computed; the bench measured 201 to 307 at its
  skew).
- The mends of the reset crossings rest on edge counts and on each crossing's 10 ns bound, argued
  and simulated at zero delay; the simulator models no metastability. The pixel FIFO's drop
  relies on the raw reset reaching its gate before the cleared pointers change it, a margin of
  two clear-to-output delays that no STA checks. The reset-assertion audit reads the RTL, not the
  netlist. After ahb_hresetn with clk_link stopped and no link reset, a link read ends ERROR only
  after its 64 wait states.
- A stale clk_ls side that restarts a few ns before its side clear arrives can still raise its
  enable while the datapath is held in reset, the class of hazard of a side clear meeting a
  restarting clock that the specification states.
- A link reset in traffic can cut one clk_link pulse short, and an SRAM row written in that cycle
  is undefined (integration notes, Link reset). The link reset case runs one seed without
  down-spread, and a side clear that meets a restarting clock is not simulated
  (runs/reset_release.rst).
- The reset-release check uses the full-rate constraints only, and the timing-check rule finds a
  check's pin by its limit in the SDF, taking the scan enable pins as silent because every bench
  holds scan_en at 0.
- The clock-loss declaration takes up to 36 clk_ref cycles, the limit itself; the count depends
  on the phase of the stopped clock against clk_ref.
- The sign-off's RTL reader gave a netlist without one memory in one run and crashed in another,
  on unchanged sources (runs/release_2.0.rst); a sign-off run can therefore fail its mutants
  check for a reason outside the design.
- The layout keeps thin margins at ss: clk_link skew 0.592 ns against 0.6 ns, the shortest
  full-rate phase with a 0.5 ns edge 6.303 ns against 6.3 ns, the low rate's insertion with a
  0.5 ns edge 3.492 ns against 3.5 ns, and the reset's arrival at the mux latches 5.5 ns before
  the word clocks start (at least 5 ns). Run B's layout, with one round of the ECO stage's limit
  repair and the constraints before commit 52e6a05, had 0.473 ns of skew.
- The four configuration registers (FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT, CDR_GAIN) stay
  static while the link runs by a written rule only (tests/static_config shows what breaking it
  does).
- The sign-off mutation run leaves seven survivors, each caught by a unit bench or shown
  equivalent ([doc/design_review.rst](doc/design_review.rst), Mutant survivors).
- Equivalence rests on one named assumption: the equivalence checker takes the clock trunk's
  copies of a clock gate to power up like the original (`cloned_gates: allow`).
- Decap capacitance is an estimate from the decap transistors' gate area, and the SRAMs have a
  typical view only: their paths are timed with a 10% derate and their power and IR drop are
  estimates.

## Release 2.0

Release 2.0 is commit 6602f2e (ID 0x4D520200), a new layout of release 1.2's function with the
same outline, pins and pin order that took back clk_link insertion margin, signed off in its
release run 7 with `SIGNOFF PASS milbank_rx-2.0: 31 passed` and every own check
([runs/release_2.0.rst](runs/release_2.0.rst), [runs/reset_release.rst](runs/reset_release.rst)).
A checkout of 6602f2e rebuilds and signs it off with `SIGNOFF_FLAGS=--release make signoff`.
Release 2.1 mends faults of its RTL (above).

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
| `make ci` | the CI run (`.ci/run` calls it): function checks with coverage and mutants, the unit benches, the revision and static-configuration tests on the source, the reset-assertion audit of the RTL with its bad copy, the flow through placement, the reset-release check on the placed layout with its bad input, equivalence, early sign-off, floorplan and scan targets |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the layout stages of release 2.1 into `build/flow`, each from the last saved database |
| `make signoff` | releases 1.0 to 1.2 rebuilt and checked (`make release-1.2`) beside release 2.1's layout, `signoff run signoff/milbank_rx.toml` (`SIGNOFF_FLAGS=--release` adds the release bars) beside the project's own checks, and the hand-off views with their comparison with release 1.2's (`scripts/signoff.sh`) |
| `make range-insertion`, `make range-duty`, `make range-timing`, `make range-ports` | clk_link insertion and skew, the phases and rise and fall at the mux output, setup and hold, and the PHY ports' slack against their budgets, at both ends of each corner's range of word clock edges |
| `make id-ties`, `make id-ties-bad` | the 16-case ID tie test on the routed netlist, and its bad inputs, which must fail |
| `make power-up-reset`, `make power-up-revision`, `make power-up-previous`, `make power-up-bad`, `make power-up-trace` | the reset's arrival at the mux latches against the benches' word clock start, the revision test at five seeds on release 2.1's and 1.2's layouts, the inputs that must fail its rule, and a trace of the mux at power-up (`POWER_UP_CORNER=ss` or `ff`) |
| `make reset-assertion`, `make reset-assertion-bad` | the audit of reset assertions that reach, through logic, registers that the reset leaves running (RTL), and a bad copy that must fail |
| `make reset-release`, `make reset-release-previous`, `make reset-release-bad` | the reset-release check on release 2.1's and 1.2's routed netlists (every unsynchronized reset release by group, class and skew), and its bad input, which must fail |
| `make link-reset-test`, `make reset-width` | rst_link_n's assertion stepped across the gate latch's closing edge (SDF at ss and ff, full rate and fallback), and the minimum assertion width of each reset port from STA |
| `make switch-test`, `make clockloss-test`, `make revision-test`, `make static-config` | the rate-switch, clock-loss and revision tests on the routed netlist (zero delay, SDF at ss and ff, every check judged by the timing-check rule), and the static-configuration runs |
| `make scan-sim`, `make xsim`, `make spares`, `make utilization`, `make unit` | scan shift, four-state reset, spare cells, utilization, and every unit bench |
| `make equivalence`, `make equivalence EQ_STAGE=final` | equivalence of the placed or the routed netlist with the RTL |
| `make views`, `make views-before`, `make views-compare` | release 2.1's hand-off views into `build/handoff` (GDS, netlists, LEF, SPEF for each extraction corner, SDC for each mode and corner, Liberty for each rate mode at ss and ff, the switch report, and their read-back against the sign-off run's slacks), release 1.2's into `build/handoff_1.2`, and what changed in each view but the GDS |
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
