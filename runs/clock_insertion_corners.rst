Port-register insertion at the fast corner: parasitics of one corner only
=========================================================================

The fourth run's insertion check (scripts/clock_insertion.tcl on 6_final with the final stage's
SPEF) failed at the fast corner::

    insertion: 82 port registers at the slow corner, 303.3 to 316.1 ps ..., window 300 to 350 ps
    insertion: sym_valid_pin$_DFF_P_ at 181.7 ps, outside 182 to 213 ps at the fast corner
    Error: clock_insertion.tcl, 119 insertion: 6 port register clock pins outside their corner's window

while the ECO stage, which reads the SPEF once for each corner, gave 186.4 to 193.4 ps at the fast
corner on its own extraction of the same routing (runs/eco_full_route.rst).

Cause
-----

The check loads both corners and read the SPEF once, without -corner. OpenROAD then gives the
parasitics to the first corner (slow) only, and the fast corner was timed without the extracted
wires, about 4.7 ps early at the port registers. The slow-corner figures were right. The ECO stage,
the final stage and the sign-off read parasitics for each corner.

Fix
---

The check (and scripts/hold_split.tcl, which has the same reading) now reads the SPEF once for each
corner with -corner; FEC_SPEF names the file with %corner% for the corner, and `make signoff` gives
it the final stage's 6_final_slow.spef and 6_final_fast.spef.

Runs on the fourth run's final database (RTL 13f30da, route a53a4f4, ECO, final stage and views of
flow 32a02e6), OpenROAD at 4 threads:

==========================================  ====================  ====================  ========
Parasitics                                  Port registers, SS    Port registers, FF    Verdict
==========================================  ====================  ====================  ========
final SPEF read once, no -corner (old)      303.3 to 316.1 ps     181.7 to 188.6 ps     fail
final SPEF read for each corner (new)       303.3 to 316.1 ps     186.4 to 193.4 ps     pass
sign-off's SS.spef and FF.spef, per corner  303.3 to 316.1 ps     186.4 to 193.4 ps     pass
==========================================  ====================  ====================  ========

The third row reads the parasitics that the sign-off extracted for its own corners (its folder
parasitics/ of the fourth run's sign-off), and agrees with the second to 0.1 ps. The check's lines
with the new reading::

    insertion: 16303 sinks of clk at the slow corner, 237.3 to 316.1 ps (latest sym_data_pin[8]$_DFF_P_/CLK, earliest ldpc.read_slot[1]$_DFF_P_/CLK), late arrival at most 337.4 ps
    insertion: 82 port registers at the slow corner, 303.3 to 316.1 ps (earliest payload.pay_status\[4\]$_SDFFE_PN0P_, latest sym_data_pin\[8\]$_DFF_P_), window 300 to 350 ps
    insertion: 82 port registers at the fast corner, 186.4 to 193.4 ps (earliest sym_valid_pin$_DFF_P_, latest payload.pay_status\[0\]$_SDFFE_PN0P_), window 182 to 213 ps
    insertion: pass

The new reading on a bad input: the routed database before the ECO stage (5_route with its SPEF),
whose port registers have no delay buffers yet, fails at both corners, and its fast-corner figures
equal the ECO stage's "before" line (167.6 to 178.7 ps)::

    insertion: 82 port registers at the slow corner, 267.2 to 282.3 ps (earliest payload.skid_data\[2\]$_DFFE_PP_, latest sym_data_pin\[3\]$_DFF_P_), window 300 to 350 ps
    insertion: 82 port registers at the fast corner, 167.6 to 178.7 ps (earliest payload.skid_data\[2\]$_DFFE_PP_, latest payload.skid_status\[5\]$_DFFE_PP_), window 182 to 213 ps
    Error: ci_new.tcl, 124 insertion: 164 port register clock pins outside their corner's window

(ci_new.tcl is the run-time copy of the check in a scratch folder.)

The windows are unchanged: 300 to 350 ps at the slow corner from the specification, 182 to 213 ps at
the fast corner from this tree's fast-to-slow ratio. The fourth run's port registers are 4.4 ps
above the fast floor and 3.3 ps above the slow floor.

Not done: the fourth run's make signoff was not repeated as a whole; only the insertion check was
run again on its final database.
