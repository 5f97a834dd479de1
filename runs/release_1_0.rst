Release 1.0 run
===============

A clean clone of 5add456 with an empty build folder was built with ``make signoff`` at the
Makefile's thread counts (8 threads, 12 for the route and ECO stages), and then
``signoff run signoff/fec_slice.toml --release`` was run on the same build. The release sign-off
was started once the views were written, while the sign-off of ``make signoff`` was still running.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Time         Result
==========================================  ===========  ==========================================
synthesis                                   3 min        62,137 cells and 12 macros
floorplan, macros, pins, grid, scan swap    1.5 min
placement                                   13.5 min
clock tree and repair                       11 min       4,430 hold buffers
route                                       105.5 min    detailed route 1 h 34 min, 0 markers
ECO                                         85 min       62 cells added, detailed route 1 h 14 min,
                                                         0 markers, 0 antenna nets
final, GDS                                  4.5 min
views, one corner a session                 6.5 min
sign-off and project checks                 31 min
==========================================  ===========  ==========================================

From the start to the last check took 4 hours 18 minutes, and the release sign-off beside the
last checks 21 minutes. The route stage's detailed route went
through 23,072, 2,840, 1,656, 37, 9, 8, 8 and 0 violations, and the ECO stage's through 23,163,
2,770, 1,604, 60, 12, 11, 6 and 0, as at 8 threads::

    [INFO DRT-0267] cpu time = 17:23:09, elapsed time = 01:34:12, memory = 26146.99 (MB), peak = 29963.95 (MB)
    [INFO DRT-0267] cpu time = 13:46:50, elapsed time = 01:14:17, memory = 26610.59 (MB), peak = 30404.16 (MB)

At 8 threads the two detailed routes took 2 hours 0 minutes and 1 hour 50 minutes
(route_third.rst, eco_full_route.rst). The final DEF and netlist are the same files as those of the
fourth run, byte for byte, and the SPEF differs only in its date line, so the 12-thread route gives
the fourth run's layout and every figure of that run stands for this one.

Verdicts
--------

The sign-off of ``make signoff`` (with --record)::

    OPEN  rtl          3 of 6 items passed, 1554 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62137 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11698 wire_length_um=4.3169e+05 power_mw=87.571 period_ns=1 setup_slack_ns=0.026818 hold_slack_ns=0.006145 timed_endpoints=71448 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF OPEN fec_slice (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

This run found no lock beside the clone and left the lock check out. The figures it wrote equal
those already in runs/signoff.csv, so that file is unchanged. The release sign-off ran with the
lock beside the clone::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rtl          3 of 6 items passed, 1250 s
            fail outputs: 8 of 59 outputs differ from the RTL: reg_rdata[22], reg_rdata[23], reg_rdata[25], reg_rdata[26], reg_rdata[27] and 3 more [open: tool: ...]
            fail registers: 15856 of 16406 registers' next states differ from the RTL: ...
            fail macros: 116 of 847 macro inputs differ from the RTL: ...
            note: 247 registers of the RTL have no partner: crossing.register_slice[4], ...
            note: 109 registers of the final netlist have no partner: _101403_, _101404_, ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL fec_slice (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the only failure is the comparison of the final
netlist with the RTL, which stands under its 'tool:' row (rtl_comparison_draw.rst). Its figures are
those of the fourth run's final netlist with signoff 1.6d: 247 RTL and 109 netlist registers without
a partner. Every other check of the sign-off passed, among them setup (+26.8 ps at SS), hold
(+6.1 ps at FF), clocks, electrical, IR drop, DRC, LVS, routing, equiv, gatesim and mutants.

Project checks
--------------

``make signoff`` ended with exit 2, from the proof job for mutant 92 alone:

=================================  =================================================================
Check                              Result
=================================  =================================================================
floorplan and scan                 pass, 16,403 scan flops in 16 chains
scan shift                         16 of 16 chains, 0 mismatches
lockstep, RTL and final netlist    3 of 3 seeds, 0 mismatching samples, 0 unknown
insertion, both corners            SS 303.3 to 316.1 ps, FF 186.4 to 193.4 ps, every clk sink 237.3
                                   to 316.1 ps at SS
withdrawn macro                    none in the netlist or the GDS
SLVT share                         8.2%
four-state reset                   pass
differential simulation            6 of 6
formal                             15 of 16, survivor_92 TIMEOUT at 1,202 s
view read-back                     LEF, netlist at three corners and Liberty at three corners pass
=================================  =================================================================

Not done
--------

The GDS was not compared with the fourth run's byte for byte, since it carries its write date. No
sign-off was run with another draw (--seed).
