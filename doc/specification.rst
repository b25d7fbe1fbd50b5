Milbank-RX specification
========================

Milbank-RX is the receiver of the cockpit timing controller's four-lane display link. It recovers
the phase of each lane, aligns, descrambles and deskews the lanes, corrects each RS(240,224) block,
checks the CRC-32 of each link frame and hands four pixels a beat to the timing generator. It is
one flat sky130hd block, top module ``milbank_rx``, with nine SRAMs and about 52,000 cells.
One layout must close full rate, fallback and scan shift at 78.75 MHz (ss, 1.60 V, 100 C). This
document describes release 2.0, a new layout of release 1.2's function (`Release 2.0`_).

The PHY delivers four lanes of 32-bit words on one word clock, clk_hs at 78.75 MHz (2.52 Gb/s a
lane) or clk_ls at 50.625 MHz (1.62 Gb/s a lane, for long harnesses), together with an early and a
late vote per lane and word. A glitch-free mux at the entry corner makes clk_link from the two, and
everything from the lane front ends to the write side of the pixel FIFO runs on it. Link control
runs on clk_ref, the registers on hclk and the pixel output on pclk. The decoder takes one RS block
every 15 cycles in either mode, so at full rate 14 beats leave every 15 cycles, which is
73.5 M beats/s against the 75 M beats/s that pclk can drain.

Data formats
------------

Lane words and markers
~~~~~~~~~~~~~~~~~~~~~~

Lane n carries bits 32n+31:32n of each 128-bit PHY word, and bit 0 of a lane word is sent first.
The PHY may deliver the stream at any fixed bit offset, which the aligner removes. Once per link
frame every lane sends the alignment marker 32'h1ACF_FC1D without scrambling, followed by 240 data
words. A lane frame is therefore 241 words long, which takes 3.060 us at full rate and 4.760 us at
fallback. The data words of the four lanes at the same position form one 128-bit data word, and
the 240 data words of a frame form 16 RS blocks.

Scrambler
~~~~~~~~~

Each lane has an additive scrambler with the polynomial x^23 + x^18 + 1, restarted after every
marker. Its keystream starts with the 23 bits of the lane's seed, c[i] = seed_n[i] for i < 23, and
continues as c[i] = c[i-23] xor c[i-18]. Lane n uses seed_n = 23'h7FFFF0 + n. Bit j of data word k
after the marker is sent as data xor c[32k + j], so one frame uses 7,680 keystream bits.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Definition
   * - field
     - GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02
   * - code
     - RS(255,239) shortened by 15 symbols to RS(240,224), corrects up to 8 symbols a block
   * - generator
     - g(x) = product of (x - alpha^i) for i = 0 to 15
   * - generator coefficients
     - from x^16 down to x^0: 01 3B 0D 68 BD 44 D1 1E 08 A3 41 29 E5 62 32 24 3B
   * - block
     - 15 consecutive data words of a frame, 14 message words followed by one parity word
   * - byte order
     - byte j of a word is bits 8j+7:8j, and block byte B[16w + j] is byte j of block word w
   * - codeword
     - c(x) = sum of B[i] x^(239-i), so B[0] is the highest coefficient and B[224] to B[239]
       are the parity
   * - encoding
     - parity = m(x) x^16 mod g(x)
   * - syndromes
     - S_j = c(alpha^j) for j = 0 to 15
   * - locators
     - an error at byte i has X = alpha^(239-i), and the search tests X^-1 = alpha^(i+16)

Frame layout
~~~~~~~~~~~~

The 14 message words of each block, in order, make the frame's 224 frame words, with frame word
f = 14b + w for block b and message word w. Frame words 0 to 222 each carry one pixel beat and a
tag. Frame word 223 carries the CRC-32 in bits 31:0 and zeros above. The transmitter clears the
valid bit of any word that it has no pixels for, so a frame holds at most 223 beats.

=========  ==========================================================
Bits       Field of frame words 0 to 222
=========  ==========================================================
95:0       four 24-bit pixels, pixel p in bits 24p+23:24p
96         beat valid
97         frame start, the video start of frame that drives pix_sof
98         line start
103:99     zero
111:104    link frame sequence number, equal in every word of a frame
127:112    zero
=========  ==========================================================

The CRC is IEEE 802.3 CRC-32 (polynomial 0x04C11DB7 reflected, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF) over the 3,568 bytes of frame words 0 to 222 in order, byte 0 of word 0 first. It
equals Python's ``zlib.crc32`` of those bytes. The check runs on the corrected words, and a frame
fails when the CRC in word 223 differs from the computed one.

Frame record
~~~~~~~~~~~~

The deframer writes one 32-bit record a frame into the history SRAM.

=========  ==========================================================
Bits       Field
=========  ==========================================================
31         CRC failure
30         a block of the frame was uncorrectable
29:22      symbols corrected in the frame's correctable blocks, parity symbols included (0 to 128)
21:14      valid beats (0 to 223)
13:8       line starts of the frame's valid beats, saturating at 63
7:0        frame sequence number from the tag of frame word 0
=========  ==========================================================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ``rx_clock_mux``
     - clk_hs, clk_ls
     - glitch-free switch that makes clk_link, scan clock select
   * - ``lane_aligner`` x4
     - clk_link
     - marker search at all 32 bit offsets, barrel shift, lock on two markers one frame apart
   * - ``lane_descrambler`` x4
     - clk_link
     - additive descrambler, 32 bits a cycle, restarted at each marker
   * - ``lane_cdr`` x4
     - clk_link
     - second-order loop on the registered votes, 7-bit interpolator code, two gain sets, lane 0
       also drives the frequency word
   * - ``deskew``
     - clk_link
     - four 256x32 SRAMs, lane write pointers, common read
   * - ``rs_syndrome``
     - clk_link
     - 16 syndromes, 16 bytes a cycle
   * - ``rs_kes`` x2
     - clk_link
     - reformulated inversionless Berlekamp-Massey, 16 iterations at one a cycle, alternate
       blocks
   * - ``rs_chien_forney``
     - clk_link
     - Chien search over 16 positions a cycle, 16 Forney dividers
   * - ``rs_block_buffer``
     - clk_link
     - four 256x32 SRAMs holding one 128-bit word a row, correction XOR
   * - ``deframer``
     - clk_link
     - beats, CRC-32, frame records in the 512x32 history SRAM, failure window, counters
   * - ``pixel_fifo``
     - clk_link, pclk
     - asynchronous FIFO of 8 entries of 97 bits, one-bit-change pointer code
   * - ``link_ctrl``
     - clk_ref
     - lock timer, retrain, fallback and rate-switch sequence
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave, registers, link reads through a tagged handshake, interrupt

Size
~~~~

The requirements plan about 40,000 instances, and the pixel FIFO depth (8 to 16) was to be chosen
at trial synthesis to come nearest that figure. The trial synthesis counted 51,535 cells, 6,016 of
them registers, with a FIFO of 12 entries. No depth brings the count near 40,000 and the nearest
is the smallest, so the FIFO has 8 entries, and the planned size is corrected to about 52,000
cells. No function is cut and nothing is padded. The first estimates below counted the XOR gates
of the decoder's constant and general multipliers, less about 30% for sharing.

==========================================  ==============  ===============
Part                                        First estimate  Trial synthesis
==========================================  ==============  ===============
clock mux                                   60              about 26
one lane (aligner, descrambler and CDR)     2,150           1,659 to 1,700
deskew logic                                600             697
syndromes                                   6,300           5,064
solvers                                     8,800 each      8,378 and 8,272
Chien search and Forney                     13,000          14,402
block buffer logic                          600             542
decoder in all                              37,500          36,903
deframer                                    2,500           2,994
pixel FIFO, 12 entries                      2,500           2,502
``link_ctrl``                               500             559
``ahb_regs``                                1,800           1,096
total                                                       51,535
==========================================  ==============  ===============

Lane front end
--------------

The aligner keeps the previous raw word, and for an offset o the aligned word is bits o+31:o of the
64-bit window {raw, previous}. In SEARCH it looks at all 32 offsets for a word equal to the marker
and takes the lowest offset that matches. In VERIFY it expects the marker exactly 241 words later
at the same offset, and goes to LOCKED when it is there or back to SEARCH when it is not. In LOCKED
a flywheel marks every 241st word as the marker slot, and a slot that does not hold the exact
marker is a miss. In LOCKED the descrambler restarts at every marker slot, whether or not the slot
holds the exact marker. Four misses in a row return the lane to SEARCH, which takes 12.2 us at full rate
and 19.0 us at fallback. The descrambler adds one register stage and passes the marker and lock
flags along.

Clock and data recovery
-----------------------

Each lane has a second-order bang-bang loop that runs once a word. The early and late votes enter
port registers, and the registered vote is v = early - late, with v = 0 when both or neither are
set. Early means that the sampling point lies ahead of the eye centre, so the code must increase.
The loop state is a signed 22-bit integral I and a 17-bit phase P that wraps. Lane 0 also has a
sweep direction and the previous word's vote against the sweep. While it searches, its integral
moves by m/8 of a step a word, with m from the table below, in place of v.

.. code-block:: text

   I  <= I + (v << ki)                     bounded to -65,536 and 786,431 in lane 0,
                                           and to -65,536 and 65,535 in lanes 1 to 3
   I  <= I + ((m << ki) >>> 3)             lane 0 while it searches
   P  <= P + (v << kp) + (I >>> 6)         lanes 1 to 3, modulo 2^17
   P  <= P + (v << kp)                     lane 0, modulo 2^17
   pi_code   = P[16:10]
   freq_word = I[21:6]

The PHY's interpolator spans one UI in 128 codes, so one code is 1/128 UI and one LSB of P is
2^-17 UI. The PHY applies phy_freq_word at 0.5 ppm per LSB, and a positive word lowers its
frequency. One LSB of frequency word thus moves the sampling phase by 0.5 ppm of 32 UI a word,
which is 2.1 LSB of P a word.

Lane 0 (parameter FREQ_STEER = 1) drives phy_freq_word, and its integral acts only through that
word and is not added to its own phase. The frequency word therefore follows the whole offset
between transmitter and PHY, and at a steady offset the interpolator codes stay still. Lanes 1 to 3
run at the frequency that lane 0 sets and keep their integral in their phase path, where it
carries the small residual between their lane and lane 0. Their frequency words are not used.

The acquisition gains (kp_acq, ki_acq) apply while the lane's aligner is not locked and the
tracking gains (kp_trk, ki_trk) once it is. For the first 96 running words after a hold the lane
settles with kp_acq + 1 and ki_acq - 1 instead (`Gains`_), unless lane 0 is searching. The hold input freezes P, I and the vote registers
while the link datapath is in reset, and a lane whose lane_enable bit is 0 stops its loop through
its clock gate. lane_enable reaches clk_link through a two-stage synchronizer. While lane 0 is
disabled the frequency word stands, and lanes 1 to 3 follow a moving transmitter only within their
integral's bound (244 ppm, which the spread covers in 0.77 us). Only rst_link_n
clears P and I, so the PHY never restarts away from the transmitter's frequency after a retrain or
a rate switch.

Lane 0 searches from rst_link_n until its aligner locks. It searches again, from the integral
that it holds, when its aligner loses lock while the datapath runs, and when the aligner has not
locked within 1,536 running words, until the aligner locks. A retrain, fallback or rate switch
resets the aligner while hold is set and starts no search. Through a forced switch, a retrain or a
fallback on CRC failures the loop stands only for the hold (0.76 us), in which the spread moves
the transmitter at most 240 ppm from the frequency that lane 0 kept. After a loss of a word clock
the loop stands with that clock for about 2.8 us, and the kept frequency can lie up to about
900 ppm from the transmitter (`Rate switch`_). The 1,536 words (19.5 us at full rate, 30.3 us at fallback) lie beyond a
switch's lock limit of 400 clk_ref cycles at both rates and ahead of the 41 us lock timer, so they
end a pull-in by the votes that has failed, for example after a loss of the signal that meets a
datapath reset, without reaching into a switch that locks in time. The sweep starts downward at
rst_link_n, turns at each bound of the integral and keeps its direction while the aligner is
locked. hold and lane_enable stop the sweep and the word count with the rest of the loop.

=============================================================  ==========================
Vote of the word                                               m (eighths of a step)
=============================================================  ==========================
against the sweep                                              3 against the sweep
along the sweep, after a vote against it in the word before    11 along the sweep
along the sweep, otherwise                                     5 along the sweep
none, or both votes set                                        1 along the sweep
=============================================================  ==========================

Gains
~~~~~

=========  =====  ==========================================
Field      Value  Effect
=========  =====  ==========================================
kp_acq     11     2 codes (1/64 UI) a vote
ki_acq     12     64 LSB (32 ppm) of frequency word a vote
kp_trk     10     1 code a vote
ki_trk     11     32 LSB (16 ppm) of frequency word a vote
=========  =====  ==========================================

These are the reset values of CDR_GAIN (0x0000BACB). After a hold the settling gains kp_acq + 1
(4 codes a vote) and ki_acq - 1 (16 ppm a vote) apply for 96 running words. The values and the
search follow from the conditions below.

Loop delay. A vote changes the code two words later in the block (the port register and the loop
register), the PHY applies a code up to four words after it leaves the block, and it samples a
word with that code before it votes on it. A vote therefore meets its own effect L = N + 3 words
later, where N is the PHY's delay, so L <= 7.

Range. The transmitter's down-spread of 0.5% is 5,000 ppm, or 10,000 LSB of frequency word. Lane
0's integral is bounded so that the frequency word stays within -1,024 and 12,287 (-512 and
6,144 ppm), which covers the spread with about 0.05% of crystal error below it and 0.11% above.
Lanes 1 to 3 carry only their residual to lane 0, about 93 ppm while lane 0 tracks the spread at
fallback and short lags while it pulls in. Their bound of 65,536 is 1,024 LSB of P a word
(244 ppm), so a lane wound up to it by wrong votes is still within its own pull-in range.

Tracking. A 31.5 kHz triangle sweeps 0.5% in half a period (15.87 us), which is 315 ppm/us or
630 LSB/us. The frequency word must therefore move 8.0 LSB a word at full rate and 12.4 LSB a word
at fallback, that is 512 and 796 LSB of I a word. With all votes of one sign the integral moves
2^ki a word, and the loop follows the slope with the votes near balance only if 2^ki exceeds twice
the need. This gives ki >= 11 at fallback (2,048 against 1,592), and ki_trk = 11 leaves a factor of
4.0 at full rate and 2.6 at fallback. ki_acq = 12 doubles both.

Stability. One vote changes lane 0's phase slope by 2^(ki-6) x 2.1 LSB of P a word, which is 67 at
ki = 11 and 134 at ki = 12, and over L = 7 words it moves the phase by 470 and 940 LSB of P. This
must stay below the proportional step, which kp_trk = 10 (1,024) and kp_acq = 11 (2,048) each
exceed 2.2 times. In lanes 1 to 3 a vote changes the phase slope by 2^(ki-6) LSB of P a word,
half of lane 0's figure.

Dither. After each crossing of the eye centre the phase runs on for L words before the votes
turn, so the proportional path dithers by about L steps, 7 codes (0.055 UI) at kp_trk and 14 codes
(0.11 UI) at kp_acq. At kp_acq = 12 the dither would reach 0.22 UI, too close to the 0.3 UI that
the aligner's lock needs.

Capture. A steady offset df slips 32 x df UI a word, and the proportional path alone holds a slip
of one step a vote, about 0.05% at kp_acq. Beyond that the phase slips through the eye, and the
loop learns the frequency only from the time that its proportional steps make it dwell on each
side of the eye centre. When L is comparable to half a slip period, those steps land on the wrong
side and the vote-driven integral runs away from the transmitter, by up to 0.18 of a step a word
at L = 7. The search replaces that drift by a sweep. Far from the transmitter the votes change
sign every few words, and the large step on the first vote along the sweep after one against it
carries the sweep past the spread's ramp (8.0 and 12.4 LSB of frequency word a word) to the
transmitter's frequency. Near it the votes come in long runs, the sweep falls to 5 on and 3 back,
and a loop that holds the phase outweighs it until the aligner locks and the search ends. A sweep
at a fixed rate could not do both: slow enough to capture a spread that meets it head on, it
reached the 0.5% end too late at fallback.

Acquisition. After a switch or a retrain the frequency is kept, the phase error can be up to
0.5 UI, and lane 0 pulls in by its votes alone. At the acquisition gains that is 32 votes, which
also move lane 0's frequency by up to 1,024 ppm, and with a PHY delay of 3 or 4 words that kick
carried it beyond what the loop captures while the spread moves on. The settling gains halve the
votes of the pull-in and quarter their effect on the frequency, to at most 256 ppm, and the
doubled step holds twice the offset (about 0.1%) while the integral follows the spread at half
the acquisition rate. After 96 words the acquisition gains take over. In the loop model
(model/cdr_loop.py figures, worst of 64 seeds, a 0.2% offset kept) every lane's phase is in
within 41 words with N = 0 and 148 words with N = 4 at the acquisition gains: at most 1.88 us at
full rate and 2.92 us (74 clk_ref cycles) at fallback, as the lock tables of `Rate switch`_
allow.

The unit bench's rate changes (make cdr-rate-changes) fail on each late lock, with the bound of
the largest lane skew. Of 8,000 forced switches in the spread (500 links of 16, PHY delay 0 to 4,
0.02 to 0.06 UI rms of noise, up to 100 ppm of crystal error, a new data phase at each) none
fails, the slowest locking 398 words after the release against 402 at fallback. A run of the whole
bench, whose other sections draw first, fails 1 of 7,992 switches (errors after lock at full rate,
PHY delay 4). Of 1,941 clock losses 246 lock late, 175 of 1,000 losses of clk_hs and 71 of 941 of
clk_ls, most at PHY delay 2 to 4 and some only after the search that 1,536 words start, because
the kept frequency lies beyond the loop's capture there. These misses are an open item of release
2.1.

=================================================  ===========  ===========
Unit bench (tests/unit/lane_cdr), four lanes       PHY delay 0  PHY delay 4
=================================================  ===========  ===========
lock from 0.5 UI of phase error                    259 words    259 words
lock from a steady offset of 0.2%                  626 words    737 words
lock from power-up at the 0.5% end of the spread   756 words    825 words
tracking error over the spread at full rate        0.089 UI     0.146 UI
tracking error over the spread at fallback         0.097 UI     0.236 UI
=================================================  ===========  ===========

The bench counts a lane as locked after 241 words in a row within 0.3 UI, the frame that its
aligner needs, so the first figure is mostly that frame. Its PHY applies each code and frequency
word N words after they leave the block and votes from the phase error with 0.04 UI rms of noise,
on nine words in ten, with both votes set on 2% of those.

Deskew
------

Each lane writes every data word into its own 256x32 SRAM (port 0) and records the address of its
first data word after its latest marker (base_n). The common read starts only when all four lanes
are locked and their latest markers arrived within 120 words of each other. Otherwise it waits for
the next markers. This keeps a lane that locked one frame later than the others from being read
against the wrong frame, because the latest markers of the lanes then lie more than 120 words
apart.

Once started, the read takes frame word k of every lane from address base_n + k on port 1, for
k = 0 to 239, and leaves out_valid low for one cycle in place of the marker slot, so it keeps pace
with the writes. It continues frame after frame. Frame lock means that this read is running. A lane
that loses lock stops the read, frame lock falls and the search starts again. The read pointer
trails the earliest lane by at most 120 words plus a few cycles, so it never meets a write pointer
in the 256 rows.

Reed-Solomon decoder
--------------------

The decoder counts blocks from each frame start, and drops a partial block that comes before one.
The syndrome stage takes one 128-bit word a cycle and updates each syndrome as
S_j <= S_j alpha^(16j) + sum over b of B[16w+b] alpha^(j(15-b)). The register feeds back through one
constant multiplier and an XOR, so the recurrence closes in one cycle. The two solvers take
alternate blocks. Each runs the reformulated inversionless Berlekamp-Massey algorithm, one iteration
a cycle for 16 cycles, and has 30 cycles for a block that needs 18. It hands over the error locator
Lambda (degree 8 or less) and the algorithm's high-order evaluator Omega (degree 7 or less), scaled
by a common constant that cancels below.

In cycle w of a block the Chien search evaluates Lambda and Omega at x = alpha^(i+16) for the 16
positions i = 16w to 16w+15. Where Lambda(x) = 0, the error value is
e = x^16 Omega(x) / Lambda_odd(x), where Lambda_odd holds the odd-degree terms of Lambda
(x Lambda'(x)). This is Forney's formula for this evaluator and a first syndrome root of alpha^0.
The parity word is searched like the others, although only message words leave the decoder.

The search also counts roots, and a block whose root count differs from the locator length L that
the solver reports, or whose L exceeds 8, is uncorrectable. This is known only once the parity word has been
searched, when the block's earlier words have already left. The words of an uncorrectable block
therefore carry whatever corrections were found for them, and their data are not guaranteed.
out_block_fail is set with the block's last message word, no symbols are counted as corrected, and
bit 30 of the frame record marks the frame.

There are 16 Forney dividers, one for each position of a cycle, each an inversion table followed by
a multiplier. Each word's error values are therefore ready a fixed number of cycles after the
search reaches the word, whatever the number of errors in it, and no queue is needed. The hardest
pattern is eight errors at the end of one block followed by eight in the first word of the next.
With eight errors in the parity word of block k (cycle 14 of its search) and eight in word 0 of
block k+1 (the next cycle), each word uses eight of its own cycle's dividers, and both are
corrected in order. Fewer dividers would need a queue and still fail this pattern. With two
dividers and a queue of four service cycles, eight values from the last message word of block k
(cycle 0) take cycles 0 to 3 and eight from word 0 of block k+1 (cycle 2) take cycles 4 to 7,
while that word leaves after cycle 5, so four values miss the XOR.

The block buffer holds every deskewed word from its arrival until its correction, one 128-bit word
a row in four 256x32 SRAMs. Each block takes the next of 16 slots of 16 rows (row 16 x slot +
word), so a slot is written again 16 blocks (240 cycles) later, long after its block has left at
L+37. The search issues each buffer read two cycles ahead of the word's error values, the read
data are registered at once, and their XOR with the error values goes into the output register.

==============================================================  =================
Step of one block, from its last deskewed word at cycle L       Cycle
==============================================================  =================
last word at the decoder input                                  L
input register                                                  L+1
syndromes final and registered                                  L+2
solver loaded                                                   L+3
16 iterations                                                   L+3 to L+18
solver done, locator and evaluator loaded into the search       L+19
search of word 0                                                L+20
roots and Forney terms registered, buffer read issued           L+21
Forney inversion registered                                     L+22
error values and buffer word registered                         L+23
first corrected word registered                                 |first corrected|
limit from the requirements                                     L+36
==============================================================  =================

.. |first corrected| replace:: L+24

The unit bench (tests/unit/rs_decoder) measures L+24 on every block. The twelve spare cycles below
the limit are left for registers on the long wires between the macro rows. The throughput figure
is the bench line ``FIGURE block_cycles N``, the largest number of clk_link cycles between the
first words of two consecutive corrected blocks of one frame in the workload run, and it must be
15.

Deframer and failure window
---------------------------

The deframer takes the corrected message words. Each of frame words 0 to 222 whose valid bit is set
goes to the pixel FIFO as a beat, with pix_sof taken from the frame-start bit. Beats leave as they
are corrected, so a frame that later fails its CRC has already been delivered, and a frame cut
short by a loss of frame lock leaves no record. The CRC runs over 128 bits a cycle and is compared
at frame word 223.

At the end of each frame the deframer reads the history row that it is about to overwrite and
writes the new record into it in the next cycle, both on port 0. A datapath reset waits until that
write is in the SRAM, so a frame whose CRC word reached the deframer before the reset always
keeps its record. A history read from AHB is served in the first cycle in which the deframer does
not use port 0, and never between the read and the write of one row. The write pointer advances
with every record and wraps at 512. Only rst_link_n clears it, so the ring continues across
retrains and switches.

The failure window counts the CRC failures among the last 512 records. Each record adds its failure
bit. It subtracts the failure bit of the row it overwrites only once 512 records have been written
since the window restarted (the fill counter, saturating at 512), because rows written before the
restart, or never written after power-up, are not part of the window. The window restarts empty,
with count and fill at zero, at every link datapath reset, that is at rst_link_n, every retrain and
every rate switch. After each record whose count exceeds FAIL_THRESHOLD the deframer sends an exceed
event to link_ctrl, marked early when the record is among the first FALLBACK_FRAMES after the
restart. The window spans 1.57 ms at full rate and 2.44 ms at fallback.

Pixel FIFO
----------

The FIFO has |fifo depth| entries of 97 bits (pix_sof and 96 data bits), written on clk_link and
read on pclk. Its pointers run through 2 x DEPTH states taken from the middle of the reflected Gray
sequence of the next power of two (the whole 4-bit sequence for 8 entries, states 4 to 27 of 32 for
12), so one bit changes at every step, the wrap included. Each pointer is registered and crosses
through two flip-flops, and a one-beat output register drives pix_data, pix_valid and pix_sof. When
a beat arrives at a full FIFO it is dropped, and two clk_link cycles later DROPPED counts it and
the overflow event is sent.

The FIFO is reset as one unit. The link datapath reset and pix_rst_n each reach both pointer sets
through a synchronizer, and pix_valid stays low until both sides are out of reset. Beats that arrive
while the write side is held in reset are discarded and not counted.

Seen from the write side, an entry stays occupied from its write until the freed read pointer has
crossed back, which takes up to three pclk and three clk_link cycles (78 ns). At full rate up to
six entries are therefore occupied with pix_ready high. During a stall of pix_ready the decoder
keeps writing 14 beats every 15 cycles. The parity slot of each block leaves one write cycle free,
and at the end of a frame the CRC word, the last parity slot and the marker slot leave three in a
row, so a stall costs least there. Each frame word whose valid bit is clear frees one more.

The reference model (``fifo_allowance`` in model/milbank_rx.py) runs both pointers and their
synchronizers edge by edge at full rate with pclk at 75 MHz, and starts a single stall at every
position in the frame at clock phases about 0.05 ns apart. A FIFO of DEPTH entries absorbs every
stall of DEPTH - 6 pclk cycles, and while every frame word carries a valid beat, every stall of
DEPTH - 2 cycles drops at least one beat. After a stall of the allowance the FIFO is back in the
state that it would have had without the stall within the recovery time below. At fallback
(47.25 M beats/s) the 8 entries absorb 6 cycles, and a stall of 13 always drops.

=======  ============================  ========================  ==============
Depth    Stall absorbed (pclk cycles)  Stall that always drops   Recovery (us)
=======  ============================  ========================  ==============
8        2                             6                         1.7
9        3                             7                         2.3
10       4                             8                         3.3
11       5                             9                         3.3
12       6                             10                        3.3
13       7                             11                        3.7
14       8                             12                        4.3
15       9                             13                        4.9
16       10                            14                        5.7
=======  ============================  ========================  ==============

The depth is |fifo depth|, so a stall of |stall allowance| pclk cycles is absorbed and one of
|stall drop| always drops. The long-term rate of valid beats must stay below the pclk rate, which
the transmitter ensures by clearing the valid bit of spare words.

.. |fifo depth| replace:: 8
.. |stall allowance| replace:: 2
.. |stall drop| replace:: 6

Link control
------------

``link_ctrl`` runs on clk_ref. It sees frame lock, the datapath reset, the mux enables, the exceed
events and the return request through three-stage synchronizers, the activity of clk_link and the
rate mode through two-stage ones, and the link and AHB resets through their reset synchronizers
followed by two more flip-flops. It starts one
action at a time from its RUN state and returns there when the action ends.

=====  ==============  ====================================================================
Code   State           Action
=====  ==============  ====================================================================
0      RUN             lock timer, link clock monitor, decisions
1      RETRAIN_ENTER   request the datapath reset and wait until it is seen
2      RETRAIN_HOLD    hold the reset for 16 clk_ref cycles
3      SWITCH_ENTER    request the datapath reset and wait until it is seen
4      SWITCH_SELECT   drive phy_rate_sel to the new rate
5      SWITCH_WAIT     move the mux select, wait for the old enable low, then for the new one high
6      RELEASE         release the datapath reset and wait until it is seen
=====  ==============  ====================================================================

Lock timer and loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In RUN the lock timer counts clk_ref cycles whenever frame lock is absent and the link port is out
of reset, after power-up as well. It clears when frame lock is present and when an action starts
or ends. It expires when it reaches LOCK_TIMEOUT, which must exceed the 400 cycles that a switch
may take to lock. The default of 1024 cycles (41 us) leaves a factor of 2.5. A link
that never finds two markers, or that loses a lane in traffic after four missed markers, therefore
always reaches an expiry. A fall of frame lock in RUN raises the lock-lost event. link_ctrl sees a
link reset of any length within two clk_ref edges of its assertion, no later than any change that
the reset causes, and until six edges after its release, so a fall that a link reset causes raises
no event.

Link clock loss
~~~~~~~~~~~~~~~

A five-bit counter on clk_link, reset only by rst_link_n and stopped in scan mode, changes its top
bit every 16 clk_link cycles (every 203 ns at full rate and 316 ns at the low rate). The bit
reaches clk_ref through a two-stage synchronizer, so clk_ref sees each level for at least five
samples. In RUN, with the link port out of reset, link_ctrl counts clk_ref cycles since the last
change of the bit and declares the link clock lost when the count reaches 32 (1.28 us, four times
the longest interval between changes). The count is held at zero outside RUN and while the link
port is in reset, since a link reset stops clk_link by itself and is not a loss.

The loss is therefore declared 27 to 36 clk_ref cycles after the last clk_link edge at the low rate
and 30 to 36 cycles after it at full rate, 36 cycles (1.44 us) at most. The lower bound comes from
the counter's last change, which can precede the last edge by up to 16 clk_link cycles. A running
word clock, at either rate, is never taken for lost.

In automatic mode a loss starts a switch to the other rate: a fallback when full rate is lost,
counted and reported as a fallback, and a switch back to full rate when the low-rate clock is lost.
In a forced mode it starts a switch to the forced rate when that differs from the current rate, and
otherwise a retrain at the current rate. Either way it sets STATUS.clock_lost,
which stays set until the action ends in RUN with the datapath released, and raises the clock-loss
event (IRQ_STATUS bit 6).

A switch or retrain that a loss started does not wait for edges of the lost clock.

* It waits at most 8 clk_ref cycles, not 64, for the datapath reset to be seen.
* In SWITCH_WAIT it clears the old side 8 cycles after the select moves, not 64.
* Whenever the wait for the datapath reset ended by time-out, the acknowledge may still read the
  old release. The action then waits until the datapath reset has been seen (acknowledge low)
  before it releases, so it never enters RUN while the datapath is still being reset.

Every other wait that needs edges of a word clock is bounded as well. After the old side is seen
low, SWITCH_WAIT allows 64 clk_ref cycles for the new side's enable and, where needed, the
acknowledge. RELEASE allows 64 cycles for the release to be seen, and RETRAIN_HOLD 64 cycles in all
for a late acknowledge. A time-out in any of these is a loss of the clock that was awaited, which
is the clock of the current rate because phy_rate_sel has already moved in SWITCH_WAIT, and is
handled as a loss in RUN. None of these counts runs while the link port is in reset. With both word
clocks stopped the block keeps switching between them every 100 clk_ref cycles or so in automatic
mode, or retraining at the forced rate in a forced mode, and reports each loss. In automatic mode it
recovers when either clock returns, and in a forced mode when the forced rate's clock returns.

Decisions
~~~~~~~~~

In RUN, with the link port out of reset, link_ctrl starts the first action that applies, in this
order.

#. A loss of the link clock starts a switch to the other rate in automatic mode, a switch to the
   forced rate in a forced mode whose rate differs from the current one, and otherwise a retrain at
   the current rate.
#. A forced rate (CTRL.rate_mode 1 or 2) that differs from the current rate starts a switch to it.
#. In automatic mode at the low rate, a pending return request starts a switch to full rate.
#. An early exceed event at full rate in automatic mode, after a retrain since the last switch,
   starts a fallback.
#. Any other exceed event starts a retrain at the current rate.
#. A lock-timer expiry at full rate in automatic mode, when lock has not returned since a retrain
   that an expiry caused, starts a fallback.
#. Any other lock-timer expiry starts a retrain at the current rate.

A fallback is a switch to the low rate. A switch that a forced rate starts is not a fallback, and
is neither counted in RETRAINS[31:16] nor reported in IRQ_STATUS bit 2. It is not a retrain either.
At the low rate failures only ever retrain. After a
fallback the link stays at the low rate until software requests a return or forces full rate.

Retrain
~~~~~~~

A retrain requests the link datapath reset, waits until it is seen on clk_ref, holds it for 16
clk_ref cycles and releases it. The request reaches the datapath through a two-stage synchronizer
and a register on clk_link, so the reset is asserted and released on clk_link edges. While it is
requested the CDR loops are frozen, and the reset waits for a frame record's read and write to
reach the SRAM, so no integrator and no history row can be caught by an asynchronous edge.

The wait for the reset to be seen lasts at least four clk_ref cycles, because the acknowledge
synchronizer reads as reset for its first cycles after rst_ref_n. It lasts at most 64, after which
the action goes on, because a link clock that has stopped never acknowledges. A rate switch waits
in the same way.

Rate switch
~~~~~~~~~~~

#. Request the datapath reset. The CDR loops freeze, the deframer finishes its SRAM access, and the
   reset is asserted on a clk_link edge.
#. When the reset is seen on clk_ref, drive phy_rate_sel to the new rate.
#. One cycle later move the mux select. The old side's enable falls on its third clock edge, and
   the new side's enable rises once its own select and the shut of the old side's gate latch have
   crossed into it.
#. If the old enable already reads low when the select moves, clear the old side for one cycle
   with the select move. A clock that stopped while its side had the select, before that side's
   enable rose, has left the select in the side's synchronizers. A link reset seen before the old
   enable is seen low also clears the old side, until its enable reads low.
#. If the old enable is not seen low within 64 clk_ref cycles (8 after a loss), clear the old side
   while the link is still in reset.
#. Once the old enable is seen low and no side clear is pending, give the old side's gate latch a
   one-cycle clear.
#. When the new enable is seen high, release the datapath reset.

A side whose enable is seen to fall after the select moved has refilled its synchronizers from its
own clock and gets no side clear. The switch that follows power-up or rst_ref_n clears the clk_ls
side once, since link_ctrl keeps no record of that side across rst_ref_n.

A side is cleared in two steps. The clear first resets the side's enable flop and its select
synchronizers, and the side's gate latch one clk_ref cycle later. A clock that is still running,
or that restarts within that cycle, has by then passed the low enable through its latch in its
next low phase, so the latch clear can only end a phase that has already lasted at least one
clk_ref cycle (40 ns), and never cuts a pulse of a running clock. The side clear itself can, when
it reaches the enable of a clock that restarts at that instant (`Link reset assertion`_), while
the datapath is held in reset. The latch clear after the old
enable is seen low shuts a latch left open by a clock that stopped high in the half period after
its enable fell, when the enable flop already reads low and no side clear is driven. On a running
clock that latch is already closed, so the clear changes nothing.

When a side is shut, the phase of clk_link that was in progress ends. That phase is counted from
the last edge of the stopped clock to the edge that the shut gives at the mux output, and it is at
least 40 ns long, so it meets the 6.3 ns limit on every phase. The switch test and the clock-loss
test measure every phase at the mux output in this way, this one included.

=======================================================  ================
Lock after a switch to the low rate                      clk_ref cycles
=======================================================  ================
request until the datapath reset is seen                 6
phy_rate_sel, then mux select                            2
old enable low and new enable high, seen on clk_ref      6
release seen on clk_link and back on clk_ref             5
CDR phase and frequency acquisition                      74
two markers one frame apart (2 x 4.760 us)               238
deskew start with lane skew up to 16 words               8
frame lock seen on clk_ref                               4
total                                                    343
limit                                                    400
=======================================================  ================

The margin is 57 cycles (2.3 us). With the largest lane skew that the deskew accepts (120 words)
the total is 395 cycles. A switch to full rate is shorter, because its frames last 3.060 us.

A switch that a loss of clk_hs starts runs from the cycle in which the loss is declared.

=======================================================  ================
Lock after a loss of clk_hs                              clk_ref cycles
=======================================================  ================
acknowledge time-out                                     9
phy_rate_sel, then mux select                            2
old side cleared 8 cycles after the select, seen low     14
new enable high and datapath reset seen on clk_ref       7
release seen on clk_link and back on clk_ref             6
CDR phase and frequency acquisition                      74
two markers one frame apart (2 x 4.760 us)               238
deskew start with lane skew up to 16 words               8
frame lock seen on clk_ref                               4
total                                                    362
limit                                                    400
=======================================================  ================

With the largest lane skew the total is 414 cycles, 14 over the limit, and the loop itself can
take far longer than the 74 cycles: it stands with the lost clock from its last edge to the
release, about 2.8 us, while the spread moves the transmitter up to about 900 ppm, beyond what
the settling gains capture at a PHY delay of 2 to 4 words. In the unit bench 175 of 1,000 losses
of clk_hs lock later than the table allows (`Clock and data recovery`_). Both are open items of
release 2.1. A loss of clk_ls switches back to full rate, whose shorter frames leave more time,
yet 71 of 941 such losses lock late in the bench.

Software control
~~~~~~~~~~~~~~~~

CTRL.rate_mode reaches clk_ref as a level, taken once two samples agree. A change during an action
is acted on when the action ends. An action on a lost clock ends by the time-out of its wait, up to
74 clk_ref cycles after it started, and that time-out then starts the switch to a differing forced
rate. CTRL.return_full crosses as a toggle. It sets a pending request,
which a switch or fallback start clears and which RUN drops when the link is at full rate or not in
automatic mode. A request that arrives during a fallback is therefore acted on as soon as the
fallback ends.

Resets
------

Every reset is active low and asserted asynchronously. rst_link_n, rst_ref_n and pix_rst_n are
released through a two-stage synchronizer in each domain that they reach, with the clock mux's two
sides as the one exception (`Reset releases`_). ahb_hresetn is used
directly by the bus side, because AHB releases HRESETn on an hclk edge and a transfer may start in
the next cycle. Its release is therefore timed as an AHB input, with recovery and removal checks
on the registers that it resets. The link end of the read handshake and the event synchronizers
that it clears take it through reset synchronizers of their own. In scan mode every internal
asynchronous reset comes straight from its port.

Each reset must be held low long enough that every register that it reaches is reset: on
release 2.1's layout 2 ns for rst_link_n and pix_rst_n, and 1 ns for rst_ref_n and ahb_hresetn,
so 2 ns serves all four. ``make reset-width`` derives each from STA of the routed layout as the
pin's own minimum pulse width plus the pulse's shrinkage along the reset buffers, rounded up to a
whole nanosecond (integration notes, Link reset).

A register that a reset of another domain leaves running sees that reset only through a reset
synchronizer of its own clock followed by two flip-flops that the reset does not clear, so it sees
the assertion on clock edges alone and never through logic that the reset clears. The
synchronizers of the levels and toggles that such a reset changes have three stages, so no change
that the reset causes is seen before the reset itself. In the pixel FIFO, DROPPED and the overflow
event outlive the FIFO reset that clears the pointers behind the drop signal. The drop is therefore
gated by that reset, so that an assertion can only lower it, and reaches them through two
flip-flops that only the link port reset clears.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - rst_link_n
     - Clears every clk_link register, the mux enables (so clk_link stops), the CDR integrators
       and phases (phy_pi_code and phy_freq_word go to zero), the link counters, the history write
       pointer and the failure window, and resets the pixel FIFO as a unit. link_ctrl keeps its
       rate, and its lock timer and link clock monitor rest at zero, so a link reset of any length
       is never taken for a loss of the link clock. link_ctrl sees the link reset from its
       assertion, however short, so it raises no lock-lost event and counts nothing. After release
       the mux enables the selected side, the
       datapath follows link_ctrl's release request and the link locks again from zero frequency.
   * - rst_ref_n
     - Returns link_ctrl to its reset state, which requests the datapath reset, drives
       phy_rate_sel high and selects clk_hs at once. The request and the mux select cross into
       clk_link through synchronizers of equal length, so the datapath reset is asserted no later
       than one clk_link cycle after the last edge of the old clock, and the CDR can take at most
       one vote at the new rate before it is held. The sequence then completes as a switch to full
       rate and the link locks again, and that switch clears the clk_ls side of the mux once. CDR
       state, link counters and history are kept. RETRAINS clears.
   * - ahb_hresetn
     - Returns every AHB register to its reset value, which the link and link_ctrl see at once,
       or after their synchronizers for CTRL.rate_mode and lane_enable. Clears IRQ_STATUS,
       IRQ_ENABLE and irq. Clears both ends of the link-read handshake, the link end on clk_link
       edges, and abandons a pending link read. The link keeps running.
   * - pix_rst_n
     - Resets the pixel FIFO as a unit. pix_valid stays low until both sides are out of reset,
       and beats that arrive meanwhile are discarded without being counted. The link, its records
       and DROPPED are unaffected. A beat dropped before the assertion is counted once, and the beat
       that arrives in the clk_link cycle of the assertion at most once. Output resumes with the next beat written, which can lie in the
       middle of a frame.

No port accepts a transfer while the logic behind it is in reset. The PHY inputs are ignored
while the datapath is held in reset, pix_valid is low while the FIFO is, and the bus side takes no
transfer while ahb_hresetn is low. A link read answers ERROR while the link is in reset, and a
reset of the sending domain raises no interrupt and counts no event.

Reset releases
~~~~~~~~~~~~~~

Each side of the clock mux (its select and handshake synchronizers and its enable flop) takes
rst_link_n directly, and link_ctrl's side clear joins it through one gate, so the side releases as
one group on whichever source releases last, unsynchronized to its word clock. A reset
synchronizer there would not help, since its own second stage would take the raw release in the
same way. At the first word clock edge after the release only a synchronizer's first stage can
see a 1 at D, and it resolves as any synchronizer stage does. Every other register of the side has
its reset value at D, because its data comes only from registers of the side that are still at
their reset values, so the release cannot change it. This holds at any release time while the
release's skew across the side stays under half a period of its clock. rst_link_n may therefore
be released at any time relative to the word clocks.

The reset-release check (``make reset-release``) proves this register by register on the routed
netlist. It traces every asynchronous clear and set with scan_mode and scan_en at 0 and lists each
register whose release comes from an input port or from a register of another clock. ahb_hresetn
into the bus side is not listed, because the constraints time its release on hclk with recovery
and removal. A group is the registers of one clock (one gate, for latches) whose reset pins share
one net after the last logic gate. Each listed register must fall in one class:

(a) a synchronizer first stage, whose output loads, directly or through buffers only (a pair of
    inverters counts as a buffer), just the data input of one register of the same clock and
    group;
(b) a register whose data input holds its reset value while its group is held, by a three-valued
    evaluation with the group at its reset values, the scan controls at 0 and every other signal
    unknown;
(c) a register with a proof of its own in the table below.

Each group's skew, the release's arrival less the clock's at each register, earliest against
latest with the derates, must stay under half a period of its clock at ss and ff. The list holds
the five flops of each mux side, the two gate latches, and the two stages of each reset
synchronizer. Every SDF run that counts timing checks judges them by one rule built on these
classes (runs/reset_release.rst gives the groups, skews and verdicts).

.. list-table:: Reset releases proven by hand
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Proof
   * - u_clock_mux.u_latch_hs
     - The latch is cleared by link_ctrl's clear_latch_hs flop on clk_ref and takes enable_hs (ORed
       with scan_en, which is 0) at D. Its output can change at the clear's release only with D at
       1 while clk_hs is low. The clear is released in three ways. One clk_ref cycle after a side
       clear of clk_hs, which is given only to the old side of a switch whose select has already
       moved, so want_hs and enable_hs stay 0. One cycle after the old side's enable was seen low,
       again with the select moved, so enable_hs stays 0. Or by rst_ref_n's assertion, which clears
       clear_hs and clear_latch_hs together and selects clk_hs. enable_hs can then rise no earlier
       than the third clk_hs edge after the side's release (two synchronizer stages and the enable
       flop), more than two clk_hs periods later, while the two releases lie within the bound that
       the check reports from STA of each other, in either order. In each case D is 0 at the
       release, so the latch stays shut.
   * - u_clock_mux.u_latch_ls
     - The same as u_clock_mux.u_latch_hs with the sides exchanged, through clear_latch_ls,
       clear_ls and enable_ls. Under rst_ref_n's assertion link_ctrl selects clk_hs, so want_ls and
       enable_ls stay 0 as well.

Link reset assertion
~~~~~~~~~~~~~~~~~~~~

rst_link_n clears the mux enables asynchronously, and a gate latch follows its enable only while
its source is low. When the clear reaches the selected side's enable just before its source rises,
the latch is still transparent and shuts late, so the gate can pass a pulse of a few hundred ps,
or the latch can go metastable for a moment. One clk_link pulse may therefore be cut short at a
link reset in traffic. The same assertion resets every clk_link register, so the short pulse
meets registers that are already being reset, but an SRAM row written in that cycle is undefined.
A side clear that meets a clock restarting at that instant does the same. rst_link_n must be held
low for at least 2 ns, so that every register that it reaches is reset (`Resets`_). The link
reset test (``make link-reset-test``) steps the assertion across that window at ss and ff, at full
rate and at fallback, in steps of 20 ps, and requires the link to lock again after every release.
The shortest high pulse at the mux output was 0.389 ns at ss and 0.123 ns at ff on release 2.1's
layout, and the link locked again after every step (run D of runs/release_2.1.rst). Releases 1.0
to 2.0 share this behaviour. A later release that may change the netlist can remove
it by clearing each side's enable on an edge of its own clock, keeping the latch clear for a
stopped clock.

Power-up
~~~~~~~~

At power-up the word clocks must stay low until the assertion of rst_link_n and rst_ref_n has
reached the clock mux's gate latches, through the enable flops and through link_ctrl's latch-clear
flops. On the release 2.0 layout that takes at most 12.0 ns at ss, so the PHY must keep them low
for 20 ns after the resets are asserted (WORD_CLOCK_START of the benches, derived in
runs/power_up.rst).

Clocks and modes
----------------

=========  ==================================  ===========  ===============================================
Clock      Source                              Period (ns)  Logic
=========  ==================================  ===========  ===============================================
clk_hs     port clk_hs                         12.698       select synchronizers and gate in the mux
clk_ls     port clk_ls                         19.753       select synchronizers and gate in the mux
clk_link   mux output, from clk_hs or clk_ls   its master   lanes, CDR, deskew, decoder, deframer, FIFO write side
clk_ref    port clk_ref                        40           ``link_ctrl``
hclk       port hclk                           20           ``ahb_regs``
pclk       port pclk                           13.333       FIFO read side, pixel output
scan_clk   port scan_clk                       50           every register in shift mode
=========  ==================================  ===========  ===============================================

clk_link is a generated clock whose master is clk_hs in full mode and clk_ls in fallback.

=========  ================================================  ======  ======
Mode       Case analysis                                     Setup   Hold
=========  ================================================  ======  ======
full       scan_mode 0, scan_en 0, mux on clk_hs             0.38    0.05
fallback   scan_mode 0, scan_en 0, mux on clk_ls             0.60    0.05
shift      scan_mode 1, scan_en 1, every domain on scan_clk  0.60    0.05
=========  ================================================  ======  ======

The last two columns are the setup and hold uncertainties in ns.

The requirements give no setup uncertainty for shift, so the larger rate-mode figure applies. Every
mode is timed at ss_100C_1v60 with maximum RC and at ff_n40C_1v95 with minimum RC, with 5% derates
on cells and nets and 10% on the SRAMs, whose only view is typical. tt_025C_1v80 serves power, IR
drop and clock slew.

The five functional sources are asynchronous to each other. Every crossing has a synchronizer, a
one-bit-change pointer or a handshake, and its path carries set_max_delay -ignore_clock_latency with
set_false_path -hold. No clock groups are used, because they would remove the bound.
phy_rate_sel is a static level launched on clk_ref and is bounded by set_max_delay alone.

The FIFO overflow toggle moves at most once every four clk_link cycles and the CTRL.return_full
toggle at most once every five hclk cycles, longer than two periods of the receiving clock plus the
10 ns bound, so the receiving synchronizer samples every level, and a burst of drops sets
IRQ_STATUS bit 0 at least once within five clk_link and five hclk cycles of its first drop (a
burst of writes sets the return request within four hclk and five clk_ref cycles).

The glitch-free mux synchronizes the select into each side with two flip-flops. A side's enable
rises only after the other side's gate latch has been seen shut in its own domain. A side whose
clock stops while it has the select, before its enable rises, keeps that select in its
synchronizers, and link_ctrl clears the side when the select leaves it (`Rate switch`_). rst_link_n
resets the enables and synchronizers but not the latches, which shut at their source's next low
phase. An assertion that reaches the selected enable just before its source rises can cut one
pulse short (`Link reset assertion`_). The release reaches both sides unsynchronized, and
`Reset releases`_ proves it safe. A latch that a stopped clock holds open through a link reset is
shut by the clear of the loss that follows.

Each word clock enters through a port buffer, which the layout adds as part of the mux. Each
source is gated by a latch with an asynchronous clear, transparent while the source is low, and an
and2 of the source and the latch output. The latch input is the side's enable ORed with scan_en.
The gated clocks are combined and the scan clock is selected with inverting cells, and a root
gate drives the tree. Rising and falling delays through these stages are matched at the mux
output, to 30 ps with the modelled driver at the pin as the target (`Clock tree`_ gives the
figures). The cells and the nets between
them are kept from any resizing or buffering in the layout, and `Clock tree`_ (Entry) gives them.
An OR gate or a plain mux2 would stretch the high phase by up to 0.5 ns at ss and break the 6.3 ns
limit on every cycle at full rate. Release 1.0 gated each side with an integrated clock gate
(sdlclkp_1 and sdlclkp_2), whose latch has no clear, so a source that stopped high held clk_link
high. The and2 takes the integrated gate's place, so clk_link gains no stage, and from the ss
Liberty an and2_4 rises in 0.296 to 0.305 ns against 0.316 ns for sdlclkp_2.

hclk, pclk and clk_ref each have a static scan mux at their pins. Clock gates stop the idle solver,
the FIFO entries and the CDR of a disabled or held lane, and their test enable is scan_en.

Scan
----

Every register is on a chain, and there are 12 chains (scan_in and scan_out, 12 bits each). Each
clock domain gets at least one chain and the rest are shared out by flop count, so clk_link holds
most of them. Chains stay within one clock domain and never end on the first stage of a
synchronizer. In scan mode every reset synchronizer passes its port straight through, so shifting
never resets a register, and the mux's own synchronizers shift on scan_clk through a local scan
mux. The clears of the mux enables are blocked in scan mode. In capture mode (scan_mode 1,
scan_en 0) every domain, both sides of the clock mux included, runs on scan_clk, every internal
reset comes from its port and the clock gates follow their functional enables, so one scan_clk
edge loads every register with its functional next state. The RTL ties scan_out to zero, and the
chains are stitched in the layout after a first placement. Each scan_in and scan_out pin gets a
buf_2 port buffer in the stitch step.

The 26 flops that release 1.1 added (16 on clk_ref, 5 on hclk and 5 on clk_link) are stitched with
every other register in release 2.0. In releases 1.1 and 1.2 they sat at the ends of chains 2, 3
and 5, where that release's change appended them. The two gate latches of the clock mux are not on
a chain, as the latches inside the integrated gates of release 1.0 were not, and neither are the
spare flip-flops. The clk_link divider stands still in scan mode, so it sends clk_ref no activity
while shifting.

scan_en and scan_mode are constant in every timed mode, so the layout's repair would buffer their
nets for fanout alone and leave their edges slow. Each gets a tree of its own from its south-edge
pin, built after global placement from the places of its loads and kept from repair. The loads in
each 100 um tile share a buf_8 (at most 12 loads), those buffers in each 200 um tile a buf_12 and
those in each 400 um tile a buf_16 (at most 6 each), and a chain of buf_16 repeaters every 400 um
runs from the port buffer to each 400 um buffer. A tile with a single load passes it on to the next
level. The flow times the trees in shift mode with both controls free and stops if an edge on them
is slower than the 0.5 ns limit at ss by the placement's estimate.

Floorplan
---------

The outline is 1.6:1 with the long side east-west, at 45% utilization of the core counting macros
and cells. At RTL freeze the netlist's cells took 0.429 mm2 and the nine SRAMs 1.810 mm2 (eight
479.78 by 397.5 um and one 683.1 by 416.54 um), so the core is (1.810 + 0.429) / 0.45 = 4.975 mm2.
With margins of 22 sites (10.12 um) east and west and four rows (10.88 um) north and south, rounded
up to whole rows and sites, the die is 2,850.62 by 1,781.60 um, or 5,078,660 um2, which the locked
limits hold to at most 5,080,000 um2. These numbers are frozen in the floorplan script, which only
reports the fill of the core (44.9% at RTL freeze). Signals route on met1 to met4, and
the grid uses met4 and met5.

The core holds two SRAM rows and three bands of logic. The bands share the 925 um that the rows and
their halos leave, in proportion to the cell area of the logic that each holds. A first plan with a
fixed 420 um lane band left that band nearly empty while the channels overflowed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region, in um from the die's south-west corner
     - Contents
   * - clock mux region, x 500 to 620, 60 um high at the core's south edge
     - ``rx_clock_mux``, beside the clk_hs and clk_ls pins
   * - lane band, 151 um at the core's south edge
     - lane front ends and CDR loops (lane n below deskew SRAM n), deskew logic, PHY port
       registers and their delay cells (69,842 um2 of cells with the mux)
   * - deskew row, y 176.00
     - four 256x32 SRAMs at x 10.12 + 539.78n (60 um channels), write port towards the lane band
   * - decoder channel, 355 um
     - deskew read registers, syndromes, both solvers (164,538 um2)
   * - buffer row, y 948.80
     - four 256x32 SRAMs in the deskew columns, write port towards the decoder channel
   * - north band, 414 um
     - Chien search, Forney, correction, deframer, pixel FIFO (its storage as `Clock tree`_
       gives), AHB slave and link_ctrl (194,236 um2)
   * - history SRAM, x 2,157.40, y 177.66
     - 512x32 SRAM (port 0 only), east of the deskew row and flush with the east core edge
   * - far corner, beyond 2.95 mm of clock path from the mux region
     - hclk, pclk and clk_ref logic only, in an exclusive fence

Lane n, deskew SRAM n and buffer SRAM n share a column, so the 32-bit flows stay local and only the
decoder gathers the whole word. SRAM rows are set so that each macro's top edge lies 0.8 um above a
multiple of 6.9 um, which the router handles cleanly. At the column pitch the history SRAM would
overhang the core by 12 um, so it sits flush with the east core edge and leaves a 48 um channel to
deskew SRAM 3. The macros carry 10 um halos, and the channels between neighbours get soft placement
blockages.

The syndrome's XOR network, the 9,300 cells in front of its 128 sum registers, sits in the decoder
channel between deskew SRAMs 1 and 2, where the four lanes' read data meet. Placed at the design's
density it spread over about 0.09 mm2 and its nets over 490 mm (half-perimeter), or about 5.5 um of
wire for each um2. Met1 to met4 offer about 5.3 um of track for each um2 after the global router's
layer adjustments (0.45, 0.35, 0.1 and 0.1), so global routing overflowed there. Every cell of that
network keeps two free sites on each side, which roughly doubles the area it spreads over. Its wire
then needs about three quarters of the tracks there, while the rest of the channel, at about 16%
cell density, has room for it.

No clk_link sink may lie more than 3.0 mm (Manhattan) from the mux output. The 256x32 macros have
clk0 at a lower corner and clk1 at the opposite upper corner, and the 512x32 macro has clk0 low on
its west edge and clk1 at its north-east corner. Its unused port 1 is still clocked. Each SRAM takes
whichever of R0 and its mirror about the y axis (MY) brings its farther clock pin nearer the mux,
which puts column 0 in R0 and columns 1 to 3 and the history SRAM in MY.

The exclusive fence covers the core beyond a Manhattan distance of 2.95 mm from the south-west
corner of the mux region, above any macro there. Its edge crosses the east core edge at y 612 um
and the north core edge at x 1,685 um. It holds the logic that serves only hclk, pclk and clk_ref
registers, and buffers added later for that logic alone join it, as does any cell that a later
repair puts inside it. The registers themselves are placed freely, because a layout that fenced
them as well had 0.1 ns more clk_link insertion. Every clk_link cell therefore lies within 2.95 mm
of the whole mux region.

The first placement ran on the trial netlist, with the 12-entry FIFO. It reached 49.8% utilization,
and the farthest clk_link sink, a pixel FIFO entry, lies 2,789 um from the mux output.

=========================  =========  ===========  ===========  ===========
Column                     x (um)     Orientation  Deskew SRAM  Buffer SRAM
=========================  =========  ===========  ===========  ===========
0                          10.12      R0           666          1,439
1                          549.90     MY           523          1,296
2                          1,089.68   MY           1,034        1,807
3                          1,629.46   MY           1,574        2,347
history SRAM               2,166.14   MY           2,386
=========================  =========  ===========  ===========  ===========

The last two columns give the farther clock pin's distance from the mux output in um at the first
placement. The history SRAM's clk0 is the farthest SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Edge
     - Span
     - Ports
   * - south
     - x 0 to 555 um
     - rst_link_n, phy_rx_data, phy_rx_early, phy_rx_late, phy_pi_code, phy_freq_word,
       phy_rate_sel, scan_clk (183 pins at about 3 um)
   * - south
     - x 560 to 600 um
     - clk_hs, clk_ls
   * - south
     - x 605 to 700 um
     - scan_mode, scan_en, scan_in, scan_out
   * - north
     - east half, to 20 um from the corner
     - hclk, ahb_*, irq, clk_ref, rst_ref_n
   * - east
     - from 20 um above the history SRAM
     - pclk, pix_*

Clock tree
----------

The clk_link tree reaches every sink, SRAM clock pins included, within 3.5 ns of the clk_hs or
clk_ls pin at ss with a 0.5 ns edge at that pin, in each rate mode. Skew stays within 0.6 ns at
both ends of each corner's range of edges (`Word clock edges`_). Both rate modes use the same
tree after the mux.

The path from the pin to the latest sink is budgeted part by part at ss, with a 0.5 ns edge at
the pin and the 5% late derate. The built figures are those of the final layout in full mode
(``make range-insertion`` in the release run, runs/release_2.0.rst): the entry to the mux
output, the trunk to the tap of the latest sink, and the tree under that tap.

==============================================================  ==========  =========
Part of the clk_link path, ss, 0.5 ns edge                      Budget      Built
==============================================================  ==========  =========
entry: port buffer, the side's gate, the combine and the root   1.00 ns     1.17 ns
trunk: hubs, head and stations to the tap                       1.30 ns     1.74 ns
tree under the tap, its clock gates included                    0.80 ns     0.54 ns
latest sink                                                     3.10 ns     3.44 ns
margin to the 3.5 ns limit                                      0.40 ns     0.06 ns
==============================================================  ==========  =========

The latest sink is a lane aligner register under the lane band's tap ``lane_1``. That tap lies
near the entry, and its chain is slowed by pairs of stations until its registers come as late
as those of the far taps, so its trunk figure holds the balance's delay and its tree is short.
Registers under the far taps end within 0.03 ns of it: behind the clock gate copies of
``channel_0`` at 3.422 ns and of ``channel_2`` at 3.421 ns, under ``north_2`` at 3.417 ns. At
fallback the latest sink is reached at 3.477 ns with a 0.5 ns edge. With the modelled driver
the figures are 3.271 ns in full mode and 3.313 ns at fallback. Release 1.2 spent 1.30 ns in the
entry (0.2 ns of it in the port buffer), 1.27 ns in the trunk and 0.80 ns behind the latest tap,
and reached 3.488 ns in full mode with the modelled driver and 3.653 ns with a 0.5 ns edge.

Entry
~~~~~

The entry is the part from the pin to the root of the tree. Each word clock enters through a
port buffer, which drives its side's latch and gate: a clkbuf_8 on clk_hs and a clkbuf_2 on
clk_ls. Each gate is an and2_4 of the buffered source and its latch's output, and in scan mode
both gates are shut behind their latches. The gated clocks join in a nor2_8, clk_hs's gate on
input B and clk_ls's on input A, and the root is a nand2_4 whose second input is scan_clk gated
by scan_mode in a nand2_2. That is five logic levels from the pin, where release 1.2 had eight
(the clkbuf_8, the and2, a nor2_2 combine, a mux2i_4 scan select, a clkinv_2 and a clkinv_8
root). The root's net to the hubs is kept as built, since repair on extracted wires once
buffered it for 0.36 ns. The mux output comes 0.994 ns after the pin at ss with the modelled
driver and 1.167 ns with a 0.5 ns edge at full rate, 1.037 and 1.201 ns at the low rate. The
nand2_4 root drives three clkinv_8 hubs, since clkinv_16 hubs left 0.62 ns edges at its output,
over the 0.5 ns limit.

The nor2's output rises through two p-channel transistors in series, so clk_link tends to fall
later than it rises. On the nor2's B input the switching transistor lies next to the output, and
from the ss Liberty B rises 35 to 40 ps sooner than A. The RTL connects clk_hs's gate to A; the
layout's ECO round (flow/trim_entry.tcl) moves it to B, where full rate, with the tighter phase,
gains most, and gives clk_ls, now on A, a clkbuf_2 port buffer, whose slower rise brings the low
rate's edges back together. Both inputs of the nor2 are equivalent, so the function is the
RTL's, and the equivalence check of the routed netlist proves it. With the modelled driver the
edges at the mux output lie 17 ps apart at full rate at ss and 3 ps at ff, and 19 and 7 ps apart
at the low rate, against a target of 30 ps. The port buffer narrows how far the rise and fall
move between the modelled driver and a slow edge: driven from the pin, the gate moved them by 50
to 80 ps, behind a clkbuf_8 by 13 to 27 ps. The shortest full-rate phase is 6.332 ns at ss with
the modelled driver, 6.305 ns with a 0.5 ns edge, and 6.328 ns at ff with a 0.15 ns edge. An
entry without port buffers reached the mux output 0.04 ns sooner with the modelled driver and
0.13 ns sooner with a 0.5 ns edge, but left the clock ports to meet logic directly, which
sign-off's electrical check does not allow.

Trunk
~~~~~

The root drives three hub inverters (clkinv_8) beside it, and each hub drives the heads of about a third of
the taps' chains. A chain is a clkinv_16 head at the hub and clkinv_16 stations along the band and
up the nearest channel between SRAMs, as many as keep the polarity, the last at the tap. The
stations lie at most 1.4 mm apart on met3 and met4 at twice the minimum width and spacing. A chain
of stations timed at ss gave 0.25 ns/mm at 1.4 mm and 0.24 ns/mm at 1.8 and 2.2 mm, and at
1.4 mm twice the width (0.25 ns/mm) beat the minimum (0.30), three times (0.27) and four times
(0.29): the wire's capacitance, not its resistance, sets the delay, so closer stations only add
inverter delay.

Taps, gates and leaves
~~~~~~~~~~~~~~~~~~~~~~

There are three taps in the lane band, six in the decoder channel, four in the north band, and
one beside each SRAM clock pin that lies more than 800 um from its cluster's tap. Below each tap
the tree builder balances the tap's registers, and a separate clkinv_16 beside the tap drives the
copies of the clock gates there. Taps whose latest register comes early are slowed by a smaller
head and two more stations a step, until they come as close to the latest tap that is not slowed
as the steps allow. The latest registers are those behind clock gates and under taps with the
most sinks.

The tree under a tap can reach an SRAM clock pin next to the tap's driver, well before every
register. Such a pin gets clkbuf_1 cells ahead of it, about 0.2 ns each at ss, until it comes no
earlier than the clock's earliest register, so that no SRAM sets the skew; the tree stage's log
names each pin. SRAM paths have setup and hold slack to spare for it (`SRAM reads`_).

In releases 1.0 to 1.2 the latest sink was a pixel FIFO entry under the north band's east tap,
whose tree with its clock gates took 0.73 ns for 1,074 sinks. The FIFO's storage is written on
clk_link and read on pclk, with a whole pclk budget to the east pins. With six channel taps and
four north taps each tap has a smaller tree, and the FIFO's entries are no longer the latest
sinks: the latest register now lies behind a clock gate under the decoder channel's tap
``channel_1``. A fence that moved the storage into the west half of the north band failed global
routing across the buffer row (1,967 nets over 1,685 tracks) and was dropped.

Lane-input hold
~~~~~~~~~~~~~~~

Lane inputs arrive 2.0 ns after the PHY clock edge at the earliest, while the port registers are
clocked at the insertion of their branch, about 3.2 ns after the edge at ss. Their hold is met by
delay cells (dlygate4sd3_1) on the input bits, each input getting as many as its measured hold
miss needs. The miss is sized for the slow end of the ss range: a 0.5 ns edge clocks the port
registers 0.08 ns later at full rate and 0.09 ns later at fallback than the modelled driver does,
so 0.10 ns is added to the hold margin. The tree stage places 128 such cells (its log), the
hold repair of that stage and of the ECO round then works on every register with the same
margin, and on the routed layout the lane inputs keep 0.725 ns of hold at ss with the modelled
driver, 0.561 ns with a 0.5 ns edge and 1.336 ns at ff with a 0.15 ns edge, the worse rate mode
each time (``make range-ports``). Release 1.2, on release 1.0's layout, had 124 placed by the
same rule with the modelled driver's margin. No area or power given back is claimed, since no
layout with fewer cells was measured. An early branch for the port registers was rejected, because it moves
the same hold miss one stage inwards.

SRAM reads
~~~~~~~~~~

SRAM reads leave half a cycle after the falling edge and rest on the kit's typical view with a 10%
derate. Their slack is an estimate, and each SRAM's read data is registered with no logic in front
of the register.

Power grid
----------

There is one supply, VDD at 1.8 V, and VSS. Cells use met1 rails. Vertical met4 straps of 3.2 um at
a pitch of 180 um stop at the SRAM halos, and horizontal met5 straps of 3.2 um at 180 um cross the
SRAMs and join their met4 rings. The block's supply pins are the met5 shapes at the west and east
ends of each met5 strap, where the chip's ring joins them.

The static drop limit is 3% of 1.8 V, 54 mV, on each of VDD and VSS at the typical corner, with
each SRAM counted at 3 mW. The block draws about 80 mW (27 mW in the SRAMs and 53 mW of logic), or
44 mA, which is 15.7 mW/mm2 on average. A met5 strap of 3.2 um across 2,851 um has
R = 0.0285 x 2,851 / 3.2 = 25 ohm. Fed at both ends and loaded evenly it drops I R / 8 at its middle.
A strap serving an even 180 um band carries 4.5 mA and drops 14 mV. The decoder channel holds 38%
of the cells in a fifth of the core height, and because its logic switches every cycle it is taken
at up to three times the mean density. A strap through it then drops 43 mV, and about 22 mV with
the channel's met1 rails, which run east-west in parallel with about the same conductance (33 rails
of 0.48 um in a band). The met4 straps and met1 rails between straps add under 1 mV. The worst
estimate leaves 11 mV of the 54 mV. These figures are estimates, because the SRAM power is a fixed
figure and their view is typical only.

Release 2.1
-----------

Release 2.1 is a new layout of release 2.0's sources with eight faults mended (design review, F1
to F8), SRAM clock pins kept from arriving before the registers (`Taps, gates and leaves`_), and
the ID 0x4D520201. It keeps release 1.2's outline, pins and pin order, and release 2.0's
floorplan and layout scripts with three changes: the lane-input delay cells are kept from
resizing, the ECO stage repeats its limit repair up to three times, and the SRAM clock pins get
their delay cells. It replaces release 2.0 or 1.2 in the chip without a change to the chip's
floorplan. The sections above describe release 2.1's function. The built figures of `Clock
tree`_ are those of release 2.0's layout; release 2.1's layout gives its own in the integration
notes and in runs/release_2.1.rst. Bit 0 of the ID now takes its
tie cell's high output, as bit 9 does (`Identification`_).

Release 2.0
-----------

Release 2.0 is a new layout of release 1.2's function. It keeps release 1.2's outline, pins and
pin order, so it replaces release 1.2 in the chip without a change to the chip's floorplan. Apart
from the ID value no function changes. The sources (rtl/, constraints/, tb/, tests/ and
design.json) are those of release 1.2, commit 3881ad6, with the new ID and the changes to the
clock tree.

Release 1.2 met the 3.5 ns insertion limit by 12 ps at full rate and 41 ps at fallback with the
word clock pins driven as the hand-off SDC models the PHY, by a buf_4 with edges of 0.06 to
0.08 ns. The SDC allowed edges up to 0.5 ns there, and with a 0.5 ns edge the insertion was
3.653 ns at full rate and 3.599 ns at fallback. A PHY whose edge at the pin was slower than about
0.16 ns broke the limit, and the chip cannot check that before silicon. Release 2.0 builds the
tree from a budget at a 0.5 ns edge (`Clock tree`_) and states the range of edges for which the
block is closed at each corner.

Identification
~~~~~~~~~~~~~~

=======  =============  ===========  ===========
Bits     ID field       Release 2.0  Release 2.1
=======  =============  ===========  ===========
31:16    design code    0x4D52       0x4D52
15:8     major release  0x02         0x02
7:0      minor release  0x00         0x01
=======  =============  ===========  ===========

Each of ID bits 15:0 comes from a sky130_fd_sc_hd__conb_1 tie cell of its own, instanced in
``ahb_regs`` by the generate block ``g_id_tie`` beside the register bank's read mux (cells
``u_regs.g_id_tie[N].u_tie``). Bit N takes the cell's high output when it is 1 and its low output
when it is 0, so in release 2.0 bit 9 uses a high output and the other fifteen bits low outputs,
and in release 2.1 bits 9 and 0. A
later revision changes bit N by moving one contact to the other output of its tie cell, in metal
alone. Bits 31:16 are constants in the logic.

Synthesis keeps the 16 cells and their nets. Placement marks them dont_touch before the tie
fan-out repair, which would otherwise give every load a new tie cell beside it and remove the
original, so that a bit whose constant reached two gates would need two contacts moved. Placement
stops unless each of the 16 cells keeps its name and exactly one load. The check ``make id-ties``
(tests/id_ties) moves each bit's connection in the routed netlist to the other output of its tie
cell in turn and runs the revision test's ID case on the result. ID bit N alone must change, in
each of the 16 cases.

Word clock edges
~~~~~~~~~~~~~~~~

The hand-off SDC keeps its modelled driver on clk_hs and clk_ls (sky130_fd_sc_hd__buf_4) and
states for each corner the range of edges at the pin for which the block is closed. Each range
runs from the modelled driver's edge to the slow end below, and the closing comment of each
corner's SDC states it.

=============  =================================================
Corner         Slow end of the range (transition at the pin)
=============  =================================================
ss_100C_1v60   0.5 ns
ff_n40C_1v95   0.15 ns
=============  =================================================

The range at ff is narrower because a slow edge cannot be closed there. With a slow edge at ff a
buffer's fall delay exceeds its rise delay by about 0.1 ns, which would take the low phase of
clk_link at full rate to about 6.25 ns, under the 6.3 ns limit, and no choice of cell cures this.
A PHY at ff drives faster edges. The targets at both ends of each corner's range are the
following, and the integration notes give the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Target
   * - clk_link insertion at ss, pin to every sink, port buffer and mux included, with a 0.5 ns
       edge at clk_hs or clk_ls
     - at most 3.5 ns in each rate mode
   * - the same with the modelled driver
     - recorded for integration
   * - clk_link skew
     - at most 0.6 ns at both ends of each corner's range
   * - shortest clk_link phase, from the rise and fall delays at the mux output by STA with the
       source at 50% duty
     - at least 6.3 ns at ss and ff at both ends of each corner's range
   * - rise and fall delays at the mux output, modelled driver
     - within 30 ps of each other
   * - setup at ss, hold at ss and ff, every mode
     - met with the modelled driver and at the slow end of each corner's range

``make range-insertion`` and ``make range-duty`` measure insertion, skew and the phases at both
ends of each range, and ``make range-timing`` times every mode at the slow end of each range.
Sign-off times the modelled driver.

Older releases
~~~~~~~~~~~~~~

Release 2.0 changes the Makefile, the synthesis script and the layout scripts, which the rebuilds
of releases 1.0 to 1.2 also read. Those releases are therefore rebuilt from release 1.2's commit.
``make release-1.2`` checks commit 3881ad6 out into build/release_1.2/src and runs that commit's
own make there, without the variables of the head's make. It rebuilds release 1.0, release 1.1's
change on it and release 1.2's change on that, and holds each to the sha256 digests of its final
DEF and netlist. The digests of 1.0 and 1.1 are in that commit, and those of 1.2 are
``releases/release_1.2.sha256``, taken from a clean rebuild of the commit. A rebuild that differs
stops ``make signoff``. The patches and scripts of the changes of releases 1.1 and 1.2 are no
longer at the head, and the sections on those releases below name files of commit 3881ad6.

Sign-off and views
~~~~~~~~~~~~~~~~~~

The sign-off configuration, ``signoff/milbank_rx.toml``, is named milbank_rx-2.0. It keeps the
locked limits and its goals (the block rate, the loss detection and lock after a loss, setup and
hold). Its frozen table starts from release 1.2's final DEF, rebuilt by ``make release-1.2``, and
keeps pins, pin order and outline, so sign-off itself shows that the layout drops in for release
1.2. ``make signoff`` rebuilds release 1.2 beside release 2.0's layout and signs release 2.0 off
with every own check in one run.

The LEF must equal release 1.2's in size, pins, shapes, layers, supply pins and obstructions. Its
antenna figures follow the routing inside the block and change with the new layout, so
``make views-compare`` leaves them out of the comparison and lists them. The chip must therefore
run its antenna check and its timing again with the new LEF and Liberty. The GDS of a new layout
differs from release 1.2's on every layer, so the comparison leaves the GDS out and compares
every other view.

Spare cells
~~~~~~~~~~~

Spare cells let later fixes be made in metal alone. Placement adds them at its end
(flow/spares.tcl), as release 1.1's change did on release 1.0's layout. They make up about 1% of
the logic cells (fill, decap, tap and antenna cells not counted), in clusters of 13 cells: the
twelve below and a tie cell of the cluster's own. Release 2.0 has 65 clusters
(780 spare cells and 65 ties) for 74,942 logic cells, 1.04%; release 2.1 has 64 (768 and 64
ties) for 74,189, 1.04% (``make spares`` in run D of runs/release_2.1.rst). The tie cell's low output drives every spare
input, including the clock and reset of the spare flip-flops, so the flip-flops hold 0 and no spare
cell switches. Spare outputs are left open.

=========  ======================  ===========
Cell       Function                Per cluster
=========  ======================  ===========
dfrtp_2    D flip-flop with reset  2
nand2_2    2-input NAND            2
nor2_2     2-input NOR             2
inv_2      inverter                2
mux2_2     2-to-1 multiplexer      1
xor2_2     2-input XOR             1
a21o_2     AND-OR                  1
buf_4      buffer                  1
conb_1     tie cell                1
=========  ======================  ===========

The clusters are shared out in proportion to the cell count of each region, at least one a
region: each lane, the decoder, the deframer, the pixel FIFO, the register bank and the clock mux.
Each cluster sits in free sites beside the cell nearest the median of its share of the region's
cells, placed with every other cell locked. The conb_1 keeps one free site on each side, because
it breaks the npc.2 rule beside some cells. Spare cells and their tie nets are marked dont_touch,
so no repair uses them. The spare flip-flops are plain dfrtp cells with their clock on a tie net,
so no scan chain and no clock tree can take them. ``make spare-list`` writes every spare cell with
its position into ``doc/spare_cells.rst``, and ``make spares`` holds the final layout to this plan.
No spare is in use in release 2.0.

Decap
~~~~~

The final fill (flow/fill.tcl) fills every free site, as release 1.1's change did: decap cells
(decap_12, _8, _6, _4 and _3) where they fit, and plain fill elsewhere. They carry only li1 and
the met1 rails, so they leave the routing as it is. The decap adds about
7.87 nF, estimated from the gate area of its transistors.

Release 1.1 engineering change
------------------------------

Release 1.1 adds the link clock monitor, the bounded waits and the clearable gate latches of
`Link clock loss`_ as an engineering change on the routed layout of release 1.0. In commit
3881ad6 the frozen design, its RTL, constraints and layout scripts, stays as released, and that
commit's make rebuilds its database, which must equal release 1.0's final DEF and netlist line for
line. The change to the RTL, the constraints and the tests is the patch ``eco/release_1.1.patch``,
which make applies to a copy of the sources.

The change is made on release 1.0's final database by scripts in ``eco/``. The patched RTL is
synthesized with the release's script, and the compare points whose logic differs from the
release's netlist are found by structure and, where that differs, by simulation of random
patterns. Their old fan-in cones are swept and the new cones are copied in by name, so that
every unchanged cell keeps its place. The and2 of each source gate takes the old integrated
gate's place. New registers join the clock tree at a leaf beside them, and the 26 new flops are
appended to three scan chains. The changed nets are routed again, repair works on extracted
wires in every mode with the release's cells held, and the free rows are filled. The routed
netlist must be proved equal to the patched RTL at every compare point.

The layout has its own sign-off configuration, ``eco/milbank_rx.toml``, with the same locked
limits and a frozen table against release 1.0's layout: placement, pins, pin order and outline
are kept, and the only start cells allowed to change are the swept cones, which
``eco/frozen_except.toml`` lists. Its targets are the detection bound (36 clk_ref cycles), the
lock after a loss (400 clk_ref cycles), and ceilings on the start cells moved, resized and
removed and on the cells added.

The change added 62 spare clusters, about 1% of release 1.0's 73,982 logic cells, and filled the
free sites with decap, by the scripts that the main flow now runs (`Spare cells`_, `Decap`_).

Release 1.2 engineering change
------------------------------

Release 1.1 reads 0x4D520100 in ID, as release 1.0 does, so software cannot tell from ID whether
the block reports a loss of the link clock. The integration notes give the probe that tells the
two apart. Release 1.2 makes ID show the release, as a change in metal alone on the routed layout
of release 1.1.

=======  =============  ===========
Bits     ID field       Release 1.2
=======  =============  ===========
31:16    design code    0x4D52
15:8     major release  0x01
7:0      minor release  0x02
=======  =============  ===========

The RTL change is the constant ``ID_VALUE`` alone. It is the patch ``eco/release_1.2.patch``, which
make applies after ``eco/release_1.1.patch`` and which also carries the testbench's expected ID,
the revision test (tests/revision) and the static-configuration test (tests/static_config). In the
netlist only bit 1 of ID changes, from 0 to 1. The layout starts from release 1.1's final database,
which make rebuilds from release 1.0 and the 1.1 change and holds to the sha256 digests of its final
DEF and netlist in ``eco/release_1.1.sha256``, taken from a clean rebuild of the 1.1 release
commit. A base that differs stops the build.

``eco/metal/plan.py`` finds the one compare point that differs between release 1.1's synthesis and
the patched one, the D input of ``u_regs.ahb_hrdata[1]``. Its candidates are the nets of that
point's cone that read neither the link answer register nor the point's own register, each
passed through one spare with a constant from a tie cell while a decode of the ID address
selects. The decodes are the nets in the cones of the ID bits that are 1 which are true exactly
for the ID address on random patterns. Random patterns screen the candidates, and each is then
proved on its cone against the patched synthesis by a SAT miter (Yosys), in the order of fewest
levels after the net, strongest decode driver and fewest levels in the decode. The first two
candidates passed the random patterns and failed the proof, and the third was proved.

The term is an OR into the existing local read-data term of bit 1 (net ``net20766``, an input of
the a221oi that chooses between local data, write data and the link answer). The spare a21o
``spare_regs_1_andor_0``, at (2406.26, 1101.60) um, makes X = A1 A2 + B1 with B1 on that net, A1
on an existing decode of the ID address (net ``_036702_``, the output of an inv_2) and A2 on the
tie cell's high output. The term thus joins the local read data before the choice against the
link answer. At the hrdata register's input it would set bit 1 of a link answer whenever the next
transfer reads ID, because AHB-Lite holds the next address on the bus while a link read waits. A
later revision can remove the term again in metal alone by moving A2 from the tie's high output to
its low output. A trial layout took the complementary decode from an or2_0, which broke the
0.5 ns slew limit at ss (0.528 ns) once the new load and wire were added, so the decode driver's
strength ranks the candidates.

No cell is added, removed, moved or resized, and fill and decap are unchanged. Five nets are routed
again on met1 to met3, with met4 allowed: the cluster's tie-low net, which three a21o inputs left,
the new tie-high net, the decode net with its new load, the read-data net and the a21o output.
They add 156 um of wire. Every other net is held as special wiring during the route, so the router
cannot move it. The route ends with no routing or antenna violation and no diode, since an antenna
violation would be fixed by a layer change in the route. The changed masks are mcon, met1 to met4
and their vias. The equivalence checker proves the routed netlist equal to the patched RTL at every
compare point.

The layout has its own sign-off configuration, ``eco/milbank_rx_1.2.toml``, with the same locked
limits. Its frozen table starts from release 1.1's final DEF, keeps the base layers, clock tree,
pins, pin order and outline with no exceptions, and holds via4 and met5 unchanged as well. Its
targets are no cell added, removed, moved or resized, at most 20 nets routed again, and release
1.1's clock-loss targets. A trial with met1 among the held layers failed on five changes, the new
mcon and met1 connections.

Release 1.2 is the first to use spares. It takes the a21o ``spare_regs_1_andor_0`` of the register
bank's cluster 1 and the high output of that cluster's tie cell ``spare_regs_1_tie``, and every
other spare stays tied low with its output open. Bit 1 takes its constant from the tie cell that
still ties the rest of its cluster. Release 2.0 gives each revision bit a tie cell of its own
(`Identification`_).
