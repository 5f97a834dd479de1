Fourth run: the ECO stage with a full detailed route
====================================================

RTL 13f30da. The ECO stage of flow 32a02e6 ran on the routed database of the third run (flow
a53a4f4, runs/route_third.rst), and the final stage, the views and the sign-off followed on its
output. 8 threads for the layout stages.

Why the whole die is routed again
---------------------------------

The third run's ECO stopped three times in its incremental detailed route on pins without access
points (DRT-1231), each time on a scan flop next to a new cell and on nets that the ECO had not
touched. Each attempt first walked the whole die (its first iteration reported 578 and then 1,162
violations at 10% and 50%), so a restart cost about 20 minutes and the next attempt stopped on
another pin. The stage now takes up the wires of every signal and clock net after the incremental
global route, keeps the guides, and routes the whole block again in detail::

    eco: 62 cells added, 0 resized, 121 nets routed again
    eco: wires of all 69523 routed signal and clock nets taken up for detailed route

The edits are those of the third run's attempt, because the stage repeats exactly on the same
database: one or two delay buffers on each of the 10 port-register leaf nets (estimated 307.7 to
313.1 ps at SS and 186.1 to 196.6 ps at FF, against the window of 305 to 317.9 ps that the stage
aims at), and 50 hold buffers that lift the worst FF hold from -1.94 ps to +10.1 ps, estimated
where changed.

A first run of this stage stopped after about 1 hour 35 minutes of detailed routing, in its sixth
iteration with 11 violations left, when the router could not open its marker file::

    [ERROR ODB-0269] Unable to open $::build_dir/reports/5_2_eco_drc.rpt-5.rpt to write markers

The command had been handed to tee in braces, so its variables were never substituted. It is now
built with list, and a check in a scratch session showed the substitution.

Detailed route
--------------

Pin access found no pin without an access point, and the route converged as the route stage's did
(23,072, 2,840, 1,656 and 8 there)::

    [INFO DRT-0199]   Number of violations = 23163.
    [INFO DRT-0199]   Number of violations = 2770.
    [INFO DRT-0199]   Number of violations = 1604.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:56:14, elapsed time = 01:50:00, memory = 25959.24 (MB), peak = 29061.41 (MB)
    detailed route: 0 markers, 0 antenna nets

The stage took 119 minutes in all. Its extraction of the new layout gave::

    extracted, slow: setup wns 26.82 tns 0.00, hold wns 28.41 tns 0.00
    extracted, fast: setup wns 291.14 tns 0.00, hold wns 6.16 tns 0.00
    port registers after, slow: 303.3 to 316.1 ps, clock mean 270.9 ps, port skew 45.2 ps
    port registers after, fast: 186.4 to 193.4 ps, clock mean 170.3 ps, port skew 23.2 ps
    clock insertion, slow: 16315 sinks, latest 316.1 ps, 0 above 350 ps
    clock-pin slew, slow corner: worst 48.8 ps

The port registers landed 4 ps lower at the bottom and 3 ps higher at the top than the estimate,
because every wire was routed again. They are inside the window of 300 to 350 ps, with 3.3 ps to
spare at the floor, and inside sign-off's port skew limit of 50 ps with 4.8 ps to spare.

After the ECO
-------------

The final stage, the views and ``signoff run --record`` followed, with the project's checks beside
the sign-off (formal and differential ran earlier the same day on the same RTL: 12 of 12 and 6 of
6). Sign-off figures, against the third run without the ECO:

==============================  ===========================  ===========================
Figure                          Third run (no ECO)           Fourth run
==============================  ===========================  ===========================
Setup, SS                       +29.3 ps                     +26.8 ps
Hold, FF                        -1.9 ps (scan_in[13])        +6.1 ps (sym_data[11])
Port registers, SS              267.2 to 282.3 ps            303.3 to 316.1 ps
Port registers, FF              163.6 to 174.1 ps            181.7 to 188.6 ps
Port skew, SS                   9.4 ps                       45.2 ps
Every clk sink, SS              238.1 to 307.6 ps            237.3 to 316.1 ps
Clock-pin slew, TT              33.1 ps                      33.1 ps
Cell area                       11,693 um2                   11,698 um2
Wire length                     431.5 mm                     431.7 mm
Power, TT                       87.5 mW                      87.6 mW
IR drop, VDD and VSS            2.25% and 2.22%              2.25% and 2.22%
==============================  ===========================  ===========================

The worst setup path at SS runs from the core reset leaf sync_core_reset_n through its buffer tree
to the enable of LDPC unit 3's pipeline clock gate (arrival 1.107 ns, required 1.134 ns, +26.8 ps).
The worst hold path at FF is the input sym_data[11] into its pin register (+6.1 ps). The global
routes are the route stage's (no overflow, M2 at 55.35%), with only the 121 edited nets routed
again.

The sign-off verdict was SIGNOFF FAIL with 26 checks passed: rtl stayed open under its 'tool:' row
(runs/rtl_comparison_draw.rst), and slack failed only because its pending row had nothing left to
hold, so that row was removed::

    FAIL  slack        36 of 37 items passed, 311 s
            fail pending/*: nothing fails under the pending row fec_slice:slack: remove the row

With the row removed, ``signoff run --only slack`` on the same layout passed::

    PASS  slack        36 of 36 items passed, 152 s
    figures: period_ns=1 setup_slack_ns=0.026818 hold_slack_ns=0.006145

Of the project's checks, the floorplan and scan check, the scan shift of all 16 chains, the lockstep
simulation (3 seeds, no mismatch), the SLVT share (8.2%), the withdrawn macro, the four-state reset
and the view read-back passed. The read-back of the fast netlist view now equals the sign-off,
because each corner has its own SDC view. The insertion check failed at the fast corner::

    insertion: 82 port registers at the slow corner, 303.3 to 316.1 ps (earliest payload.pay_status\[4\]$_SDFFE_PN0P_, latest sym_data_pin\[8\]$_DFF_P_), window 300 to 350 ps
    insertion: sym_valid_pin$_DFF_P_ at 181.7 ps, outside 182 to 213 ps at the fast corner
    Error: clock_insertion.tcl, 119 insertion: 6 port register clock pins outside their corner's window

This failure came from the check, not from the layout: it read the SPEF for the slow corner only,
so the fast corner was timed without the extracted wires. Read for each corner, the same layout
gives 186.4 to 193.4 ps at the fast corner and passes (runs/clock_insertion_corners.rst).

Not done
--------

The incremental route was not tried again with the neighbours of the new cells taken up in advance,
which might save most of the two hours that the full route costs.
