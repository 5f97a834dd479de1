Final netlist against the RTL: the comparison's random draw
==========================================================

This record's diagnosis, that the comparison's verdict follows its draw and not the netlist, was
wrong. The cause was synthesis merging the reset trees' replicas; rtl_reset_replicas.rst has the
runs that show it and the fix. The tables below stand as the tool's lines as run.

The sign-off's comparison of the final netlist with the RTL (check rtl) failed on the second and third
full runs, while the synthesized netlist of the same synthesis passed it and the equivalence of the
final netlist with the synthesized one (check equiv, where an undecided point fails) passed. Each
failure has the same form::

    fail outputs: 8 of 59 outputs differ from the RTL: reg_rdata[22], reg_rdata[23], ...
    fail registers: 15857 of 16406 registers' next states differ from the RTL
    fail macros: 116 of 847 macro inputs differ from the RTL
    note: 247 registers of the RTL have no partner: crossing.register_slice[4], ...
    note: 109 registers of the final netlist have no partner: _101403_, ...

and abc.cases in the check's folder holds no counterexample (``# DONE`` only). The registers without
a partner are the ones whose RTL name differs from the netlist's (register aliases such as
crossing.register_slice for registers.register_slice, the reset tree's replicas that synthesis
merges, the one-hot recoding of registers.state) together with the counters that they reset.

Bisection
---------

Every database of the third run's flow (RTL 13f30da, synthesized netlist MD5 427b0eae...) was given
to ``signoff run --only rtl`` as the final database, in a copy of the checkout of b60ea89, at 2 cores a
run. Variants of the power-grid database were written by a copy of the scan stage's swap with a
name filter, so that only some flops became SDFH scan flops. A result of "pass" below means that
every compare point was proved except three deinterleaver address bits that rest on 20,000 random
cycles; the run itself reported FAIL only because the pending row for rtl had nothing to hold.

=========================================================  ===========  ==============================
Database given as the final one                            Draw         rtl
=========================================================  ===========  ==============================
synthesized (DFFHQN flops)                                 default      pass
synthesized                                                --seed 2     fail, 269 / 129 unpartnered
synthesized                                                --seed 3, 4  fail, 231 / 91
floorplan                                                  default      pass
power grid                                                 default      pass
scan swap (every flop SDFH, SI open)                       default      fail, 247 / 109
scan swap                                                  --seed 2     fail
scan swap, SE of every SDFH also held at 0 in [[inserted]]  default      fail, 247 / 109
clock tree                                                 default      fail, 247 / 109
final layout of the third run                              default      fail, 247 / 109
final layout of the third run                              --seed 3, 4  fail, 231 / 91
power grid, all flops swapped but the 11 reset-tree flops  default      pass
the same                                                   --seed 2     fail
power grid, one flop swapped                               default      fail
power grid, 407 register-port flops swapped                default      fail
power grid, 12,472 LDPC flops swapped                      default      fail
power grid, all swapped but the 4 core reset-tree flops    default      fail
power grid, all swapped but the 7 synchronizer flops       default      fail
power grid, all swapped but the 109 unpartnered flops      default      fail, 231 / 91
=========================================================  ===========  ==============================

A small design with the same features (two equal registers that synthesis merges, a reset pipeline
whose replicas feed the synchronous resets of two counters, scan_en held at 0) was synthesized with
Yosys on the same cells and compared before and after the same swap. Both passed.

Diagnosis
---------

On this design the comparison's verdict follows its random draw, not the netlist's function. The
synthesized netlist passes with the default draw and fails with three others, with the same outputs
and the same kind of unpartnered registers as the final netlist, and no failing run gives a
counterexample. A pass pairs every register and proves every next state under that pairing, so it
stands as a proof; a failure without a counterexample only says that no pairing was found. Swapping a single flop fails, while
swapping all but eleven passes, and that pass does not hold under another draw either. Nothing in
the bisection points to a difference in function, and the equivalence of the final netlist with the
synthesized one is proved by the sign-off at every run. The check is the sign-off's own, so the item
stays open as a tool limitation in signoff/pending, and nothing in the design or the flow was
changed for it.

What stands in
--------------

* equiv, final netlist against the synthesized one: proved in every sign-off run.
* rtl on the synthesized netlist with the default draw: passes (the table above).
* gatesim: the sign-off's bench on the final netlist passes.
* tests/lockstep: the RTL and the final netlist simulated side by side in Verilator under random
  legal traffic of both clocks (frames from the reference model's transmitter, back-pressure,
  register writes and reads, resets of each domain), every output but scan_out compared on every
  falling edge of either clock. On the final netlist of the third run it compared 201,900 clk and
  20,200 reg_clk cycles for each of three seeds without a mismatch (3 minutes). With one gate in the
  reg_rdata cone swapped for its dual (an OA21 for an AO21) it failed on the 86th clk cycle.

The lockstep simulation is two-state and zero-delay, so it sees no unknown values, timing or
metastability, both sides share the SRAM models, and logic that the traffic does not reach (such as
counter saturation) is not compared.

Tried again with signoff 1.6d
-----------------------------

``signoff run signoff/fec_slice.toml --only rtl`` with signoff 1.6d, in the checkout, on the fourth
run's final database (route a53a4f4, ECO and final stage of flow 32a02e6), failed in the same form::

    note: 247 registers of the RTL have no partner: crossing.register_slice[4], crossing.register_slice[3], ...
    note: 109 registers of the final netlist have no partner: _101403_, _101404_, _101405_, ...
    SIGNOFF PARTIAL fec_slice (not signed off): 0 passed; open: rtl

Its points.txt lists 16,336 points that are not proved, led by reg_rdata[22] to [31] and the inputs
of llr_store.memory.macro, as before. The same command on the synthesized netlist as the final
database (files.odb set to 1_synth.odb in a copy of the checkout of 7858609) passed with the default
draw, as under the earlier version::

    note: not a full proof: 3 of 50484 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    note: nothing fails under the pending row fec_slice:rtl in signoff 1.6d: remove the row if its fault is mended

Not done: a proof of the final netlist against the RTL by another tool, and a search for a draw
under which the final netlist passes.
