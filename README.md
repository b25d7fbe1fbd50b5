# Milbank-RX

Milbank-RX is the four-lane display-link receiver of a cockpit timing controller. It recovers the
phase of each 32-bit PHY lane, aligns and descrambles the lanes, deskews them through four
256x32 SRAMs, corrects each RS(240,224) block over GF(2^8) with a block buffer of four more
SRAMs, checks each 16-block frame's CRC-32 into a 512x32 history SRAM, and hands pixels to the
timing generator through an asynchronous FIFO. Registers sit on 32-bit AHB-Lite. It is one flat
sky130hd block (top `milbank_rx`) closed in two link-rate modes (full, 78.75 MHz; fallback,
50.625 MHz) and scan shift, at ss 1.60 V 100 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

The routed layout of release 2.1 in release run G (commit 6b84fef, release 2.0's flow on the mended RTL, 2,851 x 1,782 um,
release 1.2's outline and pins): deskew SRAMs in the lower row above the lane band, the block
buffer SRAMs in the upper row, the history SRAM at the east end of the lower row, the decoder
between the rows and in the north band, and the PHY with the clock mux at the south-west corner.

## Targets and results

Release 2.1 (ID 0x4D520201) is a new layout of release 2.0's sources with eight faults mended
that were seen at the ports: a forced rate that could not be left after a clock loss, CDR loops
that failed to pull in with a slow PHY, both after rst_link_n and after a loss of the signal, a
frequency search after every rate switch that made switches in the spread miss their lock, a
clk_link glitch when a stopped word clock restarted, a link read that could end OKAY with another
read's data, a short rst_link_n pulse that raised an interrupt, and reset assertions that reached
running registers through logic ([doc/design_review.rst](doc/design_review.rst), Release 2.1
faults). It keeps release 1.2's outline, pins and pin order. Release run D (commit eb614ae) signed
off the layout of the first seven mends: `SIGNOFF PASS milbank_rx-2.1: 31 passed` with the release
bars, and every own check passed. The head adds the mend of F8 (lane 0 no longer searches after a
switch, retrain or fallback) and settling gains after each hold, and its layout, release run G
(commit 6b84fef), gave `SIGNOFF PASS milbank_rx-2.1: 31 passed` with the release bars and 29 of
the 30 own steps; the clk_link insertion with a 0.5 ns edge failed (Status). It is not signed off.

The chip must keep two rules that the block cannot check itself: at power-up the PHY holds the
word clocks low for 20 ns after the resets are asserted, and each reset is held low for its
minimum assertion width, on run G's layout 2 ns for rst_link_n, rst_ref_n and ahb_hresetn and
1 ns for pix_rst_n, so 2 ns serves all four ([doc/integration.rst](doc/integration.rst), Power-up and
Link reset).

The table gives release run D on commit eb614ae (`SIGNOFF_FLAGS=--release make signoff` on a
clean clone, [runs/release_2.1.rst](runs/release_2.1.rst)), the signed-off layout, whose RTL
searches after every switch (F8). The CDR rows and the F1 to F8 row give the unit benches on
the head (the two rate-change rows at commit 5b10012). Status gives release run G, the head's layout. "Slow end" is the slowest word clock edge at the
clk_hs or clk_ls pin for which the hand-off states the block closed: 0.5 ns at ss and 0.15 ns at
ff.

| Target | Limit | Release 2.1, run D (eb614ae) | State |
|---|---|---|---|
| The eight faults (F1 to F8) | a test that fails on the RTL before the mend and passes on 2.1's | top bench force_switch_loss, restart_glitch, short_link_reset; unit benches lane_cdr (PHY delays, signal loss, rate switches), ahb_regs, pixel_fifo; sign-off bench 20 of 20, unit benches 14 of 14 | met |
| CDR pull-in, PHY delay 0 to 4 words, both rates (unit bench) | every lane error-free within 30 us of rst_link_n, and within two lock timer spans (81.92 us) of the signal's return after a loss | 60 of 60 steady offsets (0.05% to 0.5%) and 680 of 680 spread releases, the slowest error-free after 26.4 us; 400 of 400 losses of 13 to 39 us (PHY delay 3 or 4), the slowest error-free 52.1 us after the return; a wound-up data lane back within 17.4 us | met |
| Lock after a forced rate switch in the spread (`make cdr-rate-changes`, commit 5b10012, 500 links of 16 switches, PHY delay 0 to 4) | every lane locked within 400 clk_ref cycles of the write at the largest lane skew, less the lock table's other entries | 8,000 of 8,000, the slowest 398 words after the release against 402 at fallback; a run of the whole bench fails 1 of 7,992 (errors after lock, full rate, PHY delay 4) | open |
| Lock after a loss of a word clock in the spread (`make cdr-rate-changes`, commit 5b10012, PHY delay 0 to 4) | every lane locked within 400 clk_ref cycles of the declaration at the largest lane skew, less the lock table's other entries | 1,695 of 1,941; clk_hs lost: 175 of 1,000 late; clk_ls lost: 71 of 941 late (signoff/pending) | open |
| Reset assertions reaching running registers (`make reset-assertion`) | none outside a stated class | pass; the bad copy fails with 4 registers (release 2.0's RTL, audited before the mends, lists 27) | met |
| Pins, pin order and outline against release 1.2 (sign-off frozen) | unchanged | 3 of 3 items; LEF equal in size, pins, shapes, layers, supply pins, obstructions; antenna figures differ on 384 of 405 pins; views read back 18 of 18 | met |
| clk_link insertion at ss with the SDC's modelled driver | <= 3.5 ns, recorded | 3.205 ns full, 3.255 ns fallback (release 2.0: 3.271, 3.313) | recorded |
| clk_link insertion at ss with a 0.5 ns edge at the pin | <= 3.5 ns | 3.370 ns full, 3.426 ns fallback (release 2.0: 3.443, 3.477) | met |
| clk_link skew at both ends of each corner's range | <= 0.6 ns | 0.563 ns at ss, 0.238 ns at ff | met |
| Shortest clk_link phase at the mux output (STA), both ends of each range | >= 6.3 ns | full 6.330 / 6.302 ns at ss, 6.347 / 6.326 ns at ff; fallback at least 9.842 ns | met |
| Rise and fall at the mux output, modelled driver | within 30 ps | full 19 ps at ss, 2 ps at ff; fallback 22 / 6 ps | met |
| Setup at ss, hold at ss and ff, all modes (sign-off, modelled driver) | slack >= 0 | 84 of 84; setup +1.296 ns (full, ss), hold +0.134 ns (shift, ff) | met |
| Setup and hold at the slow end of each range (own STA) | slack >= 0 | full +1.084 / +0.632 ns at ss, +4.778 / +0.166 ns at ff; every mode met | met |
| PHY port slack at both ends of each range (`make range-ports`) | >= 0 | lane inputs: setup at least +5.681 ns, hold at least +0.789 ns (fallback, ss, 0.5 ns edge); codes out: setup at least +1.593 ns (full, ss, 0.5 ns edge), hold at least +1.753 ns | met |
| clk_link phases, 8 switches each way under traffic, SDF at ss and ff | none under 6.3 ns | shortest 6.333 ns (SDF at ss) | met |
| Frame lock after each switch | <= 400 clk_ref cycles | at most 254 cycles | met |
| Loss of the link clock declared, lock after it | <= 36 and <= 400 clk_ref cycles | at most 36 cycles, lock at most 324 | met |
| Word clocks held low at power-up (benches, integration notes) | latest reset arrival at the mux latches at ss + at least 5 ns | 20 ns; arrival 11.486 ns (rst_ref_n to the clk_hs latch's clear), margin 8.514 ns | met |
| ID | 0x4D520201 | read on the source and the routed netlist (zero delay, SDF at ss and ff); release 1.2's netlist fails the ID reads and passes the probes | met |
| Revision test, every own check passing | every case; every timing check under SDF allowed by the timing-check rule, five seeds, on 2.1's and 1.2's layouts | every case passes, every check allowed in 15 of 15 runs on each layout; the raised hold and the run with the mux's sides left out of the classes fail the rule | met |
| Reset releases (`make reset-release`) | every unsynchronized release in class (a), (b) or (c); skew under half a period | 30 registers in 13 groups on 2.1 and on 1.2, 13 (a), 15 (b), 2 (c); skew at most 1.023 ns at ss; the bad netlist fails | met |
| Link reset assertion, 20 ps steps, ss and ff, full rate and fallback | lock again after every step, <= 400 clk_ref cycles | every step; shortest clk_link high pulse 0.389 ns at ss and 0.123 ns at ff (a listed property) | met |
| Reset ports' minimum assertion width (STA) | stated | rst_link_n 2 ns (1.086 at ss), rst_ref_n 1 ns (0.968), pix_rst_n 2 ns (1.075), ahb_hresetn 1 ns (0.929) | recorded |
| ID tie cells: moving bit b's contact changes bit b alone | 16 cases | 16 of 16; three bad inputs fail | met |
| Releases 1.0 to 1.2 rebuilt from commit 3881ad6 | final DEF and netlist equal to the releases' | all six equal (sha256) | met |
| Equivalence of the routed netlist with the RTL | every compare point proved | EQUIVALENT, 741 of 741 | met |
| Whole sign-off with the release bars | SIGNOFF PASS | `SIGNOFF PASS milbank_rx-2.1: 31 passed; not applicable: rebuilt, levels, faults` | met |
| Static IR drop per rail, SRAMs at 3 mW | <= 3% (54 mV) | 16.8 mV (0.93%) | met |
| Slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.5 ns; a buffer at every port | 28 of 28 | met |
| DRC, LVS, antennas, routing, structure, crossings, gate-level simulation, coverage | sign-off | pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, crossings 19 of 19) | met |
| Mutants (sign-off) | 26 of 30 and 14 of 20 caught, every run passes with no mutant on | 2 of 2 items (26 of 30, 17 of 20); seven survivors, each caught by a unit bench or shown equivalent | met |
| Spare cells, scan shift, four-state reset, utilization | about 1%; every chain; no unknown; <= 60% | 768 + 64 ties in 64 clusters (1.04%); 12 chains, 0 mismatches; 0 unknown; 50.3% | met |
| Power (workload, tt), cell area | recorded | 107.9 mW (release 2.0: 107.1), 646,870 um2 (642,130) | recorded |

## Status

Release 2.1 at the head passes the sign-off command; one of the project's own steps fails, so
the head's layout is not signed off. Release run G (commit 6b84fef,
`SIGNOFF_FLAGS=--release make signoff` on a clean clone with an empty build folder) gave
`SIGNOFF PASS milbank_rx-2.1: 31 passed; not applicable: rebuilt, levels, faults`: electrical 28
of 28, slack 84 of 84 (setup +1.592 ns, hold +0.171 ns), DRC 3 of 3, LVS 11 of 11, crossings 19
of 19, gatesim 24 of 24, mutants 2 of 2 with the same seven survivors, record 18 of 18, IR drop
and power (108.4 mW).

Of the 30 own steps 29 passed, among them the switch test (lock at most 254 clk_ref cycles,
shortest phase 6.339 ns) and the clock-loss test (declared within 35 cycles, lock at most 306),
with every timing check allowed by the timing-check rule, the reset widths (2 ns serves all four
ports), the power-up checks with both bad inputs failing as required (margin 10.219 ns), the
integration tables (now run G's), equivalence (741 of 741), the unit benches, range-ports and the
views with their comparison. The step that failed:

- insertion: with a 0.5 ns edge at the word clock pin at ss the clk_link insertion is 3.544 ns
  at full rate and 3.590 ns at fallback against 3.5 ns (3.390 and 3.421 ns with the modelled
  driver, skew 0.526 ns). The taps were placed anew with the changed netlist, and two leaf trees
  with gated sinks set the trunk's balance target 0.18 ns later than in run F.

This stands in signoff/pending with the two CDR rows. Run D's figures, in the table above,
remain those of the layout that passed every own check; the run records in
[runs/release_2.1.rst](runs/release_2.1.rst) give runs A to G and the probes.

Each fault has a test that fails on the RTL before its mend and passes on the head's: the top
bench's force_switch_loss, restart_glitch and short_link_reset, and the unit benches of lane_cdr
(PHY delays 0 to 4 and losses of the signal after lock; its forced rate switches and clock
losses in the spread run under `make cdr-rate-changes`, which fails on the clock losses), ahb_regs (the two link-end synchronizers one cycle
apart) and pixel_fifo (pix_rst_n at a drop edge with its path skewed). `make reset-assertion`
audits the RTL for every other reset assertion that could reach a running register through
logic, and fails on release 2.0's RTL and on its bad copy. The top bench's bus_pipeline run and
the ahb_regs unit bench take AHB-Lite transfers in the last cycle of each data phase, the second
cycle of an ERROR included; both fail on a copy of the RTL whose link read taken there ends OKAY
with the previous read's data, which passed every other run (design review, Mutant survivors).

## Release 2.1

Release 2.1 is release 2.0's flow and floorplan on the mended RTL. Lane 0's frequency search runs
from rst_link_n and after a loss of lock until its aligner locks, and a switch, retrain or
fallback keeps its frequency. For 96 running words after each hold every lane settles with a
doubled phase step and a halved integral step, so the pull-in of a new data phase no longer
throws lane 0's frequency off the spread. The clock mux entry has five
levels (port buffer, and2_4 gate, nor2_8 combine, nand2_4 root), and the ECO round puts clk_hs's
gate on the combine's faster input and gives clk_ls a clkbuf_2 port buffer so that rise and fall
match (flow/trim_entry.tcl); three clkinv_8 hubs drive six channel and four north taps, the
root's net is kept from repair, long chains are slowed by stations alone, an SRAM clock pin that
its tap's tree reaches before the earliest register gets clkbuf_1 cells until it does not (two
pins, flow/cts.tcl), and the lane-input delay cells are sized for a 0.5 ns edge at ss and kept
from resizing. The ECO stage repairs setup a second time after its limit rounds and then runs the rounds again
under the shift constraints, with every input that the constraints hold by case analysis free,
and a net over the limit that routes round an SRAM gets a buffer beside each corner of its route
(flow/eco.tcl). Spare clusters and decap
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

- A fallback that a loss of a word clock starts can miss its lock in the spread. The loop stands
  with the lost clock from its last edge to the release, about 2.8 us, while the spread moves the
  transmitter up to about 900 ppm from the frequency that lane 0 kept, beyond what the loop
  captures at a PHY delay of 2 to 4 words. In `make cdr-rate-changes` (commit 5b10012), where each
  late lock fails with the bound of the largest lane skew, 175 of 1,000 losses of clk_hs and 71
  of 941 of clk_ls lock late, 4 of them at PHY delay 0. The settling gains mend the forced
  switches (0 of 8,000 late, against 98 of 7,829 on the RTL before them), and a run of the whole
  bench fails 1 of 7,992 switches with errors after lock at full rate and PHY delay 4. With the
  loop model's acquisition at PHY delay 4 (74 clk_ref cycles) the computed lock after a loss of
  clk_hs at the largest lane skew is also 414 clk_ref cycles against 400. These stand in
  signoff/pending. The netlist switch and clock-loss tests, at PHY delay 0, meet the limit.
- With lane 0's search from rst_link_n and after a loss of lock, the unit bench passes its 680
  spread releases, 60 steady offsets and 400 losses of the signal at PHY delays up to 4 (the
  slowest error-free 52.1 us after the signal returns), but the loop model
  (`python3 model/cdr_loop.py spread --releases 2400`) still locks 4 of its 242 releases at
  fallback with a PHY delay of 4 after 30 us, and after the 41 us lock timer, the slowest after
  102 us; with the bench's seeds 2 to 4 one to three of its 680 spread releases lock after 30 us
  (at most 38.0 us); the steady 0.5% offset at fallback with a PHY delay of 4 locks with 3.4 us
  to spare in the bench; the tracking error at fallback with a PHY delay of 1 reached 0.303 UI.
  The bench's spread releases carry no crystal error: a trial with up to 100 ppm of it added (not
  part of the bench) had 2 of 400 releases at fallback with a PHY delay of 4 error-free only after
  33 and 36 us. The signal-loss test models no retrain, fallback or frame lock (the loops run on
  through the loss, and the lock monitor's markers are flags), so a loss that meets a datapath
  reset is not tested; the 1,536-word count that starts the search then is argued, not
  measured. With lane 0 disabled, lanes 1 to 3 follow the spread only within 244 ppm.
- A forced rate written after a clock loss takes effect when the retrain on the dead clock ends,
  up to 74 clk_ref cycles later; with the largest lane skew that the deskew accepts the lock can
  come about 460 clk_ref cycles after the write (computed; the bench measured 201 to 307 at its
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
- The layouts keep thin margins at ss: the shortest full-rate phase with a 0.5 ns edge 6.302 ns
  (run D), 6.305 ns (runs E and F) and 6.304 ns (run G) against 6.3 ns, and clk_link skew 0.563 ns (run D) against 0.6 ns. The skew limit was met only once two
  SRAM clock pins got their delay cells; without them the same tree gave 0.647 ns.
- Sign-off's rtl check rests 148 of its 17,930 compare points (the Chien search's inverted roots
  and others) on 20,000 random cycles, not on a proof (its note in run D).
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
| `make cdr-rate-changes` | the lane_cdr bench's forced rate switches and clock losses in the spread, each late lock a failure (fails on the clock losses, signoff/pending) |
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
