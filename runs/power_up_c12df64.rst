Power-up checks of release run 4
================================

Reports of make power-up-reset, power-up-revision, power-up-previous, power-up-bad and
power-up-trace (scripts/power_up_trace.py) in release run 4 (commit c12df64), copied from
build/flow/checks. The traces are cut to the clock mux's root and the closing lines.

Reset assertion at the mux latches, release 2.0
-----------------------------------------------

::

    power-up: latest reset assertion at the mux latches 12.002 ns at ss, word clocks start at 20.0 ns, margin 7.998 ns (at least 5.0): pass
    
      u_clock_mux.u_latch_hs/D           from rst_link_n    7.865 ns
      u_clock_mux.u_latch_hs/RESET_B     from rst_ref_n    11.867 ns
      u_clock_mux.u_latch_ls/D           from rst_link_n    8.991 ns
      u_clock_mux.u_latch_ls/RESET_B     from rst_ref_n    12.002 ns
    

Reset assertion at the mux latches, release 1.2
-----------------------------------------------

::

    power-up: latest reset assertion at the mux latches 9.894 ns at ss, word clocks start at 20.0 ns, margin 10.106 ns (at least 5.0): pass
    
      u_clock_mux.u_latch_hs/D           from rst_link_n    8.263 ns
      u_clock_mux.u_latch_hs/RESET_B     from rst_ref_n     9.591 ns
      u_clock_mux.u_latch_ls/D           from rst_link_n    9.306 ns
      u_clock_mux.u_latch_ls/RESET_B     from rst_ref_n     9.894 ns
    

Revision test, release 2.0
--------------------------

::

    Netlist build/flow/final.v, seeds 1 2 3 4 5. The word clocks rest low
    for 20.0 ns after the resets are asserted. Every run must end with its summary and pass
    every case, and
    under SDF log no timing check outside a synchronizer's first stage.
    
    ID counts the failed reads that return a previous ID, other the other failed cases.
    
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    run   seed  sim   cases  failed  ID   other  SDF  checks  outside
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    zero     1  pass     21       0    0      0  -         -        -
    zero     2  pass     21       0    0      0  -         -        -
    zero     3  pass     21       0    0      0  -         -        -
    zero     4  pass     21       0    0      0  -         -        -
    zero     5  pass     21       0    0      0  -         -        -
    ss       1  pass     21       0    0      0  yes     115        0
    ss       2  pass     21       0    0      0  yes      97        0
    ss       3  pass     21       0    0      0  yes     120        0
    ss       4  pass     21       0    0      0  yes      96        0
    ss       5  pass     21       0    0      0  yes     104        0
    ff       1  pass     21       0    0      0  yes      19        0
    ff       2  pass     21       0    0      0  yes      15        0
    ff       3  pass     21       0    0      0  yes      22        0
    ff       4  pass     21       0    0      0  yes      27        3
    ff       5  pass     21       0    0      0  yes      19        0
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    
    Runs missed: ff-4
    POWER-UP REVISION FAIL

Revision test, release 1.2
--------------------------

::

    Netlist of release 1.2 (build/release_1.2/src/build/metal/final.v), seeds 1 2 3 4 5. The word clocks rest low
    for 20.0 ns after the resets are asserted. Every run must end with its summary and pass
    every case but the ID reads that return 4d520102, the ID case among them, and
    under SDF log no timing check outside a synchronizer's first stage.
    
    ID counts the failed reads that return 4d520102, other the other failed cases.
    
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    run   seed  sim   cases  failed  ID   other  SDF  checks  outside
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    zero     1  FAIL     21       5    5      0  -         -        -
    zero     2  FAIL     21       5    5      0  -         -        -
    zero     3  FAIL     21       5    5      0  -         -        -
    zero     4  FAIL     21       5    5      0  -         -        -
    zero     5  FAIL     21       5    5      0  -         -        -
    ss       1  FAIL     21       5    5      0  yes     133        0
    ss       2  FAIL     21       5    5      0  yes     134        0
    ss       3  FAIL     21       5    5      0  yes     126        0
    ss       4  FAIL     21       5    5      0  yes      97        0
    ss       5  FAIL     21       5    5      0  yes     108        0
    ff       1  FAIL     21       5    5      0  yes      22        0
    ff       2  FAIL     21       5    5      0  yes      11        0
    ff       3  FAIL     21       5    5      0  yes      26        0
    ff       4  FAIL     21       5    5      0  yes      14        0
    ff       5  FAIL     21       5    5      0  yes      17        0
    ====  ====  ====  =====  ======  ===  =====  ===  ======  =======
    
    Runs missed: none
    POWER-UP REVISION PASS

Inputs that must fail
---------------------

::

    Netlist build/flow/final.v, SDF at ff, seed 1. The rule: no timing check outside a
    synchronizer's first stage.
    
    1. Word clocks started with the resets (+word_clocks_at_reset): 24 checks outside a first stage.
    2. Hold requirement of activity_count[0]$_DFFE_PP0P_ raised to 3.0 ns:
       5485 checks outside a first stage, 5485 of them hold checks of that register, the first at 940531 ps.
    
    Inputs that did not fail as required: none
    POWER-UP BAD INPUTS FAIL AS REQUIRED

Traces, release 2.0, seed 1
---------------------------

::

    Power-up trace of build/flow/final.v, SDF at ff, seed 1 
    u_clock_mux.u_latch_hs.D        2783          0:x 2783:0 901552:1
    u_clock_mux.u_latch_hs.RESET_B  3946          0:x 3946:1
    u_clock_mux.u_latch_ls.D        3140          0:x 3140:0
    u_clock_mux.u_latch_ls.RESET_B  3991          0:x 3991:1 635191:0 675213:1
    u_clock_mux.u_root.Y            266           0:x 266:0 913975:1 920322:0 926677:1 933024:0 and 42 more
    clk_link root unknown after time zero at: never
    clk_link root: first edge at 913975 ps, unknown from its first edge on at: never
    timing check violations up to 1200000 ps: 0, outside a synchronizer's first stage: 0

    Power-up trace of build/flow/final.v, SDF at ss, seed 1 
    u_clock_mux.u_latch_hs.D        7488          0:x 7488:0 902770:1
    u_clock_mux.u_latch_hs.RESET_B  11298         0:x 11298:1
    u_clock_mux.u_latch_ls.D        8557          0:x 8557:0
    u_clock_mux.u_latch_ls.RESET_B  11424         0:x 11424:1 637370:0 677383:1
    u_clock_mux.u_root.Y            761           0:x 761:0 914576:1 920941:0 927278:1 933643:0 and 41 more
    clk_link root unknown after time zero at: never
    clk_link root: first edge at 914576 ps, unknown from its first edge on at: never
    timing check violations up to 1200000 ps: 0, outside a synchronizer's first stage: 0

