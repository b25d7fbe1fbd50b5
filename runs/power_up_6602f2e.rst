Power-up checks of release run 7
================================

Reports of make power-up-revision, power-up-previous and power-up-bad in release run 7 (commit
6602f2e), copied from build/flow/checks/, each under the timing-check rule.

power_up_revision.rst
---------------------

::

    Revision test with the PHY power-up
    ===================================
    
    Netlist build/flow/final.v, seeds 1 2 3 4 5. The word clocks rest low
    for 20.0 ns after the resets are asserted. Every run must end with its summary and pass
    every case, and
    under SDF have every timing check allowed by the timing-check rule, with the layout's
    reset-release classes (build/flow/checks/reset_release/classes.json).
    
    ID counts the failed reads that return a previous ID, other the other failed cases.
    
    The checks are counted by the rule's classes: a crossing's first stage, classes (a), (b) and
    (c) of the reset-release check, and refused, the checks that the rule does not allow.
    
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    run   seed  sim   cases  failed  ID   other  SDF  checks  crossing  (a)  (b)  (c)  refused
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    zero     1  pass     21       0    0      0  -         -         -    -    -    -        -
    zero     2  pass     21       0    0      0  -         -         -    -    -    -        -
    zero     3  pass     21       0    0      0  -         -         -    -    -    -        -
    zero     4  pass     21       0    0      0  -         -         -    -    -    -        -
    zero     5  pass     21       0    0      0  -         -         -    -    -    -        -
    ss       1  pass     21       0    0      0  yes     115       115    0    0    0        0
    ss       2  pass     21       0    0      0  yes      97        97    0    0    0        0
    ss       3  pass     21       0    0      0  yes     120       120    0    0    0        0
    ss       4  pass     21       0    0      0  yes      96        96    0    0    0        0
    ss       5  pass     21       0    0      0  yes     104       104    0    0    0        0
    ff       1  pass     21       0    0      0  yes      19        19    0    0    0        0
    ff       2  pass     21       0    0      0  yes      15        15    0    0    0        0
    ff       3  pass     21       0    0      0  yes      22        22    0    0    0        0
    ff       4  pass     21       0    0      0  yes      27        22    2    3    0        0
    ff       5  pass     21       0    0      0  yes      19        19    0    0    0        0
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    
    Recovery and removal checks allowed, and checks not allowed, by run and seed (times in ps)::
    
        ff 4  $removal  u_clock_mux.enable_ls$_DFF_PN0_                      release 863043.000  edge 862897.000  clk_ls:_014686_  data 0 at the edge
        ff 4  $removal  u_clock_mux.u_sync_hs_in_ls.stage[0]$_DFF_PN0_       release 863044.000  edge 862897.000  clk_ls:_014686_  at a release of its reset pin
        ff 4  $removal  u_clock_mux.u_sync_hs_in_ls.stage[1]$_DFF_PN0_       release 863044.000  edge 862897.000  clk_ls:_014686_  data 0 at the edge
        ff 4  $removal  u_clock_mux.u_sync_want_ls.stage[0]$_DFF_PN0_        release 863044.000  edge 862897.000  clk_ls:_014686_  at a release of its reset pin
        ff 4  $removal  u_clock_mux.u_sync_want_ls.stage[1]$_DFF_PN0_        release 863044.000  edge 862897.000  clk_ls:_014686_  data 0 at the edge
    
    Runs missed: none
    POWER-UP REVISION PASS

release_1.2/power_up_revision.rst
---------------------------------

::

    Revision test with the PHY power-up
    ===================================
    
    Netlist of release 1.2 (build/release_1.2/src/build/metal/final.v), seeds 1 2 3 4 5. The word clocks rest low
    for 20.0 ns after the resets are asserted. Every run must end with its summary and pass
    every case but the ID reads that return 4d520102, the ID case among them, and
    under SDF have every timing check allowed by the timing-check rule, with the layout's
    reset-release classes (build/flow/checks/release_1.2/reset_release/classes.json).
    
    ID counts the failed reads that return 4d520102, other the other failed cases.
    
    The checks are counted by the rule's classes: a crossing's first stage, classes (a), (b) and
    (c) of the reset-release check, and refused, the checks that the rule does not allow.
    
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    run   seed  sim   cases  failed  ID   other  SDF  checks  crossing  (a)  (b)  (c)  refused
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    zero     1  FAIL     21       5    5      0  -         -         -    -    -    -        -
    zero     2  FAIL     21       5    5      0  -         -         -    -    -    -        -
    zero     3  FAIL     21       5    5      0  -         -         -    -    -    -        -
    zero     4  FAIL     21       5    5      0  -         -         -    -    -    -        -
    zero     5  FAIL     21       5    5      0  -         -         -    -    -    -        -
    ss       1  FAIL     21       5    5      0  yes     133       133    0    0    0        0
    ss       2  FAIL     21       5    5      0  yes     134       134    0    0    0        0
    ss       3  FAIL     21       5    5      0  yes     126       126    0    0    0        0
    ss       4  FAIL     21       5    5      0  yes      97        97    0    0    0        0
    ss       5  FAIL     21       5    5      0  yes     108       108    0    0    0        0
    ff       1  FAIL     21       5    5      0  yes      22        22    0    0    0        0
    ff       2  FAIL     21       5    5      0  yes      11        11    0    0    0        0
    ff       3  FAIL     21       5    5      0  yes      26        26    0    0    0        0
    ff       4  FAIL     21       5    5      0  yes      14        14    0    0    0        0
    ff       5  FAIL     21       5    5      0  yes      17        17    0    0    0        0
    ====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  =======
    
    Recovery and removal checks allowed, and checks not allowed, by run and seed (times in ps)::
    
    
    Runs missed: none
    POWER-UP REVISION PASS

power_up_bad.rst
----------------

::

    Inputs that must fail the timing-check rule
    ===========================================
    
    Netlist build/flow/final.v, SDF at ff. Each input must end with checks that the rule does
    not allow.
    
    1. Word clocks started with the resets (+word_clocks_at_reset), seed 1: 24 of 45 checks not allowed.
    2. Hold requirement of activity_count[0]$_DFFE_PP0P_ raised to 3.0 ns, seed 1:
       5485 of 5504 checks not allowed, 5485 hold checks of that register, the first at 940531 ps.
    3. The ff run of seed 4 judged without the mux's side groups ('u_clock_mux.u_sync_*' 'u_clock_mux.enable_*'):
       5 of 27 checks not allowed.
    
    Timing checks, bad input 1: word clocks from time zero
    ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
    
    45 checks in build/flow/checks/power_up/bad_start.tsv: 21 allowed, 24 not allowed. Classes from build/flow/checks/reset_release/classes.json.
    
    =======================================================  ======
    Class                                                    checks
    =======================================================  ======
    crossing first stage, setup or hold on its data pin          21
    class (a), setup or hold on its data pin                      0
    class (a), recovery or removal at its release                 0
    class (b), recovery or removal, data at its reset value       0
    class (c), recovery or removal, data at its reset value       0
    not allowed                                                  24
    =======================================================  ======
    
    Checks not allowed (times in ps, the first 40)::
    
        $setup    u_deframer.read_data[23]$_DFFE_PP_                   ref 4229.000  event 4219.000  limit 169 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deframer.read_data[21]$_DFFE_PP_                   ref 4230.000  event 4219.000  limit 169 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.u_block_buffer.g_lane[1].u_sram.u_macro    ref 4232.000  event 4151.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.u_block_buffer.g_lane[1].u_sram.u_macro    ref 4232.000  event 4175.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deframer.read_data[24]$_DFFE_PP_                   ref 4232.000  event 4220.000  limit 169 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deframer.read_data[25]$_DFFE_PP_                   ref 4232.000  event 4220.000  limit 169 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][0]$_DFFE_PP_   ref 4283.000  event 4255.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][2]$_DFFE_PP_   ref 4283.000  event 4256.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][3]$_DFFE_PP_   ref 4283.000  event 4257.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][4]$_DFFE_PP_   ref 4283.000  event 4255.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][6]$_DFFE_PP_   ref 4283.000  event 4255.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[13][7]$_DFFE_PP_   ref 4283.000  event 4255.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[8][6]$_DFFE_PP_    ref 4283.000  event 4257.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[8][7]$_DFFE_PP_    ref 4283.000  event 4257.000  limit 162 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deframer.u_history.u_macro                         ref 4288.000  event 4220.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][3]$_DFFE_PP_    ref 4289.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][4]$_DFFE_PP_    ref 4289.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][6]$_DFFE_PP_    ref 4289.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][7]$_DFFE_PP_    ref 4289.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][0]$_DFFE_PP_    ref 4290.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_decoder.g_solver[0].u_kes.delta[9][2]$_DFFE_PP_    ref 4290.000  event 4267.000  limit 165 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deskew.g_lane[3].u_sram.u_macro                    ref 4317.000  event 4223.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deskew.g_lane[3].u_sram.u_macro                    ref 4317.000  event 4225.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
        $setup    u_deskew.g_lane[2].u_sram.u_macro                    ref 4340.000  event 4265.000  limit 103 ps  $setup outside a crossing's first stage and class (a)
    
    timing-check rule: FAIL
    
    Timing checks, bad input 2: raised hold
    ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
    
    5504 checks in build/flow/checks/power_up/bad_hold.tsv: 19 allowed, 5485 not allowed. Classes from build/flow/checks/reset_release/classes.json.
    
    =======================================================  ======
    Class                                                    checks
    =======================================================  ======
    crossing first stage, setup or hold on its data pin          19
    class (a), setup or hold on its data pin                      0
    class (a), recovery or removal at its release                 0
    class (b), recovery or removal, data at its reset value       0
    class (c), recovery or removal, data at its reset value       0
    not allowed                                                5485
    =======================================================  ======
    
    Checks not allowed (times in ps, the first 40)::
    
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 940240.000  event 940531.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 952941.000  event 953285.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 965643.000  event 965934.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 978345.000  event 978689.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 991047.000  event 991338.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1003749.000  event 1004093.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1016451.000  event 1016742.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1029153.000  event 1029497.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1041855.000  event 1042146.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1054557.000  event 1054901.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1067260.000  event 1067551.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1079962.000  event 1080306.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1092664.000  event 1092955.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1105367.000  event 1105711.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1118069.000  event 1118360.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1130771.000  event 1131115.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1143474.000  event 1143765.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1156177.000  event 1156521.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1168879.000  event 1169170.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1181582.000  event 1181926.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1194285.000  event 1194576.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1206987.000  event 1207331.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1219690.000  event 1219981.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1232393.000  event 1232737.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1245096.000  event 1245387.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1257799.000  event 1258143.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1270502.000  event 1270793.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1283205.000  event 1283549.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1295908.000  event 1296199.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1308612.000  event 1308956.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1321315.000  event 1321606.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1334018.000  event 1334362.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1346721.000  event 1347012.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1359425.000  event 1359769.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1372128.000  event 1372419.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1384832.000  event 1385176.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1397535.000  event 1397826.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1410239.000  event 1410583.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1422943.000  event 1423234.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
        $hold     activity_count[0]$_DFFE_PP0P_                        ref 1435646.000  event 1435990.000  limit 3000 ps  $hold outside a crossing's first stage and class (a)
    
    timing-check rule: FAIL
    
    Timing checks, bad input 3: ff seed 4 without the mux's sides
    ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
    
    27 checks in build/flow/checks/power_up/timing_checks_ff_4.tsv: 22 allowed, 5 not allowed. Classes from build/flow/checks/reset_release/classes.json, without u_clock_mux.u_sync_*, without u_clock_mux.enable_*.
    
    =======================================================  ======
    Class                                                    checks
    =======================================================  ======
    crossing first stage, setup or hold on its data pin          22
    class (a), setup or hold on its data pin                      0
    class (a), recovery or removal at its release                 0
    class (b), recovery or removal, data at its reset value       0
    class (c), recovery or removal, data at its reset value       0
    not allowed                                                   5
    =======================================================  ======
    
    Checks not allowed (times in ps, the first 40)::
    
        $removal  u_clock_mux.enable_ls$_DFF_PN0_                      ref 863043.000  event 862897.000  limit 206 ps  not in the reset-release list
        $removal  u_clock_mux.u_sync_hs_in_ls.stage[0]$_DFF_PN0_       ref 863044.000  event 862897.000  limit 206 ps  not in the reset-release list
        $removal  u_clock_mux.u_sync_hs_in_ls.stage[1]$_DFF_PN0_       ref 863044.000  event 862897.000  limit 206 ps  not in the reset-release list
        $removal  u_clock_mux.u_sync_want_ls.stage[0]$_DFF_PN0_        ref 863044.000  event 862897.000  limit 206 ps  not in the reset-release list
        $removal  u_clock_mux.u_sync_want_ls.stage[1]$_DFF_PN0_        ref 863044.000  event 862897.000  limit 206 ps  not in the reset-release list
    
    timing-check rule: FAIL
    
    Inputs that did not fail as required: none
    POWER-UP BAD INPUTS FAIL AS REQUIRED

