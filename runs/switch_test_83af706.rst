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

every phase: high at least 6.349 ns, low at least 6.349 ns, over 25590 phases
short phases 0, unknown levels 0, crc failures 0

SDF at ss
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.387      6.312         8.4       150      100  pass
 1 to low               6.402      6.329        21.4       206      100  pass
 2 to full              6.387      6.313        31.3       164      100  pass
 3 to low               6.386      6.312        44.4       209      100  pass
 4 to full              6.404      6.330        54.2       165      100  pass
 5 to low               6.401      6.327        67.7       237      100  pass
 6 to full              6.397      6.323        77.5       169      100  pass
 7 to low               6.414      6.340        90.8       224      100  pass
 8 to full              6.386      6.312        97.2       104      100  pass
 9 to low               6.390      6.316       110.9       254      100  pass
10 to full              6.398      6.323       121.0       153      100  pass
11 to low               6.393      6.319       134.1       207      100  pass
12 to full              6.404      6.331       144.1       158      100  pass
13 to low               6.410      6.336       157.1       203      100  pass
14 to full              6.386      6.312       163.6       103      100  pass
15 to low               6.395      6.321       176.9       221      100  pass
16 to full              6.393      6.319       186.6       167      100  pass
17 to low               6.392      6.318       195.9       154      100  pass
rst_link_n at low       9.911      9.875       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.386 ns, low at least 6.312 ns, over 25590 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 132, in timing_checks_ss.tsv

SDF at ff
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.354      6.344         8.4       150      100  pass
 1 to low               6.370      6.360        21.4       205      100  pass
 2 to full              6.355      6.345        31.2       164      100  pass
 3 to low               6.354      6.344        44.4       209      100  pass
 4 to full              6.372      6.362        54.2       165      100  pass
 5 to low               6.369      6.359        67.7       237      100  pass
 6 to full              6.365      6.355        77.4       169      100  pass
 7 to low               6.382      6.371        90.8       224      100  pass
 8 to full              6.354      6.344        97.1       104      100  pass
 9 to low               6.358      6.347       110.9       254      100  pass
10 to full              6.366      6.356       121.0       153      100  pass
11 to low               6.361      6.351       134.1       207      100  pass
12 to full              6.372      6.363       144.1       157      100  pass
13 to low               6.378      6.368       157.1       203      100  pass
14 to full              6.354      6.344       163.5       103      100  pass
15 to low               6.363      6.353       176.8       221      100  pass
16 to full              6.361      6.351       186.6       167      100  pass
17 to low               6.360      6.351       195.9       154      100  pass
rst_link_n at low       9.889      9.897       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.354 ns, low at least 6.344 ns, over 25584 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 12, in timing_checks_ff.tsv

Failed runs: none
