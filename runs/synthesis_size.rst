Synthesis size and the LDPC_UNITS setting
=========================================

The plan sets LDPC_UNITS after the first synthesis to bring the cell count nearest 50,000. Only 4
was synthesized. With 2 or 3 units a unit writes back 6 or 5 block columns a pass, so the last
write-back lands 11 or 10 cycles after the last read, which breaks the 8-cycle layer limit of the
requirements (see the specification, section LDPC layer schedule). Those settings are not built.

Runs
----

All runs are ORFS synthesis (``make synth``) at the slow corner with LVT, RVT and SLVT, DFFHQx4
barred, an empty adder map and ``SYNTH_ARGS = -noabc``. Timing is OpenSTA on the synthesized
netlist with the functional SDC, ideal clocks and no wires.

=========================  ============  ==========  ======  =====  ==============
RTL                        cells         logic       flops   SLVT   worst setup
=========================  ============  ==========  ======  =====  ==============
LDPC decoder alone         50,291        48,288      11,669  13.8%  +455 ps
full block, first link     65,016        61,555      15,606  16.6%  +291 ps
full block, commit 60301d0 62,460        59,218      16,399  13.2%  +278 ps
=========================  ============  ==========  ======  =====  ==============

Cells are standard cells without the 12 macros; logic leaves out buffers and ties.

Diagnosis
---------

The plan estimated 42,000 cells before repair, 26,000 of them in the LDPC decoder. The decoder
maps to about 45,000 cells and 12,500 flops: two phases of posteriors (3,072 flops, each with a
load multiplexer), one 8-way read multiplexer and rotator per unit, the 2,688-flop extrinsic delay
line, and 3,072 flops of check messages. ASAP7's cells are small, so the same logic takes more
cells than the plan's estimate assumed. A hierarchical synthesis gave 68,867 cells and 27.2% SLVT,
close to the 28% cap, so synthesis stays flat.

The block is therefore about 25% above the plan's 50,000 cells, and well inside the locked
ceiling of 100,000. Reducing it needs an architecture change (for example, reading the channel
LLRs from the staging register in the first pass instead of copying them into a phase), which has
not been reviewed and is not made.
