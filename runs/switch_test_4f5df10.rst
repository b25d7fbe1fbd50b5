Rate switch test
================

Netlist build/flow/final.v, seed 1. The limits are 6.3 ns for every phase and
400 clk_ref cycles from a switch request to frame lock.

Zero delay
----------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.349      6.349         8.4       150      100  pass
 1 to low               6.365      6.366        21.4       206      100  pass
 2 to full              6.350      6.350        31.2       164      100  pass
 3 to low               6.349      6.349        44.4       209      100  pass
 4 to full              6.367      6.367        54.2       165      100  pass
 5 to low               6.364      6.364        67.7       237      100  pass
 6 to full              6.360      6.360        77.4       169      100  pass
 7 to low               6.377      6.376        90.8       224      100  pass
 8 to full              6.349      6.349        97.2       104      100  pass
 9 to low               6.353      6.352       110.9       254      100  pass
10 to full              6.361      6.360       121.0       153      100  pass
11 to low               6.356      6.356       134.1       207      100  pass
12 to full              6.367      6.368       144.1       157      100  pass
13 to low               6.373      6.373       157.1       203      100  pass
14 to full              6.349      6.349       163.5       103      100  pass
15 to low               6.358      6.358       176.8       221      100  pass
16 to full              6.356      6.356       186.6       167      100  pass
17 to low               6.355      6.355       195.9       154      100  pass
rst_link_n at low       9.893      9.893       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.349 ns, low at least 6.349 ns, over 25608 phases
short phases 0, unknown levels 0, crc failures 0

SDF at ss
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.346      6.353         8.4       150      100  pass
 1 to low               6.361      6.369        21.4       206      100  pass
 2 to full              6.346      6.354        31.3       164      100  pass
 3 to low               6.345      6.353        44.4       210      100  pass
 4 to full              6.363      6.371        54.2       165      100  pass
 5 to low               6.360      6.368        67.7       237      100  pass
 6 to full              6.356      6.364        77.5       169      100  pass
 7 to low               6.373      6.381        90.8       224      100  pass
 8 to full              6.345      6.353        97.2       104      100  pass
 9 to low               6.349      6.357       110.9       254      100  pass
10 to full              6.357      6.364       121.0       153      100  pass
11 to low               6.352      6.360       134.1       207      100  pass
12 to full              6.363      6.372       144.1       158      100  pass
13 to low               6.369      6.377       157.1       203      100  pass
14 to full              6.345      6.353       163.6       103      100  pass
15 to low               6.354      6.362       176.9       221      100  pass
16 to full              6.352      6.360       186.6       167      100  pass
17 to low               6.351      6.359       195.9       154      100  pass
rst_link_n at low       9.862      9.924       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.345 ns, low at least 6.353 ns, over 25610 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 87, in timing_checks_ss.tsv

SDF at ff
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.346      6.352         8.4       150      100  pass
 1 to low               6.362      6.368        21.4       205      100  pass
 2 to full              6.347      6.353        31.2       164      100  pass
 3 to low               6.346      6.352        44.4       209      100  pass
 4 to full              6.364      6.370        54.2       165      100  pass
 5 to low               6.362      6.367        67.7       238      100  pass
 6 to full              6.357      6.363        77.4       168      100  pass
 7 to low               6.374      6.379        90.8       224      100  pass
 8 to full              6.346      6.352        97.1       104      100  pass
 9 to low               6.350      6.355       110.9       254      100  pass
10 to full              6.358      6.364       121.0       153      100  pass
11 to low               6.353      6.359       134.1       207      100  pass
12 to full              6.364      6.370       144.1       157      100  pass
13 to low               6.370      6.376       157.1       203      100  pass
14 to full              6.346      6.352       163.5       103      100  pass
15 to low               6.355      6.361       176.8       221      100  pass
16 to full              6.353      6.359       186.6       167      100  pass
17 to low               6.352      6.359       195.9       154      100  pass
rst_link_n at low       9.883      9.903       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.346 ns, low at least 6.352 ns, over 25604 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 112, in timing_checks_ff.tsv

Failed runs: none
