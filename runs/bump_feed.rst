Bump feed and scan_en timing
============================

Two checks that the documents described were made by no run. The sign-off's IR analysis fed each
net from all 22 of its M9 straps as ideal sources, so the feed from the chip's bump pads
(fec_slice specification, Power grid and IR drop) and its 1.0% share were never measured. And
both sign-off SDCs held scan_en by case analysis, so no mode timed scan_en to the scan enables.

Grid trials
-----------

The trials below ran PDNSim (analyze_power_grid) on the placed database of the release RTL
(3_3_detail_place.odb, working checkout at cc6b84a) with each trial grid rebuilt on it by pdngen,
the kit's resistances as the sign-off takes them, and a power model of our own: macros at 5.85 mW
for a 128x64, 2.2 mW for a 64x28 and 4.2 mW for the 64x64, cells at 29.3 mW shared by area. The
model was chosen so that the release grid fed at all M9 straps gives about the release's 15.7 mV
at the 64x28 macros (it gives 20.3 mV there), so its figures are estimates and serve to compare
grids. "Grid" is the drop with every M8 strap held at the supply, "bumps" the drop fed at the pad
footprints, both VDD, worst instance, in mV.

==============================================================  ======  ======
Grid (pair pitch, and width where changed)                      Grid    Bumps
==============================================================  ======  ======
release: M5 2.7 um, M8 and M9 10.8 um                           19.6    35.3
M8 2.0 um and M9 4.0 um wide (M9 4.0 breaks M9.W.5, 2.0 um)     20.1    27.0
M5 1.35 um, M8 2.0 um and M9 4.0 um wide                        12.8    20.2
M8 and M9 5.4 um (M9 1.7 um wide)                               13.5    20.9
M5 1.35 um, M8 and M9 5.4 um (M9 1.7 um wide)                   8.8     16.1
==============================================================  ======  ======

The figures are the worst macro. The worst instance of the grid drop was in some trials a group of
five cells at (207.1, 84.0) um, up to 28 mV on the release grid and 15 mV with the M5 straps at
1.35 um, a spot of that placement that the release's own analysis did not show. The adopted grid
is the last row with M9 1.6 um wide (1.1 um spacing, over the 1.0 um that wide M9 needs) and the
M8 straps moved as below.

The adopted grid's feed share at the deinterleaver strip came to 11.0 mV in the same model,
against 7.0 mV. M8 and M9 are at their densest at that width, and wider straps break the 2.0 um
width rule. M7 straps 1.0 um wide over the VDD and VSS M5 straps at a 5.4 um pitch, the next
step, brought the strip's feed share to 8.6 mV in the model, still above 7.0 mV, and were not
adopted, because M7 straps beside the M5-to-M8 stacks of the other net leave about 0.1 um of
spacing.

The first pdn stage with the adopted grid failed its grid check: with the M8 straps at offset
1.30 um every VSS stack from M5 to M8 had its M6 pad on an M6 strap (3,850 obstructed vias in the
pdn stage's report). At offset 1.97 um the middle of each M8 strap lies at least 0.7 um from the
M6 pairs, and both nets pass.

Layout run
----------

The new layout was built with ``make build/fec_slice/6_final.odb`` in the working checkout at
862dece's flow and RTL (the counter clear in the RTL, the adopted grid, the shift SDC that times
scan_en), at the Makefile's thread counts, from 19:03. A first start at 18:52 stopped in the pdn
stage on the obstructed stacks above.

==========================  =========  ================================================================
Stage                       Ended      Result
==========================  =========  ================================================================
synthesis                   18:55      from the first start, with the counter clear
floorplan to scan swap      19:05      grid check passes for VDD and VSS
placement                   19:21      timing-driven placement reported less routing overflow than the
                                       release grid's placement of the same morning (13.4 against
                                       29.8 in its last iteration)
clock tree and repair       19:38      4,510 hold buffers; estimated slow setup +0.58 ps, fast hold
                                       +12.09 ps
global route                19:44      no overflow; M2 56.1%, M3 41.3%, M4 40.5%, M5 13.4%, M6 11.2%;
                                       after repair slow setup +3.51 ps, fast hold +15.00 ps
detailed route, pass 1      20:44      26,294 violations (release grid: 23,072 in 22.5 minutes)
detailed route, pass 2      21:50      3,227 (release grid: 2,840 in 5 minutes)
detailed route, pass 3      22:29      2,098
detailed route, passes 4-6  23:00      79, 8, 8 and 0 violations
route stage                 23:07      0 markers; extracted slow setup -3.87 ps (TNS -26.3 ps), fast
                                       hold +8.77 ps
ECO stage                   23:12      stopped: no buffer chain brings the port registers on
                                       clknet_port_2 (301.8 ps at SS) into 305.0 to 314.8 ps
==========================  =========  ================================================================

The detailed route ran about three times as long per pass as on the release grid. Its first pass
left most violations on M2 to M4 (eolKeepOut, spacing and shorts around the vias from the M2 rails
up to M5), whose stacks double with the M5 straps, as the second full run (runs/route_full.rst)
already showed with denser M5 straps.

At 19:42 a ``make check-insertion THREADS=2`` started beside the route rewrote the stamps of the
floorplan to placement stages with a thread count of 2 and ran the floorplan to scan stages again
before it was stopped in placement. Those stages run again at 8 threads in a scratch folder gave
databases equal by MD5 to the 2-thread ones, so the stamps were written back at 8 threads and the
databases' dates put in stage order. The logs of those stages in build/fec_slice are the 2-thread
run's; the placement figures above are from the place log read at 19:21.

The ECO stage's own search printed the candidates: no buffer 301.8 ps, one BUFx6f_ASAP7_75t_L
316.5 ps, one BUFx3_ASAP7_75t_L 320.6 ps, so the smallest step overshoots the 314.8 ps top. Not
reached in this session: a fix of that stage, the final stage, the views, the full sign-off,
``make scan-enable-timing`` and the project checks on the layout.

IR drop on the routed database
------------------------------

``signoff run`` of a copy of the sign-off configuration whose database is 5_route.odb, with
``--only power,ir`` (build/trial_route.toml, not committed), gave the workload's power, 87.223 mW,
and stopped its ir check because 148 buffers that the route stage's repair added (wire9536 and
others) have their supply pins on no net until the final stage's global connect. scripts/ir_split
on the same database with that power table gave the figures below; it does not check supply pins,
so the current of those 148 buffers is left out of them:

=====  ==================  ==================  ==================
Net    Grid below M8       Feed from bumps     Total, bump feed
=====  ==================  ==================  ==================
VDD    6.78 mV, pass       7.03 mV, FAIL       13.06 mV (1.87%)
VSS    6.53 mV, pass       8.78 mV, FAIL       10.83 mV (1.55%)
=====  ==================  ==================  ==================

The grid's worst point is the 64x28 macro symbols.macros[1], the total's the same macro on VDD and
the 128x64 macro deinterleave.bank_0.memory_even on VSS, and the feed's worst is the 128x64 macro
deinterleave.bank_2.memory_even at (9.4, 71.4) um on VDD and an end cap at (1.1, 14.0) um on the
west edge on VSS, the points farthest from a pad of their net. The total meets 2.5% with room, but
the feed misses its 1.0% by 0.03 mV on VDD and 1.78 mV on VSS. The mesh is at its densest for
2.0 um straps, so a further cut needs M7 straps or a share of the 2.5% set by the chip's bump map;
neither was tried on the layout.

On main's RTL, apart from the layout: ``make formal`` passed 59 of 59 jobs (22:00 to 22:28, three
jobs at a time beside the route, the seven counter clear proofs among them), ``make differential``
9 of 9, and scripts/check_reset_x passed. ``signoff run --early`` on the global placement of this
grid passed its five checks. .ci/run on a clean clone of 5b17c19 with an empty HOME passed in
1,786 seconds, at low priority beside the detailed route. ``make check-bump-sources-fails`` failed
its check on a copy with one feed point moved, as it must; ``make ir-split-fails`` and ``make
scan-enable-timing-fails`` need the final database and were not run. scripts/ir_split was run on
the release grid's placed database with a power table of our own and gave its verdicts (grid
8.7 mV, feed 17.2 mV and FAIL on VDD), so it runs end to end.
