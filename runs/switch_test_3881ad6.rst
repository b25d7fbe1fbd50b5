Rate switch test
================

Netlist build/metal/final.v, seed 1. The limits are 6.3 ns for every phase and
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
power-up                6.366      6.333         8.4       150      100  pass
 1 to low               6.381      6.349        21.4       206      100  pass
 2 to full              6.366      6.334        31.3       164      100  pass
 3 to low               6.365      6.333        44.4       210      100  pass
 4 to full              6.383      6.351        54.2       165      100  pass
 5 to low               6.380      6.348        67.7       237      100  pass
 6 to full              6.376      6.344        77.5       169      100  pass
 7 to low               6.393      6.361        90.8       224      100  pass
 8 to full              6.365      6.333        97.2       104      100  pass
 9 to low               6.369      6.337       110.9       254      100  pass
10 to full              6.377      6.344       121.0       153      100  pass
11 to low               6.372      6.340       134.1       207      100  pass
12 to full              6.383      6.352       144.1       158      100  pass
13 to low               6.389      6.357       157.1       203      100  pass
14 to full              6.365      6.333       163.6       103      100  pass
15 to low               6.374      6.342       176.9       221      100  pass
16 to full              6.372      6.340       186.6       167      100  pass
17 to low               6.371      6.339       195.9       154      100  pass
rst_link_n at low       9.841      9.945       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.365 ns, low at least 6.333 ns, over 25596 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 93, in timing_checks_ss.tsv

SDF at ff
---------

seed 1, lane skew 5 3 3 6 words

==================  =========  =========  ==========  ========  =======  ======
step                high (ns)   low (ns)     at (us)      lock    beats  result
==================  =========  =========  ==========  ========  =======  ======
power-up                6.357      6.341         8.4       150      100  pass
 1 to low               6.373      6.357        21.4       205      100  pass
 2 to full              6.358      6.342        31.2       164      100  pass
 3 to low               6.357      6.341        44.4       209      100  pass
 4 to full              6.375      6.359        54.2       165      100  pass
 5 to low               6.372      6.356        67.7       237      100  pass
 6 to full              6.368      6.352        77.4       169      100  pass
 7 to low               6.385      6.368        90.8       224      100  pass
 8 to full              6.357      6.341        97.1       104      100  pass
 9 to low               6.361      6.344       110.9       254      100  pass
10 to full              6.369      6.353       121.0       153      100  pass
11 to low               6.364      6.348       134.1       207      100  pass
12 to full              6.375      6.360       144.1       157      100  pass
13 to low               6.381      6.365       157.1       203      100  pass
14 to full              6.357      6.341       163.5       103      100  pass
15 to low               6.366      6.350       176.8       221      100  pass
16 to full              6.364      6.348       186.6       167      100  pass
17 to low               6.363      6.348       195.9       154      100  pass
rst_link_n at low       9.891      9.895       210.2       214      100  pass
==================  =========  =========  ==========  ========  =======  ======

Each row gives the shortest high and low phase of clk_link at the mux output since the row
before, the time of the row, the clk_ref cycles from the request (or the reset release)
to frame lock, and the pixel beats counted after lock.

every phase: high at least 6.357 ns, low at least 6.341 ns, over 25584 phases
short phases 0, unknown levels 0, crc failures 0
timing check violations: 23, in timing_checks_ff.tsv

Failed runs: none
