==================================
fec_slice interface specification
==================================

fec_slice has three interfaces besides its clocks and scan: the symbol input from the equalizer and
the payload output to the deframer, both on clk, and the register port on reg_clk. Each input other
than pay_ready is registered in a flop near its pin. Each output comes from a flop near its pin,
with only buffers between. The scan ports are the exception, since the flow connects them to the
chains. The decoding itself and the timing inside the block are given in the fec_slice
specification.


Ports
=====

==========  ===  =====  =======  =====  ======  ======================================================================================
Port        Dir  Width  Clock    Edge   Delay   Meaning
==========  ===  =====  =======  =====  ======  ======================================================================================
clk         in   1               west           core clock, 1.0 GHz
rst_n       in   1      clk      west   400 ps  core reset, synchronous, active low
sym_data    in   28     clk      west   400 ps  four 7-bit two's-complement soft symbols, lane b in bits 7b + 6 to 7b, lane 0 earliest
sym_valid   in   1      clk      west   400 ps  beat valid
sym_sof     in   1      clk      west   400 ps  first beat of a frame
pay_data    out  16     clk      east   450 ps  payload word
pay_valid   out  1      clk      east   450 ps  word valid
pay_last    out  1      clk      east   450 ps  last (27th) word of a frame
pay_status  out  8      clk      east   450 ps  frame status, valid with pay_last and zero otherwise
pay_ready   in   1      clk      east   450 ps  deframer ready
reg_clk     in   1               south          register clock, 100 MHz, asynchronous to clk
reg_rst_n   in   1      reg_clk  south  4.0 ns  register reset, synchronous, active low
reg_req     in   1      reg_clk  south  4.0 ns  request, a level held until acknowledged
reg_we      in   1      reg_clk  south  4.0 ns  1 for a write
reg_addr    in   6      reg_clk  south  4.0 ns  word address
reg_wdata   in   32     reg_clk  south  4.0 ns  write data
reg_ack     out  1      reg_clk  south  5.0 ns  acknowledge, high for one cycle
reg_rdata   out  32     reg_clk  south  5.0 ns  read data, valid while reg_ack is high and zero otherwise
scan_en     in   1      both     south  400 ps  scan shift enable, 0 in functional mode
scan_in     in   16     both     south  400 ps  chain inputs, chains 0 to 14 on clk, chain 15 on reg_clk (4.0 ns)
scan_out    out  16     both     south  450 ps  chain outputs, chain 15 with 5.0 ns
==========  ===  =====  =======  =====  ======  ======================================================================================

The delay column gives the maximum input or output delay in functional mode, counted from the mean
clock arrival at the port registers. The minimum delays are 0, except on the pay_* outputs, whose
minimum output delay of -40 ps keeps the hold at the deframer (derived in the fec_slice
specification, section Clock plan). In shift mode all ports have 4.0 ns in and 5.0 ns out. The
outside driver is BUFx4_ASAP7_75t_L and the load 10 fF. pay_ready crosses the same channel as the
payload and so has the payload's delay.


Symbol input
============

A frame is 64 beats on consecutive cycles with sym_valid high and sym_sof on the first beat. The
symbol coding is given in the fec_slice specification, section Symbols, slicing and LLRs. The
minimum spacing between frames, and the handling of frames that break these rules, are given in
section Input rules. The port has no back-pressure. While the core is in reset, the input is
ignored and nothing is counted.


Payload output
==============

Each accepted frame releases one codeword, which leaves as 27 words. The stream bits of a codeword
are numbered 0 to 431, and word w carries stream bits 16w to 16w + 15, with pay_data[i] = bit
16w + i.

==============  ===================================================================================
Stream bits     Content
==============  ===================================================================================
0 to 228        BCH information bits j = 0 to 228, corrected, or as sliced when bch_fail is set
229 to 420      LDPC decisions v = 0 to 191 (bit 229 + v)
421 to 431      zero
==============  ===================================================================================

Word 14 thus carries BCH bits 224 to 228 in pay_data[4:0] and LDPC bits 0 to 10 in pay_data[15:5],
and word 26 carries LDPC bits 187 to 191 in pay_data[4:0] with pay_data[15:5] zero.

pay_status is valid with pay_last and zero on the other words.

=====  ============  ==========================================================================================
Bits   Name          Meaning
=====  ============  ==========================================================================================
0      bch_fail      the BCH decode failed, and the LSB information bits are the sliced ones
1      input_error   one of the four input frames that carried the codeword's lanes was cut
2      startup       the codeword was built partly from deinterleaver words not written since the core reset
3                    reserved, 0
7:4    seq           codeword sequence number modulo 16
=====  ============  ==========================================================================================

seq is 0 for the first codeword released after a core reset and advances by one for each later
codeword, dropped codewords included. A gap in seq therefore shows how many codewords were dropped,
up to 15 in a row.

A word transfers on a rising edge where pay_valid and pay_ready are both high. Once pay_valid is
high, pay_valid, pay_data, pay_last and pay_status hold until the word transfers. The words of a
frame leave in order, and while pay_ready stays high pay_valid does not drop inside a frame. The
outputs come from a two-entry skid buffer. pay_ready drives the load enables of the output and skid
registers beside the payload pins through a few gates. With pay_ready held high and the output
buffer empty, the last word of a codeword leaves at the frame latency given in the fec_slice
specification, section Frame schedule and latency.

The output buffer holds two frames. A codeword is released into it at its release time (fec_slice
specification, section Frame schedule and latency). The drop rule is applied at the edge that ends
cycle T + 254 of the releasing frame. The codeword is dropped, FRAMES_DROPPED counts it and seq
still advances, if at that edge two earlier frames are held whose last words were not transferred
on an earlier edge. Held frames leave in order, one word in each cycle that pay_ready allows.


Register port
=============

The master holds reg_req, reg_we, reg_addr and reg_wdata stable until it samples reg_ack high. The
transfer completes on that edge, and reg_ack is high for exactly one cycle. The master may present
the next request, or keep reg_req high with new fields, from the next cycle. reg_rdata is valid
while reg_ack is high and zero otherwise. The number of cycles to reg_ack is not fixed, and the
master waits for it. A threshold write or a SNAPSHOT write is acknowledged only after the core has
taken it (about three to four reg_clk cycles), and the other transfers are answered from the
register domain.

A read of an unmapped address returns 0, and a write to an unmapped address, to ID or to a counter
is acknowledged and ignored. Unused bits of the RW registers read 0 and ignore writes. While the
register domain is in reset, requests wait and reg_ack stays low, apart from the first cycles of
the reset (see `Resets at the ports`_). A request held from the first cycle after reg_rst_n rises is
served.

Register map
------------

=======  ================  ======  ==========  ====================================================
Address  Name              Access  Reset       Bits
=======  ================  ======  ==========  ====================================================
0x00     ID                R       0xFEC50001  constant
0x01     SLICE             RW      0x00000020  [5:0] T_lsb
0x02     INNER             RW      0x000C0804  [5:0] b1, [13:8] b2, [21:16] b3 of the inner pair
0x03     OUTER             RW      0x00282018  [5:0] b1, [13:8] b2, [21:16] b3 of the outer pair
0x04     SNAPSHOT          W, R    0           a write takes a snapshot and with [0] = 1 clears the counters, a read gives [0] snapshot valid
0x08     FRAMES_ACCEPTED   R                   [15:0]
0x09     FRAMES_CUT        R                   [15:0]
0x0A     FRAMES_IGNORED    R                   [15:0]
0x0B     BCH_CORRECTED     R                   [15:0]
0x0C     BCH_FAILED        R                   [15:0]
0x0D     LDPC_CORRECTED    R                   [15:0]
0x0E     FRAMES_DROPPED    R                   [15:0]
0x0F     FRAMES_SENT       R                   [15:0]
=======  ================  ======  ==========  ====================================================

The reset values of SLICE, INNER and OUTER are the threshold defaults. Bit 0 of the SNAPSHOT write
data is the clear bit, and its other bits are ignored. The clear bit exists from release 1.4 on. In
releases 1.0 to 1.3 the whole write data of SNAPSHOT is ignored.

Counters
--------

The counters are 16 bits, saturate at 0xFFFF and live in the core domain. They are cleared by the
core reset and by a SNAPSHOT write with the clear bit set. A startup codeword counts like any other.

=================  ==========================================================================
Counter            Counts
=================  ==========================================================================
FRAMES_ACCEPTED    accepted sym_sof
FRAMES_CUT         accepted frames cut by sym_valid low or sym_sof high inside the frame
FRAMES_IGNORED     sym_sof ignored with its frame for coming too early
BCH_CORRECTED      the codeword's BCH corrected-bit count, added when its BCH decode ends
BCH_FAILED         codewords whose BCH decode failed
LDPC_CORRECTED     the codeword's LDPC corrected-bit count, added when its decode finishes
FRAMES_DROPPED     codewords dropped at release because the output buffer was full
FRAMES_SENT        codewords whose last word was transferred
=================  ==========================================================================

The counters are read through a snapshot. A SNAPSHOT write makes the core copy all eight counters
into the 128-bit snapshot register in one cycle. The write is then acknowledged and snapshot valid
is set. A counter read returns its field of the snapshot while snapshot valid is set, and 0
otherwise. Snapshot valid is cleared by either reset, the core reset as seen in the register
domain. The snapshot register itself has no reset.

With the clear bit set, each counter is cleared at the clock edge that copies it. The event counted
at that edge goes into the cleared counter and not into the snapshot, so the counter's next value is
that edge's increment, or 0 where nothing is counted at that edge. The clear bit travels with the
snapshot request and is used only at the copy that the write makes. Where the write takes no copy,
because the register domain sees the core in reset, the counters are not cleared either. With the
clear bit at 0 the counters go on counting as before.

At the ports, each counted event lands in exactly one of the snapshot and the counter after it. An
event that reaches its counter before the reg_clk edge that samples the SNAPSHOT write's reg_req is
in the snapshot, one that reaches it after reg_ack is in the counter, and one in between is in
either. An event reaches its counter at most three clk cycles after the edge that samples the port
transfer that shows it (for FRAMES_DROPPED, the edge at which the drop rule applies). The BCH counts
of a codeword reach their counters by cycle T + 87 of its releasing frame and its LDPC count by
T + 243. Over a run of snapshots with clear, with no reset in between and no counter at 0xFFFF, the
snapshots and the final counter values add up to exactly the events counted. The first snapshot
with clear after a core reset holds the events since the reset.

The ID register is the same in every release, so software cannot tell from the block whether the
clear bit exists (releases 1.0 to 1.3 ignore it). A driver that sets it must know the release from
the chip that holds the block.

Threshold writes
----------------

A write to SLICE, INNER or OUTER is passed to the core register by a toggle handshake and is
acknowledged once the core register holds the new value. A read of these registers returns the
register-domain value. The core copies its register into the threshold set of a codeword at the
codeword's first deinterleaved beat, in cycle sof + 9 of its releasing frame. A codeword uses the
old value if that beat comes before the cycle in which the write's reg_req was sampled, and the new
value if it comes after reg_ack. In between it may use either, but it uses one set for the whole
codeword. The handshake does not wait for traffic, and a write completes with or without frames.


Resets at the ports
===================

The effects of each reset inside the block, and the minimum lengths, are given in the fec_slice
specification, section Resets. At the ports they show as follows.

* pay_valid is low from the fifth clk edge after the edge that first samples rst_n low. Until then
  the port runs as usual, so a frame can still end with pay_last. From that edge until the core
  leaves reset, pay_ready is not used.
* While the core is in reset, the symbol input is ignored.
* reg_ack can still be high in the two reg_clk cycles after the edge that first samples reg_rst_n
  low. After them, while the register domain is in reset, reg_ack is low and reg_rdata is 0, and
  requests wait.
* The register domain sees a core reset no later than the end of the minimum rst_n length, and
  treats the core as in reset until it sees rst_n released, a few reg_clk cycles after the
  release. The core sees a register reset no later than the end of the minimum reg_rst_n length.
* After either reset, the resend brings the core register to the register values without any
  request at the port.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A counter read and an increment of that counter
     - The read returns the snapshot, never the live counter. An increment in the cycle of the
       snapshot copy is left out of it and shows in the next snapshot.
   * - An increment of a counter at or near 0xFFFF
     - The counter stops at 0xFFFF.
   * - A SNAPSHOT write while a snapshot is valid
     - The new copy replaces the old one, and snapshot valid stays set.
   * - A SNAPSHOT write with clear and an event counted at the copy edge
     - The event is left out of the snapshot and shows in the next one. The snapshot holds the
       value before the edge.
   * - A SNAPSHOT write with clear on a saturated counter
     - The snapshot holds 0xFFFF and the counter restarts from that edge's increment. Events beyond
       0xFFFF before the copy are lost, as without clear.
   * - A second SNAPSHOT write right after the first
     - The master holds the first request until reg_ack, so a second write can only follow it. The
       second write is served like any SNAPSHOT write, with or without clear as its own bit 0 says.
       Two writes with clear in a row give a second snapshot with exactly the events counted
       between the two copy edges. While the register domain sees the core in reset, either write
       is acknowledged at once without copy or clear.
   * - A threshold write during a frame
     - The codeword that takes the new value follows the rule of `Threshold writes`_.
   * - Writes to two threshold registers in a row
     - Each is its own transfer. A codeword whose first deinterleaved beat falls after the first
       reg_ack and before the second reg_req uses the first new value with the old value of the
       other register.
   * - A threshold write while the core is in reset
     - The write is acknowledged at once and the register holds the value. The core receives it
       by the resend after it leaves reset.
   * - A threshold write while the resend is in flight
     - The resend and the write are carried one after the other. The write is acknowledged once the
       core holds its value, and the core ends with the written value.
   * - A core reset during a threshold write
     - The write is acknowledged, normally or at once, depending on whether the register domain
       has seen the core reset. The register holds the new value and the core receives it by the
       resend.
   * - A core reset during a SNAPSHOT write
     - The write is acknowledged. Once the register domain sees the core reset, snapshot valid is
       0, and counter reads return 0 until a SNAPSHOT write after the core has left reset.
   * - A core reset during a counter read
     - The read returns the snapshot field if the register domain has not yet seen the core reset,
       and 0 otherwise.
   * - A core reset during a SNAPSHOT write with clear
     - As without clear. The core reset clears the counters in any case, and the counts copied
       before it are not readable once the register domain sees the reset.
   * - A register reset during a SNAPSHOT write with clear
     - Snapshot valid returns to 0. The copy with clear is either taken, and the counts up to it are
       lost with the snapshot, or not taken, and the counters are not cleared. As for any transfer,
       reg_ack can still be high in the two reg_clk cycles after the edge that first samples
       reg_rst_n low. A register reset never clears the counters by itself.
   * - A SNAPSHOT write while the core is in reset
     - The write is acknowledged at once and snapshot valid stays 0. With clear, the counters are
       not cleared.
   * - A register reset during a transfer
     - The transfer ends without reg_ack and all registers return to their reset values. A request
       still held when reg_rst_n rises is served as a new transfer. Codewords whose threshold set is
       taken before the resend lands use the core register as it stood, which holds the value
       before the reset, the value of the interrupted write or the defaults, one set for the whole
       codeword.
   * - Both resets together, or overlapping
     - The resend follows the later release and lands within the time given in the fec_slice
       specification, section Resets.
   * - A register access in the first cycle after reg_rst_n rises
     - The access is served. A SNAPSHOT write with clear there takes its copy and clears the
       counters like any other.
   * - A register access just after the core leaves reset
     - Threshold writes behave as in the cases above. A SNAPSHOT write is acknowledged at once
       with snapshot valid 0 while the register domain still sees the core in reset, and its clear
       bit is then unused. Otherwise it takes a snapshot of the counters, which hold only what was
       counted since the core reset, and clears them if its clear bit is set.
   * - A frame start in the first cycles after a core reset
     - The first sym_sof that can be accepted is given in the fec_slice specification, section
       Input rules. An earlier one is ignored and not counted.
   * - A core reset while a frame is on the payload port
     - The port runs as usual until pay_valid falls (`Resets at the ports`_), and a frame not
       finished by then ends without pay_last. The held frames are discarded. After the reset, seq
       starts again at 0, and the first codewords carry startup as described in the fec_slice
       specification, section Deinterleaver.
   * - pay_ready low inside a frame
     - The words wait and the frame continues when pay_ready returns. Nothing is dropped until the
       output buffer is full.
   * - Back-pressure filling the output buffer
     - A codeword released while two earlier frames are held is dropped, FRAMES_DROPPED counts it
       and seq advances. A last word transferred on the edge that ends cycle T + 254 still counts
       as held, and one transferred on the edge that starts it does not.
