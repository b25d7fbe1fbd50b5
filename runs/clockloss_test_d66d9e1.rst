Clock-loss test
===============

The source runs with seeds 1 2 3 4, the netlist build/flow/final.v with seed 1.
The limits are 36 clk_ref cycles from the last edge of a stopped word clock to the
start of the action, 400 clk_ref cycles from the start of a loss-started switch to frame lock,
6.3 ns for every phase of clk_link at the mux output, and exactly 16 clk_link rises between
changes of the activity divider's top bit, outside the intervals that a link reset or a pause cuts.

Source
------

seed 1, part 0, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       35     212      6.365      6.365        25.1  pass
clk_ls stopped low                34     142      6.349      6.349        37.4  pass
clk_hs stopped low, skew 120      33     248      6.360      6.360        54.3  pass
clk_ls stopped high               32     165      6.349      6.349        68.5  pass
restart, rise 1 ns ahead          35     243      6.359      6.359        85.6  pass
restart, fall 1 ns ahead          32     257      6.349      6.349       110.9  pass
forced, clk_hs stops high          -     153      6.363      6.363       130.0  pass
forced full, clk_hs lost          32     134      6.349      6.349       159.7  pass
rst_link_n 0.5 us                  -     106      6.351      6.351       167.4  pass
rst_link_n 1.2 us                  -     139      6.366      6.366       176.6  pass
rst_link_n 5 us                    -      84      6.352      6.352       188.9  pass
rst_link_n while counting          -     278      6.350      6.350       207.1  pass
rst_link_n in SWITCH_ENTER         -     188      6.358      6.358       231.5  pass
rst_link_n in SWITCH_SELECT        -     183      6.368      6.368       256.3  pass
rst_link_n in SWITCH_WAIT          -     195      6.354      6.355       281.1  pass
rst_link_n in RELEASE              -     226      6.349      6.349       306.7  pass
return into stopped clk_hs         -     235      6.353      6.353       340.2  pass
clk_hs stopped in the hold         -     293      6.349      6.349       369.7  pass
both stopped, clk_ls back          -     159      6.354      6.354       403.5  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12299.9 ns, over 43993 phases
activity bit: 1337 intervals checked, 0 not 16 clk_link rises, 36 cut by a link reset or a pause
short phases 0, phases ended in a link reset 4, unknown levels 0, failed checks 0

seed 2, part 0, lane skew 4 6 2 5 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.349         8.4  pass
clk_hs stopped high, skew 0       33     243      6.366      6.365        25.9  pass
clk_ls stopped low                30     125      6.349      6.349        37.9  pass
clk_hs stopped low, skew 120      33     306      6.361      6.361        58.7  pass
clk_ls stopped high               33     112      6.349      6.349        69.0  pass
restart, rise 1 ns ahead          35     262      6.360      6.360        86.8  pass
restart, fall 1 ns ahead          34     231      6.349      6.349       111.7  pass
forced, clk_hs stops high          -     153      6.361      6.361       130.8  pass
forced full, clk_hs lost          35     134      6.349      6.349       160.7  pass
rst_link_n 0.5 us                  -      90      6.352      6.353       168.3  pass
rst_link_n 1.2 us                  -     143      6.368      6.368       177.6  pass
rst_link_n 5 us                    -     104      6.350      6.350       189.8  pass
rst_link_n while counting          -     292      6.349      6.349       207.7  pass
rst_link_n in SWITCH_ENTER         -     242      6.359      6.359       233.0  pass
rst_link_n in SWITCH_SELECT        -     189      6.370      6.370       257.8  pass
rst_link_n in SWITCH_WAIT          -     177      6.357      6.357       282.6  pass
rst_link_n in RELEASE              -     220      6.349      6.349       308.3  pass
return into stopped clk_hs         -     235      6.350      6.350       341.9  pass
clk_hs stopped in the hold         -     291      6.349      6.349       371.4  pass
both stopped, clk_ls back          -     158      6.351      6.351       405.1  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 306 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12327.3 ns, over 43862 phases
activity bit: 1333 intervals checked, 0 not 16 clk_link rises, 39 cut by a link reset or a pause
short phases 0, phases ended in a link reset 3, unknown levels 0, failed checks 0

seed 3, part 0, lane skew 6 6 3 0 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       33     153      6.365      6.366        20.8  pass
clk_ls stopped low                32     135      6.349      6.349        33.1  pass
clk_hs stopped low, skew 120      31     235      6.351      6.351        50.1  pass
clk_ls stopped high               30     167      6.349      6.349        64.1  pass
restart, rise 1 ns ahead          36     250      6.350      6.350        81.4  pass
restart, fall 1 ns ahead          35     259      6.358      6.358       106.8  pass
forced, clk_hs stops high          -     153      6.371      6.371       125.9  pass
forced full, clk_hs lost          32     144      6.349      6.349       155.6  pass
rst_link_n 0.5 us                  -     118      6.349      6.349       163.3  pass
rst_link_n 1.2 us                  -     113      6.358      6.358       172.5  pass
rst_link_n 5 us                    -     103      6.360      6.360       184.8  pass
rst_link_n while counting          -     240      6.356      6.356       202.1  pass
rst_link_n in SWITCH_ENTER         -     218      6.370      6.370       227.2  pass
rst_link_n in SWITCH_SELECT        -     237      6.360      6.360       252.8  pass
rst_link_n in SWITCH_WAIT          -     209      6.349      6.349       278.0  pass
rst_link_n in RELEASE              -     202      6.349      6.349       303.2  pass
return into stopped clk_hs         -     235      6.360      6.360       336.7  pass
clk_hs stopped in the hold         -     292      6.349      6.349       366.2  pass
both stopped, clk_ls back          -     158      6.361      6.361       399.9  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 36 clk_ref cycles (limit 36), lock after a loss at most 259 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12461.3 ns, over 43329 phases
activity bit: 1315 intervals checked, 0 not 16 clk_link rises, 39 cut by a link reset or a pause
short phases 0, phases ended in a link reset 3, unknown levels 0, failed checks 0

seed 4, part 0, lane skew 1 4 2 3 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     158      6.350      6.349         8.4  pass
clk_hs stopped high, skew 0       33     209      6.365      6.366        24.7  pass
clk_ls stopped low                29     139      6.349      6.349        37.5  pass
clk_hs stopped low, skew 120      35     324      6.360      6.360        57.9  pass
clk_ls stopped high               29     108      6.349      6.349        68.7  pass
restart, rise 1 ns ahead          33     265      6.359      6.359        86.2  pass
restart, fall 1 ns ahead          34     165      6.349      6.349       107.1  pass
forced, clk_hs stops high          -     153      6.370      6.370       126.3  pass
forced full, clk_hs lost          31     120      6.349      6.349       156.0  pass
rst_link_n 0.5 us                  -     106      6.349      6.349       163.6  pass
rst_link_n 1.2 us                  -     102      6.359      6.358       172.8  pass
rst_link_n 5 us                    -     101      6.359      6.360       185.1  pass
rst_link_n while counting          -     292      6.358      6.358       203.4  pass
rst_link_n in SWITCH_ENTER         -     198      6.366      6.366       228.1  pass
rst_link_n in SWITCH_SELECT        -     220      6.362      6.362       253.6  pass
rst_link_n in SWITCH_WAIT          -     219      6.349      6.349       278.7  pass
rst_link_n in RELEASE              -     208      6.349      6.349       303.9  pass
return into stopped clk_hs         -     236      6.359      6.359       337.4  pass
clk_hs stopped in the hold         -     293      6.349      6.349       366.9  pass
both stopped, clk_ls back          -     158      6.360      6.359       400.6  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 324 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 14567.3 ns, over 43457 phases
activity bit: 1319 intervals checked, 0 not 16 clk_link rises, 38 cut by a link reset or a pause
short phases 0, phases ended in a link reset 5, unknown levels 0, failed checks 0

Zero delay
----------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
clk_hs stopped high, skew 0       35     212      6.365      6.365        25.1  pass
clk_ls stopped low                34     142      6.349      6.349        37.4  pass
clk_hs stopped low, skew 120      33     248      6.360      6.360        54.3  pass
clk_ls stopped high               32     165      6.349      6.349        68.5  pass
restart, rise 1 ns ahead          35     243      6.359      6.359        85.6  pass
restart, fall 1 ns ahead          32     257      6.349      6.349       110.9  pass
forced, clk_hs stops high          -     153      6.363      6.363       130.0  pass
forced full, clk_hs lost          32     134      6.349      6.349       159.7  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 10353.6 ns, over 17469 phases
activity bit: 533 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.349      6.350         8.4  pass
rst_link_n 0.5 us                  -     121      6.365      6.365        17.7  pass
rst_link_n 1.2 us                  -     104      6.358      6.358        26.9  pass
rst_link_n 5 us                    -     103      6.351      6.351        39.1  pass
rst_link_n while counting          -     263      6.363      6.363        57.5  pass
rst_link_n in SWITCH_ENTER         -     181      6.349      6.349        82.1  pass
rst_link_n in SWITCH_SELECT        -     242      6.357      6.357       107.6  pass
rst_link_n in SWITCH_WAIT          -     193      6.367      6.368       132.6  pass
rst_link_n in RELEASE              -     204      6.361      6.361       157.8  pass
return into stopped clk_hs         -     235      6.349      6.349       191.4  pass
clk_hs stopped in the hold         -     291      6.352      6.352       220.9  pass
both stopped, clk_ls back          -     158      6.349      6.349       254.6  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.349 ns, low at least 6.349 ns, longest 12379.9 ns, over 27871 phases
activity bit: 843 intervals checked, 0 not 16 clk_link rises, 27 cut by a link reset or a pause
short phases 0, phases ended in a link reset 5, unknown levels 0, failed checks 0

SDF at ss
---------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.363      6.336         8.4  pass
clk_hs stopped high, skew 0       35     213      6.379      6.351        25.2  pass
clk_ls stopped low                33     142      6.363      6.335        37.5  pass
clk_hs stopped low, skew 120      33     248      6.374      6.346        54.3  pass
clk_ls stopped high               31     165      6.363      6.335        68.4  pass
restart, rise 1 ns ahead          34     243      6.372      6.345        85.5  pass
restart, fall 1 ns ahead          31     257      6.363      6.335       110.8  pass
forced, clk_hs stops high          -     152      6.377      6.349       129.9  pass
forced full, clk_hs lost          31     134      6.363      6.335       159.5  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.363 ns, low at least 6.335 ns, longest 10313.8 ns, over 17470 phases
activity bit: 533 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.363      6.336         8.4  pass
rst_link_n 0.5 us                  -     121      6.379      6.351        17.7  pass
rst_link_n 1.2 us                  -     104      6.372      6.344        26.9  pass
rst_link_n 5 us                    -     103      6.365      6.337        39.1  pass
rst_link_n while counting          -     264      6.377      6.349        57.5  pass
rst_link_n in SWITCH_ENTER         -     182      6.363      6.335        82.2  pass
rst_link_n in SWITCH_SELECT        -     242      6.371      6.343       107.9  pass
rst_link_n in SWITCH_WAIT          -     194      6.381      6.353       132.9  pass
rst_link_n in RELEASE              -     204      6.376      6.348       158.2  pass
return into stopped clk_hs         -     236      6.363      6.335       191.8  pass
clk_hs stopped in the hold         -     291      6.366      6.338       221.3  pass
both stopped, clk_ls back          -     158      6.363      6.335       255.0  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.363 ns, low at least 6.335 ns, longest 12376.3 ns, over 27875 phases
activity bit: 844 intervals checked, 0 not 16 clk_link rises, 28 cut by a link reset or a pause
short phases 0, phases ended in a link reset 12, unknown levels 0, failed checks 0

SDF at ff
---------

seed 1, part 1, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.345      6.354         8.4  pass
clk_hs stopped high, skew 0       35     213      6.361      6.369        25.2  pass
clk_ls stopped low                33     142      6.345      6.353        37.5  pass
clk_hs stopped low, skew 120      32     248      6.356      6.364        54.2  pass
clk_ls stopped high               31     165      6.345      6.353        68.4  pass
restart, rise 1 ns ahead          33     243      6.354      6.363        85.5  pass
restart, fall 1 ns ahead          31     257      6.346      6.354       110.7  pass
forced, clk_hs stops high          -     153      6.359      6.367       129.8  pass
forced full, clk_hs lost          31     134      6.345      6.353       159.4  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 257 (limit 400)
every phase: high at least 6.345 ns, low at least 6.353 ns, longest 10301.5 ns, over 17475 phases
activity bit: 534 intervals checked, 0 not 16 clk_link rises, 13 cut by a link reset or a pause
short phases 0, phases ended in a link reset 0, unknown levels 0, failed checks 0

seed 1, part 2, lane skew 5 4 3 6 words

============================  ======  ======  =========  =========  ==========  ======
case                          detect    lock  high (ns)   low (ns)     at (us)  result
============================  ======  ======  =========  =========  ==========  ======
power-up                           -     159      6.345      6.354         8.4  pass
rst_link_n 0.5 us                  -     121      6.361      6.369        17.7  pass
rst_link_n 1.2 us                  -     104      6.354      6.362        26.9  pass
rst_link_n 5 us                    -     103      6.347      6.355        39.1  pass
rst_link_n while counting          -     264      6.359      6.367        57.5  pass
rst_link_n in SWITCH_ENTER         -     182      6.345      6.353        82.2  pass
rst_link_n in SWITCH_SELECT        -     242      6.353      6.361       107.9  pass
rst_link_n in SWITCH_WAIT          -     193      6.363      6.371       132.9  pass
rst_link_n in RELEASE              -     204      6.358      6.366       158.1  pass
return into stopped clk_hs         -     235      6.345      6.353       191.7  pass
clk_hs stopped in the hold         -     292      6.348      6.356       221.3  pass
both stopped, clk_ls back          -     157      6.345      6.353       254.9  pass
============================  ======  ======  =========  =========  ==========  ======

detect is the clk_ref cycles from the last edge of the stopped clock to the start of the
action, lock the cycles from that start (or the request, release or restart) to frame lock
in RUN, and high and low the shortest phases of clk_link at the mux output since the row
before, the phase that a shut ends included.

loss detection at most 35 clk_ref cycles (limit 36), lock after a loss at most 0 (limit 400)
every phase: high at least 6.345 ns, low at least 6.353 ns, longest 12378.6 ns, over 27865 phases
activity bit: 843 intervals checked, 0 not 16 clk_link rises, 27 cut by a link reset or a pause
short phases 0, phases ended in a link reset 6, unknown levels 0, failed checks 0

failed source runs: none
failed netlist runs: none
CLOCKLOSS PASS
