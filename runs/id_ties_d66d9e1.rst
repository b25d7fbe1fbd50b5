ID tie test
===========

Netlist build/flow/final.v, release ID 32'h4D52_0200, seed 1.
Each ID tie must have one load on the output that its ID bit selects and none on the other.
Each case moves the load of tie b onto the other output in a copy of the netlist and runs
the revision test's ID case at zero delay. ID must then read the release ID with bit b alone
inverted.

Ties
----

::

  ID 4d520200, bits 15:0: tie, used output, its net and load, other output
    0  u_regs.g_id_tie[0].u_tie        LO  _005080_        _050547_/A2_N  (HI: _005079_)
    1  u_regs.g_id_tie[1].u_tie        LO  _005111_        _050574_/A2  (HI: _005110_)
    2  u_regs.g_id_tie[2].u_tie        LO  _005125_        _050586_/A2  (HI: _005124_)
    3  u_regs.g_id_tie[3].u_tie        LO  _005139_        _050598_/A2  (HI: _005138_)
    4  u_regs.g_id_tie[4].u_tie        LO  _005153_        _050610_/A2  (HI: _005152_)
    5  u_regs.g_id_tie[5].u_tie        LO  _005167_        _050622_/A2  (HI: _005166_)
    6  u_regs.g_id_tie[6].u_tie        LO  _005179_        _050632_/A2  (HI: _005178_)
    7  u_regs.g_id_tie[7].u_tie        LO  _005186_        _075570_/A2  (HI: _005185_)
    8  u_regs.g_id_tie[8].u_tie        LO  _005191_        _050642_/A2  (HI: _005190_)
    9  u_regs.g_id_tie[9].u_tie        HI  _005198_        _050648_/B1  (LO: _005199_)
   10  u_regs.g_id_tie[10].u_tie       LO  _005207_        _050652_/A2  (HI: _005206_)
   11  u_regs.g_id_tie[11].u_tie       LO  _005213_        _050656_/A2  (HI: _005212_)
   12  u_regs.g_id_tie[12].u_tie       LO  _005217_        _050658_/B1  (HI: _005216_)
   13  u_regs.g_id_tie[13].u_tie       LO  _005221_        _050660_/A2  (HI: _005220_)
   14  u_regs.g_id_tie[14].u_tie       LO  _005225_        _050662_/A2  (HI: _005224_)
   15  u_regs.g_id_tie[15].u_tie       LO  _005229_        _050664_/A2  (HI: _005228_)
  ties: 16 ties, each used output with one load, each other output with none
  bit 0: _050547_/A2_N moved from LO net _005080_ to HI net _005079_
  bit 1: _050574_/A2 moved from LO net _005111_ to HI net _005110_
  bit 2: _050586_/A2 moved from LO net _005125_ to HI net _005124_
  bit 3: _050598_/A2 moved from LO net _005139_ to HI net _005138_
  bit 4: _050610_/A2 moved from LO net _005153_ to HI net _005152_
  bit 5: _050622_/A2 moved from LO net _005167_ to HI net _005166_
  bit 6: _050632_/A2 moved from LO net _005179_ to HI net _005178_
  bit 7: _075570_/A2 moved from LO net _005186_ to HI net _005185_
  bit 8: _050642_/A2 moved from LO net _005191_ to HI net _005190_
  bit 9: _050648_/B1 moved from HI net _005198_ to LO net _005199_
  bit 10: _050652_/A2 moved from LO net _005207_ to HI net _005206_
  bit 11: _050656_/A2 moved from LO net _005213_ to HI net _005212_
  bit 12: _050658_/B1 moved from LO net _005217_ to HI net _005216_
  bit 13: _050660_/A2 moved from LO net _005221_ to HI net _005220_
  bit 14: _050662_/A2 moved from LO net _005225_ to HI net _005224_
  bit 15: _050664_/A2 moved from LO net _005229_ to HI net _005228_

Cases
-----

===  ========  ========  ======  ==========================================================
bit  expected  read      result  load moved
===  ========  ========  ======  ==========================================================
  0  4d520201  4d520201  pass    _050547_/A2_N from LO net _005080_ to HI net _005079_
  1  4d520202  4d520202  pass    _050574_/A2 from LO net _005111_ to HI net _005110_
  2  4d520204  4d520204  pass    _050586_/A2 from LO net _005125_ to HI net _005124_
  3  4d520208  4d520208  pass    _050598_/A2 from LO net _005139_ to HI net _005138_
  4  4d520210  4d520210  pass    _050610_/A2 from LO net _005153_ to HI net _005152_
  5  4d520220  4d520220  pass    _050622_/A2 from LO net _005167_ to HI net _005166_
  6  4d520240  4d520240  pass    _050632_/A2 from LO net _005179_ to HI net _005178_
  7  4d520280  4d520280  pass    _075570_/A2 from LO net _005186_ to HI net _005185_
  8  4d520300  4d520300  pass    _050642_/A2 from LO net _005191_ to HI net _005190_
  9  4d520000  4d520000  pass    _050648_/B1 from HI net _005198_ to LO net _005199_
 10  4d520600  4d520600  pass    _050652_/A2 from LO net _005207_ to HI net _005206_
 11  4d520a00  4d520a00  pass    _050656_/A2 from LO net _005213_ to HI net _005212_
 12  4d521200  4d521200  pass    _050658_/B1 from LO net _005217_ to HI net _005216_
 13  4d522200  4d522200  pass    _050660_/A2 from LO net _005221_ to HI net _005220_
 14  4d524200  4d524200  pass    _050662_/A2 from LO net _005225_ to HI net _005224_
 15  4d528200  4d528200  pass    _050664_/A2 from LO net _005229_ to HI net _005228_
===  ========  ========  ======  ==========================================================

16 of 16 cases passed.
ID TIES PASS
