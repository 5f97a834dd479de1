Final netlist against the RTL: the synthesis front end
=====================================================

The second full run (flow 98795c3) failed the sign-off's comparison of the final netlist with the
RTL, while equivalence of the final netlist with the synthesized one passed::

    fail outputs: 8 of 59 outputs differ from the RTL: reg_rdata[22], reg_rdata[23], ...
    fail registers: 15848 of 16407 registers' next states differ from the RTL
    fail macros: 116 of 847 macro inputs differ from the RTL
    note: 237 registers of the RTL have no partner: crossing.register_slice[4], ...
    note: 97 registers of the final netlist have no partner: _103135_, ..., chien.beat[0], ...

Diagnosis
---------

The difference already existed after synthesis. The unpartnered RTL registers carry the names of
other aliases of the same nets: beat_index for symbol_input.index, codeword_index for
deinterleave.out_index, crossing.register_slice for registers.register_slice, and the clock gates'
enable ports for their registers. The sign-off and the simulator read the RTL through slang. The
flow synthesized through Yosys's own Verilog reader, which picks other names for the same
registers (ldpc.decision_value for ldpc.ldpc_decision, the synchronizers' stage2 for q,
payload.main_data for payload.pay_data, and so on).

Only one state machine is recoded (registers.state, 3 to 5 bits, one-hot), in both netlists alike,
and no register array is inferred as memory in either. Both readings give 16,403 flops.

Two syntheses of the frozen RTL (13f30da) with the flow's settings, differing only in the front
end, were each compared with the RTL by `signoff run --only rtl` with the synthesized database as
the final one:

=====================  ===========  ======================================================  =====
front end              cells        rtl check                                               time
=====================  ===========  ======================================================  =====
Yosys Verilog reader   63,003       fail: 8 outputs, 15,852 registers, 116 macro inputs     417 s
slang                  62,218       pass: 50,484 points, 3 of them on 20,000 random cycles  473 s
=====================  ===========  ======================================================  =====

The three points left to random cycles are address bits of deinterleaver banks 2 and 3.

Fix
---

Synthesis reads the RTL through slang (SYNTH_HDL_FRONTEND = slang in the flow configuration), the
same front end as the simulator and the sign-off. The scan stitcher and the floorplan check accept
a synchronizer's second stage under either name (stage2, or q as slang names it), and the crossing
entry for the counter snapshot names counters.snapshot.

Not settled
-----------

Whether the old netlist's function differs from the RTL was not shown either way. The sign-off's
equivalence check between the two netlists (the old one as the final netlist, the slang one as the
synthesized one) also fails, on renamed registers that it does not partner (counters.snapshot
against counters.snapshot_register, and 1,249 registers behind them), so it cannot decide. The bench
passed on the old netlist in gatesim, from three random starts and from all ones.

Full run on the slang netlist
-----------------------------

The third full run (runs/route_third.rst) synthesized through slang and still failed this check on
its final netlist: 8 outputs, 15,856 registers and 116 macro inputs differ, with 247 RTL registers
(crossing.register_slice among them) and 109 netlist registers (``_101403_`` and others, named so
already in the synthesized netlist) unpartnered. Its equivalence check of the final netlist against
the synthesized one passed. The pass in the table above was on the synthesized database given as the
final one, so the front end was not the whole cause, and what the physical flow changes that the
rtl check cannot partner was not found.
