Rate switch test
================

Netlist build/flow/final.v, seed 1. The limits are 6.3 ns for every phase and
400 clk_ref cycles from a switch request to frame lock. Under SDF every timing check must be
one that the timing-check rule allows for the layout's reset-release classes.

Zero delay
----------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.350      6.349         8.4       151      100  pass
 1 to low               6.365      6.365        21.4       205      100  pass
 2 to full              6.350      6.350        31.2       164      100  pass
 3 to low               6.349      6.349        44.4       209      100  pass
 4 to full              6.367      6.367        54.2       165      100  pass
 5 to low               6.364      6.365        67.8       238      100  pass
 6 to full              6.360      6.360        77.5       168      100  pass
 7 to low               6.376      6.377        90.8       225      100  pass
 8 to full              6.349      6.349        97.2       104      100  pass
 9 to low               6.353      6.352       111.0       254      100  pass
10 to full              6.361      6.361       121.1       153      100  pass
11 to low               6.356      6.356       134.1       207      100  pass
12 to full              6.368      6.367       144.1       157      100  pass
13 to low               6.373      6.373       157.1       203      100  pass
14 to full              6.349      6.349       163.6       103      100  pass
15 to low               6.358      6.358       176.9       222      100  pass
16 to full              6.356      6.356       186.6       167      100  pass
17 to low               6.355      6.355       195.9       155      100  pass
rst_link_n at low       9.893      9.893       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.349 ns, low at least 6.349 ns, over 25594 phases
short phases 0, unknown levels 0, crc failures 0

SDF at ss
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.364      6.335         8.4       151      100  pass
 1 to low               6.379      6.351        21.4       205      100  pass
 2 to full              6.364      6.336        31.3       164      100  pass
 3 to low               6.363      6.335        44.4       210      100  pass
 4 to full              6.381      6.353        54.2       165      100  pass
 5 to low               6.378      6.350        67.7       237      100  pass
 6 to full              6.374      6.346        77.5       169      100  pass
 7 to low               6.390      6.363        90.8       225      100  pass
 8 to full              6.363      6.335        97.2       104      100  pass
 9 to low               6.367      6.339       110.9       253      100  pass
10 to full              6.375      6.347       121.1       154      100  pass
11 to low               6.370      6.342       134.1       207      100  pass
12 to full              6.382      6.353       144.1       158      100  pass
13 to low               6.387      6.359       157.2       204      100  pass
14 to full              6.363      6.335       163.6       103      100  pass
15 to low               6.372      6.344       176.9       221      100  pass
16 to full              6.370      6.342       186.7       167      100  pass
17 to low               6.369      6.341       195.9       154      100  pass
rst_link_n at low       9.913      9.873       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.363 ns, low at least 6.335 ns, over 25600 phases
short phases 0, unknown levels 0, crc failures 0

Timing checks, rate switch test, SDF at ss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

95 checks in build/flow/checks/switch/timing_checks_ss.tsv: 95 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          95
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 0
class (b), recovery or removal, data at its reset value       0
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

timing-check rule: pass

SDF at ff
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.346      6.353         8.4       151      100  pass
 1 to low               6.361      6.369        21.4       205      100  pass
 2 to full              6.346      6.354        31.2       164      100  pass
 3 to low               6.345      6.353        44.4       209      100  pass
 4 to full              6.363      6.371        54.2       165      100  pass
 5 to low               6.360      6.369        67.7       237      100  pass
 6 to full              6.356      6.364        77.5       169      100  pass
 7 to low               6.372      6.381        90.8       225      100  pass
 8 to full              6.345      6.353        97.2       104      100  pass
 9 to low               6.349      6.357       111.0       254      100  pass
10 to full              6.357      6.364       121.1       153      100  pass
11 to low               6.352      6.360       134.1       207      100  pass
12 to full              6.364      6.371       144.2       157      100  pass
13 to low               6.369      6.377       157.2       203      100  pass
14 to full              6.345      6.353       163.6       103      100  pass
15 to low               6.354      6.362       176.9       221      100  pass
16 to full              6.352      6.360       186.7       167      100  pass
17 to low               6.351      6.359       195.9       154      100  pass
rst_link_n at low       9.885      9.901       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.345 ns, low at least 6.353 ns, over 25596 phases
short phases 0, unknown levels 0, crc failures 0

Timing checks, rate switch test, SDF at ff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

18 checks in build/flow/checks/switch/timing_checks_ff.tsv: 18 allowed, 0 not allowed. Classes from build/flow/checks/reset_release/classes.json.

=======================================================  ======
Class                                                    checks
=======================================================  ======
crossing first stage, setup or hold on its data pin          16
class (a), setup or hold on its data pin                      0
class (a), recovery or removal at its release                 1
class (b), recovery or removal, data at its reset value       1
class (c), recovery or removal, data at its reset value       0
not allowed                                                   0
=======================================================  ======

Recovery and removal checks allowed (times in ps)::

    $removal  u_pixel_fifo.u_rd_reset.stage[0]$_DFF_PN0_           release 146679815.000  edge 146679651.000  pclk:_031236_  at a release of its reset pin
    $removal  u_pixel_fifo.u_rd_reset.stage[1]$_DFF_PN0_           release 146679815.000  edge 146679651.000  pclk:_031236_  data 0 at the edge

timing-check rule: pass

Failed runs: none
