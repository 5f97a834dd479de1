=====================
fec_slice release 1.4
=====================

Release 1.4 of fec_slice is commit 7246bb2. It is release 1.3's layout with one functional change
made after release: bit 0 of a SNAPSHOT write clears the eight counters at the copy (fec_slice
interface specification, sections Register map, Counters and Requests that meet). The change is an
ECO on release 1.3's final database, so the release's RTL, bench, model, constraints and stages
stay as they are and ``make`` still rebuilds release 1.3 byte for byte. The RTL, bench and model
changes are patches in eco/counter_clear that ``make eco-source`` applies to a copy under build/,
and the ECO stage (eco/functional_eco.tcl) copies the changed logic into the release database,
places only the new cells and routes only the nets that change. The hand-off views of the ECO
layout are built by ``make eco-views`` and are not committed.

The block is signed off: both levels, release 1.3 (signoff/fec_slice.toml) and the ECO
(signoff/fec_slice_counter_clear.toml, with a [frozen] table on release 1.3's final database), give
SIGNOFF PASS and SIGNOFF PASS under the release bars, and every project check of ``make signoff``
passes on both layouts.

Against release 1.3 (fdf5fcc), release 1.4 changes:

* SNAPSHOT bit 0 copies and clears the counters at one core clock edge; an event at that edge is
  counted in the cleared counter. The clear bit is held in the register domain with the snapshot
  request and read by the core when the request has come through its synchronizer (fec_slice
  specification, sections Resets and Clocks and modes). A write with bit 0 at 0 behaves as in
  release 1.3. Design review rows C1 to C12 give the findings of the case-by-case review before the
  patch and the test or run that covers each.
* 256 cells are added (3 flops, 248 gates copied from the patched synthesis and 5 hold
  buffers), 68 cells of the old next-value logic are removed, no release cell is moved or resized,
  and 571 nets are routed again (464 taken up by the stage, 107 moved by the router). The new flops
  join scan chains 3 and 15, which hold 1,089 and 114 flops, so chain 15 no longer inverts its
  pattern.
* The bench has a counter clear case written from the specification (``+test=counter_clear``),
  which fails on release 1.3's RTL, and seven proofs cover the counters at the clear and the
  crossing of the clear bit (``make formal-eco``).
* doc/layout.png shows the ECO layout with its new cells in green.

Timing, IR drop, power and the port insertion are those of release 1.3 within rounding. A driver
written for releases 1.0 to 1.3 that puts other data on a SNAPSHOT write must write bit 0 as 0, or
it clears the counters at every snapshot (fec_slice integration notes, section Resets).

Release run
===========

A clean clone of 7246bb2, with an empty build folder, was built with ``make signoff`` on an idle
machine of 15 cores, and then judged with ``signoff run signoff/fec_slice.toml --release`` and
``signoff run signoff/fec_slice_counter_clear.toml --release`` (runs/release_1_4.rst). The route
and release ECO stages ran at 12 threads, the counter clear's ECO stage at 6 and the rest at 8.
``make signoff`` took 4 hours 5 minutes (04:08 to 08:13) and ended with exit 0. The ECO's
sign-off starts once the release's sign-off has written runs/signoff.csv and the ECO's views and
checks have ended; the ECO's views, written one corner at a time (27 minutes), are the longest
part of that wait, and writing them side by side as the release's are would save about 18 minutes.
That change was not made for this run.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
release sign-off in ``make signoff``       SIGNOFF PASS, 28 passed
ECO sign-off in ``make signoff``           SIGNOFF PASS, 29 passed, frozen and goals among them
release sign-off, release bars             SIGNOFF PASS, 29 passed
ECO sign-off, release bars                 SIGNOFF PASS, 30 passed
project checks, release layout             every check passes, formal 52 of 52
project checks, ECO layout                 every check passes, formal 7 of 7
=========================================  ==================================================

==========================================  ========  ==========================================
Stage                                       Minutes   Note
==========================================  ========  ==========================================
synthesis                                   2
floorplan, macros, pins, grid, scan         2
placement                                   13
clock tree and repair                       9
route                                       79        0 markers
release ECO stage                           20        78 nets routed again, 0 markers
final, GDS                                  5         release 1.3's final database, byte for byte
counter clear synthesis and cones           2
counter clear ECO stage                     32        detailed route 27 minutes, 0 markers
release views, three corners side by side   10
release sign-off and checks                 24        sign-off 19 minutes, view read-back 4;
                                                      beside them the ECO's final stage, views
                                                      one corner at a time and checks, which
                                                      ended at 07:45
ECO sign-off and view read-back             29        from 07:45, once the ECO's checks had
                                                      ended; sign-off 24 minutes, read-back 4
==========================================  ========  ==========================================

CI (.ci/run with an empty HOME on a clean clone of 06896f2, which adds only the layout picture's
generator to 7246bb2) passed in 1,477 seconds, with the ECO's sign-off under the release bars on
the machine for its first 13 minutes. It runs the design and bench checks of the patched copy and
its proofs beside the release's function checks, synthesis, global placement and early sign-off.
Run again on a clean clone of 755183c (these records) with nothing else on the machine, it passed
in 1,145 seconds, within the 20-minute aim; it was 757 seconds on an idle machine at 270d1de,
before the counter clear's checks were added.

Results
=======

==================================  ======================  ===================================
Figure                              Specification           Release 1.4 run (ECO layout)
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +25.1 ps (release 1.3: +25.1)
Hold at FF, extracted               no violation            +7.4 ps (SRAM address pin, an
                                                            estimate)
Clock-pin slew at TT                at most 60 ps           32.1 ps (release 1.3: 30.7)
Port-register insertion             300 to 350 ps at SS     304.6 to 311.1 ps at SS, 187.3 to
                                                            193.8 ps at FF (window 182 to 213 ps)
Static IR drop                      at most 2.5% a rail     2.24% VDD, 2.21% VSS, every M9 strap
                                                            an ideal source (not the bump feed)
Power at TT, workload               estimate                86.9 mW (86.948 against 86.931)
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,415 (patched synthesis, sign-off
                                                            count), 69,334 placed, 12 macros
ECO size                            cells_added at most     256 added, 68 removed, 0 moved,
                                    300, nets_rerouted at   571 nets rerouted
                                    most 600 (own goals)
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             9.7%
Scan                                16 chains               16 of 16 shift
Liberty views against the netlist   at most 2 ps optimism   1.5 ps at most, pessimism up to 5.9 ps
==================================  ======================  ===================================

Open items
==========

* The cell count is 26% above the 50,000 of the requirements. The plan's estimate was wrong, and no
  function was cut (runs/synthesis_size.rst).
* Nothing is pending in either sign-off (signoff/pending is empty).

Known weaknesses
================

The weaknesses of release 1.3 below stand for the ECO layout, with these added:

* The bench cannot reach saturation of the seven counters other than LDPC_CORRECTED (1.5 to 4.4
  million cycles each), and two wrong designs behave alike at the ports: a clear bit that a
  register reset does not return to 0 (the crossing proof catches it) and a clear bit loaded by a
  write acknowledged at once during a core reset.
* The free-clock proof of the clear bit's crossing needs a register reset of at least one reg_clk
  edge, three clk edges and two reg_clk edges, and metastability is not modelled.
* eco/cones.py finds the changed cones by signatures on random patterns, which is no proof. The
  sign-off's equivalence check of the ECO netlist against the patched synthesis is the proof, and
  it passes. The tool has no test of its own, since tests of build scripts are outside the
  project's scope, and its message for a register without partner cannot be reached (an unmatched
  register counts as added).
* The ECO's detailed route lifts the tree's double-spacing rule from the routed clock nets, as the
  release's ECO stage does.
* The IR drop was analysed with every M9 strap as an ideal source. The feed from the bump pads and
  its split between feed (1.0%) and grid (1.5%), which the fec_slice specification asks for, were
  not analysed, and design review row R10 named a run that does not reach its case.
* scan_en is untimed. Both sign-off SDCs held it constant, so neither mode checked setup or hold
  from scan_en to a scan enable or a clock gate's test enable, and the hold figure of the results
  does not include those paths.

Main after release 1.4
======================

Main builds a new layout, judged by ``make signoff`` in the working checkout at 4eb9c25 and then
by ``signoff run signoff/fec_slice.toml`` at 9e10aa0, with and without ``--release``, on its build
(main's layout run, runs/bump_feed.rst). The layout stages of that run were built from the same
committed inputs in earlier make runs of the checkout, and ``make signoff`` redid the views, the
sign-off and the checks. It is not a release, which needs a clean-clone run of about seven hours.
The layout passes the sign-off, also under the release bars, and one project check misses: the IR
drop's feed share, which stands in signoff/pending. Against release 1.4, main changes:

* The counter clear is in the RTL, bench, model and cases (the patches of eco/counter_clear applied
  at the root), and its seven proofs run with the others under ``make formal`` and in CI. The ECO
  machinery stays in eco/ and runs at cc6b84a.
* The grid has M5 straps at a 1.35 um pair pitch and M8 and M9 straps at 5.4 um, with M9 1.6 um
  wide (fec_slice specification, Power grid and IR drop). The sign-off feeds the IR analysis at
  the footprints of the bump pads (signoff/fec_slice.bumps.toml, from ``make bump-sources``,
  checked against the built grid in CI and ``make signoff``), and ``make ir-split`` measures the
  drop with every M8 strap held at the supply (the grid's share, at most 10.5 mV) and what the
  bump feed adds to it (the feed's share, at most 7.0 mV).
* The shift mode times scan_en with its 4.0 ns input delay and minimum 0 from the mean arrival of
  each clock at the 10 ns shift period. scan_en timed from one clock and captured by the other is
  bounded by one shift period. ``make scan-enable-timing`` reports its worst setup at SS and hold
  at FF.
* The flow's ECO stage tries one port buffer of every size in the L, R and SL flavours for each
  tree leaf of the port registers, and a reroute stage (flow/reroute.tcl) routes again the nets
  named in the ECO route's leftover markers.
* The interface specification, the specification and the integration notes state the drop rule's
  edge, reg_ack and pay_valid in the first cycles of each reset, that an ignored frame has no
  inside, the counters' lag, and that pay_ready reaches the output and skid register enables
  through gates. The RTL was not changed for these.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
sign-off at 9e10aa0, ``--record``          SIGNOFF PASS, 28 passed
sign-off at 9e10aa0, release bars          SIGNOFF PASS, 29 passed
early sign-off at 9e10aa0 (CI's)           SIGNOFF PARTIAL, 5 passed, nothing open
project checks, ``make signoff`` 4eb9c25   every check passes but the IR split (feed share
                                           FAIL, in signoff/pending), formal 59 of 59,
                                           differential 9 of 9
=========================================  ==================================================

==========================================  ===============  ==================================
Stage                                       Time             Note
==========================================  ===============  ==================================
floorplan to scan swap                      2 minutes        grid check passes for VDD and VSS
placement                                   16 minutes
clock tree and repair                       17 minutes       4,510 hold buffers
global and detailed route                   3 hours 29 min   0 markers after six passes
ECO stage                                   86 minutes       21 cells added, 49 markers left
reroute stage                               46 minutes       33 nets, 0 markers
final, GDS                                  8 minutes
views, three corners side by side           19 minutes
sign-off and checks, read-back, IR split    51 minutes       ``make signoff`` 70 minutes in all
==========================================  ===============  ==================================

==================================  ======================  ===================================
Figure                              Specification           Main's layout run
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +16.7 ps
Hold at FF, extracted               no violation            +10.5 ps, register to register in
                                                            the payload unit
scan_en in shift mode               no violation            setup +3,488.9 ps at SS, hold
                                                            +32.2 ps at FF
Clock-pin slew at TT                at most 60 ps           33.8 ps
Port-register insertion             300 to 350 ps at SS     306.8 to 313.2 ps at SS, 187.8 to
                                                            193.2 ps at FF (window 182 to 213 ps)
Static IR drop, bump feed           at most 2.5% a rail     1.87% VDD, 1.55% VSS
IR drop split                       feed 7.0 mV, grid       feed 7.04 mV VDD and 8.77 mV VSS,
                                    10.5 mV                 missed; grid 6.78 and 6.53 mV
Power at TT, workload               estimate                87.3 mW
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,415, 68,709 placed, 12 macros
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             10.5%
Scan                                16 chains               16 of 16 shift
Liberty views against the netlist   at most 2 ps optimism   1.7 ps at most, pessimism up to
                                                            10.0 ps
==================================  ======================  ===================================

Open items of main:

* The feed share of the IR drop misses its 7.0 mV by 0.04 mV on VDD (the 128x64 macro
  deinterleave.bank_2.memory_even) and by 1.77 mV on VSS (the west edge at (1.5, 14.0) um). M8 and
  M9 are at their densest for the 2.0 um width rule. M7 straps over every M5 strap met the share
  by 0.17 mV in a trial on the routed database, below the accuracy of the power table, and need a
  new layout from the pdn stage; they were not built (runs/bump_feed.rst). The miss stands in
  signoff/pending.
* The cell count is 26% above the 50,000 of the requirements (runs/synthesis_size.rst).
* The bench case reset_core gained eight core resets, one at each beat of a deinterleaver word,
  each followed by a frame cut in its last word (19fd107); it catches a deinterleaver bank whose
  write flag keeps its value through a core reset. With it, the RTL passes bench, coverage and
  mutants (96.7% and 85%) and the synthesized netlist passes gatesim; the final netlist's gatesim
  and the full sign-off have not run with it (runs/mutant_survivors.rst, section A fault from
  outside the draw).

Weaknesses of main, besides those of releases 1.3 and 1.4 that still apply (thin hold and port
margins, typical-only SRAM views, three sampled address bits, the counter clear's bench and
crossing proof):

* Setup at SS has 16.7 ps of margin, hold at FF 10.5 ps, and the port registers lie 6.8 ps above
  the floor of the window at SS, with a port skew of 43.6 ps against 50 ps.
* The slew limit of the cells has 23.5 ps of margin at FF, on a scan enable pin.
* The ECO stage's detailed route stopped twice on pins without an access point (DRT-1231) at scan
  enables it had not touched, and ended at 49 markers, which the reroute stage cleared; seven of
  the ten port buffers are SLVT.
* scripts/ir_split does not check that every powered instance has its supply pins on the net; the
  sign-off's IR check does.
* The scan_en check of ``make scan-enable-timing`` reports the worst path over both clocks, and the
  reg_clk figures in the run record come from a timing report on the same database.
* The liberty views leave scan_en untimed, since the functional mode holds it at 0.

Release 1.3
===========

Release 1.3 of fec_slice is commit fdf5fcc, the layout that release 1.4 starts from. Against
release 1.2 (190280e) it changes:

* The ECO stage routes only the nets that it changes. The incremental route had stopped on pin
  access (DRT-1231); read back, the routed clock nets' pin shapes break the tree's double-spacing
  rule in the router's eyes, so the stage lifts that rule from the nets that keep their wires and
  puts it back after the route. The stage routes 78 nets again in 17 minutes and takes 25 minutes,
  against 63 to 85 with the full route (runs/eco_incremental.rst).
* The Liberty views are timed like the netlist: check arcs from the derated paths over the data and
  clock transition, a min library per corner with each output's shortest path, and VDD and VSS as
  supply pins at the corner's voltage. They were up to 53 ps optimistic in setup and 26 ps in hold;
  now every interface is within 1.6 ps of optimism at SS, TT and FF, and the read-back fails beyond
  2 ps and fails the writer's own view (runs/views_readback.rst).
* ``make signoff`` starts the proofs before the layout, runs the three view corners side by side,
  and creates build/ before anything writes there.
* The README is short, and the history is in this document.

The layout differs from release 1.2's in the wires of those 78 nets; no cell moved. The RTL, the
constraints and the sign-off configuration are the same.

Release 1.3 run
---------------

A clean clone of fdf5fcc, with an empty build folder, was built with ``make signoff`` and then
judged with ``signoff run signoff/fec_slice.toml --release`` (runs/release_1_3.rst). The route and
ECO stages ran at 12 threads and the rest at 8. ``make signoff`` took 2 hours 46 minutes, with
other jobs sharing the machine; the release sign-off took 19 minutes.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
sign-off in ``make signoff``               SIGNOFF PASS, 28 passed
sign-off with the release bars             SIGNOFF PASS, 29 passed
project checks in ``make signoff``         every check passes, formal 52 of 52
=========================================  ==================================================

==========================================  ========  ==========================================
Stage                                       Minutes   Note
==========================================  ========  ==========================================
synthesis                                   2
floorplan, macros, pins, grid, scan         1
placement                                   12
clock tree and repair                       9
route                                       77        0 markers, +24.8 ps at SS extracted
ECO                                         25        78 nets routed again, 0 markers
final, GDS                                  6
views, three corners side by side           10
sign-off and project checks                 26        sign-off 21 minutes beside the checks
==========================================  ========  ==========================================

Release 1.3 results
-------------------

==================================  ======================  ===================================
Figure                              Specification           Release 1.3 run
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +25.1 ps (release 1.2: +23.9)
Hold at FF, extracted               no violation            +7.4 ps (SRAM address pin, an
                                                            estimate); +11.8 ps at the ports
Clock-pin slew at TT                at most 60 ps           30.7 ps
Port-register insertion             300 to 350 ps at SS     304.6 to 311.1 ps at SS, 187.3 to
                                                            193.8 ps at FF (window 182 to 213 ps)
Static IR drop                      at most 2.5% a rail     2.24% VDD, 2.21% VSS, every M9 strap
                                                            an ideal source (not the bump feed)
Power at TT, workload               estimate                86.9 mW
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,948 (sign-off count), 12 macros
Final netlist against the RTL       proved or sampled       pass, 3 of 50,427 points sampled
Mutants                             85% of 30, 70% of 20    96.7% and 85%; the four survivors
                                    control                 proved equivalent at the ports
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             9.6%
Scan                                16 chains               16 of 16 shift
Liberty views against the netlist   at most 2 ps optimism   1.6 ps at most, pessimism up to 5.9 ps
==================================  ======================  ===================================

Release 1.3 weaknesses
----------------------

* IR drop has 0.26% of margin, and was analysed with every M9 strap as an ideal source, not from
  the chip's bumps.
* Hold at FF has 7.4 ps of margin, on an SRAM address pin whose timing rests on the typical-only
  view. The port registers lie 4.6 ps above the floor of the window at SS and 5.3 ps above it at
  FF, and the port skew at SS is 44.4 ps against a limit of 50 ps.
* The slew limit of the cells has 6.1 ps of margin at FF, on a scan enable pin.
* The Liberty views were read back in OpenSTA only, their min library needs a tool that reads one,
  and the 2 ps bar is met with 0.4 ps to spare.
* Timing through the SRAMs, SRAM power, total power and IR drop rest on typical-only macro views
  and are estimates.
* Three address bits of deinterleaver banks 2 and 3 are compared with the RTL on 20,000 random
  cycles, not proved.
* The proofs of mutants 92, 12 and 91 reach the ports through chains of jobs, whose joining steps
  are argued, not checked by one job.
* The lockstep simulation is two-state and zero-delay, and runs the RTL and the netlist on the same
  SRAM models.
* The clock trunk has double spacing but default width, since the layers allow no double width.
* The ECO stage lifts the tree's double-spacing rule from the routed clock nets during its route,
  so the wires it routes are held to the default spacing near them; the sign-off's routing check
  holds nets with a non-default rule to the LEF's spacing in any case.
* The functional hold buffers gather on the deinterleaver's SRAM inputs and on the LDPC extrinsic
  delay lines and check-node layers. Keeping each shift chain on one gate copy cut them, but that
  layout missed setup and was not adopted (runs/hold_buffers.rst).

Release 1.2
===========

Release 1.2 of fec_slice is commit 190280e. It holds the full-size block (LDPC_UNITS = 4) on ASAP7
at 1.0 GHz: the RTL frozen at 13f30da, the SRAM macro models, the reference model, the testbench
with its cases, the constraints of the functional and shift modes, the flow from synthesis to the
final GDS with its ECO stage, the setup script flow/setup_platform.py, the project's checks, and
the documents (the fec_slice specification, the interface specification, the integration notes
and doc/pin_order.csv). The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the final netlist,
SPEF, and the SDC of each mode and corner) are built by ``make views`` from the final database and
are not committed.

The block is signed off: the sign-off gives SIGNOFF PASS, and SIGNOFF PASS under the release
bars, and every project check of ``make signoff`` passes, among them the proofs that mutants 18,
92, 98 and 101 cannot show at the ports.

Against release 1.1 (cd45d86), release 1.2 adds the proofs of mutant 92 at the LDPC decoder and at
the slice (runs/mutant_survivors.rst) and an option of the tree stage that is off
(``SHIFT_UNITS``, runs/hold_buffers.rst). The RTL, the constraints, the sign-off configuration and
the layout are the same: the release run rebuilt release 1.1's final DEF and netlist byte for byte,
and KLayout's comparison finds the GDS identical.

Release 1.2 run
---------------

A clean clone of 190280e, with an empty build folder, was built with ``make signoff`` and then
judged with ``signoff run signoff/fec_slice.toml --release`` (runs/release_1_2.rst). The route and
ECO stages ran at 12 threads and the rest at 8. The run took 4 hours 35 minutes, with other jobs sharing the machine during the route and ECO
stages; the release sign-off took 23 minutes.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
sign-off in ``make signoff``               SIGNOFF PASS, 28 passed
sign-off with the release bars             SIGNOFF PASS, 29 passed
project checks in ``make signoff``         every check passes, formal 37 of 37
=========================================  ==================================================

Release 1.2 results
-------------------

The figures are those of release 1.1, since the layout is the same.

==================================  ======================  ===================================
Figure                              Specification           Release 1.2 run
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +23.9 ps
Hold at FF, extracted               no violation            +7.4 ps (SRAM address pin, an
                                                            estimate); +11.9 ps at the ports
Clock-pin slew at TT                at most 60 ps           30.6 ps
Port-register insertion             300 to 350 ps at SS     304.4 to 310.7 ps at SS, 187.3 to
                                                            193.3 ps at FF (window 182 to 213 ps)
Static IR drop                      at most 2.5% a rail     2.24% VDD, 2.21% VSS, every M9 strap
                                                            an ideal source (not the bump feed)
Power at TT, workload               estimate                86.9 mW
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,948 (sign-off count), 12 macros
Final netlist against the RTL       proved or sampled       pass, 3 of 50,427 points sampled
Mutants                             85% of 30, 70% of 20    96.7% and 85%; the four survivors
                                    control                 proved equivalent at the ports
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             9.6%
Scan                                16 chains               16 of 16 shift
==================================  ======================  ===================================

After release 1.2
=================

The tree stage now puts a delay buffer on the ungated registers only for each full 30 ps of their
gap to the gated ones (4b2d366). With the default options the gap is 13.8 ps and the tree stage
rebuilt the release tree database byte for byte; with ``SHIFT_UNITS=1`` it takes away the buffer
that launched the output-slot enables about 20 ps late in the shift-chain run. That tree was run
through global route, not routed in detail or signed off (runs/hold_buffers.rst).

The second mutant draw (``--seed 2``) left five survivors on the release 1.2 build. The bench
gained two failed frames in bch_limits and a new case, ldpc_limits, which catch two of them (703ebaa),
and the other three are proved equivalent at the ports (87fc3a5, 5ab3e9d). Under that draw the bench
catches 96.7% and 90%; under the default draw it is unchanged. negative_92_slice now keeps its
wrapper's assumptions (runs/mutant_survivors.rst). The RTL, the flow and the sign-off configuration
are unchanged.

``make signoff`` on a clean clone of b5a1c68 gave SIGNOFF PASS with every project check passing,
and SIGNOFF PASS under the release bars. It rebuilt release 1.2's layout byte for byte, the tree
database of the changed tree stage included, so the figures of release 1.2 stand
(runs/signoff_b5a1c68.rst). The run took 4 hours 57 minutes, with formal jobs of the second draw
and a CI run sharing the machine during the route stage.

Between releases 1.2 and 1.3
============================

After the b5a1c68 run the main branch changed the hand-off views and their read-back and, last, the ECO
stage's route. A make signoff of the working tree with the view changes, before the ECO change,
rebuilt release 1.2's final database (sha256 571342873e01...).

* The Liberty views were up to 53 ps optimistic in setup at SS and 26 ps in hold at FF, because
  the view writer leaves the derates out of its check arcs and gives each output only its longest
  path, and because the read-back's top launched from the mean insertion where the netlist
  launches from the reference register's late or early arrival. The views stage now times the
  check arcs from the derated paths over the data and clock transition, writes a second library
  per corner with the outputs' shortest paths for min analysis, and gives VDD and VSS as supply
  pins at the corner's voltage. The read-back compares like with like and fails beyond 2 ps of
  optimism; every interface is within 1.6 ps at SS, TT and FF (runs/views_readback.rst, section
  Views timed like the netlist).
* The views' three corners run side by side, and ``make signoff`` starts the mutant proofs before
  the layout stages, since they read only the RTL.
* The ECO stage's incremental route was tried again with its own restart on DRT-1231 and stopped
  again. The routed database, read again, gave the router 1,215 spacing markers, nearly all on the
  clock nets' pin access shapes under the tree's double-spacing rule. The stage now lifts that
  rule from the nets that keep their wires during its detailed route and routes only the changed
  nets: 78 nets, 0 markers, 19 minutes of route and 25 minutes of stage against 63, with its own
  extraction at +25.15 ps at SS and +7.40 ps at FF (runs/eco_incremental.rst). The layout that
  the flow now builds has not been through the final stage, the views or the sign-off.

Release 1.3 signs these changes off (runs/release_1_3.rst).

The build of these changes ran in two parts on an idle machine of 15 cores, with trials of the
views and of the ECO stage beside the first part: ``make route`` of 5dca200 from an empty build
folder, then ``make signoff`` of the working tree that became e22d32a. It gave SIGNOFF PASS with 28
passed, and every project check passed, formal 52 of 52 among them.

=========================================  ========  ===========================================
Stage                                      Minutes   Note
=========================================  ========  ===========================================
synthesis                                  2
floorplan, macros, pins, grid, scan        1
placement                                  9
clock tree and repair                      7
route                                      69        0 markers, +24.8 ps at SS extracted
ECO                                        63        full detailed route, 0 markers
final, GDS                                 4
views, three corners side by side          10
sign-off and project checks                34        sign-off 20 minutes; formal ran 34 minutes
                                                     from the views on, in the recipe of that run
=========================================  ========  ===========================================

The total is 3 hours 19 minutes of stages. With the proofs started before the layout, as the
recipe now does, they end well before the sign-off, so a make signoff of one piece should take
about 3 hours 10 minutes on such a machine. That is an estimate from these stage times, not a
measured run.

CI (.ci/run with an empty HOME on a clean clone of 270d1de, with nothing else on the machine) took
757 seconds: the function checks 113 (mutants 91), synthesis 108, floorplan to scan 62, global
placement 381, the floorplan and scan check 26 and the early sign-off 65.

The branch holds the fec_slice specification with its review table, the reference model, the RTL
at full size (LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, the
constraints of both modes, synthesis through slang with the reset trees' replicas kept, the
floorplan, macro placement, pins, power grid, scan with 16 chains stitched in tree-leaf order after
the tree and a scan shift simulation, placement, the designed clock tree with its post-tree repair,
routing, the ECO stage, the GDS, the hand-off views with their read-back, and the full sign-off with
its record in runs/signoff.csv.

The ECO stage (flow/eco.tcl) adds delay buffers on the port-register leaf nets and hold buffers to
the routed database, then routes the whole block again in detail (runs/eco_full_route.rst). The
route and ECO stages run at 12 threads and the other stages at 8. ``make signoff`` runs the
sign-off and the mutant proofs in the background, beside its other checks. From an empty build
folder it took 3 hours 45 minutes in the release 1.1 run, 4 hours 35 minutes in the release 1.2 run
and 4 hours 57 minutes in the b5a1c68 run. The last two shared the machine with other jobs during
routing.

Folders
-------

=====================  ====================================================================
Folder                 Content
=====================  ====================================================================
rtl/, models/          Verilog RTL, one module per file, and behavioural models of the SRAM
                       macros
tb/, tests/cases/      testbench and the generated cases
model/                 reference model, encoder, channel and case generator
constraints/           SDC by mode, clock and interface
flow/, scripts/        synthesis settings, the project's OpenROAD stages, project checks
signoff/               sign-off configuration, locked limits, open items
doc/                   specification, interface, review table, integration notes, release notes
runs/                  run table and records
eco/                   changes after release: patches of RTL, bench and model, their
                       proofs, and the ECO stage with its cone finder
=====================  ====================================================================

build/ may be a link to a scratch folder, since every result is rebuilt from the committed files.

Release 1.1
===========


Release 1.1 of fec_slice is commit cd45d86. It holds the full-size block (LDPC_UNITS = 4) on ASAP7
at 1.0 GHz: the RTL frozen at 13f30da, the SRAM macro models, the reference model, the testbench
with its cases, the constraints of the functional and shift modes, the flow from synthesis to the
final GDS with its ECO stage, the setup script flow/setup_platform.py, the project's checks, and
the documents (the fec_slice specification, the interface specification, the integration notes
and doc/pin_order.csv). The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the final netlist,
SPEF, and the SDC of each mode and corner) are built by ``make views`` from the final database and
are not committed.

The block is signed off: the sign-off gives SIGNOFF PASS, and SIGNOFF PASS under the release
bars. One project check, the proof job for mutant 92, was undecided in the release run. It has
been closed on the main branch since then (see After release 1.1).

Against release 1.0, synthesis keeps the replicas of the reset trees as flip-flops of their own
(flow/synth_keep.tcl). Release 1.0 merged them, and its final netlist failed the comparison with
the RTL (runs/rtl_reset_replicas.rst). The RTL is the same.

Release 1.1 run
---------------

A clean clone of 9b2a05f, with an empty build folder, was built with ``make signoff``; during
placement it was fast-forwarded to cd45d86, which changes no input of any stage (README.md, runs/
and signoff/pending). It was then judged with ``signoff run signoff/fec_slice.toml --release``
(runs/release_1_1.rst). The route and ECO stages ran at 12 threads and the rest at 8. The run took
3 hours 45 minutes.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
sign-off in ``make signoff``               SIGNOFF PASS, 28 passed
sign-off with the release bars             SIGNOFF PASS, 29 passed
project checks in ``make signoff``         every check passes except the proof job for mutant 92
                                           (TIMEOUT), so the target fails
=========================================  ==================================================

Release 1.1 results
-------------------

==================================  ======================  ===================================
Figure                              Specification           Release 1.1 run
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +23.9 ps
Hold at FF, extracted               no violation            +7.4 ps (SRAM address pin, an
                                                            estimate); +11.9 ps at the ports
Clock-pin slew at TT                at most 60 ps           30.6 ps
Port-register insertion             300 to 350 ps at SS     304.4 to 310.7 ps at SS, 187.3 to
                                                            193.3 ps at FF (window 182 to 213 ps)
Static IR drop                      at most 2.5% a rail     2.24% VDD, 2.21% VSS, every M9 strap
                                                            an ideal source (not the bump feed)
Power at TT, workload               estimate                86.9 mW
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,948 (sign-off count), 12 macros
Final netlist against the RTL       proved or sampled       pass, 3 of 50,427 points sampled
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             9.6%
Scan                                16 chains               16 of 16 shift
==================================  ======================  ===================================

Release 1.1 open items
----------------------

* Mutant 92 (the reset of the LDPC decoder's boundary_a) is not decided. Its proof job passes the
  base case, but the induction step gives no answer in 20 minutes, PDR stopped converging, and a
  bounded run reached only 16 cycles after the reset (runs/mutant_survivors.rst). Mutants 18, 98
  and 101 are proved equivalent at the ports. The sign-off's mutants check passes.
* The cell count is 26% above the 50,000 of the requirements. The plan's estimate was wrong, and no
  function was cut (runs/synthesis_size.rst).

Release 1.1 weaknesses
----------------------

* IR drop has 0.26% of margin, and was analysed with every M9 strap as an ideal source, not from
  the chip's bumps.
* Hold at FF has 7.4 ps of margin, on an SRAM address pin whose timing rests on the typical-only
  view. The port registers lie 4.4 ps above the floor of the window at SS and 5.3 ps above it at
  FF, and the port skew at SS is 44.1 ps against a limit of 50 ps.
* The slew limit of the cells has 7.7 ps of margin at FF, on a scan enable pin.
* The Liberty views are up to 53 ps optimistic in setup at SS and 26 ps in hold at FF against the
  netlist with its SPEF, so the chip's timing sign-off should use the netlist and the SPEF.
* Timing through the SRAMs, SRAM power, total power and IR drop rest on typical-only macro views
  and are estimates.
* Three address bits of deinterleaver banks 2 and 3 are compared with the RTL on 20,000 random
  cycles, not proved.
* The lockstep simulation is two-state and zero-delay, and runs the RTL and the netlist on the same
  SRAM models.
* The clock trunk has double spacing but default width, since the layers allow no double width.
* The ECO stage routes the whole block again (1 hour 10 minutes at 12 threads), because its
  incremental route stops on pin access (runs/eco_incremental.rst).
* The functional hold buffers gather on the deinterleaver's SRAM inputs and the LDPC extrinsic
  delay lines, and placing those stages under common tree leaves was not tried
  (runs/hold_buffers.rst).


After release 1.1
-----------------

Two changes followed release 1.1 on the main branch. Neither changes the layout that the flow
builds, and no release run was made from them.

* Mutant 92 is proved equivalent at the ports of the LDPC decoder, and at the slice it is proved
  that no frame is copied to the output buffer after a core reset before the first ``ldpc_done``
  (4418d48, runs/mutant_survivors.rst). ``make formal`` passes with 37 of 37 jobs, so the open item
  on mutant 92 is closed on the main branch. Two steps that join the decoder and slice proofs are
  argued, not checked by one job.
* The tree stage can keep each shift chain of a clock gate on one gate copy (``SHIFT_UNITS=1``).
  A full run with it cut the final layout's hold buffers from 4,608 to 3,375, but missed setup at
  SS by 15.3 ps on the output-slot gate enables and drew 88.0 mW against 86.9 mW, so the option is
  off and the tree stage rebuilds the release 1.1 tree (runs/hold_buffers.rst).

Release 1.0
===========

Release 1.0 of fec_slice is commit 5add456. It holds the full-size block (LDPC_UNITS = 4) on ASAP7
at 1.0 GHz: the RTL frozen at 13f30da, the SRAM macro models, the reference model, the testbench
with its cases, the constraints of the functional and shift modes, the flow from synthesis to the
final GDS with its ECO stage, the setup script flow/setup_platform.py, the project's checks, and
the documents (the fec_slice specification, the interface specification, the integration notes
and doc/pin_order.csv). The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the final netlist,
SPEF, and the SDC of each mode and corner) are built by ``make views`` from the final database and
are not committed.

Release 1.0 was not signed off. Its sign-off gave SIGNOFF OPEN, and SIGNOFF FAIL under the release
bars, on one item that stood under a 'tool:' row; the cause was later found in synthesis
(runs/rtl_reset_replicas.rst), and release 1.1 mends it. Before release 1.0, the clock-pin slew
and the scan_en slew of the second full run were closed in the structure of the clock tree
(runs/route_full.rst, runs/route_third.rst).

Release 1.0 run
---------------

A clean clone of 5add456, with an empty build folder, was built with ``make signoff`` and then
judged with ``signoff run signoff/fec_slice.toml --release`` (runs/release_1_0.rst). The route and
ECO stages ran at 12 threads and the rest at 8. The run took 4 hours 18 minutes and rebuilt the
fourth run's layout exactly: the final DEF and netlist are the same files.

=========================================  ==================================================
Run                                        Verdict
=========================================  ==================================================
sign-off in ``make signoff``               SIGNOFF OPEN, 26 passed, rtl open
sign-off with the release bars             SIGNOFF FAIL, 28 passed, rtl failed
project checks in ``make signoff``         every check passes except the proof job for mutant 92
                                           (TIMEOUT), so the target fails
=========================================  ==================================================

Release 1.0 results
-------------------

==================================  ======================  ===================================
Figure                              Specification           Release run
==================================  ======================  ===================================
Frame interval, frame latency       67 cycles, 280 cycles   67, 280 on every frame
Setup at SS, extracted              no violation            +26.8 ps
Hold at FF, extracted               no violation            +6.1 ps
Clock-pin slew at TT                at most 60 ps           33.1 ps
Port-register insertion             300 to 350 ps at SS     303.3 to 316.1 ps at SS, 186.4 to
                                                            193.4 ps at FF (window 182 to 213 ps)
Static IR drop                      at most 2.5% a rail     2.25% VDD, 2.22% VSS
Power at TT, workload               estimate                87.6 mW
Die                                 28,680 to 28,700 um2    238.25 x 120.42 um, 28,690 um2
Cells after synthesis               about 50,000            62,137 (sign-off count), 12 macros
DRC, LVS, routing                   clean                   pass, 0 router markers
SLVT share                          at most 28%             8.2%
Scan                                16 chains               16 of 16 shift
==================================  ======================  ===================================

Release 1.0 open items
----------------------

* The sign-off's comparison of the final netlist with the RTL fails: 8 of 59 outputs, 15,856
  registers and 116 macro inputs differ, with 247 RTL and 109 netlist registers without a partner
  and no counterexample. At release 1.0 the check's verdict was taken to follow its random draw,
  since the synthesized netlist passed with the default draw and failed with three others
  (runs/rtl_comparison_draw.rst), and the item stood in signoff/pending under a 'tool:' row. That
  diagnosis was wrong: synthesis had merged the reset trees' replicas (runs/rtl_reset_replicas.rst).
  The final netlist was proved equivalent to the synthesized one by the sign-off, and the lockstep
  simulation of the RTL and the final netlist matched on every output and cycle in three seeds.
* Mutant 92 (the reset of the LDPC decoder's boundary_a) is not decided. Its proof job passes the
  base case, but the induction step gives no answer in 20 minutes, PDR stopped converging, and a
  bounded run reached only 16 cycles after the reset (runs/mutant_survivors.rst). Mutants 18, 98
  and 101 are proved equivalent at the ports.
* The cell count is 24% above the 50,000 of the requirements. The plan's estimate was wrong, and no
  function was cut (runs/synthesis_size.rst).

Release 1.0 weaknesses
----------------------

* IR drop has 0.25% of margin, and was analysed with every M9 strap as an ideal source, not from
  the chip's bumps.
* Hold at FF has 6.1 ps of margin. The port registers lie 3.3 ps above the floor of the window at
  SS and 4.4 ps above it at FF, and the port skew at SS is 45.2 ps against a limit of 50 ps.
* The Liberty views are up to 53 ps optimistic in setup at SS and 25 ps in hold at FF against the
  netlist with its SPEF, so the chip's timing sign-off should use the netlist and the SPEF.
* Timing through the SRAMs, SRAM power, total power and IR drop rest on typical-only macro views
  and are estimates.
* The lockstep simulation is two-state and zero-delay, and runs the RTL and the netlist on the same
  SRAM models.
* Synthesis merges the replicas of the reset tree's leaves (mended in release 1.1).
* The clock trunk has double spacing but default width, since the layers allow no double width.
* The ECO stage routes the whole block again (1 hour 14 minutes at 12 threads), because its
  incremental route stops on pin access (runs/eco_incremental.rst).
* The functional hold buffers gather on the deinterleaver's SRAM inputs and the LDPC extrinsic
  delay lines, and placing those stages under common tree leaves was not tried
  (runs/hold_buffers.rst).
