Counter clear as an ECO
=======================

Release 1.4 adds a read-and-clear of the eight counters (fec_slice interface specification,
section Counters) as a change after release, on the final database of release 1.3. The RTL, bench,
model and case files of the change are patches in eco/counter_clear, applied by ``make
eco-source`` to a copy under build/counter_clear/source, so the release's own files and stages are
untouched and still rebuild release 1.3.

Patch
-----

The patch adds three flops: the clear bit in the register domain (crossing.snapshot_clear), loaded
with reg_wdata[0] at each SNAPSHOT write, and two core flops (crossing.clear_request, loaded with
the clear bit when the request toggle has come through its synchronizer, and crossing.snapshot_copy,
one cycle after the take). The snapshot clock gate's enable moves from the take to snapshot_copy,
and each counter loads that edge's increment when snapshot_copy and clear_request are both high.
The counters' next value without clear is kept as a net of its own (a keep attribute), so that
synthesis leaves the released function standing as one net.

Cones
-----

Resynthesis builds unchanged logic in other shapes: a structural comparison of the patched
netlist with the release's synthesized netlist found 7,612 changed sinks and 40,007 gates to copy,
nearly all of them in unchanged units, because the two syntheses size and share cells
differently and name eight registers by number. eco/cones.py therefore compares functions. Each
net of the release's final netlist and of the patched netlist gets its value on 4,096 random
patterns of the leaves (registers matched by name without the synthesis suffix, unnamed registers
by the signature of their D input, ports and ties), computed from the Liberty functions. A sink
whose signature differs, or that is new, has changed, and its cone is copied from the patched
netlist only down to nets whose signature the release's netlist already has; the nets that fed the
changed sinks in the release come first. Nearly constant nets are never reused. The layout's
copies of a clock gate (NAME_1 and so on) get the same new enable as the gate.

On the release's final netlist this gives 132 changed sinks (the 128 counter bits, the snapshot
clock gate with its 15 copies, and the D inputs of the three new flops), 248 copied gates and 191
nets of the release read. A match of signatures is no proof: the sign-off's equivalence check of the
ECO netlist against the patched synthesis is.

ECO stage
---------

eco/functional_eco.tcl opens the release's final database with its extracted parasitics (nets
that the patch changes are estimated from placement), takes out the fill cells, creates the new
flops as scan flops and the copied gates, connects the changed sinks and removes the cells that
are left without loads. New cells start at the mean place of the cells they connect to and are
legalized with every release cell locked. Each new flop takes the clock leaf of the nearest flop of
its clock that no clock gate drives and joins the chain of its clock in front of the nearest chain
flop, never between a synchronizer's stages; the chain report is written again. Timing repair
runs on the patched logic, and the route is the incremental one of the release's ECO stage, with
the tree's double-spacing rule lifted from the nets that keep their wires. The final stage, the
views and the checks of the release run on the ECO's database unchanged.

Trial on release 1.2's database
-------------------------------

The stage was first run on release 1.2's final database up to the global route
(FEC_ECO_STOP=global), since release 1.3 was being built. It copied 248 gates and 3 flops, removed
68 cells, added 1 hold buffer, moved no release cell and took up the wires of 462 nets. The
sign-off's equiv, crossings and structure checks passed on that database (equiv in 92 s), and its
frozen check found only the expected changes: pins, pin order and outline unchanged, 68 cells
removed and 3 flops added to the clock tree, figures cells_added = 255, cells_removed = 68,
cells_moved = 0, nets_rerouted = 276.

Bench and proofs of the patch
-----------------------------

The bench case of the change (eco/counter_clear/bench.patch, run ``+test=counter_clear``, 105,685
cycles, 1,402 codewords) was written from the specification, without the RTL patch. Every old
SNAPSHOT write of the bench now sends bit 0 as 0, and the model has a clear operation. Its groups:

=========================================  =========================================================
Group                                      What is checked
=========================================  =========================================================
clear under traffic                        67 clears with the output flowing and 67 stalled, an
                                           event of every counter in every frame, copies at all 67
                                           phases of the frame; each read within its bounds, and
                                           each half closed by an exact read against the model
snapshot without clear                     bounds, no decrease between clears, and the next clear
                                           includes those counts
two writes back to back                    four pairs in each of the four orders, the second write
                                           in the cycle after reg_ack
register reset during a write with clear   at 0, 1 and 2 cycles into the write, 6 reg_clk cycles
                                           long; all counters match either "no copy" or "copy with
                                           clear", and nothing else; an access in the first cycle
                                           after the reset
core reset during a write with clear       rst_n 48 cycles, falling 8 and 18 cycles after the write;
                                           a write with clear in the first reg_clk cycle after
clear at saturation                        LDPC_CORRECTED at 0xFFFF, cleared on an increment edge
=========================================  =========================================================

On the release RTL the case fails in all its groups (``BENCH FAIL: 8 errors``, for example "clear
under traffic with the output flowing: 461 of 536 counter reads outside the expected range"), and
the 11 release runs pass. On the patched RTL all 12 runs pass (``signoff run
signoff/fec_slice_counter_clear.toml --only design,bench``: 16 of 16 items, 35 s of runs). With the
patched copy, coverage passed and the mutants check passed (302 s): the draw has six mutants in
the changed modules, one of them on the clear's own line (29, caught by reset_both), and its
survivors are the release's 18, 92, 98 and 101, in modules that the patch does not touch and whose
proofs stand.

Saturation of the other seven counters is not covered: at one event per 67 cycles (three for
FRAMES_IGNORED and BCH_CORRECTED) they need 1.5 to 4.4 million cycles, far beyond the bench's time.
Two wrong designs cannot be told from a correct one at the ports and are not covered by the bench: a
clear bit that a register reset does not return to 0, and a clear bit loaded by a write that is
acknowledged at once during a core reset. The proof below catches the first.

eco/counter_clear/formal holds seven SymbiYosys jobs on the patched copy (``make formal-eco``, 7 of
7 in about 10 s, run in CI too):

=============================  ==============================================================
Job                            Property
=============================  ==============================================================
counter_clear                  error_counters alone, all inputs free, by induction: at a copy
                               with clear each counter takes that edge's increment and the
                               snapshot the old value; without clear the counter saturates and
                               adds as before; at a copy with clear and no saturation, snapshot
                               plus new value equals old value plus increment
cover_counter_clear            a clear with a nonzero increment, also on LDPC_CORRECTED
negative_counter_clear         a copy that clears to 0 fails the first proof
clear_crossing                 reg_sync with both clocks free (pdr): at every take the clear
                               equals the bit written with the last request, no take carries a
                               clear after a register reset until a new write, a clear is used
                               once, and the register-side flop held its value at the take and
                               the two clk edges before it
clear_crossing_ratio           the same with at least two clk edges between reg_clk edges
                               (the specification gives ten), and at the copy edge the clear
                               equals the written bit
cover_clear_crossing (2 jobs)  the covers of both crossing jobs are reached
=============================  ==============================================================

The free-clock proof assumes a register reset of at least one reg_clk edge, three clk edges and
two reg_clk edges; with one edge only, a late acknowledge finishes a later write that the core never
took, as in the release's handshake. The specification's 6 reg_clk cycles cover it. Metastability
is not modelled, and nothing above reg_sync and error_counters is proved.

ECO on release 1.3's database
-----------------------------

The release run's build was copied into the working build folder once its final stage had ended,
and ``make build/counter_clear/5_2_eco.odb`` (8adb812) synthesized the patched RTL, found the cones
on release 1.3's final netlist and ran the stage at 6 threads, alone on the machine after a first
start beside the release's sign-off had been stopped by the kernel for memory (the stage's detailed
route takes about 28 GB). From 5_2_eco.rpt::

    eco: 248 gates copied, 3 registers added, 68 cells left without loads removed
    eco: new register crossing.clear_request$_SDFFE_PN0P_ on clock leaf clknet_leaf_47_clk_regs of crossing.snapshot_request_sync.stage1$_DFF_P_, 4.5 um away
    eco: new register crossing.snapshot_clear$_SDFFE_PN0P_ on clock leaf clknet_4_4_0_reg_clk of registers.register_outer\[3\]$_SDFFE_PN1P_, 2.7 um away
    eco: new register crossing.snapshot_copy$_SDFF_PN0_ on clock leaf clknet_leaf_47_clk_regs of crossing.snapshot_request_sync.stage1$_DFF_P_, 3.0 um away
    eco: crossing.clear_request$_SDFFE_PN0P_ joins chain 3 in front of crossing.snapshot_request_sync.stage1$_DFF_P_, 4.4 um away
    eco: crossing.snapshot_clear$_SDFFE_PN0P_ joins chain 15 in front of registers.register_inner\[1\]$_SDFFE_PN0P_, 3.7 um away
    eco: crossing.snapshot_copy$_SDFF_PN0_ joins chain 3 in front of crossing.snapshot_request_sync.stage1$_DFF_P_, 2.1 um away
    patched, estimated where changed, fast: setup wns 317.14 tns 0.00, hold wns -21.86 tns -43.71
    repaired, estimated where changed, fast: setup wns 317.14 tns 0.00, hold wns 10.22 tns 0.00
    eco: 256 cells added, 0 resized, 0 moved, 68 removed, 464 nets routed again
    detailed route, attempt 0: done after 31 minutes
    detailed route: 0 markers, 0 antenna nets
    extracted, slow: setup wns 25.15 tns 0.00, hold wns 29.86 tns 0.00
    extracted, fast: setup wns 317.18 tns 0.00, hold wns 7.40 tns 0.00
    eco: 38 minutes

=====================================  =====================  ==================================
Figure                                 Release 1.3            ECO on release 1.3
=====================================  =====================  ==================================
Setup at SS, extracted                 +25.15 ps              +25.15 ps
Hold at FF, extracted                  +7.40 ps               +7.40 ps
Cells                                  69,146 placed          256 added, 68 removed, 0 moved
Nets routed                            every net              464 routed again
Detailed route                         77 minutes (full)      31 minutes at 6 threads
=====================================  =====================  ==================================

The hold misses of the new flops' scan paths (-21.9 ps at FF, estimated) were mended by the hold
repair, whose margin also mended one older path below 10 ps. Its log reports 2 hold buffers
inserted, and the layout holds 5 new buffers named hold*, which with the 248 gates and 3 flops
make the 256 cells added. The incremental route did not stop on pin
access (DRT-1231). The 68 removed cells are the release's old next-value logic of the counter bits
whose patched cones do not read the kept net, listed in 5_2_eco_removed.rpt and under [frozen]
except in the ECO's sign-off configuration. IR drop after the ECO is in its sign-off below.

ECO sign-off and checks
-----------------------

``make eco-checks`` (final stage, views one corner at a time, project checks) ran beside the
release sign-off, then ``make signoff-eco-run`` ran the ECO's sign-off with --record and the view
read-back. The sign-off, its main lines::

    PASS  frozen       6 of 6 items passed, 378 s
            note: placement: frozen.except allows 68 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed, 464 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62415 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11707 wire_length_um=4.4203e+05 power_mw=86.948 period_ns=1 setup_slack_ns=0.025145 hold_slack_ns=0.007403 timed_endpoints=71126 exceptions=6 excepted_endpoints=260 max_delays_ns=1
    SIGNOFF PASS fec_slice_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proved all 16,422 registers' next states of the ECO netlist equal to the
patched synthesis, and the crossing check found the one new crossing (qualified,
crossing.snapshot_clear) and no unlisted one. The frozen figures are cells_added 256 (goal at most
300), cells_removed 68, cells_resized 0, cells_moved 0 and nets_rerouted 571 (goal at most 600): the
router moved 107 nets beyond the 464 whose wires the stage took up.

=====================================  =====================  ==================================
Figure                                 Release 1.3            ECO on release 1.3
=====================================  =====================  ==================================
Setup at SS, extracted                 +25.1 ps               +25.1 ps
Hold at FF, extracted                  +7.4 ps                +7.4 ps
Static IR drop                         2.24% VDD, 2.21% VSS   2.24% VDD, 2.21% VSS
Power at TT, workload                  86.931 mW              86.948 mW
Wire length                            435,525 um             442,026 um
Cell area                              11,692 um2             11,707 um2
Clock-pin slew at TT                   30.7 ps                32.1 ps
Port skew at SS                        44.4 ps                44.4 ps
SLVT share                             9.6%                   9.7%
=====================================  =====================  ==================================

The project checks on the ECO layout: scan shift 16 of 16 chains (chain 3 of 1,089 flops, chain 15
of 114), lockstep of the patched RTL against the ECO netlist 3 of 3 seeds with 0 mismatches,
insertion at both corners as in release 1.3 (port registers 304.6 to 311.1 ps at SS, 187.3 to
193.8 ps at FF), no 256x64, four-state reset of the patched RTL, the seven proofs, and the view
read-back (LEF, netlist and Liberty at three corners; every interface within 1.6 ps of optimism).

Two checks failed on the way, each on the recipe, not on the layout. The floorplan check read the
starting utilization from a scan-stage database that an ECO build does not have, and stopped; it
now takes the release's (FEC_SCAN_DB), and run again on the ECO layout it passed (16,422 scan
flops, 16 chains of 1,087 to 1,089 flops on clk and 114 on reg_clk). The view read-back compared the
ECO netlist's slack with the release's sign-off report, which in the working build folder was still
that of a release 1.2 sign-off (+23.87 ps at SS), and failed on 1.28 ps; it now reads the ECO's report (FEC_SIGNOFF_REPORT), and run again it passed.

``signoff run signoff/fec_slice_counter_clear.toml --release`` on the same build (03:21 to 03:46,
beside a CI run) gave ``SIGNOFF PASS fec_slice_counter_clear: 30 passed``, with goals 7 of 7 and
record 17 of 17 against the figures that the sign-off above had written to runs/signoff.csv.

The ECO's stages here ran on a copy of the release run's build. ``make signoff`` from a clean
checkout of 7246bb2 later built release 1.3 and this ECO together and rebuilt the same ECO database
(runs/release_1_4.rst). The copy first carried the synthesis stamp of the release clone, whose
digest names the clone's absolute path, so make started to redo the synthesis; it was stopped at
once, and the stamp, now written with the working folder's path, was given a date before the
synthesized netlist's.
