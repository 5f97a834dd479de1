=======================
fec_slice specification
=======================

fec_slice is one decoder slice of a multilevel-coded PAM4 receiver. A frame carries 256 Gray-mapped
symbols. The LSB of each symbol belongs to a shortened BCH codeword and the MSB to a quasi-cyclic
LDPC codeword, and one frame holds one codeword of each. The slice deinterleaves the symbols,
corrects the LSB level with the BCH decoder, recomputes the MSB soft values from the corrected LSBs,
decodes the MSB level with layered min-sum and sends the information bits of both levels out on a
16-bit stream. It is built flat on ASAP7 at 1.0 GHz as one level named fec_slice, with 12 SRAM
macros.

The equalizer of a 26.5625 GBd lane deals whole frames round-robin to seven slices. A lane delivers
26.5625e9 / 256 = 103.8 million frames a second, and one slice takes a seventh of them, one frame
every 256 x 7 / 26.5625 = 67.5 ns. A slice must therefore accept a frame every 67 cycles, and the
rates below are checked against that spacing. Ports, registers and the payload format are specified
in the fec_slice interface specification.


Data flow
=========

=====================  =========================================  ======================================================  =====================
Unit                   Modules                                    Work per frame                                          Storage
=====================  =========================================  ======================================================  =====================
Input                  sym_input                                  64 beats of four 7-bit symbols, frame checks            flops
Deinterleaver          deinterleaver, deint_bank                  one delay line per lane                                 8 x fakeram7_128x64
LSB front end          lsb_slicer, bch_syndrome                   hard LSB, syndromes S1, S3, S5 at 4 bits a cycle        flops
Symbol-metric buffer   symbol_buffer                              one frame of soft symbols per macro, three in rotation  3 x fakeram7_64x28
BCH solver and search  bch_solver, bch_chien                      error locator, Chien search at 4 positions a cycle      flops
Reslicer               reslicer                                   MSB LLR from the soft symbol and the corrected LSB      flops
Channel-LLR buffer     llr_buffer                                 four codeword slots of 16 words                         1 x fakeregfile_64x64
LDPC decoder           ldpc_decoder, ldpc_unit, ldpc_check_nodes  3 iterations of 4 layers                                flops
Payload output         payload_out                                421 information bits in 27 words, frame status          flops
Registers              reg_block, reg_sync, error_counters        thresholds, counters                                    flops
=====================  =========================================  ======================================================  =====================

The shared wrappers are sync_2ff (two-flop synchronizer), clock_gate (the ICGx1_ASAP7_75t_L cell,
enabled while its local reset is asserted) and one wrapper for each SRAM type (ram_sp_128x64,
ram_sp_64x28, ram_1r1w_64x64).

Symbol lane b of the input feeds deinterleaver bank b. Each accepted input frame writes one frame
into the four delay lines and releases one deinterleaved codeword, which then passes through the
later stages on a fixed schedule. Its beats go to the hard slicer and the syndrome units and are
stored in the symbol-metric buffer. Once the locator is known, the Chien search walks the 256
positions in symbol order and corrects each LSB as it passes. The reslicer turns each corrected LSB
and its buffered soft symbol into a 4-bit MSB LLR and writes it to the channel-LLR buffer. A staging
register collects the 256 LLRs and hands them to one of two decoding phases of the LDPC decoder.
payload_out holds the corrected LSB information bits until the decode ends and releases both sets of
information bits together.


Codes
=====

BCH code on the LSB level
-------------------------

The code is the binary BCH code over GF(2^9) with primitive polynomial x^9 + x^4 + 1 (alpha = x),
t = 3, shortened from 511 to n = 256 bits with k = 229. The generator is g(x) = m1(x) m3(x) m5(x)
with the minimal polynomials m1 = 0x211, m3 = 0x259 and m5 = 0x331, which gives g = 0xD612B79 of
degree 27 (bit i of each constant is the coefficient of x^i).

Codeword bit j (j = 0 to 255, in symbol order) is the coefficient of x^(255-j). The code is
systematic, with bits 0 to 228 carrying the information u(x) and bits 229 to 255 the parity,
c(x) = u(x) x^27 + (u(x) x^27 mod g(x)). Bit j is the LSB of codeword symbol j, which is
deinterleaved beat j / 4 in lane j mod 4.

The syndromes are S_i = sum over j of r_j alpha^(i(255-j)) for i = 1, 3 and 5, accumulated by
Horner's rule at 4 bits a cycle. The locator is computed without inversion from D = S1^3 + S3. Only
its roots and degree matter, and its scaling is free.

====  ==========================  =============================================================================================
Case  Condition                   Locator
====  ==========================  =============================================================================================
a     S1 = S3 = S5 = 0            no errors, degree 0, nothing corrected, not failed
b     D not 0                     L0 = D, L1 = S1 D, L2 = S1^2 S3 + S5, L3 = D^2 + S1 L2, degree is the largest i with Li not 0
c     D = 0, S1 not 0, S5 = S1^5  L = (1, S1, 0, 0), degree 1
d     any other                   failed at once, no corrections
====  ==========================  =============================================================================================

The Chien search takes position j as an error when L(alpha^-(255-j)) = 0, for j = 0 to 255 in order
and four positions a cycle. Each position found is corrected (its LSB flipped) as it streams,
because the reslicer needs it at once. A frame has failed in case d, or when the number of roots
found differs from the degree. A failed frame sets bch_fail in its status, its payload carries the
sliced LSB information bits, and the LLRs already written from the corrected LSBs stand, because
the root count is known only when the search ends. The BCH corrected-bit count of a frame is the
number of roots found, or 0 when it has failed.

LDPC code on the MSB level
--------------------------

The 256 variable nodes are v = 16c + i, with block column c = 0 to 15 and i = 0 to 15, and the MSB
of codeword symbol j is node v = j. The parity-check matrix has 4 layers l = 0 to 3 of 16 check rows
r each. Each block is a 16x16 circulant, and a circulant with shift s has its one in row r at column
i = (r + s) mod 16. Block column c is empty in layer c mod 4. Each layer therefore holds 12
circulants, and each column has weight 3. The shifts are:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
c       0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
l = 0       2   7   4      11   9  13       9   0   8       1   4  10
l = 1   2       9  11   7       4  11   1      10  14   4       0  14
l = 2  10   4      12   3   6       6  10   0       5   6   6       4
l = 3   1   2   9       9   8  14      14  10  14       7   5  11
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

An empty cell marks an empty block. For every pair of block columns c1, c2 that share two layers
l1, l2, s[l1][c1] - s[l2][c1] - s[l1][c2] + s[l2][c2] is not 0 mod 16, so the matrix has no 4-cycle
and its girth is at least 6. The parity part (block columns 12 to 15, 64 x 64) has full rank over
GF(2), and the code has k = 192 and rate 3/4. The information bits are v = 0 to 191, and the parity
bits v = 192 to 255 solve H_p p = H_i u.

Decoder arithmetic
------------------

The decoder and the reference model use the following arithmetic, bit for bit.

* The channel LLR lambda_v lies in -7 to 7 (see `Symbols, slicing and LLRs`_). The posterior P_v
  is 6 bits (-31 to 31) and starts at lambda_v.
* A check message R(l, r, c) is sign-magnitude with a magnitude of 0 to 15. All messages are zero
  before the first iteration.
* The decode is three iterations of layers 0, 1, 2 and 3, 12 layer passes in all.
* In layer l, row r, each of its 12 columns c gives the extrinsic value E_c = P_v - R_old(l, r, c)
  (-46 to 46), with v = 16c + (r + s[l][c]) mod 16, and Q_c = clamp(E_c, -15, 15).
* min1 is the least \|Q_c\|, idx is the lowest c with \|Q_c\| = min1, min2 is the least \|Q_c\| over
  c other than idx, and parity is the XOR of the signs (sign(Q) = 1 when Q < 0).
* R_new(l, r, c) has magnitude min2 when c = idx and min1 otherwise, and sign parity XOR sign(Q_c).
* P_v = clamp(E_c + R_new(l, r, c), -31, 31). The update adds to the unclamped E_c, because adding
  to Q_c loses up to 15 at every pass near saturation, and a converged posterior then decays and
  can change sign within the three iterations.
* Each row of a layer uses the posteriors as left by the previous layer pass (true layered
  decoding).
* The decision after the 12th pass is d_v = 1 when P_v < 0. The LDPC corrected-bit count is the
  number of v (all 256) where d_v differs from the channel hard decision (lambda_v < 0).


Symbols, slicing and LLRs
=========================

A soft symbol y is 7-bit two's complement (-64 to 63), and y = 0 is the erasure value.

========  =====  =========
MSB, LSB  Level  Nominal y
========  =====  =========
0, 0      -3     -48
0, 1      -1     -16
1, 1      +1     +16
1, 0      +3     +48
========  =====  =========

The slicer works on a = \|y\|, saturated to 63 (so y = -64 gives 63). The hard LSB is 1 when
a < T_lsb, because the inner pair carries LSB 1. Once the corrected LSB c of a symbol is known, the
reslicer selects the inner pair when c = 1 and the outer pair when c = 0. With that pair's
breakpoints b1, b2 and b3, n = (a >= b1) + (a >= b2) + (a >= b3), and the magnitude is 0 for y = 0
and 1 + 2n otherwise (1, 3, 5 or 7). The 4-bit LLR is -magnitude for y > 0 and +magnitude
otherwise. A positive LLR favours bit 0, and the hard decision of any LLR or posterior is its sign
bit. The channel hard MSB is therefore (y > 0) for either pair.

The thresholds are T_lsb and the inner and outer (b1, b2, b3), with the defaults and register fields
of the fec_slice interface specification, section Register map. The register domain owns them. A
toggle handshake loads them into a core register at any time. At each codeword's first deinterleaved
beat that register is copied into a three-entry set indexed like the symbol-metric buffer, and the
slicer, the syndromes and the reslicer of a codeword read only that codeword's entry. A codeword
therefore uses one threshold set from slicing to reslicing. The codeword that a register write first
reaches is given in the fec_slice interface specification, section Threshold writes.


Deinterleaver
=============

Bank b is a circular delay line of L_b = (4 - b) x 64 words. A word holds the eight symbols of beats
8g to 8g + 7 of lane b, the symbol of beat 8g + k in bits 7k + 6 to 7k, with bits 63 to 56 written
as zero. Each accepted frame writes eight words into each bank and reads eight.

===========  =====  ===============  ======  ====================
Bank (lane)  Words  Delay in frames  Macros  Words used per macro
===========  =====  ===============  ======  ====================
0            256    32               0, 1    128
1            192    24               2, 3    96
2            128    16               4, 5    64
3            64     8                6, 7    32
===========  =====  ===============  ======  ====================

The transmitter sends lane b of codeword k in frame k + 8b. That lane waits (4 - b) x 8 frames in
bank b, so all four lanes of codeword k leave together with input frame k + 32, and the banks share
one read pipeline. Accepted frame m therefore releases codeword m - 32.

The pointer p of bank b (0 to L_b - 1) advances by one a word. The word at p lives in macro 2b +
p[0] at address p[7:1]. It is read in one cycle (address register, macro, 2:1 bank select, capture
flop), and the new word is written to the same address in the next cycle. Each macro is thus read
and written on alternate cycles.

The frozen architecture used four fakeram_256x64, one a bank. The new release withdraws that macro,
and each bank's 256-word address space is now split over two fakeram7_128x64 by p[0]. The latency is
unchanged for two reasons. The delay of a bank in frames is set by its pointer length L_b, which the
rebank keeps, and bank 0 fills its two macros just as it filled the old one. The read still takes
one cycle from the address register to the captured data, because the 2:1 bank select fits in the
same cycle (derived in `Deinterleaver read in one cycle`_).

A fill counter per bank marks the words not written since the core reset. Such a word reads as eight
erasure symbols, because the SRAM holds unknown or stale data, and any such read sets the startup
bit in the status of the released codeword. Bank 0 is full only after 32 accepted frames, so the
codewords released by the first 32 accepted frames after a core reset carry startup. Each bank also
delays a one-bit flag per frame (the frame was cut, see `Input rules`_) by the bank's delay, and the
input_error status bit of a codeword is the OR of its four lanes' flags.


Frame schedule and latency
==========================

Beat j of an accepted frame is on sym_data in cycle sof + j, and T = sof + 63 is the cycle of its
last beat. Deinterleaved beat j of the released codeword is available in cycle sof + j + 9. The
later stages run from the release on the fixed schedule below. The allocation is what the RTL must meet, and the
last column is the RTL as built. A stage may finish earlier but never later, and payload_out releases the first
word at T + 254 whatever the earlier stages took.

===================================================================  ==========  ===============
Stage                                                                Allocation  As built
===================================================================  ==========  ===============
Input register, deinterleaver read and unpack (last beat)            T + 9       T + 9
Slicer and syndromes                                                 T + 11      T + 11
Solver, at most 8 cycles                                             T + 19      T + 15
Chien search, 64 cycles (last corrected-LSB beat)                    T + 84      T + 81
Reslicer, last LLR written at most 5 cycles after its flag           T + 89      T + 82
Staging register full                                                T + 93      T + 86
Phase wait (w = 0 to 10 cycles) and copy                             T + 104     T + 86 + w
Decode, 12 passes of 11 cycles, and decisions                        T + 236     T + 219 + w
Decisions and corrected-bit count to payload_out                     T + 240     T + 221 + w
Payload release, first word                                          T + 254     T + 254
Last word                                                            T + 280     T + 280
===================================================================  ==========  ===============

The frame latency is L = 280 cycles. With pay_ready held high and the output buffer empty, the last
payload word of codeword m - 32 (pay_valid and pay_last high) is on the port in cycle T_m + 280,
where T_m is the cycle of the last beat of releasing frame m. The 27 words are on consecutive cycles
from T_m + 254. The latency is counted from the releasing frame, not from the codeword's last
symbol, because lane 3 of a codeword waits eight frames in bank 3 and the time between the two
depends on the traffic. payload_out is the balancing term that absorbs the phase wait.

The symbol-metric buffer holds one 28-bit word per beat, and one 64x28 macro holds one frame. A
codeword is written as its beats are deinterleaved (sof + 9 to sof + 72) and read in step with its
Chien search, which ends at sof + 147. At the minimum spacing the next codeword but one starts
writing at sof + 143, before that read ends, so two macros would not do, and the three macros are
used in rotation.

The channel-LLR buffer holds one LDPC block column (16 LLRs, LLR i in bits 4i + 3 to 4i) per word
and one codeword per slot. Codeword n, counted from the core reset, uses slot n mod 4 at word
addresses 16 (n mod 4) + c. The reslicer writes four LLRs a beat under the write mask, and a word
is complete four search cycles after its first LLR, since the search walks a block column's 16
positions at four a cycle. The staging fill reads each complete word from the next cycle on, one a
cycle, and is the only reader of the buffer.


LDPC layer schedule
===================

LDPC_UNITS is 4. Unit u owns block columns 4u to 4u + 3 and keeps their posteriors, for both phases,
in its registers, and no unit reads another unit's posteriors. One of its four columns is empty in
each layer, and the unit reads the other three, in increasing column order, in read slots 0, 1 and
2. Each unit has one 16-wide rotator on its read path and 16 edge processors on its write path. The
posteriors stay in the alignment of the last layer that wrote them, and the rotator turns them to
the alignment of the layer being read. The check-node processors sit in a north-south spine between
the units and hold the compressed messages (min1, min2, idx and the 12 signs of each row) in flops.

The last read of a pass, in cycle r, passes six stages, one a cycle, and the first write-back of
the pass lands on the edge that ends cycle r + 5. Earlier reads of the pass hold their E values
until their write-backs, which follow at one a cycle. Cycle counts here include the read
cycle.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      read and rotate (select the block column, rotate by the layer's shift)
2      subtract R_old, giving E and its clamped copy Q
3      unit partial minimum
4      wire to the spine and merge into the row's min1, min2, idx and parity
5      new message and wire back
6      add and write the posterior
=====  ======================================================================

Two codewords are in flight, in phases A and B of an 11-cycle loop. A write-back in the table lands
on the edge that ends the cycle shown.

==========  ==============================================  ==============================================
Loop cycle  Phase A                                         Phase B
==========  ==============================================  ==============================================
0           read slot 0
1           read slot 1                                     write-back slot 0
2           read slot 2                                     write-back slot 1
3                                                           write-back slot 2
4                                                           posteriors complete, phase boundary at the end
5                                                           read slot 0
6                                                           read slot 1
7           write-back slot 0                               read slot 2
8           write-back slot 1
9           write-back slot 2
10          posteriors complete, phase boundary at the end
==========  ==============================================  ==============================================

Each unit reads at most one column and writes back at most one column a cycle. The first write-back
of a pass needs the message that includes the pass's last read, so it lands 6 cycles after that
read (the round trip), and the last write-back follows 2 cycles later, 8 cycles after the last
read, which is the layer limit. The posteriors of the pass are complete in the next cycle, where
the phase boundary falls, and the next pass reads from the following cycle. With R = 3 reads a unit
the loop is R + 8 = 11 cycles. A codeword takes 12 x 11 = 132 cycles, and with two phases the
decoder finishes one every 66 cycles, one cycle inside the input spacing.

The staging register (256 x 4 bits) is filled from the channel-LLR buffer one word a cycle. When it
is full it is copied in one cycle into the posteriors of a free phase, together with the 256
channel sign bits, on that phase's boundary. The codeword takes the first boundary at or after
staging-full whose phase is free. On the boundary that ends a codeword's 12th pass its decisions are
taken from the complete posteriors, turned back to natural order by fixed wiring and compared with
the channel signs for the corrected-bit count, and the phase is free for a copy on that same edge.
Codewords finish in arrival order.

The phase wait never exceeds 10 cycles while the input keeps its minimum spacing. Let t_n be the
cycle in which codeword n fills the staging register, a fixed time after its T, so that t_n -
t_(n-2) >= 134. Assume that each earlier codeword waited at most 10 cycles. Codeword n - 2 then
started by t_(n-2) + 10 and frees its phase on a boundary no later than t_(n-2) + 142 <= t_n + 8.
Older codewords are finished before t_n, and codeword n - 1 holds at most one phase. If n - 2 still
holds the other phase at t_n, the wait ends when it frees it, within 8 cycles. Otherwise that phase
has been free since before t_n, and one of its boundaries comes within 10 cycles, because a phase's
boundaries are 11 cycles apart. The first codeword after a reset finds both phases free and waits at
most 5 cycles, because boundaries of A and B alternate at gaps of 5 and 6. The argument needs t_n -
t_(n-2) >= 132, a spacing of 66 cycles.

LDPC_UNITS is fixed at 4. With U units a unit reads R = 3, 5 or 6 block columns a layer (U = 4, 3
or 2), and its last write-back lands 6 + (R - 1) = 8, 10 or 11 cycles after its last read. Only
U = 4 meets the 8-cycle layer limit. The smaller settings would also stretch the loop to 2R + 5 =
15 or 17 cycles and the codeword interval to 90 or 102 cycles, far beyond the input spacing.
They are not built. The cell estimate at 4 units lies below the 50,000-cell plan (see `Size
estimates and margins`_).


Input rules
===========

A frame is 64 beats with sym_valid high on consecutive cycles and sym_sof on beat 0 only.

* A sym_sof with sym_valid outside an accepted frame (an ignored frame has no inside) is accepted if
  no frame has been accepted since the core reset, or if it comes at least 67 cycles after the last
  accepted sym_sof. Otherwise it is ignored with its frame, FRAMES_IGNORED counts it, and nothing
  enters.
* Inside an accepted frame (beats 1 to 63), sym_valid low or sym_sof high cuts the frame, and
  FRAMES_CUT counts it. That beat and the later beats of the frame are replaced by erasures (all
  four symbols 0) at one beat a cycle. The frame thus keeps 64 beats on consecutive cycles, and each
  delay line still moves one frame. The cutting sym_sof is neither accepted nor counted as ignored.
* Until the 64 beats of a frame are done, and after them, input without an acceptable sym_sof is
  ignored and not counted. A sym_sof during the erasures of a cut frame is ignored and not counted.
* A cut frame sets input_error in the status of the four codewords that its lanes belong to.
* Beat j of an accepted frame is therefore always at cycle sof + j, and T is the cycle of its last
  beat, a cut frame's last erasure beat included.

After a core reset, a sym_sof can be accepted from the fourth rising edge after the first edge
that samples rst_n high. An earlier one is ignored and not counted.


Resets
======

Both resets are synchronous and active low, one for each domain, registered near their pins and
spread by a pipelined reset tree. No port accepts a transfer while the logic behind it is in reset.
Each reset is also synchronized into the other domain, and either reset returns both ends of both
handshakes (thresholds and counter snapshot) to idle.

The core reset (rst_n) empties all frames in flight, the output buffer included, restarts the fill
counters, the codeword count behind seq and the LLR slot rotation, frees both LDPC phases and clears
the counters. The core threshold register returns to the defaults until the resend (below) lands.
In the register domain the synchronized core reset clears snapshot valid.

The register reset (reg_rst_n) returns the registers to their reset values, the thresholds to their
defaults and snapshot valid and the clear bit to 0. It never clears the counters. The core keeps decoding with its threshold register until the
resend brings the defaults.

Whenever both domains have left reset after either reset, the register side sends its current
thresholds (the resend), and the core copy then matches the registers after a reset of either
domain. The resend lands within 12 reg_clk cycles after the later reset is released. With a core
reset alone, only codewords that carry startup can be sliced with the defaults, because the resend
lands long before the 32nd accepted frame. When the register domain is held in reset past the core
reset, later codewords also use the defaults until the resend, which then brings the defaults
anyway.

=========  ================
Reset      Minimum length
=========  ================
rst_n      48 clk cycles
reg_rst_n  6 reg_clk cycles
=========  ================

A pipelined tree keeps the length of the reset, but its leaves enter and leave reset up to the
tree's depth apart. A reset two cycles longer than the deepest tree of its domain therefore holds
all registers of the domain in reset together for at least two cycles, and clock_gate opens its
clock while its local reset is asserted, so gated registers are reset too. The lengths above allow a
tree of up to 46 stages in the core domain and 4 in the register domain, pin registers included.

The other domain must also see the reset. The register side takes the core reset through a two-stage
synchronizer and must hold it for those two stages and two cycles more, four reg_clk cycles in all.
48 ns is four reg_clk periods plus 8 ns, so at any phase at least four reg_clk edges sample the
reset more than 4 ns away from both of its edges. The register reset lasts 60 ns, far more than the
two core cycles of its synchronizer and two more, and its length is set by the register domain's
tree.


Clocks and modes
================

=======  ==========================  ============  =================  ================
Clock    Functional period           Shift period  Setup uncertainty  Hold uncertainty
=======  ==========================  ============  =================  ================
clk      1.0 ns                      10 ns         30 ps              8 ps
reg_clk  10 ns, asynchronous to clk  10 ns         200 ps             8 ps
=======  ==========================  ============  =================  ================

The modes are func and shift, each with a separate SDC. Setup is timed at SS, 0.63 V, 100 C and hold
also at FF, with 5% derates on cells and nets and 10% on the SRAMs, whose views are typical only.
In functional mode, crossings between clk and reg_clk carry set_max_delay of at most 1.0 ns
with -ignore_clock_latency and set_false_path -hold, because each ends at a synchronizer or at a
register that a synchronized handshake holds. In shift mode, the paths from one clock's reference
through scan_en to the other clock's scan enables are bounded by one shift period (10 ns). There is
no multicycle path.

=========================  ============  ======================================================================
Crossing                   Scheme        Held by
=========================  ============  ======================================================================
threshold request, ack     synchronizer  toggles, each through sync_2ff into the other clock
snapshot request, ack      synchronizer  toggles, each through sync_2ff into the other clock
each reset                 reset         sync_2ff into the other clock
thresholds to the core     qualified     register values held from the request toggle until its acknowledge
snapshot to the registers  qualified     snapshot register written once per request, read after the acknowledge
clear bit to the core      qualified     register-domain flop held from the request toggle, loaded like the thresholds
=========================  ============  ======================================================================

The clear bit (release 1.4) is a register-domain flop in reg_sync, loaded with write data bit 0 at
every SNAPSHOT write that the register block passes on, which it does only while the snapshot
handshake is idle, so at the same reg_clk edge as the request toggle whenever a request is sent.
Like the thresholds, it is loaded into a core flop in the cycle in which the synchronized request
differs from its acknowledge, at least two clk cycles and at most about 4 ns after the toggle and
the flop changed. The flop changes next at a later write, which waits for the acknowledge, or at a
register reset, which reaches it at least one reg_clk period (10 ns) after the toggle. The core
takes the request into a second flop at the same edge, and the copy and the clear both happen at the
next clk edge, from these two core flops. The flop and the request toggle share one local reset, and
the core sees a register reset one reg_clk cycle before the toggle falls with it, so a register
reset never makes a copy.

The clear loads each counter with that edge's increment from the event registers in front of the
counters, which are not cleared. The snapshot register is written one clk cycle after the
acknowledge toggle leaves the core, and the register domain reads it only after that toggle has
passed its synchronizer, at least 20 ns later. The new flops join the scan chains like every other
(the register-domain flop chain 15, the core flops the nearest clk chain), and none of them is a
synchronizer stage. The port delays are listed in the fec_slice interface
specification, section Ports. SLVT may be used for at most 28% of the cells, and LVT without limit.

Full scan covers all flops (the flops are replaced by scan flops in the database), with 16 chains
stitched by location, chains 0 to 14 on clk and chain 15 on reg_clk. No chain crosses a domain or
ends on the first stage of a synchronizer. scan_en drives the test enable of each clock gate, and
all gated clocks run in shift.

The clk flops are divided by x position into 15 strips of equal flop count, one chain each, in
port order from west to east (about 1,086 flops a chain). A chain runs north through the west half
of its strip and back south through the east half, in 2 um bands, so that both of its ends lie near
the scan pins on the south edge. Chain 15 holds the 113 reg_clk flops (114 from release 1.4). A synchronizer's second stage
follows its first stage directly, so the first stage drives nothing else. Each scan_in enters
through a buffer and each scan_out leaves through the port buffer that held its constant before
stitching. SDFH has only an inverted output, so a pattern comes out of a chain of odd length
inverted. The flow writes the order of every chain to its chain report, and the scan shift
simulation reads the lengths from it.


Memories
========

=================  =====  ====================================  =============  =====================  ====================================
Macro              Count  Words x bits                          Size (um)      Power each (estimate)  Use
=================  =====  ====================================  =============  =====================  ====================================
fakeram7_128x64    8      128 x 64, single port                 16.72 x 21.60  2.0 mW                 deinterleaver banks, two a bank
fakeram7_64x28     3      64 x 28, single port                  14.63 x 6.00   1.0 mW                 symbol-metric buffer, one frame each
fakeregfile_64x64  1      64 x 64, one read and one write port  8.36 x 28.00   2.0 mW                 channel-LLR buffer, four slots
=================  =====  ====================================  =============  =====================  ====================================

The macros have no characterized power, and the power figures are estimates and are used for the IR
analysis. Together they draw 8 x 2.0 + 3 x 1.0 + 2.0 = 21 mW, and the eight 128x64 draw 16 mW of
it. Their area is 8 x 361.2 + 3 x 87.8 + 234.1 = 3,387 um2. Read data appears after the edge that
samples the read and holds until the next read. The signal pins of each macro are on M4 along its
west side (unmirrored), and M1 to M4 are blocked over it. The views are typical only and give 218 ps
from clock to output and a setup and a hold of 50 ps on the inputs, which apply at all corners.


Floorplan
=========

Regions and macros
------------------

The outline was fixed at RTL freeze from the synthesized area at 50% starting utilization. The core
is 236.1 x 118.3 um and the die 238.25 x 120.42 um, 1.98:1 with the long side along the data flow
from west to east. The estimate in `Size estimates and margins`_ gave 220 x 110 um, and the region
boundaries below are given on that estimate's scale.

=============  ======================  =========================================================================================
Region         x from west (um)        Contents
=============  ======================  =========================================================================================
Deinterleaver  0 to 62                 two columns of four 128x64 and the bank logic in the channel between them
LSB level      62 to 110               slicer, syndromes, solver, Chien search, the three 64x28 stacked with pins west, reslicer
LLR buffer     110 to 115              the 64x64 with pins east, facing the staging register
LDPC           115 to 205              check-node processors in a north-south spine, the four units as quadrants on both sides
Output         205 to 220              payload buffer, skid buffer, pay pins at mid height
Registers      100 to 140, south edge  reg_block, counters, synchronizers, register pins below them
=============  ======================  =========================================================================================

Column A of the deinterleaver stands at the west edge, mirrored so that its pins face east, and
column B stands east of the channel with its pins facing west. Bank b uses the two macros of row b,
one in each column, and both macros of a bank face the same stretch of the channel. The four rows
take 4 x 21.6 + 3 x 0.576 = 88.1 um of the 110 um height, which leaves room for halos and for the
crossing of the west pins. The hold buffers at the SRAM inputs are placed in the channel.

Stacked macros stand 0.576 um apart, in both deinterleaver columns and in the stack of 64x28. The
lowest pin of each macro (rdata[0]) lies on its bottom edge, so with the macros abutted that pin is
closer to the obstruction of the macro below than M4 spacing allows, and detailed routing kept one
marker at each such pin. The gap is a multiple of the 48 nm grid on which macros are placed.

Pins
----

=====  ====  ================================================================================
Edge   Pins  Placement
=====  ====  ================================================================================
West   32    sym_data, sym_valid, sym_sof, clk and rst_n at mid height, on M6 across column A
East   27    pay_data, pay_valid, pay_last, pay_status and pay_ready at mid height
South  108   75 register pins between x = 100 and 140 um, 33 scan pins beside them
=====  ====  ================================================================================

The pin order is given in the fec_slice integration notes, section Pins. The 75 register pins in
40 um need a pitch of about 0.5 um, several routing tracks, and at that pitch the 32 west pins take
about 16 um of the 110 um edge.

Power grid and IR drop
----------------------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails on the
cell rows, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The
macros' supply pins are on M4 and are reached by the M5 straps.

=====  =========  ==========================  ===========================================
Layer  Width      Pitch of a VDD/VSS pair     Connection
=====  =========  ==========================  ===========================================
M1/M2  18 nm      0.54 um (rows)              rails, to M5
M5     0.120 um   1.35 um, vertical           to M6, and to M8 by stacks of four cut rows
M6     0.288 um   5.4 um, horizontal          to M5
M8     1.6 um     5.4 um, horizontal          to M9
M9     1.6 um     5.4 um, vertical            supply pins
=====  =========  ==========================  ===========================================

The stacks from M5 to M8 have four rows of cuts, because an M6 pad as tall as the M8 strap breaks
the 640 nm limit on M6 width. The middle of each M8 strap, where the stacks' M6 pads sit, lies at
least 0.7 um from the M6 pairs. M8 and M9 are at most 2.0 um wide by the design rules, and wide
straps need 1.0 um of spacing, so the mesh gains metal by pitch rather than width.

IR drop must stay within 2.5% per rail. It is analysed with the supplies fed over the footprint of
the chip's bump pads on the M9 straps, with a bump pitch of 50 um and a square pad of 25 um. VDD and
VSS pads alternate along both axes, and the analysis centres the first VDD pad at (25, 25) um from
the core's lower left corner. Four pads of each net then lie wholly over the core, and the pads on
the north and east edges cover part of it. Each pad feeds the M9 straps of its net under its
footprint, including those it covers only in part (make bump-sources writes these feed points from
the grid). The M9 straps of each net repeat at 5.4 um, so any pad covers at least four straps of
its net at any alignment.

The 2.5% is split into 1.0% for the feed (from the pad footprints through the M9 and M8 mesh) and
1.5% for the block grid (the stacks to M8, the M6 and M5 straps, the macro pins and the M2 and M1
rails). At the typical supply of 0.7 V these are 7.0 mV and 10.5 mV. The grid's drop is that with
every M8 strap held at the supply, and the feed's drop is the most that the bump feed adds to the
drop of any one instance. The deinterleaver strip is the load that sizes the mesh. Its 16 mW over
62 x 110 um is about 2.3 W/mm2, or 23 mA on each rail, drawn mostly from the column of pads over
the strip's middle. The M5 pitch of 1.35 um doubles the straps and cuts that take a macro's current
from its M4 pins, the M8 pitch of 5.4 um halves their way to the nearest M8 strap, and the M9 pitch
of 5.4 um doubles the metal of the feed.


Clock plan
==========

The clock enters at mid height on the west edge and runs east along the middle of the core on a
trunk with a double-spacing rule at default width, feeding tap buffers for the local trees. The
width tables of the routing layers allow only the listed widths (M4 takes 24 or 120 nm), so a
double-width rule cannot be drawn, and the spacing alone keeps the trunk's coupling low. SRAM clock
pins hang on the register tree. LVT is the first Vt for the flops and the clock buffers, because
the flops are about 30% of the cells and SLVT is capped at 28%. Clock gates sit next to the
registers that they gate (LDPC phase registers, staging register, output buffers, BCH solver and
search, deinterleaver packing), one level deep, and form the leaf level of the tree in place of a
buffer level.

Insertion at the slow corner must stay within 350 ps at every flop and SRAM clock pin, because the
equalizer and the deframer pass data across without retiming and are built to the same figure. A
stock tree from the west pin is estimated at about 370 ps, made of 100 to 150 ps of trunk, five
buffer levels of about 40 ps and a gate level of about 50 ps. With the clock gates as the leaf
level, four buffer levels remain, which gives about 120 + 160 + 50 = 330 ps and 20 ps of margin. The
clock wire RC used before the tree is built is that of the trunk layers. A trial clock tree on the
placed trial netlist measures the insertion before the floorplan is settled, and the project's check
measures it at all flop and SRAM clock pins in the final layout.

The port registers (sym_*, rst_n, pay_* and pay_ready) have an insertion window 50 ps wide agreed
with the equalizer and the deframer at each corner. At the slow corner it is 300 to 350 ps, so the
tree must give the port registers at least 300 ps there. Cell delays at the fast corner are about
40% shorter, so that corner's window lies lower and is set at integration from the three blocks'
measured trees. This block's tree gives the port registers 0.607 times their slow-corner insertion
at the fast corner, so its fast window is 182 to 213 ps, and the project's check holds the port
registers to both windows. Port budgets count from the mean clock arrival at the port
registers. At the deframer, the capture clock arrives at most at the top of the window and our mean
arrival is at least at its bottom, so the deframer may capture up to 50 ps after our mean arrival. Its register needs 10 ps of hold, and the channel
between the blocks adds at least 20 ps. New payload data must therefore not reach our pins until 50
+ 10 - 20 = 40 ps after our mean arrival, which is set as a minimum output delay of -40 ps on pay_*.
The west port registers sit close to the clock pin, where the tree is shortest, and their branch is
padded with delay to reach 300 ps. The east port registers sit at the far end of the trunk, where
the estimate above lands inside the window.

The register clock enters on the south edge beside the register pins and feeds only the register
block. Its paths have budgets of several ns and it has no insertion cap.


Size estimates and margins
==========================

Cells, flops and outline
------------------------

The first estimate was 42,000 cells before repair and 14,300 flops. The synthesized block is larger,
with about the same share of flops. The cells below come from a hierarchical synthesis with the
flow's settings, which keeps the units apart. The flat synthesis that the flow uses merges logic
across them and gives 63,003 cells. Flops are counted in the flat netlist.

=======================  ======================================  ======  ======
Unit                     Largest parts                           Cells   Flops
=======================  ======================================  ======  ======
LDPC units (four)        posterior columns, extrinsic delay      34,324  7,476
                         line, rotators, min-sum pipeline
LDPC check messages      two phases, four layers                 12,212  3,072
LDPC control and         staging register, channel signs,        5,790   1,924
staging                  decisions, counters
Payload output           LSB slots, output buffer, skid buffer   8,475   2,209
BCH, slicer, reslicer    solver, Chien search, syndromes         2,995   424
Deinterleaver and input  four banks, symbol buffer, input        3,770   850
Registers and counters   register block, synchronizers,          2,591   448
                         counters, reset tree
Total                                                            70,157  16,403
=======================  ======================================  ======  ======

The LDPC flops are the posteriors of two phases (2 x 256 x 6 = 3,072, held in the units' column
registers), the check messages of two phases (3,072), the channel signs (512), the staging register
(1,024), the decisions (192) and the units' round-trip pipeline, whose extrinsic delay line alone
holds 2,688 (4 units x 672). payload_out holds the LSB information bits of up to four codewords
(928), two frames of output buffer (842) and the pending decisions and skid buffer. The requirement's
size of about 50,000 cells was not reached: the figure above is what the specified function maps to
on this kit, with no unit cut or padded for size.

In the first estimate, the 14,300 scan flops at 0.365 um2 (SDFHx1) take 5,200 um2. The other 32,700 cells, taken at an
average of 0.09 um2 (between NAND2xp5 at 0.058 and XOR2xp5 at 0.131), take 2,900 um2. With the
macros the block needs 5,200 + 2,900 + 3,387 = 11,500 um2, and at 50% utilization 23,000 um2, which
at 2:1 is 214 x 107 um. The core is rounded to 220 x 110 um (24,200 um2), a starting utilization of
48%. The deinterleaver strip holds 2,889 um2 of macros and about 550 um2 of cells in 6,820 um2, and
the LDPC region about 5,200 um2 of cells in 9,900 um2, both near 50%. The synthesized netlist
(9,377 um2 of cells, 1,196 um2 more once every flop is a scan flop, and the macros' 3,387 um2) set
the core of 236.1 x 118.3 um at 50% when the RTL was frozen. The floorplan holds these figures as
numbers and stops if a netlist would start more than three points above 50%.

Deinterleaver read in one cycle
-------------------------------

The read path starts at the macro's clock pin. The macro's output time (see `Memories`_) is 240 ps
with its 10% derate. The wire back to the channel is at most about 20 um (about 20 ps), the
2:1 bank select (AO22x1) about 40 ps and the capture flop's setup about 30 ps. With the 30 ps setup
uncertainty and up to 50 ps of skew between the macro and the capture flop on the same branch, the
path needs about 410 ps of the 1,000 ps cycle. The address path (the launching flop's 71 ps from
clock to output at the slow corner, about 60 ps of hold buffers, wire and the macro's 55 ps derated
setup) needs about 250 ps. The macro
timing is typical only, and these figures are estimates.

LDPC round trip
---------------

Each of the six stages of the round trip has one cycle. After the setup uncertainty, the flop's
clock-to-output time and about 30 ps of setup, a stage has about 870 ps, or about 830 ps after the
5% derate. The longest stages are the spine merge and the read and rotate. The merge compares four
units' values with the row's running min1 and min2 in about six levels of 4-bit compare and select
(about 250 ps) after up to 60 um of wire from a quadrant to the spine (about 60 ps with one
repeater). The read selects one of three block columns and rotates 16 6-bit values in four 2:1
levels (about 200 ps) plus the wire across the unit. Both stages use less than half of the cycle at
these estimates. The placed timing of the loop at the slow corner is the check. No stage can be
added to relieve a path, because the round trip and the two further write-backs already fill the
8-cycle layer limit.
