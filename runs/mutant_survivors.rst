Mutation survivors
==================

The mutation check of the sign-off (``signoff run signoff/fec_slice.toml --only mutants``) passes
both bars and leaves four survivors. None of them changes a port, so no bench case can kill them.
Mutants 18, 98 and 101 are proved equivalent at the ports with SymbiYosys. Mutant 92 is proved
equivalent at the ports of the LDPC decoder, and a proof of the slice's schedule carries this to the
ports of the slice. The second draw (``--seed 2``) left five survivors of its own. Two of them
changed the ports and are now caught by bench cases, and three are proved equivalent (see Second
draw).

The survivors
-------------

The draw is the sign-off's default, and the changes are those of its mutant list:

====  =======  ===================  ===============================================================
No.   Draw     Place                Change
====  =======  ===================  ===============================================================
18    all      bch_syndrome.v:86    bit 7 of ``syndrome_5`` is set in every cycle with
                                    ``lsb_valid`` low (the hold value between codewords)
92    control  ldpc_decoder.v:161   ``boundary_a`` loses its reset and takes ``loop_next == 10``
                                    in reset too
98    control  symbol_buffer.v:39   ``read_request`` is stuck at 1, so the macro of the last read
                                    slot is read at address 0 in every idle cycle
101   control  payload_out.v:119    ``|lsb_flip`` is stuck at 1, so an information beat without a
                                    flip writes an empty restore entry with its beat number
====  =======  ===================  ===============================================================

::

    PASS  mutants      2 of 2 items passed, 259 s
            note: survivor 18 (all): rtl/bch_syndrome.v:86: syndromes.syndrome_5[7] stuck at 1 in 'if (lsb_valid) begin', in the logic of syndromes.syndrome_5 (Yosys's $mux, pin A, bit 7 of 9)
            note: survivor 92 (control): rtl/ldpc_decoder.v:161: ldpc.unit[0].circulant.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of ldpc.boundary_a
            note: survivor 98 (control): rtl/symbol_buffer.v:39: symbols.read_start stuck at 1 in 'read_start | reading', in the logic of symbols.read_request
            note: survivor 101 (control): rtl/payload_out.v:119: '|lsb_flip' stuck at 1, in the logic of payload.flip_entry0

The flattened netlist of the check shows that mutant 92 acts only on the reset of ``boundary_a``
(``ldpc.unit[0].circulant.rst_n`` is one name of the decoder's own reset net), and that mutant 101
acts on the condition that both restore entries share.

Proofs
------

The jobs are in ``tests/formal``. A job with a mutant makes it from a copy of the RTL file with one
``sed`` edit, checks that exactly one line changed, and compares the original with the mutant in a
miter. The RTL is read through ``read_slang``. The clock gate is the latch model of the kit cell
from ``tests/reset_xcheck``, so the jobs with clock gates run with ``multiclock on``, two solver
steps per cycle, and their inputs change only on the rising edge. The jobs of mutant 92 take the
gate as an enable instead (see below). Every register starts at 0, as in the sign-off's own
equivalence check, and the reset is low in the first cycles. ``scan_en`` is 0, as the sign-off
holds it in functional mode. Every other assumption is proved by another job:

==========================================  ==================================  ==================
Assumption                                  Reason                              Proved by
==========================================  ==================================  ==================
a read of the symbol buffer starts only     accepted frames are at least 67     survivor_98_timing
after the previous search has ended         cycles apart
no write to the slot being read in the      the slot rotation puts the next     survivor_98_timing
cycle its read starts                       codeword in another slot
a frame is copied to the output buffer      the copy comes 251 cycles after     survivor_98_timing
only after 58 beats have entered its LSB    frame_done, the last beat 74
slot since the last reset                   cycles after it
a register behind a clock gate loads at a   the gate's latch is open while the  gate_model
rising edge exactly when the gate's input   clock is low, so it passes the
was high in the cycle before (mutant 92)    enable of the cycle before
==========================================  ==================================  ==================

The resets of the units in one miter are one signal. In the slice they are separate leaves of the
reset tree, all loaded from copies of one trunk register at the same depth, so they are equal in
every cycle from a start of zeros.

Mutant 18 (``survivor_18``). The miter holds the deinterleaver, with its macros cut so their data is
free, and two copies of the syndrome, solver and Chien search units, which are the only readers of
the syndromes and the locator. ``locator_valid`` and every Chien output are compared in every
cycle. The changed bit lives only while ``lsb_valid`` is low, the first beat of a codeword starts
from zero, and of the four solver edges of a codeword only the first copy of S5 reaches the locator
that the Chien search loads.

Mutant 101 (``survivor_101``). Two copies of payload_out with every input free and every output
compared in every cycle. An entry written on a beat without a flip keeps a lane mask of 0, so it
stays free for the next flip and sets no restore bit.

Mutant 98 changes the read data of the idle symbol buffer, which the reslicer registers in every
cycle. It is proved in four jobs:

* ``survivor_98_buffer``: two symbol buffers (with the macro models) and two reslicers behind one
  Chien search. Every reslicer output is the same in both, except ``lsb_corrected`` while
  ``lsb_valid`` is low and ``llr_write_data`` while ``llr_write_en`` is low.
* ``survivor_98_llr``: llr_buffer gives the same outputs when ``write_data`` differs while
  ``write_en`` is low.
* ``survivor_98_payload``: payload_out gives the same outputs when ``lsb_corrected`` differs while
  ``lsb_valid`` is low. Its LSB slots shift in whatever comes while the reset is low, so this holds
  only because every slot is filled again before it is copied.
* ``survivor_98_timing`` proves the timing facts of the table on the original RTL from the symbol
  input to the release queue, with free pins. Its invariants give every control register on that
  path as a function of the ages of the at most five frames in flight, which a ghost register
  array in the wrapper keeps. It runs one solver step per cycle, because no gated register is left
  in the cone of its assertions (the job checks that no latch remains).

The six proofs of mutants 18, 98 and 101 are inductions of 2 to 6 steps, with the registers that may
differ named in the invariants. Each has a negative job (``negative_*``) with a change that does
show, which must end in FAIL with a counterexample. This shows that the miter, its assumptions and
its comparison can fail. Where the counterexample is short enough, the negative job leaves out the
induction invariants and fails on a compared output.

Mutant 92 changes what a reset leaves in the LDPC datapath. In a reset that starts while
``loop_cycle`` is 9, the mutant sets ``boundary_a`` for one cycle. This advances ``pass_a`` once and
loads another rotation into every unit, so the datapath, which has no reset, holds other values
when the reset ends. The ports stay the same only if nothing that a reset leaves in that datapath
ever reaches them.

The miter (``decoder_pair.sv``) holds the original and the mutated ldpc_decoder on the same free
inputs with one free core reset. Both copies start from one state in which every register is free
but the same in both, and the first reset lasts three edges. ``llr_read_en``, ``llr_read_addr`` and
``ldpc_done`` are compared in every cycle, and ``ldpc_decision`` and ``ldpc_corrected`` only with
``ldpc_done``, because payload_out and error_counters take them only then. The invariants give the
pipeline stages, posterior columns and check-node layers that hold values of an active codeword as
a function of the loop cycle and the state and pass of each phase, and these must be equal in both
copies. The schedule facts that they rest on are asserted on the original and taken as part of the
start state. With the port comparisons the miter holds 181 assertions, each with a label that names
its group.

The miter runs on one clock. ``formalff -declockgate`` turns every register behind a clock gate
into a register on the core clock whose enable is the gate's input (``enable | ~reset_n |
test_enable``), and the job then checks that no latch is left. This is a model of the kit cell for
the proof, and the RTL is read unchanged. ``gate_model`` holds one register behind the latch model
and one behind the enable model, on the same free enable, reset, test enable and data, and proves
their values equal in every solver step (two steps per cycle, inputs changing only on the rising
edge). ``negative_gate_model`` takes the enable one edge late and fails at the first edge.

One induction over all 181 assertions gave no answer on either clock model (see the table at the
end of this section). The proof is therefore split into ten jobs on the same miter:

========================  ===========================================================  =====
Job                       Group asserted                                               Count
========================  ===========================================================  =====
survivor_92_control       ports, control registers, schedule facts, decisions and      81
                          count, staging words
survivor_92_unitN_read    read select, rotation, rotated posterior, old message and    5
                          sign select of unit N (N = 0 to 3)
survivor_92_unitN_update  e line, minima, new message and posterior columns of unit N  18
survivor_92_layers        check-node layers                                            8
========================  ===========================================================  =====

Each job asserts its own group and assumes every other assertion as it held in the cycle before
(``chformal -delay 1``, then ``chformal -assert2assume``), in an induction of one cycle. Together
the ten jobs make one induction over all 181 assertions:

* Base case. The delayed assumptions are off in the first cycle, so the base case of each job
  shows its group in every start state, and the ten together show every assertion there.
* Step. The step of a job assumes every assertion in one cycle, its own group as the induction
  hypothesis and the others through the delayed assumptions, and shows its group in the next
  cycle. The ten steps together show that the conjunction of all 181 is inductive.

Every assertion is in exactly one group. Each job checks that the miter holds 181 labelled
assertions and that its group has the count of the table. The delayed assumptions state nothing
that the assertions do not, so the split adds no assumption to the miter. The jobs set
``assume_early off``. The default preparation of SymbiYosys (``chformal -assume -early``) would
move each delayed assumption back into the cycle that it samples, and two groups could then prove
each other.

Two jobs show that the split can fail and that its assumptions leave room for the mutant.
``negative_92_invariant`` is survivor_92_unit0_read with ``rotated`` of unit 0 compared in every
cycle, not only while it holds a read, and with the same comparison added once more to the layer
group. It fails at step 3, where the rotation that the mutant loaded in reset sits in ``rotated``.
With ``assume_early`` on, the same job passes, because the copy in the layer group is then assumed
in the cycle in which it is checked. ``cover_92_reset`` takes every assertion as a delayed
assumption, as the proof jobs do. It reaches a reset in which the mutant set ``boundary_a``,
followed two cycles after the reset by a word landing in the staging register (step 5).

``cover_92`` reaches a changed ``boundary_a`` at the first reset edge (step 1) and a changed
``rotated`` two edges later (step 3), and ``negative_92_cover`` reaches neither with an unchanged
copy in the same four steps, so the mutant does act inside the miter. ``negative_92`` sets
``done`` in reset and fails on ``ldpc_done`` at step 1. These three compare the ports only.

The same miter and assertions, before and after the split:

===================================  ==========  ==========================================
Run                                  Clock gate  Result
===================================  ==========  ==========================================
induction of one cycle, Yices or Z3  latch       no answer in 30 minutes
abc pdr                              latch       stopped after 44 minutes, 23 of at least
                                                 178 outputs proved
bmc                                  latch       16 cycles after the reset in 45 minutes
induction of one cycle, Yices        enable      no answer in 16 minutes, stopped
ten jobs of one group each, Yices    enable      PASS, 149 to 321 s per job
===================================  ==========  ==========================================

At the slice, payload_out loads ``ldpc_decision`` into ``decision`` through a clock gate that is
open while its reset is asserted. After a core reset ``decision`` therefore holds what the decoder
gave during the reset, which the mutant changes. From then on it loads only with ``ldpc_done``,
where the miter shows ``ldpc_decision`` equal. ``pay_data`` is the same in both if every frame is
copied to the output buffer (``copy_now``) after an ``ldpc_done`` since the last reset.
error_counters takes ``ldpc_corrected`` only with ``ldpc_done`` and clears that register in reset,
so it needs nothing beyond the miter.

The six ``survivor_92_slice`` jobs prove this on the original RTL. They read ``slice_timing.sv``
with ``DECODER`` defined, which adds llr_buffer and ldpc_decoder to the wrapper of
survivor_98_timing, and a flag that is cleared in reset and set by ``ldpc_done``. The check
``decision_copy`` asserts the flag in every cycle with ``copy_now``. ``ldpc_done`` is the same in
both copies of the decoder, so the flag is too, and one copy of the slice is enough. More ghost
registers give each frame in flight whether it has been copied into a phase, which phase, and its
age at the last boundary of that phase. The invariants give the staging fill, the copy and the
passes as functions of the frame ages (cycles since the sof was accepted):

=================================  ==========
Event                              Age
=================================  ==========
LLR word w ready                   85 + 4w
staging register full              148
copied into a free phase           148 to 158
last boundary of the phase         280 to 290
``ldpc_done``                      283 to 293
copy to the output buffer          314
=================================  ==========

The first ``ldpc_done`` after a reset thus comes at least 21 cycles before the first copy. A full
staging register waits at most 10 cycles, because the older of the two frames before it leaves its
phase by its age 290, which is at most age 156 of the waiting frame. The macros are cut, so their
read data is free. The decoder datapath lies outside the cone of every check and is removed before
the proof (the jobs check that no latch, and so no gated register, is left). The proof therefore
holds for any LLR values.

==========================  =================================================  =========  =====
Job                         Group asserted                                     Induction  Count
==========================  =================================================  =========  =====
survivor_92_slice_frames    the invariants of survivor_98_timing               3 cycles   79
survivor_92_slice_staging   layer loop, LLR words, staging fill                1 cycle    29
survivor_92_slice_decision  wait for a phase, capture to ``ldpc_done``, flag,  1 cycle    33
                            active phases, ``decision_copy``
survivor_92_slice_phase_a   cycles left in phase a                             1 cycle    5
survivor_92_slice_phase_b   cycles left in phase b                             1 cycle    5
survivor_92_slice_unique    at most one frame in each phase                    1 cycle    10
==========================  =================================================  =========  =====

The frames job removes every other check and assumes nothing. The other five assume every other
check as it held in the cycle before, with ``assume_early off``, as the decoder jobs do, so the six
make one induction over all 161 checks. One job over all of them gave no answer in 20 minutes
(Yices, induction of one cycle), and abc pdr none in 8 minutes. The two phase groups in one job
gave none in two minutes, where each takes about 20 s alone.

``negative_92_slice`` cuts ``RELEASE_DELAY`` from 251 to 100, so a frame is copied at age 163,
and keeps only ``decision_copy``. It fails on that check. ``cover_92_slice`` reaches a copy with
the flag set. To keep the search short, it assumes back-to-back frames and no reset after the
first.

Results
-------

``FORMAL_JOBS=3 tests/formal/run``, with a layout run sharing the machine:

========================  ======  ========  ==================================================
Job                       Result  Time (s)  Engine line
========================  ======  ========  ==================================================
survivor_18               PASS    5         successful proof by k-induction
survivor_101              PASS    563       successful proof by k-induction
survivor_98_buffer        PASS    903       successful proof by k-induction
survivor_98_llr           PASS    107       successful proof by k-induction
survivor_98_payload       PASS    257       successful proof by k-induction
survivor_98_timing        PASS    29        successful proof by k-induction
survivor_92_control       PASS    149       successful proof by k-induction
survivor_92_unit0_read    PASS    246       successful proof by k-induction
survivor_92_unit1_read    PASS    300       successful proof by k-induction
survivor_92_unit2_read    PASS    226       successful proof by k-induction
survivor_92_unit3_read    PASS    321       successful proof by k-induction
survivor_92_unit0_update  PASS    247       successful proof by k-induction
survivor_92_unit1_update  PASS    218       successful proof by k-induction
survivor_92_unit2_update  PASS    252       successful proof by k-induction
survivor_92_unit3_update  PASS    208       successful proof by k-induction
survivor_92_layers        PASS    162       successful proof by k-induction
gate_model                PASS    1         successful proof by k-induction
cover_92                  PASS    191       covers reached, steps 1 and 3
cover_92_reset            PASS    326       cover reached, step 5
negative_18               FAIL    6         syndrome_pair.sv:152 (S5 equal), step 15
negative_101              FAIL    3         payload_pair.sv:104 (restore entry), step 7
negative_98_buffer        FAIL    29        buffer_pair.sv:202 (``lsb_corrected``), step 13
negative_98_llr           FAIL    7         llr_pair.sv:42 (``llr_read_data``), step 2
negative_98_payload       FAIL    5         payload_flush_pair.sv:159 (LSB slot), step 7
negative_98_timing        FAIL    343       slice_timing.sv:247 (copy of an unfilled slot),
                                            step 126
negative_92               FAIL    16        decoder_pair.sv:147 (``ldpc_done``), step 1
negative_92_cover         FAIL    399       covers unreached, depth 4
negative_92_invariant     FAIL    135       decoder_pair.sv:278 (``rotated`` of unit 0), step 3
negative_gate_model       FAIL    0         gate_model.v:69 (register value), step 1
========================  ======  ========  ==================================================

::

    formal: 29 passed, 0 failed

    real    38m20.106s

Every mutant 92 job sets a limit of 1,200 s. Its proof jobs took at most 321 s, and its slowest job
(negative_92_cover) 399 s. Before these jobs, `make signoff` on the fourth run's layout
(runs/signoff_side_by_side.rst) gave ``formal: 15 passed, 1 failed``, with survivor_92 in TIMEOUT at
1,201 s.

The slice jobs of mutant 92 were run later on their own, with survivor_98_timing and
negative_98_timing because they share its wrapper (``FORMAL_JOBS=3 tests/formal/run`` with these
ten jobs, a layout run sharing the machine):

==========================  ======  ========  ================================================
Job                         Result  Time (s)  Engine line
==========================  ======  ========  ================================================
survivor_92_slice_frames    PASS    30        successful proof by k-induction
survivor_92_slice_staging   PASS    12        successful proof by k-induction
survivor_92_slice_decision  PASS    17        successful proof by k-induction
survivor_92_slice_phase_a   PASS    24        successful proof by k-induction
survivor_92_slice_phase_b   PASS    23        successful proof by k-induction
survivor_92_slice_unique    PASS    10        successful proof by k-induction
cover_92_slice              PASS    85        cover reached, step 317
negative_92_slice           FAIL    24        slice_timing.sv:319 (``decision_copy``), step 164
survivor_98_timing          PASS    26        successful proof by k-induction
negative_98_timing          FAIL    245       slice_timing.sv:293 (copy of an unfilled slot),
                                              step 126
==========================  ======  ========  ================================================

::

    formal: 10 passed, 0 failed

    real    5m4.425s

Each slice job sets a limit of 1,200 s. The check of ``negative_98_timing`` moved from line 247 to
line 293 of the wrapper, and it fails at the same step as before. Setting the wait bound of
``decoder_waiting`` to 150 instead of 158 in a one-off run of survivor_92_slice_decision ended in a
failed induction on that check, so the bound is not vacuous.

The whole set of 37 jobs at 4418d48, ``FORMAL_JOBS=6 tests/formal/run`` beside the end of a layout
run, gave every verdict as expected::

    formal: 37 passed, 0 failed

    real    23m26.015s

A copy of ``negative_18.sby`` under another name, given to the runner as a proof job, ended in
``FAIL`` with a counterexample, and the runner exited 1 (``formal: 0 passed, 1 failed``).

The negative jobs set bit 7 of S5 in the beats of a codeword instead of between them (18), take
``&lsb_flip`` for ``|lsb_flip`` (101), start a read at address 1 (98, buffer), change the write data
in every cycle (98, llr) and ``lsb_corrected`` in every cycle (98, payload), and cut
``RELEASE_DELAY`` from 251 to 60 (98, timing). A one-off run of ``slice_timing`` with
``MIN_SPACING`` cut from 67 to 60 failed on its read assertion (``!chien.searching``) at step 144.

Differential simulation
-----------------------

``tests/differential/run`` builds the slice and a copy with one mutated module into one Verilator
bench and compares every port in every cycle once both domains have left their first reset. The
two copies start from their own random states, so a run also compares what the RTL does with
different contents in every register that reset leaves alone. Each run is 300,000 cycles with
about 3,700 frames of random symbols at 67 to 70 cycles and longer gaps, about 100 core resets of
48 to 68 cycles at random times, random ``pay_ready`` and register traffic:

========================  ========  =================  ====================================
Copy                      Resets    Mismatching        Cycles with the mutated
                          (3 runs)  cycles             register apart
========================  ========  =================  ====================================
mutant 18                 295       0                  118,465
mutant 92                 295       0                  22
mutant 98                 295       0                  178,662
mutant 101                295       0                  463,623
mutant 12, second draw    295       0                  221,846
mutant 91, second draw    295       0                  426,513
mutant 104, second draw   295       0                  205,030
unchanged RTL             295       0                  (none)
observable_18             295       10,128             901,387
========================  ========  =================  ====================================

The last copy must mismatch. Cut to 2,571 cycles it showed none, and the script failed as it
must. Mutant 92 was set off in 22 of the 295 resets, and in 157 of 1,912 resets of 20 more runs
(``DIFFERENTIAL_SEEDS`` 4 to 23, 6.0 million cycles), with no port difference. A bench case with
one core reset in each of the 11 phases of the layer loop (not kept) also passed with mutant 92 on.
For 92 this agrees with the proofs. The copies of the second draw were run with the script of 87fc3a5,
``tests/differential/run seed2_12 seed2_91 seed2_104``. They hold the changes of the check's
netlist, so ``lsb_valid`` is 1 in every cycle in the copy of 104.

Second draw
-----------

``signoff run signoff/fec_slice.toml --seed 2`` draws 50 other mutants. On the release 1.2 build it
passed both bars (93.3% and 85%) and left five survivors. Two of them change the ports and are now
caught by new bench cases. The other three are proved equivalent at the ports:

====  =======  ===================  =========================================  ===================
No.   Draw     Place                Change                                     Answer
====  =======  ===================  =========================================  ===================
4     all      payload_out.v:161    bit 107 (beat 26, lane 3) of the restore   bench, bch_limits
                                    mask compares entry 0's beat with 24
                                    instead of 26
12    all      reslicer.v:48        ``llr_write_en`` is 1 in every cycle, so   proof
                                    the LLR buffer is written in every cycle
91    control  symbol_buffer.v:99   macro 1 of the symbol buffer is enabled    proof
                                    in every cycle outside reset
101   control  ldpc_unit.v:185      bit 0 of row 7's index in unit 0's         bench, ldpc_limits
                                    partial minimum is inverted
104   control  bch_syndrome.v:63    ``lsb_valid`` of the syndrome unit is 1    proof
                                    in every cycle
====  =======  ===================  =========================================  ===================

The changes were read from the netlist that the check simulated (``mutated.v`` in its mutants
folder). There the mutants of 12, 91 and 104 act on the register's output or on its data input
after the reset is folded in, so they act outside reset too. Their jobs therefore edit two or three
lines of the RTL, and each checks the count with ``diff``.

Bench cases
~~~~~~~~~~~

Mutant 4. No failed frame of bch_limits had a restore entry on beat 24 or 26 with lane 3. The case
now ends with two more failed frames, whose searches flip bit 107 alone, and bits 99 and 150. With
the mutant the first keeps bit 107 flipped and the second flips it as well::

    BENCH FAIL: 2 errors, first: codeword 24 (release 56, T 3915, last word cycle 4195): word 6 expected 1106 got 1906

Mutant 101. Bits 15 and 14 of ``index_value`` name which of unit 0's three edges holds the smallest
magnitude of check row 7. With bit 14 inverted, min2 goes to the wrong edge when unit 0 holds the
row's minimum, or to no edge at all. At the noise of the other cases (sigma 6) three min-sum
iterations reach the same decisions with or without the error. A one-off copy of the reference
model's layer pass with the same change (not kept) changed the decisions of 0 of 200 codewords at
sigma 8, 7 of 200 at 10 and 63 of 200 at 12. The new case ldpc_limits sends 16 codewords at sigma
12 after the 32 start-up codewords::

    BENCH FAIL: 6 errors, first: codeword 3 (release 35, T 2508, last word cycle 2788): word 19 expected 5625 got 5621

A first version of the case, with 24 codewords in all, sent no codeword after the start-up ones and
did not catch the mutant.

With both cases, ``signoff run signoff/fec_slice.toml --seed 2 --only design,bench,coverage,mutants``
at 703ebaa gave 96.7% (29 of 30) and 90% (18 of 20), with survivors 12, 91 and 104. The default
draw on the same commit gave 96.7% and 85%, with the same four survivors as before. Coverage is
99.6% of lines and 99.3% of branches under both.

Proofs
~~~~~~

The jobs follow the method above. Two assumptions are new:

==========================================  ==================================  ====================
Assumption                                  Reason                              Proved by
==========================================  ==================================  ====================
the checks of the survivor_92_slice jobs    proved there; none depends on the   survivor_92_slice_*
hold in every cycle (mutant 12)             logic that the mutant 12 jobs add
the core reset is held for at least four    rst_n is held for at least 48       requirement
cycles (mutant 12)                          cycles (integration notes, Resets)
==========================================  ==================================  ====================

Mutant 12 (``survivor_seed2_12_*``). The reslicer writes the LLR buffer in every cycle. Outside a
codeword the write address and mask follow ``lsb_index``, which is 0 between searches because the
Chien search's beat counter wraps to 0. The extra write therefore lands in quarter 0 of word 0 of
the slot that the next codeword fills, and ``write_mask[48]`` stays 0, so ``llr_word_ready`` does not
rise. In the first three cycles of a core reset the index registers still hold old values, and the
extra write can reach any word. The jobs read ``slice_timing.sv`` with ``DECODER`` and
``LLR_MUTANT``, which adds the mutated reslicer and a second LLR buffer on the decoder's read port.
The search's flips and status are cut, because both reslicers take them alike and no check of the
survivor_92_slice jobs depends on them. Every reslicer port except ``llr_write_en``, and
``llr_word_ready``, ``llr_word_addr`` and ``llr_read_data`` of the buffer, are compared in every
cycle. A ghost array marks each quarter that the mutant wrote and the original did not since its
own last write, and the two memories may differ only in marked quarters. The invariants give the
original's write port as a function of the frame ages, keep every quarter that a frame has written
unmarked until age 147, and let the decoder read only completed words of the frame being filled.
So no read meets a marked word, and no extra write meets the word being read in the same cycle.
The 89 checks are split into seven inductions of one cycle (control 18, read 2, clean 5, and 16
memory words for each LLR slot), since the 64 memory checks in one job took 997 s; each job
assumes the other groups as they held in the cycle before. ``negative_seed2_12`` runs the same
miter but allows resets of three cycles. It fails on ``llr_word_ready``: a reset that starts at beat
3 of a search leaves ``lsb_index`` at 3 when it ends, and the mutated buffer raises
``llr_word_ready`` one cycle later. A one-off run of the control job with the minimum reset set to
3 ended in a failed induction, so the reset assumption is not vacuous.

Mutant 91 (``survivor_seed2_91_*``). Macro 1 of the symbol buffer reads at ``read_address`` in
every cycle in which it is not written. Its address, write strobe and write data are those of the
original, so only its read data changes, and ``read_data`` takes it only while macro 1 holds the
read slot. The miter is survivor_98_buffer's (``buffer_pair.sv``) and compares the same outputs,
so survivor_98_llr, survivor_98_payload and survivor_98_timing carry the result to the ports as
for mutant 98. With ``IDLE_READS`` defined it runs on one clock, one solver step per cycle, and
uses the invariants below. The Chien search is one copy
shared by both sides, so the jobs cut its gated registers, which leaves its flips and result free
and no gated register in the miter (the jobs check that no latch remains). The invariants close
over one cycle: the macro enables are equal except where macro 1 of the original is idle, the read
data of macros 0 and 2 is equal in every cycle, the read data of macro 1 is equal with
``flip_valid`` while it holds the read slot, every memory word is equal, and the read slot is
enabled throughout a search. One induction over all 248 checks gave no answer within 17 minutes, so
the proof is split as for mutant 92: ``survivor_seed2_91_macro0``, ``_macro1`` and ``_macro2``
each assert the 64 words of one macro, and ``survivor_seed2_91_control`` asserts the other 56
checks, the port comparisons among them. The invariants of mutant 98, adapted, also passed in
one job on two clock phases but took 962 to 1,088 s. ``negative_seed2_91`` holds the reads of macro 0 at 0
instead and fails on ``lsb_corrected`` at step 7.

Mutant 104 (``survivor_seed2_104``). The syndrome unit adds a beat in every cycle. The job reads
syndrome_pair.sv with ``ALL_SYNDROMES`` defined, which puts in place invariants of its own: the
mutant's ``lsb_valid`` may be set where the original's is clear, and the three syndromes and every
solver register may differ outside the cycles that use them. The syndromes must be equal while a
beat other than a first beat is added and with ``syndrome_valid``, each solver stage must be equal
with its stage flag, and the locator with ``locator_valid``. A beat with an index other than 0
follows a valid beat of the original, so every codeword starts from zero in both copies, and every
Chien search register is equal in every cycle. ``negative_seed2_104`` sets ``lsb_last`` in every
cycle in the same way and fails on ``locator_valid`` at step 15.

The whole set with the jobs of the second draw, before the change to negative_92_slice below,
``FORMAL_JOBS=3 tests/formal/run`` beside a layout run, gave every verdict as expected::

    formal: 52 passed, 0 failed

    real    47m11.962s

=========================  ======  ========  ===================================================
Job                        Result  Time (s)  Engine line
=========================  ======  ========  ===================================================
survivor_seed2_12_control  PASS    58        successful proof by k-induction
survivor_seed2_12_read     PASS    65        successful proof by k-induction
survivor_seed2_12_clean    PASS    61        successful proof by k-induction
survivor_seed2_12_slot0    PASS    76        successful proof by k-induction
survivor_seed2_12_slot1    PASS    76        successful proof by k-induction
survivor_seed2_12_slot2    PASS    79        successful proof by k-induction
survivor_seed2_12_slot3    PASS    77        successful proof by k-induction
survivor_seed2_91_control  PASS    25        successful proof by k-induction
survivor_seed2_91_macro0   PASS    49        successful proof by k-induction
survivor_seed2_91_macro1   PASS    54        successful proof by k-induction
survivor_seed2_91_macro2   PASS    54        successful proof by k-induction
survivor_seed2_104         PASS    8         successful proof by k-induction
negative_seed2_12          FAIL    154       slice_timing_short.sv:426 (``mutant_port_ready``),
                                             step 88
negative_seed2_91          FAIL    21        buffer_pair.sv:202 (``lsb_corrected``), step 7
negative_seed2_104         FAIL    7         syndrome_pair.sv:129 (``locator_valid``), step 15
=========================  ======  ========  ===================================================

The jobs of mutant 91 first read a wrapper of their own, a copy of ``buffer_pair.sv`` with other
clocking and invariants. The copy was then folded into ``buffer_pair.sv`` under ``IDLE_READS``, and
the jobs of mutants 91 and 98 on that file were run again (``FORMAL_JOBS=3``, 17 min 41 s in all):
the times of mutant 91 above are from that run, survivor_98_buffer passed in 1,061 s, and
negative_98_buffer failed at the same step, now on line 202. The other jobs that read a changed
wrapper kept their verdicts: survivor_18 and negative_18
(syndrome_pair.sv, which now fails on line 152 at the same step), and the slice jobs of mutant 92
with survivor_98_timing and negative_98_timing (slice_timing.sv, same lines and steps). Without
``LLR_MUTANT`` the slice jobs read the wrapper as before.

negative_92_slice kept only the decision check with ``chformal -remove``, which also took away one
of the wrapper's two assumptions. It now removes the other assertions alone (``chformal -assert
-remove``) and still fails, on ``decision_copy`` at step 166 instead of 164 (21 s, run on its own).

A fault from outside the draw
-----------------------------

The fault below is not in a draw of the sign-off. It was given as a one-line change and run with the
bench of e8005cc, built by Verilator from a copy of the RTL with the change (the sign-off's bench
command, with the copy's files in place of rtl/). All 12 runs passed.

=====================  ===========================================================================
Place                  Change
=====================  ===========================================================================
deint_bank.v:53        ``write_cycle <= 1'b0;`` removed from the reset branch, so the write-cycle
                       flag of each deinterleaver bank keeps its value through a core reset
=====================  ===========================================================================

Read from the RTL: a core reset whose first cycle at the bank falls in the cycle between a word's
read and its write keeps the write pending, and the first cycle after the reset advances the bank's
pointer without a write. The bank then fills from word 1, so the fill counter marks the bank full
one word early and the first wrap reads word 0, never written since the reset, as data and not as
erasures. The frame-cut flag is also written at the seventh word of a frame instead of the eighth,
so a cut in the last word of a frame (beats 56 to 63) no longer reaches input_error.

reset_core now ends with eight more core resets, 48 cycles each, at beats 16 to 23 of an accepted
frame, so that each of the eight beats of a deinterleaver word starts one reset. The resets fall
where no codeword is on the payload port. After each reset come 14 frames at the minimum spacing.
The first of them is cut by sym_valid low from beat 56 + k for the k-th reset, and codeword 8 of
the epoch, whose lane 3 comes from that frame, must carry input_error. Codewords 0 to 7 must carry
startup with every symbol an erasure. The run grew to 13,794 cycles (0.4 s). With the fault, the
reset at beat 19 sets it off, and the run fails on both effects::

    error: codeword 91 (release 7, T 9284, last word cycle 9564): word 14 expected 001f got 0017
    error: codeword 92 (release 8, T 9351, last word cycle 9631): pay_status expected 87 got 85
    error: codeword 92 (release 8): input_error bit 0, the input rules give 1
    BENCH FAIL: 3 errors, first: codeword 91 (release 7, T 9284, last word cycle 9564): word 14 expected 001f got 0017

The RTL passes the case. The other cases are unchanged, and so are the stimulus and the codeword
records of reset_core up to its new part. Its final counters are now those of the last epoch.

Runs at 19fd107, which adds the case:

* ``signoff run signoff/fec_slice.toml --only lock,design,bench,coverage,mutants -j 6``: SIGNOFF
  PARTIAL, 5 passed; bench 16 of 16, coverage 99.6% of lines and 99.5% of branches, mutants 96.7%
  and 85% with survivors 18, 92, 98 and 101 as before.
* ``signoff run signoff/fec_slice.toml --only gatesim -j 6`` on a clean clone whose ``make signoff``
  was stopped after synthesis and scan insertion: all 12 runs pass on the synthesized netlist from
  seeds 1 to 3 and all ones. The item of the final netlist fails, since no layout was built
  (``files.odb: there is no file build/fec_slice/6_final.odb``).

* CI (``.ci/run`` with an empty HOME) on a clean clone of f8eb695: passed in 1,524 s, the function
  checks with 5 passed and the early sign-off SIGNOFF PARTIAL with sdc passed.

Not run with the grown case: the gatesim of the final netlist and the full sign-off. Main's layout
takes about seven hours from a clean build, and the stopped ``make signoff`` was not taken further.

Not checked
-----------

* Mutant 92 at the ports of the slice is an argument over two proofs, not one miter. The slice
  jobs check the original RTL only. That the flag is the same with the mutant, and that
  ``decision`` is equal once the flag is set, follow from the decoder miter and the enable model of
  the clock gate. The error counters rest on the same argument.
* Mutant 12 at the ports of the slice. Its miter holds one LDPC decoder, fed by the original
  buffer. That the mutant slice's decoder and ports match follows from the decoder's three inputs
  being equal in every cycle, not from a second decoder in the miter. Mutant 91 rests on the same
  chain of jobs as mutant 98.
* Start states other than zeros. The proofs start from zeros, as the sign-off's check does. From
  any other start the leaf resets are equal five cycles later.
* The proofs read the macro models of ``models/`` and the latch model of the clock gate, not the
  kit's Liberty cells. The jobs of mutant 92 read the enable model, which gate_model compares with
  the latch model only.
