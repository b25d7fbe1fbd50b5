Revision test
=============

The source runs with seeds 1 2 3, the netlist build/flow/final.v with seed 1.
ID must read 32'h4D52_0200. IRQ_ENABLE bit 6 must read back as written in every probe, the
restore must return the saved value, and irq must be high after exactly the hclk edges from the
set to the restore when IRQ_STATUS bit 6 is pending, and low otherwise. A history row read with
a register read in its wait states must equal the row read alone and the record of its frame,
and the register must read its expected value. CRC_FAILS and FREQ_WORD, each read with an ID
read in its wait states, must read 0 on the clean link.

Source, seed 1
--------------

seed 1, cases abc, expected ID 4d520200, lane skew 5 3 3 6 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 6 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 5 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 11 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 203 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.8 us simulated

Source, seed 2
--------------

seed 2, cases abc, expected ID 4d520200, lane skew 4 2 6 1 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 6 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 6 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 10 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 203 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.7 us simulated

Source, seed 3
--------------

seed 3, cases abc, expected ID 4d520200, lane skew 6 3 5 5 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 6 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 6 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 11 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 203 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.7 us simulated

Zero delay
----------

seed 1, cases abc, expected ID 4d520200, lane skew 5 3 3 6 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 6 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 5 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 11 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 203 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.8 us simulated

SDF at ss
---------

seed 1, cases abc, expected ID 4d520200, lane skew 5 3 3 6 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 6 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 5 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 11 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 196 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.6 us simulated

Timing check violations: 115, of which 0
outside the first stage of a synchronizer (timing_checks_ss.tsv).

SDF at ff
---------

seed 1, cases abc, expected ID 4d520200, lane skew 5 3 3 6 words.
frame lock at full rate 144 clk_ref cycles after the link reset.

========================================  ========================================================  ======
case                                      detail                                                    result
========================================  ========================================================  ======
a   ID                                    read 4d520200, expected 4d520200                          pass
b1  probe, back to back                   read 00000075, restored 00000035, irq high 0 cycles       pass
b2  probe, one transfer between           read 00000075, restored 00000035, irq high 0 cycles       pass
c   HISTORY, then ID                      row 14 00339e10, 8 waits, then 4d520200                   pass
c   HISTORY, then CTRL                    row 13 00339e0f, 8 waits, then 00000f00                   pass
c   HISTORY, then STATUS                  row 12 00339d0e, 8 waits, then 000000f3                   pass
c   HISTORY, then IRQ_STATUS              row 11 00339e0d, 8 waits, then 00000000                   pass
c   HISTORY, then IRQ_ENABLE              row 10 0033bf0c, 8 waits, then 00000035                   pass
c   HISTORY, then FAIL_THRESHOLD          row 9 00335d0b, 8 waits, then 000001a4                    pass
c   HISTORY, then FALLBACK_FRAMES         row 8 00339e0a, 8 waits, then 000000d1                    pass
c   HISTORY, then LOCK_TIMEOUT            row 7 00339e09, 8 waits, then 00001f98                    pass
c   HISTORY, then CDR_GAIN                row 6 00339d08, 8 waits, then 0000abc9                    pass
c   HISTORY, then RETRAINS                row 5 0033bf07, 8 waits, then 00000000                    pass
c   CRC_FAILS, then ID                    00000000, 5 waits, then 4d520200                          pass
c   FREQ_WORD, then ID                    00000000, 6 waits, then 4d520200                          pass
b3  probe, back to back, loss pending     read 00000075, restored 00000035, irq high 4 cycles       pass
b4  probe, one between, loss pending      read 00000075, restored 00000035, irq high 5 cycles       pass
c   HISTORY, then ID, low rate            row 16 00339e12, 11 waits, then 4d520200                  pass
c   HISTORY, then STATUS, low rate        row 15 0033bf11, 11 waits, then 000000f1                  pass
c   HISTORY, then IRQ_STATUS, low rate    row 14 00339e10, 11 waits, then 00000040                  pass
c   HISTORY, then RETRAINS, low rate      row 13 00339e0f, 11 waits, then 00010000                  pass
========================================  ========================================================  ======

* clk_hs stopped: low rate locked after 203 clk_ref cycles, IRQ_STATUS 00000040

21 cases, 0 failed, 76.8 us simulated

Timing check violations: 19, of which 0
outside the first stage of a synchronizer (timing_checks_ff.tsv).

failed source runs: none
failed netlist runs: none
REVISION PASS
