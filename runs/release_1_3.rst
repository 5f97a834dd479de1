Release 1.3 run
===============

A clean clone of fdf5fcc with an empty build folder was built with ``make signoff`` at the
Makefile's thread counts (8 threads, 12 for the route and ECO stages), and then judged with
``signoff run signoff/fec_slice.toml --release`` on the same build. Against release 1.2 (190280e),
fdf5fcc changes the ECO stage's route (only the nets that it changes are routed again), the views
and their read-back, the order of ``make signoff`` (proofs first, the three view corners side by
side) and the documents; the RTL (13f30da), the constraints and the sign-off configuration are the
same. The lock was reachable beside the clone, so the lock check ran. No file of the clone other
than runs/signoff.csv, which the sign-off's --record writes, was changed during the run.

A first start of this run, from a clone of 6e28991, was stopped after eight minutes: on a clean
checkout the proofs' job of ``make signoff`` wrote its log into build/ before any stage had made
that folder, so it would have left no status and failed the target at its end. fdf5fcc creates the
folder first.

Other jobs shared the machine (15 cores, 47 GB): bench, proof and ECO trials of the counter clear
for about an hour from 23:00, a CI run on a clean clone from 00:17 to 00:36, and from 01:13 the
synthesis of the patched RTL and the first part of its ECO stage, which the kernel stopped for
memory at 01:37 (it took nothing from this run, whose sign-off went on). They lengthened the
placement, the route and the sign-off; thread counts and results are not affected by load.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Ended        Result
==========================================  ===========  ==========================================
start                                       23:00
synthesis, floorplan, macros, pins, grid,   23:03        62,948 cells (sign-off count) and 12
scan swap                                                macros
placement                                   23:16
clock tree and repair                       23:24
route                                       00:41        detailed route, 0 markers; extracted
                                                         +24.8 ps at SS, +5.1 ps hold at FF
ECO                                         01:06        39 cells added, 78 nets routed again, 0
                                                         markers, 0 antenna nets; route 17 min,
                                                         stage 23 min; extracted +25.15 ps at SS,
                                                         +7.40 ps hold at FF
final, GDS                                  01:12
views, three corners side by side           01:21
sign-off and project checks                 01:47        sign-off 21 minutes beside the checks;
                                                         the proofs ended at 23:28
==========================================  ===========  ==========================================

``make signoff`` ended at 01:46:39 with exit 0, 2 hours 46 minutes after the start. The route stage
took 77 minutes and the ECO stage 25, against 69 and 63 in the last build of release 1.2's flow.

The routed database and its SPEF have the MD5 digests of those of the 5dca200 build (doc/release.rst,
section Main branch), and the ECO stage's database that of the trial of the incremental route on
that routed database (runs/eco_incremental.rst), so the stages repeat exactly. The ECO stage made
the same 39 cells in the same places as in release 1.2 and routed only 78 nets again, so the final
database differs from release 1.2's (sha256 b3804fb36cd7... against 571342873e01...), and so do
the DEF and the GDS. doc/layout.png, drawn again from this final database by scripts/layout_picture.tcl and
scripts/layout_picture.py, is byte for byte the committed picture, since no cell moved.

Verdicts
--------

The sign-off of ``make signoff`` (with --record), its main lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  rtl          7 of 7 items passed, 1261 s
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    PASS  mutants      2 of 2 items passed, 1285 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3553e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.025145 hold_slack_ns=0.007403 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release sign-off was started at 02:30 on the same build, once ``make signoff`` had ended (and,
for lack of memory beside it, once the ECO stage of the counter clear had ended), and took 19
minutes, with that ECO's final stage and views running beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3553e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.025145 hold_slack_ns=0.007403 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending. runs/signoff.csv as written by ``make signoff`` of this run is the committed
file.

Every project check of ``make signoff`` passed:

=================================  =================================================================
Check                              Result
=================================  =================================================================
floorplan and scan                 pass
scan shift                         16 of 16 chains, 0 mismatches (15 chains of 1,087 or 1,088 flops
                                   on clk, 113 on reg_clk)
lockstep, RTL and final netlist    3 of 3 seeds (about 201,900 clk and 20,200 reg_clk cycles each),
                                   0 mismatching samples, 0 unknown
insertion, both corners            port registers SS 304.6 to 311.1 ps (window 300 to 350), FF
                                   187.3 to 193.8 ps (window 182 to 213); every clk sink 222.0 to
                                   312.5 ps at SS (late arrival at most 333.4 ps)
withdrawn macro                    none in the synthesized and final netlists or the GDS
SLVT share                         9.6% of 69,146 cells
four-state reset                   pass
differential simulation            9 of 9
formal                             52 of 52
view read-back                     LEF, netlist at three corners and Liberty at three corners pass;
                                   every interface within 1.6 ps of optimism (scan in on clk, setup
                                   at SS), pessimism at most 5.9 ps (payload hold at FF)
=================================  =================================================================

Figures against release 1.2
---------------------------

==================================  ======================  ======================================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================================
Setup at SS, extracted              +23.9 ps                +25.1 ps (ldpc.boundary_b into unit 3)
Hold at FF, extracted               +7.4 ps                 +7.4 ps (SRAM address pin, estimate)
Port registers, SS                  304.4 to 310.7 ps       304.6 to 311.1 ps
Port registers, FF                  187.3 to 193.3 ps       187.3 to 193.8 ps
Port skew at SS                     44.1 ps                 44.4 ps
Clock-pin slew at TT                30.6 ps                 30.7 ps
Slew limit, worst at FF             312.3 ps                313.9 ps (of 320)
Static IR drop                      2.24% VDD, 2.21% VSS    2.24% VDD, 2.21% VSS
Power at TT, workload               86.9 mW                 86.9 mW
Wire length                         435,508 um              435,525 um
ECO stage                           63 min, full route      25 min, 78 nets routed again
make signoff                        4 h 35 min (shared)     2 h 46 min (shared)
==================================  ======================  ======================================

The Liberty views of this layout, in the read-back (view slack minus netlist slack, ps; a positive
figure is optimistic):

===================  =========  ========  =========  ========  =========  ========
Interface            SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
===================  =========  ========  =========  ========  =========  ========
Symbol input         +1.3       +0.2      +0.8       +0.2      +0.5       -0.1
Payload ready        +1.5       +0.0      +0.8       +0.1      +0.8       -0.1
Payload              +0.2       -0.9      +0.4       -4.2      +0.7       -5.9
Register port in     +0.7       +0.1      +0.6       +0.2      +0.4       +0.0
Register port out    +0.0       -0.1      +1.0       -0.5      +1.5       -0.8
Scan in, clk         +1.6       +0.1      +0.9       +0.1      +0.8       -0.2
Scan out, clk        -0.4       +0.8      +0.5       +0.1      +1.0       -0.5
Scan in, reg_clk     +0.7       +0.1      +0.4       +0.2      +0.3       +0.0
Scan out, reg_clk    -0.1       +0.3      +0.7       -0.4      +1.0       -0.8
===================  =========  ========  =========  ========  =========  ========

Not run in this record: the failing inputs of the view read-back (``make views-readback-fails``),
which runs/views_readback.rst records on release 1.2's views, and a sign-off with another draw.
