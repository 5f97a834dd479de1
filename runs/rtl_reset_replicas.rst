Final netlist against the RTL: the reset trees' replicas
=========================================================

Until this record, the sign-off's comparison of the final netlist with the RTL (check rtl) stood in
signoff/pending under a 'tool:' row, on the grounds that its verdict followed its random draw and
not the netlist (runs/rtl_comparison_draw.rst). That diagnosis was wrong: the cause was in
synthesis, and the row is removed.

What the failures had in common
-------------------------------

points.txt of the release run's rtl check (release 1.0, final netlist of 5add456) lists 247 RTL
registers and 109 netlist registers without a partner. Among the RTL ones are the reset trees'
registers under the names of their aliases: core_reset_branch (1 of 2 bits), core_reset_region (3
of 4 bits), the leaf resets (input_reset_n, symbol_buffer_reset_n, syndrome_reset_n,
llr_buffer_reset_n, chien.rst_n, solver.rst_n, reslice.rst_n, counters.rst_n,
ldpc.capture_gate.reset_n, payload.decision_gate.reset_n, deinterleave.bank_0.capture_gate.reset_n)
and block_reset_n. The rest are the counters and state that those resets clear (ldpc.loop_cycle,
ldpc.pass_a and pass_b, chien.beat, symbols.read_count, payload.word_count and so on), which stand
without a partner on both sides under the same names. Every other failing point (15,857 registers,
8 outputs and 116 macro inputs) lies downstream of them.

The RTL (fec_slice.v) builds the core reset as a tree of registers marked keep: pin, trunk, two
branch bits, four region bits and twelve leaf registers, one for each unit, so that each region of
the die has its own driver. The synthesized netlist of 13f30da had 16,403 flip-flops: Yosys had
kept the marked wires but merged the equal flip-flops behind them (wreduce joins equal bits of one
register, opt_merge equal registers), so that 7 flip-flops served the 23 bits of the core and
register reset trees. In the comparison's lines the replicas are RTL registers without a partner.
By reasoning, not shown by the tool: a merge of two replicas holds only from the first clock edge
on, when their values agree, so it cannot be paired from an arbitrary matching start, and the
registers that a replica resets then have no proved next state either.

Fix
---

flow/synth_keep.tcl, sourced by the flow's synthesis before synthesis proper
(SYNTH_CANONICALIZE_TCL), finds the 19 registers that the RTL marks keep, maps them to single-bit
flip-flops and sets keep on each, so that Yosys merges none of them. The synthesized netlist then
has 16,419 flip-flops (16 more) under the replicas' own names, and 63,029 cells against 62,218
(floorplan log: 9,381.5 um2 against 9,284.1 um2 of cells, 50.0% starting utilization against 49.7%).
Synthesis is otherwise unchanged; the RTL is unchanged.

Runs
----

``signoff run signoff/<copy>.toml --only rtl -j 2`` (signoff 1.6d) in a worktree of 1b2f114 with the
change, each with the database named as the final one. The synthesized netlist of the change has
MD5 fa5bed51..., the same as that of the full run of 9b2a05f.

=============================================================  ============  =====================================================  =====
Database given as the final one                                Draw          rtl                                                    Time
=============================================================  ============  =====================================================  =====
release 1.0 synthesized netlist (replicas merged)              --seed 2      fail: 8 outputs, 15,857 registers, 116 macro inputs;   374 s
                                                                             269 RTL and 129 netlist registers without a partner
synthesized, replicas kept                                     default       pass, 50,427 points                                    310 s
synthesized, replicas kept                                     --seed 1      pass, 50,427 points                                    333 s
synthesized, replicas kept                                     --seed 2      pass, 50,564 points                                    257 s
synthesized, replicas kept                                     --seed 3      pass, 50,427 points                                    312 s
scan stage (every flop swapped for SDFH, SI open), kept        default       pass, 50,427 points                                    310 s
scan stage, kept                                               --seed 2      pass, 50,564 points                                    249 s
=============================================================  ============  =====================================================  =====

Each pass reads::

    PASS  rtl          7 of 7 items passed
            note: compared only with scan_en = 0
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])

and gives no note of registers without a partner. The scan stage's database was the case that
failed under every draw with the replicas merged (runs/rtl_comparison_draw.rst).

What this corrects
------------------

The earlier record took the draw dependence for the cause. It was the symptom: with merged replicas
the comparison had to find the merge itself, and found it under some draws and not under others.
Both that record's table and this one are the tool's lines as run. The merged replicas also
undid the reset tree's plan (one driver for each region), which the release notes listed as a
weakness; that weakness goes with the fix.

The three address bits of deinterleaver banks 2 and 3 rest on 20,000 random cycles in every run,
as before; the sign-off passes them with a note, and no proof of them was attempted here.

Full run
--------

The release 1.1 run (runs/release_1_1.rst), ``make signoff`` on a clean clone of 9b2a05f with this
synthesis, gave on its final database::

    PASS  rtl          7 of 7 items passed, 962 s
            note: compared only with scan_en = 0
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])

and SIGNOFF PASS. The release sign-off on the same build gave rtl PASS as well. No other draw was
run on the final database.
