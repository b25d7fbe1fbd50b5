Clock-loss test
===============

The source runs with seeds 1 2 3 4, the netlist build/flow/final.v with seed 1.
The limits are 36 clk_ref cycles from the last edge of a stopped word clock to the
start of the action, 400 clk_ref cycles from the start of a loss-started switch to frame lock,
6.3 ns for every phase of clk_link at the mux output, and exactly 16 clk_link rises between
changes of the activity divider's top bit, outside the intervals that a link reset or a pause cuts.
Under SDF every timing check must be one that the timing-check rule allows for the layout's
reset-release classes.

Source
------

seed 1, part 0, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       34     212      6.365      6.365        25.1  pass
clk_ls stopped low                33     142      6.349      6.349        37.4  pass
clk_hs stopped low, skew 120      32     248      6.360      6.360        54.2  pass
clk_ls stopped high               31     165      6.349      6.349        68.4  pass
restart, rise 1 ns ahead          34     242      6.359      6.358        85.4  pass
restart, fall 1 ns ahead          31     256      6.350      6.350       110.6  pass
forced, clk_hs stops high          -     152      6.363      6.363       129.7  pass
forced full, clk_hs lost          32     134      6.349      6.349       159.4  pass
rst_link_n 0.5 us                  -     106      6.350      6.350       167.1  pass
rst_link_n 1.2 us                  -     140      6.365      6.365       176.3  pass
rst_link_n 5 us                    -      85      6.352      6.352       188.6  pass
rst_link_n while counting          -     278      6.351      6.350       206.8  pass
rst_link_n in SWITCH_ENTER         -     188      6.358      6.358       231.4  pass
rst_link_n in SWITCH_SELECT        -     183      6.368      6.368       256.2  pass
rst_link_n in SWITCH_WAIT          -     195      6.354      6.354       281.0  pass
rst_link_n in RELEASE              -     227      6.349      6.349       306.7  pass
return into stopped clk_hs         -     235      6.353      6.353       340.1  pass
clk_hs stopped in the hold         -     292      6.349      6.349       369.6  pass
both stopped, clk_ls back          -     158      6.354      6.354       403.4  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 34 clk_ref cycles (limit 36), lock after a loss at most 256 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12339.9 ns, over 43989 phases
activity bit: 1338 intervals checked, 0 not 16 clk_link rises, 35 cut by a link reset or a pause
short phases 0, phases ended in a link reset 2, unknown levels 0, failed checks 0

seed 2, part 0, lane skew 4 6 2 5 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.349         8.4  pass
clk_hs stopped high, skew 0       32     243      6.365      6.366        25.9  pass
clk_ls stopped low                29     126      6.349      6.349        37.9  pass
clk_hs stopped low, skew 120      32     306      6.361      6.361        58.7  pass
clk_ls stopped high               32     111      6.349      6.349        68.8  pass
restart, rise 1 ns ahead          35     262      6.359      6.359        86.7  pass
restart, fall 1 ns ahead          33     231      6.349      6.349       111.6  pass
forced, clk_hs stops high          -     153      6.361      6.361       130.7  pass
forced full, clk_hs lost          34     134      6.349      6.349       160.5  pass
rst_link_n 0.5 us                  -      90      6.352      6.352       168.1  pass
rst_link_n 1.2 us                  -     143      6.367      6.367       177.4  pass
rst_link_n 5 us                    -     104      6.350      6.350       189.6  pass
rst_link_n while counting          -     292      6.349      6.349       207.5  pass
rst_link_n in SWITCH_ENTER         -     242      6.360      6.360       232.8  pass
rst_link_n in SWITCH_SELECT        -     188      6.371      6.371       257.6  pass
rst_link_n in SWITCH_WAIT          -     177      6.357      6.357       282.3  pass
rst_link_n in RELEASE              -     220      6.349      6.349       308.0  pass
return into stopped clk_hs         -     235      6.351      6.350       341.6  pass
clk_hs stopped in the hold         -     291      6.349      6.349       371.1  pass
both stopped, clk_ls back          -     158      6.351      6.351       404.8  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 306 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12327.3 ns, over 43863 phases
activity bit: 1333 intervals checked, 0 not 16 clk_link rises, 39 cut by a link reset or a pause
short phases 0, phases ended in a link reset 3, unknown levels 0, failed checks 0

seed 3, part 0, lane skew 6 6 3 0 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       33     154      6.365      6.366        20.8  pass
clk_ls stopped low                31     135      6.349      6.349        33.1  pass
clk_hs stopped low, skew 120      35     235      6.351      6.351        50.2  pass
clk_ls stopped high               29     167      6.349      6.349        64.2  pass
restart, rise 1 ns ahead          34     249      6.350      6.350        81.4  pass
restart, fall 1 ns ahead          33     259      6.358      6.358       106.8  pass
forced, clk_hs stops high          -     153      6.371      6.371       125.9  pass
forced full, clk_hs lost          32     144      6.349      6.349       155.6  pass
rst_link_n 0.5 us                  -     118      6.349      6.349       163.2  pass
rst_link_n 1.2 us                  -     113      6.358      6.358       172.5  pass
rst_link_n 5 us                    -     103      6.360      6.360       184.7  pass
rst_link_n while counting          -     240      6.356      6.356       202.1  pass
rst_link_n in SWITCH_ENTER         -     218      6.370      6.370       227.2  pass
rst_link_n in SWITCH_SELECT        -     237      6.360      6.360       252.7  pass
rst_link_n in SWITCH_WAIT          -     209      6.349      6.349       278.0  pass
rst_link_n in RELEASE              -     202      6.349      6.349       303.2  pass
return into stopped clk_hs         -     236      6.360      6.360       336.7  pass
clk_hs stopped in the hold         -     291      6.349      6.349       366.1  pass
both stopped, clk_ls back          -     158      6.361      6.361       399.9  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 259 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12301.3 ns, over 43333 phases
activity bit: 1315 intervals checked, 0 not 16 clk_link rises, 39 cut by a link reset or a pause
short phases 0, phases ended in a link reset 3, unknown levels 0, failed checks 0

seed 4, part 0, lane skew 1 4 2 3 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     158      6.350      6.349         8.4  pass
clk_hs stopped high, skew 0       33     210      6.366      6.365        24.8  pass
clk_ls stopped low                36     139      6.349      6.349        37.8  pass
clk_hs stopped low, skew 120      36     324      6.361      6.361        58.2  pass
clk_ls stopped high               29     108      6.349      6.349        69.1  pass
restart, rise 1 ns ahead          33     265      6.360      6.360        86.6  pass
restart, fall 1 ns ahead          33     165      6.349      6.349       107.5  pass
forced, clk_hs stops high          -     152      6.369      6.369       126.6  pass
forced full, clk_hs lost          31     119      6.349      6.349       156.2  pass
rst_link_n 0.5 us                  -     106      6.349      6.349       163.9  pass
rst_link_n 1.2 us                  -     102      6.359      6.359       173.1  pass
rst_link_n 5 us                    -     100      6.359      6.359       185.4  pass
rst_link_n while counting          -     291      6.358      6.358       203.7  pass
rst_link_n in SWITCH_ENTER         -     198      6.366      6.366       228.4  pass
rst_link_n in SWITCH_SELECT        -     221      6.362      6.362       253.9  pass
rst_link_n in SWITCH_WAIT          -     219      6.350      6.350       279.0  pass
rst_link_n in RELEASE              -     208      6.349      6.349       304.2  pass
return into stopped clk_hs         -     235      6.358      6.358       337.6  pass
clk_hs stopped in the hold         -     294      6.349      6.349       367.2  pass
both stopped, clk_ls back          -     158      6.359      6.359       401.0  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 324 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 14568.2 ns, over 43453 phases
activity bit: 1319 intervals checked, 0 not 16 clk_link rises, 38 cut by a link reset or a pause
short phases 0, phases ended in a link reset 4, unknown levels 0, failed checks 0

Zero delay
----------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       34     212      6.365      6.365        25.1  pass
clk_ls stopped low                33     142      6.349      6.349        37.4  pass
clk_hs stopped low, skew 120      32     248      6.360      6.360        54.2  pass
clk_ls stopped high               31     165      6.349      6.349        68.4  pass
restart, rise 1 ns ahead          34     242      6.359      6.358        85.4  pass
restart, fall 1 ns ahead          31     256      6.350      6.350       110.6  pass
forced, clk_hs stops high          -     152      6.363      6.363       129.7  pass
forced full, clk_hs lost          32     134      6.349      6.349       159.4  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 34 clk_ref cycles (limit 36), lock after a loss at most 256 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 10356.2 ns, over 17471 phases
activity bit: 533 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
rst_link_n 0.5 us                  -     120      6.365      6.365        17.7  pass
rst_link_n 1.2 us                  -     104      6.358      6.358        26.9  pass
rst_link_n 5 us                    -     102      6.351      6.351        39.2  pass
rst_link_n while counting          -     262      6.363      6.363        57.5  pass
rst_link_n in SWITCH_ENTER         -     181      6.349      6.349        82.2  pass
rst_link_n in SWITCH_SELECT        -     242      6.357      6.357       107.7  pass
rst_link_n in SWITCH_WAIT          -     193      6.367      6.367       132.7  pass
rst_link_n in RELEASE              -     204      6.361      6.361       157.9  pass
return into stopped clk_hs         -     235      6.349      6.349       191.4  pass
clk_hs stopped in the hold         -     291      6.352      6.352       220.9  pass
both stopped, clk_ls back          -     158      6.349      6.349       254.7  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12379.9 ns, over 27873 phases
activity bit: 843 intervals checked, 0 not 16 clk_link rises, 27 cut by a link reset or a pause
short phases 0, phases ended in a link reset 4, unknown levels 0, failed checks 0

SDF at ss
---------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.363      6.336         8.4  pass
clk_hs stopped high, skew 0       34     213      6.379      6.351        25.2  pass
clk_ls stopped low                33     142      6.363      6.335        37.5  pass
clk_hs stopped low, skew 120      32     248      6.374      6.346        54.2  pass
clk_ls stopped high               31     165      6.363      6.335        68.4  pass
restart, rise 1 ns ahead          33     243      6.372      6.345        85.5  pass
restart, fall 1 ns ahead          36     257      6.363      6.335       110.9  pass
forced, clk_hs stops high          -     152      6.377      6.349       130.0  pass
forced full, clk_hs lost          36     134      6.363      6.335       159.9  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.363 ns, low at least 6.335 ns, longest 10513.4 ns, over 17474 phases
activity bit: 533 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

Timing checks, clock-loss test, SDF at ss, part 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

68 checks in build/flow/checks/clockloss/timing_checks_ss_part1.tsv: 68 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          68
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 0
class (b), recovery or removal, data at its reset value       0
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

timing-check rule: pass

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.363      6.336         8.4  pass
rst_link_n 0.5 us                  -     120      6.379      6.351        17.7  pass
rst_link_n 1.2 us                  -     104      6.372      6.344        26.9  pass
rst_link_n 5 us                    -     102      6.365      6.337        39.2  pass
rst_link_n while counting          -     263      6.377      6.349        57.5  pass
rst_link_n in SWITCH_ENTER         -     182      6.363      6.335        82.3  pass
rst_link_n in SWITCH_SELECT        -     242      6.371      6.343       108.0  pass
rst_link_n in SWITCH_WAIT          -     194      6.381      6.353       133.0  pass
rst_link_n in RELEASE              -     204      6.376      6.348       158.2  pass
return into stopped clk_hs         -     236      6.363      6.335       191.8  pass
clk_hs stopped in the hold         -     291      6.366      6.339       221.3  pass
both stopped, clk_ls back          -     158      6.363      6.335       255.0  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.363 ns, low at least 6.335 ns, longest 12376.3 ns, over 27876 phases
activity bit: 843 intervals checked, 0 not 16 clk_link rises, 27 cut by a link reset or a pause
short phases 0, phases ended in a link reset 11, unknown levels 0, failed checks 0

Timing checks, clock-loss test, SDF at ss, part 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

100 checks in build/flow/checks/clockloss/timing_checks_ss_part2.tsv: 100 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          98
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 1
class (b), recovery or removal, data at its reset value       1
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

Recovery and removal checks allowed (times in ps)::

    $removal  u_pixel_fifo.u_rd_reset.stage[0]$_DFF_PN0_           release 121053217.000  edge 121052757.000  pclk:_031236_  at a release of its reset pin
    $removal  u_pixel_fifo.u_rd_reset.stage[1]$_DFF_PN0_           release 121053217.000  edge 121052757.000  pclk:_031236_  data 0 at the edge

timing-check rule: pass

SDF at ff
---------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.345      6.354         8.4  pass
clk_hs stopped high, skew 0       34     213      6.361      6.369        25.2  pass
clk_ls stopped low                32     142      6.345      6.353        37.4  pass
clk_hs stopped low, skew 120      32     248      6.356      6.364        54.2  pass
clk_ls stopped high               30     165      6.345      6.353        68.3  pass
restart, rise 1 ns ahead          33     243      6.354      6.362        85.4  pass
restart, fall 1 ns ahead          36     257      6.346      6.354       110.8  pass
forced, clk_hs stops high          -     153      6.359      6.367       129.9  pass
forced full, clk_hs lost          36     134      6.345      6.353       159.8  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.345 ns, low at least 6.353 ns, longest 10501.1 ns, over 17479 phases
activity bit: 534 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

Timing checks, clock-loss test, SDF at ff, part 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

18 checks in build/flow/checks/clockloss/timing_checks_ff_part1.tsv: 18 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          18
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 0
class (b), recovery or removal, data at its reset value       0
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

timing-check rule: pass

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.345      6.354         8.4  pass
rst_link_n 0.5 us                  -     120      6.361      6.369        17.7  pass
rst_link_n 1.2 us                  -     104      6.354      6.362        26.9  pass
rst_link_n 5 us                    -     102      6.347      6.355        39.2  pass
rst_link_n while counting          -     263      6.359      6.367        57.5  pass
rst_link_n in SWITCH_ENTER         -     182      6.345      6.353        82.3  pass
rst_link_n in SWITCH_SELECT        -     242      6.353      6.361       108.0  pass
rst_link_n in SWITCH_WAIT          -     193      6.363      6.371       132.9  pass
rst_link_n in RELEASE              -     204      6.358      6.366       158.2  pass
return into stopped clk_hs         -     235      6.345      6.353       191.8  pass
clk_hs stopped in the hold         -     292      6.348      6.356       221.3  pass
both stopped, clk_ls back          -     157      6.345      6.353       255.0  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.345 ns, low at least 6.353 ns, longest 12378.6 ns, over 27867 phases
activity bit: 842 intervals checked, 0 not 16 clk_link rises, 26 cut by a link reset or a pause
short phases 0, phases ended in a link reset 7, unknown levels 0, failed checks 0

Timing checks, clock-loss test, SDF at ff, part 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

29 checks in build/flow/checks/clockloss/timing_checks_ff_part2.tsv: 29 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          24
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 2
class (b), recovery or removal, data at its reset value       3
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

Recovery and removal checks allowed (times in ps)::

    $removal  u_clock_mux.enable_hs$_DFF_PN0_                      release 10798538.000  edge 10798377.000  clk_hs:_014685_  data 0 at the edge
    $removal  u_clock_mux.u_sync_ls_in_hs.stage[0]$_DFF_PN0_       release 10798538.000  edge 10798376.000  clk_hs:_014685_  at a release of its reset pin
    $removal  u_clock_mux.u_sync_ls_in_hs.stage[1]$_DFF_PN0_       release 10798538.000  edge 10798376.000  clk_hs:_014685_  data 0 at the edge
    $removal  u_clock_mux.u_sync_want_hs.stage[0]$_DFF_PN0_        release 10798538.000  edge 10798376.000  clk_hs:_014685_  at a release of its reset pin
    $removal  u_clock_mux.u_sync_want_hs.stage[1]$_DFF_PN0_        release 10798538.000  edge 10798376.000  clk_hs:_014685_  data 0 at the edge

timing-check rule: pass

failed source runs: none
failed netlist runs: none
CLOCKLOSS PASS
