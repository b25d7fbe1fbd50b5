Runs
====

Each row is one run of the flow. Setup is at ss in the full mode; hold is the worst of all
modes and corners; overflow is global route's; DRC is the router's checker, and the kit's
deck where a sign-off run made it; utilization is over the core.

=========================  ============  ==============  =========  =========  =========  ========  =====  =====  ====================
Run                        Commit        Stage reached   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Util.  Record
=========================  ============  ==============  =========  =========  =========  ========  =====  =====  ====================
trial synthesis            4adaac6       synthesis       -          -          -          -         -      -      trial_synthesis.rst
first placement            4adaac6       placement       -0.813     -5.46      0.041      2,219     -      49.8%  place_1.rst
vote port registers        4952183       placement       +0.384     0          0.049      2,359     -      49.9%  place_1.rst
first route                7e4693b [1]   ECO             +0.31      0          -6.06      2,579     0      49.8%  first_route.rst
first whole sign-off       dc206d1       sign-off        +0.228     0          +0.167     1,924     0      49.8%  signoff_1.rst
designed clock trunk       405676b [2]   ECO             +1.175     0          +0.087     1,677     0      49.8%  clock_trunk.rst
second whole sign-off      afac9e7       sign-off        +1.576     0          +0.171     1,677     0      49.7%  signoff_2.rst
outline frozen             d7ae7a6       ECO             +1.474     0          +0.087     1,677     -      -      closure_trials.rst
syndrome padding (t2)      [3]           ECO             +0.940     0          +0.173     62        0      -      closure_trials.rst
four channel taps (t12)    [3]           ECO             +0.800     0          +0.119     672       0      -      closure_trials.rst
third whole sign-off       99f2539       sign-off [4]    +0.800     0          +0.119     672       -      -      signoff_3.rst
fourth whole sign-off      d621e81       sign-off [4]    +0.934     0          +0.176     556       -      -      signoff_3.rst
fifth whole sign-off       119d84e       sign-off        +0.969     0          +0.153     556       0      50.1%  signoff_5.rst
release 1.0                4f5df10       views [5]       +0.969     0          +0.153     556       0      50.1%  release_1.0.rst
ECO, first layout [6]      1c953e8       ECO final       +0.831     0          +0.176     65        0      -      eco_trials.rst
ECO, nets at 0.36 ns [6]   [7]           ECO repair      -          -          -          -         930    -      eco_trials.rst
ECO, spread and drive 1    4b1516a       sign-off [8]    +0.956     0          +0.174     46        0      50.4%  eco_trials.rst
release 1.1                793b3ff       views [9]       +0.956     0          +0.174     46        0      50.4%  release_1.1.rst
metal ECO, patterns only   [10]          ECO final       -          -          -          -         0      50.4%  metal_trials.rst
metal ECO, or2_0 decode    cb7f008 [11]  sign-off [12]   +0.956     0          +0.174     -         0      50.4%  metal_trials.rst
release 1.2                3881ad6       views [13]      +0.956     0          +0.174     -         0      50.4%  release_1.2.rst
2.0 clock trial 4 [14]     [15]          route           +0.684     0          +0.139     -         -      -      clock_trials.rst
2.0 clock trial 7          86f49ff       ECO final [16]  +0.733     0          +0.133     -         0      50.4%  clock_trials.rst
2.0 clock trial 9          c656e21       ECO final [17]  +0.812     0          +0.146     -         0      50.4%  clock_trials.rst
2.0 clock trial 10         ff8b804       ECO final [18]  -          -          -          -         0      -      clock_trials.rst
2.0 clock trial 11         f75f866       sign-off [20]   +1.034     0          +0.140     -         -      50.3%  clock_trials.rst
release run of 2.0         83af706       sign-off [19]   +1.034     0          +0.140     -         -      50.3%  release_2.0_83af706.rst
2.0 release 1.2's pins     bf298c3       ECO final [21]  +0.415     0          -0.016     -         -      -      clock_trials.rst
2.0 clock trial 13         ea3bda4       ECO final [22]  +0.647     0          +0.159     -         -      -      clock_trials.rst
2.0 clock trial 14         8e7b737       ECO final [23]  +0.647     0          +0.160     -         -      50.2%  clock_trials.rst
release run 1 of 2.0       4b6de52       sign-off [24]   +0.647     0          +0.160     -         0      50.2%  release_2.0.rst
release run 2 of 2.0       582a5d5       sign-off [25]   -          -          -          -         -      -      release_2.0.rst
release run 3 of 2.0       d66d9e1       views [26]      +0.647     0          +0.160     -         0      50.2%  release_2.0.rst
2.0 mux clears trial       [27]          ECO final [28]  +0.471     0          +0.177     -         -      -      power_up.rst
release run 4 of 2.0       c12df64       views [29]      +0.647     0          +0.160     -         0      50.2%  release_2.0.rst
release run 5 of 2.0       9ea14fb       views [30]      +0.647     0          +0.160     -         0      50.2%  release_2.0.rst
release run 6 of 2.0       b2c65aa       checks [31]     -          -          -          -         -      -      release_2.0.rst
release run 7 of 2.0       6602f2e       views [32]      +0.647     0          +0.160     -         0      50.2%  release_2.0.rst
2.1 layout probe 1         cbd5b87       ECO final [33]  +1.029     0          -0.247     -         -      -      release_2.1.rst
2.1 layout probe 2         9f4424b       ECO final [34]  +0.810     0          +0.604     -         -      -      release_2.1.rst
release run A of 2.1       b0cf83a       checks [35]     -          -          -          -         -      -      release_2.1.rst
release run B of 2.1       7164fae       sign-off [36]   -          -          -          -         -      -      release_2.1.rst
release run C of 2.1       52e6a05       sign-off [37]   +0.674     0          +0.112     -         0      50.2%  release_2.1.rst
2.1 layout probe 4         a15ef59       ECO final [38]  -          -          -          -         -      -      release_2.1.rst
2.1 layout probe 5         905da75       ECO final [39]  +1.084     0          +0.166     -         -      -      release_2.1.rst
release run D of 2.1       eb614ae       views [40]      +1.296     0          +0.134     -         0      50.3%  release_2.1.rst
2.1 layout probe 6         1afa4ac       ECO final [41]  -          -          -          -         -      -      release_2.1.rst
2.1 layout probe 7         1441f36       ECO final [42]  -0.012     -0.012     +0.177     -         -      -      release_2.1.rst
2.1 layout probe 10        1441f36       ECO final [43]  +0.225     0          +0.177     -         -      -      release_2.1.rst
release run E of 2.1       dcc341f       views [44]      +0.304     0          +0.149     -         0      50.4%  release_2.1.rst
release run F of 2.1       1b0b0ba       views [45]      +0.292     0          +0.156     -         0      50.4%  release_2.1.rst
release run G of 2.1       6b84fef       views [46]      +1.592     0          +0.171     -         0      50.3%  release_2.1.rst
=========================  ============  ==============  =========  =========  =========  ========  =====  =====  ====================

[1] Timed again through a SPEF: the run's own reports had no wires and read +0.62 ns setup
and -1.51 ns shift hold. The RTL is that of the commit named; the flow was the working copy
that became commit 8b2f492.

[2] The working copy that became that commit, before the ECO stage's second slew repair, in
its own build folder.

[3] The working copy of the closure trials, in a build folder of its own.

[4] Stopped during DRC after electrical had failed; WNS and hold are the flow's ECO reports of the
same layout.

[5] The whole sign-off with the release bars, the project's own checks and the hand-off views;
the layout is equal to the fifth run's.

[6] The release 1.1 engineering change on release 1.0's final layout (build/eco); setup and hold
of the ECO rows are the flow's own reports where no sign-off ran, and overflow is the ECO's
incremental global route (edges over the adjusted capacity, all with free tracks).

[7] The working copy between commits 1c953e8 and 4b1516a; detailed routing did not converge and
the run was stopped.

[8] The whole sign-off (23 groups passed) and its timing groups again after the shift constraint
for the latches (commit 68dafb9), on the working build; the layout is equal to the release
run's.

[9] The whole sign-off of the ECO configuration with the release bars, beside the own checks,
and the hand-off views; release 1.0 rebuilt equal to the release first.

[10] The release 1.2 metal ECO on release 1.1's layout, in the working copy before commit
cb7f008: a change chosen on random patterns alone, which the revision test failed (15 of 21
cases) and the equivalence checker did not prove. DRC is the router's checker on the five routed
nets; overflow is not given for the ECO's global route of five nets.

[11] The flow of that commit, with the proved choice on an or2_0 decode, in the working build.

[12] The whole sign-off of eco/milbank_rx_1.2.toml: 28 groups passed; electrical failed on the
decode's slew (0.528 ns at ss), gatesim on a bench that a make call had swapped during the run,
and record for want of a row.

[13] The whole sign-off of eco/milbank_rx_1.2.toml with the release bars, beside the own checks,
and the hand-off views with their comparison with release 1.1's; releases 1.0 and 1.1 rebuilt
equal to their digests first.

[14] Release 2.0's entry of four levels with six channel and four north taps, in the build
folder build/clock; setup and hold are the flow's reports on the routed layout before the ECO
stage, which stopped on its fill in these trials.

[15] The working copy between commits 6cdb47f and 86f49ff.

[16] Setup and hold from a --record run of the figure checks (sign-off's timer) on that layout;
the shortest full-rate phase at the slow ends of the ranges was 6.285 and 6.297 ns.

[17] Setup and hold from a --record run of the figure checks; sign-off's electrical check then
failed on its port_buffers item (the word clock pins met logic directly).

[18] Sign-off's electrical check failed on the slew at the hub inputs (0.622 ns at ss).

[19] The whole sign-off of release 2.0 with the release bars, beside the own checks, releases 1.0
to 1.2 rebuilt from commit 3881ad6 and held to their digests; frozen failed on the pins and the
pin order. Setup and hold as in the --record run of the same layout.

[20] The figure checks with electrical (--record).

[21] Frozen, electrical and slack of sign-off on the head's layout: frozen passed, electrical
failed on one trunk segment's slew (0.806 ns) and slack on one shift hold at ff.

[22] Frozen, electrical and slack of sign-off on the head's layout: frozen 3 of 3, electrical 28
of 28 and slack 84 of 84 (their only failures were the two pending rows of trial 12 that no
longer applied).

[23] The ECO round with the entry trim (flow/trim_entry.tcl) on trial 13's routed layout; frozen,
electrical and slack of sign-off (3 of 3, 28 of 28, 84 of 84), then the figure checks with
electrical (--record).

[24] The whole sign-off of release 2.0 with the release bars, beside the own checks, releases
1.0 to 1.2 rebuilt from commit 3881ad6 and held to their digests; every group passed but
mutants, whose RTL reader had dropped a memory, so that its runs with no mutant on failed the
errors test. DRC is the kit's deck (3 of 3).

[25] Stopped by hand after sign-off's RTL reader died with a segfault in the mutants check.

[26] The whole sign-off with the release bars (SIGNOFF PASS, 31 passed), the own checks (all but
the revision test's timing-check rule at ff) and the views with their read-back and comparison
with release 1.2's; releases 1.0 to 1.2 rebuilt equal to their digests.

[27] Commit 8e7b737's flow with runs/power_up_trim_clears.tcl sourced after the entry trim in
the ECO stage, in a build folder of its own; the trial was not kept.

[28] Setup and hold are the ECO round's own reports (setup at ss in full mode, hold the worst of
all modes and corners); the revision test ran on its netlist with SDF and failed its ff rule
(15 checks outside a first stage).

[29] The first whole run with the benches' PHY power-up: the layout of run 3 (final DEF and
netlist equal), sign-off failed only its record check (a bench figure moved from 35 to 36), the
own checks failed only the five-seed revision test at ff with seed 4 (runs/power_up.rst).

[30] Run 4 again with the bench figures recorded: SIGNOFF PASS with the release bars (31 passed),
the own checks all passed but the five-seed revision test at ff with seed 4.

[31] The first run with the reset-release check, the link reset case and the timing-check rule;
the rate-switch test failed because the Makefile did not yet make it wait for the release
monitor, and the run was stopped by hand during sign-off's DRC (runs/release_2.0.rst).

[32] The whole sign-off with the release bars (SIGNOFF PASS, 31 passed) and every own check,
the reset-release check and the link reset case included, with signoff/pending empty; the
layout of runs 3 to 5 (final DEF and netlist equal), the views read back against sign-off
(runs/reset_release.rst).

[33] The working build on the RTL of faults 1 and 3 to 6; WNS and hold are the range reports at
ss with a 0.5 ns edge (hold in fallback), where a lane-input delay cell resized by setup repair
missed hold.

[34] The same RTL with the lane-input delay cells kept from resizing.

[35] Stopped by hand at the rate-switch test once the CDR search had been replaced; its unit
step failed on the lane_cdr bench, and sign-off had failed crossings and the coverage's cdr run.

[36] Stopped by hand before DRC and LVS had ended: electrical 25 of 28 (two slow edges), and
the revision runs failed on FREQ_WORD and one check that the timing-check rule refused.

[37] SIGNOFF FAIL on record alone (no row for the new configuration name), 30 checks passed;
every own check passed but the bad inputs of power-up-bad and id-ties-bad, which were corrected
and run again on its layout.

[38] The working build on the RTL with lane 0's search after every loss of lock: the range
report failed skew (0.647 ns at ss), set by two SRAM clock pins under channel_3.

[39] The same RTL with clkbuf_1 cells ahead of SRAM clock pins that come before the earliest
register; WNS and hold from the range reports (setup at ss with a 0.5 ns edge, hold the worst,
at ff). Its final DEF and netlist equal run D's.

[40] SIGNOFF PASS (31 passed) with the release bars, every own check, range-ports, the views
read back, the integration tables and the spare list; WNS and hold are sign-off's.

[41] The working build on the RTL of the switch mend: the search registers stayed in lanes 1 to 3
(5,188 clk_link sinks); not taken further.

[42] The search step in lane 0 alone; WNS and hold from the range reports (setup at ss with a
0.5 ns edge, hold the worst, at ff). Lane 1's integral path lost 1.2 ns to slew buffers that the
ECO stage's limit rounds put in after its setup repair.

[43] Commit 1441f36 with the ECO stage's second setup repair after its limit rounds (the script that
became commit 0936423, with a 0.5 ns edge setting that did nothing); figures as in [42].

[44] SIGNOFF FAIL on electrical (17 pins over the slew limit at ss) with 30 checks passed; 25
of 30 own steps passed (switch test's timing-check rule, reset width, power-up bad inputs and
the integration tables failed); WNS and hold are sign-off's.

[45] SIGNOFF PASS with the release bars, 31 checks passed; 25 of 30 own steps passed (the
switch and clock-loss tests' timing-check rule, reset width, power-up bad inputs and the
integration tables failed); WNS and hold are sign-off's.

[46] SIGNOFF PASS with the release bars, 31 checks passed; 29 of 30 own steps passed (the
clk_link insertion with a 0.5 ns edge failed, 3.544 and 3.590 ns against 3.5); WNS and hold are
sign-off's.
