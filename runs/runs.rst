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
