Release 1.4 run
===============

A clean clone of 7246bb2 with an empty build folder was built with ``make signoff`` at the
Makefile's thread counts (8 threads, 12 for the route and the release's ECO stage, 6 for the
counter clear's ECO stage), and then judged with ``signoff run signoff/fec_slice.toml --release``
and ``signoff run signoff/fec_slice_counter_clear.toml --release`` on the same build. 7246bb2
holds release 1.3 (RTL 13f30da, flow fdf5fcc) and the counter clear of release 1.4 as patches and
an ECO stage on release 1.3's final database (runs/eco_counter_clear.rst). The lock was reachable
beside the clone, so the lock check ran. No file of the clone other than runs/signoff.csv, which
the sign-offs' --record writes, was changed during the run.

Apart from a few minutes of small jobs outside the clone (a trial of a test at 04:15, the layout
picture at 05:45, file comparisons), nothing else ran on the machine (15 cores, 47 GB) until the
release sign-off under the release bars started at 07:21, so the stage times up to then are those
of an idle machine.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Ended        Result
==========================================  ===========  ==========================================
start                                       04:08
synthesis                                   04:11        62,948 cells (sign-off count), 12 macros
floorplan, macros, pins, grid, scan swap    04:12
placement                                   04:25
clock tree and repair                       04:34
route                                       05:53        0 markers; 5_route.odb equal to release
                                                         1.3's (MD5)
release ECO stage                           06:13        78 nets routed again, 0 markers;
                                                         5_2_eco.odb equal to release 1.3's (MD5)
final, GDS                                  06:18        6_final.odb equal to release 1.3's
                                                         (sha256 b3804fb36cd7...)
patched synthesis and cones                 06:19        62,415 cells; cones.tcl equal to the
                                                         trial's below
counter clear ECO stage                     06:51        256 cells added, 68 removed, 464 nets
                                                         taken up, detailed route 27 minutes, 0
                                                         markers; 5_2_eco.odb equal to the trial's
                                                         (MD5)
release views, three corners side by side   07:01
release sign-off                            07:20        SIGNOFF PASS, 28 passed (19 minutes)
release project checks and view read-back   07:24        every check passes
ECO final stage, views, checks              07:45        views one corner at a time, 9 minutes each;
                                                         every check passes
ECO sign-off and view read-back             08:13        SIGNOFF PASS, 29 passed (24 minutes);
                                                         read-back pass
==========================================  ===========  ==========================================

``make signoff`` ended at 08:13:27 with exit 0, 4 hours 5 minutes after the start. From 07:24 to
07:45 it waited for the ECO's views and checks, whose three view corners run one after another;
side by side, as the release's run, they would have saved about 18 minutes. The proofs of the
mutant survivors (52 jobs) ran beside the layout stages and ended at 04:41.

The route stage took 79 minutes (77 in the release 1.3 run), and the counter clear's ECO stage 32
minutes, of which 27 in detailed route, against 38 and 31 minutes in the trial on a copy of the
release 1.3 run's build (runs/eco_counter_clear.rst), which shared the machine. The routed
database, the release ECO stage's database and the final database are those of release 1.3, so
make rebuilds release 1.3 byte for byte. The patched synthesis differs from the trial's only in the
source paths of its attributes, the cones are the same, and the counter clear's ECO database
equals the trial's (MD5 e473f405...). The SPEF written by the stage differs from the trial's
in its header only.

Verdicts
--------

The release sign-off of ``make signoff`` (with --record), its main lines::

    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 1153 s
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3553e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.025145 hold_slack_ns=0.007403 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's sign-off of ``make signoff`` (with --record), its main lines::

    PASS  frozen       6 of 6 items passed, 347 s
            note: placement: frozen.except allows 68 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  crossings    7 of 7 items passed, 372 s
    PASS  slack        36 of 36 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 860 s
    PASS  rtl          7 of 7 items passed, 1270 s
            note: not a full proof: 3 of 50573 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62415 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11707 wire_length_um=4.4203e+05 power_mw=86.948 period_ns=1 setup_slack_ns=0.025145 hold_slack_ns=0.007403 timed_endpoints=71126 exceptions=6 excepted_endpoints=260 max_delays_ns=1
    SIGNOFF PASS fec_slice_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures are cells_added 256 (goal at most 300), cells_removed 68, cells_resized 0,
cells_moved 0 and nets_rerouted 571 (goal at most 600), and pins, pin order, outline, placement
and clock tree show no change beyond the names listed under except, as in the trial. Both
sign-offs wrote the figures already in runs/signoff.csv, so the file did not change.

The release sign-off under the release bars (07:21 to 07:41, beside the ECO's views and checks)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's sign-off under the release bars (08:14 to 08:39, after ``make signoff`` had ended, with a CI run beside it from 08:26)::

    PASS  frozen       6 of 6 items passed, 319 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_slice_counter_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is pending in either configuration. runs/signoff.csv as written by ``make signoff`` of
this run is the committed file.

Project checks
--------------

=================================  ==============================  ==============================
Check                              Release layout                  ECO layout
=================================  ==============================  ==============================
floorplan and scan                 pass, 16 chains of 1,087 to     pass, 16 chains of 1,087 to
                                   1,088 flops on clk, 113 on      1,089 flops on clk, 114 on
                                   reg_clk                         reg_clk
scan shift                         16 of 16 chains, 0 mismatches   16 of 16 chains, 0 mismatches
lockstep with the RTL              3 of 3 seeds, 0 mismatches      3 of 3 seeds against the
                                                                   patched RTL, 0 mismatches
insertion, port registers          304.6 to 311.1 ps SS, 187.3     the same
                                   to 193.8 ps FF
insertion, every clk sink          16,318 sinks, 222.0 to 312.5    16,320 sinks, the same range
                                   ps at SS
withdrawn macro                    none                            none
SLVT share                         9.6% of 69,146 cells            9.7% of 69,334 cells
four-state reset                   pass (RTL)                      pass (patched RTL)
differential simulation            9 of 9                          not run (release survivors
                                                                   only)
formal                             52 of 52                        7 of 7 (make formal-eco)
view read-back                     pass, every interface within    pass, every interface within
                                   1.6 ps of optimism              1.5 ps of optimism, pessimism
                                                                   at most 5.9 ps
=================================  ==============================  ==============================

Figures against release 1.3
---------------------------

==================================  ======================  ======================================
Figure                              Release 1.3             Release 1.4 (ECO layout)
==================================  ======================  ======================================
Setup at SS, extracted              +25.1 ps                +25.1 ps (the same path)
Hold at FF, extracted               +7.4 ps                 +7.4 ps (the same path)
Port registers, SS and FF           304.6 to 311.1 ps,      the same
                                    187.3 to 193.8 ps
Clock-pin slew at TT                30.7 ps                 32.1 ps
Static IR drop                      2.24% VDD, 2.21% VSS    2.24% VDD, 2.21% VSS
Power at TT, workload               86.931 mW               86.948 mW
Wire length                         435,525 um              442,026 um
Cell area                           11,692 um2              11,707 um2
Cells placed                        69,146                  69,334 (256 added, 68 removed)
Nets routed in the last stage       78 (release ECO)        571 rerouted (464 taken up)
Route time                          77 min full route       27 min ECO detailed route
==================================  ======================  ======================================

doc/layout.png was drawn by ``make layout-picture`` (06896f2) from the trial's ECO database, whose
final database has the sha256 digest of this run's (c4bf1e5503ed...); the 256 cells that release
1.3's final database lacks are green, and they gather at the south edge beside the register port
and the counters.

Nothing failed in this run, and no stage or check was started again. The two levels' sign-offs do
not run side by side: both write runs/signoff.csv with --record, so ``make signoff`` starts the
ECO's once the release's has ended. The release's sign-off runs beside the ECO's final stage,
views and checks instead, and the run fits one session with more than three hours to spare on this
machine.

Not run in this record: the failing inputs of the view read-back (``make views-readback-fails``),
the differential simulation on the patched RTL, and a sign-off with another mutant draw.
