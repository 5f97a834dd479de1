Runs
====

One row per run that decided something. Slack is at the slow corner, and hold is before any hold
repair. The record named in the last column has the tool's lines, the diagnosis and the fix.
"Working tree" marks a run on RTL that was still changing and not committed as such.

.. csv-table::
   :header: "Run", "RTL", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area or cells", "Record"

   "LDPC decoder alone", "working tree before 4281d6d", "synthesis", "+455", "0", "", "", "", "50,291 cells", "synthesis_size.rst"
   "first full synthesis", "working tree before 4281d6d", "synthesis", "+291", "0", "-14.0", "", "", "65,016 cells", "synthesis_size.rst"
   "full synthesis", "60301d0", "synthesis", "+278", "0", "-14.0", "", "", "62,460 cells", "synthesis_size.rst"
   "bench on the Yosys reading", "60301d0", "mutants", "", "", "", "", "", "workload fails", "yosys_part_select.rst"
   "placement, stock tree", "60301d0", "trial tree", "", "", "", "", "", "insertion 370 to 514 ps", "placement_trial.rst"
   "placement", "60301d0", "detailed placement", "+68.2", "0", "-14.4", "0", "", "13,977 um2, 50.2%", "placement_trial.rst"
   "designed trial tree, no repair", "60301d0", "trial tree", "-61.9", "-1403", "-76.1", "", "", "62,791 cells", "placement_trial.rst"
   "placement", "13f30da, flow c536a1e", "detailed placement", "+60.1", "0", "-15.6", "", "", "14,009 um2, 63,003 cells", "route_first.rst"
   "tree and repair", "13f30da, flow 1c060a3", "clock tree", "+10.5", "0", "+14.8 (fast)", "", "", "5,935 hold buffers", "route_first.rst"
   "global route", "13f30da, flow 1c060a3", "global route", "-20.4", "-277", "-0.7 (fast)", "0", "", "", "route_first.rst"
   "detailed route, double-width trunk", "13f30da, flow 1c060a3", "detailed route, stopped", "", "", "", "0", "3,701", "", "route_first.rst"
   "detailed route, spacing-only trunk, abutted macros", "13f30da, flow ad5e152", "detailed route, stopped", "", "", "", "0", "8", "", "route_full.rst"
   "tree with stitched chains, one hold round", "13f30da, flow ff56c6f", "clock tree", "+5.5", "0", "-38.4 (fast)", "", "", "11,785 hold buffers", "scan_chains.rst"
   "tree with stitched chains", "13f30da, flow ad5e152", "clock tree", "+1.4", "0", "+14.7 (fast)", "", "", "13,666 hold buffers", "scan_chains.rst"
   "global route, repaired", "13f30da, flow ce4d422", "global route", "+10.7", "0", "+10.0 (fast)", "0", "", "", "route_full.rst"
   "full sign-off", "13f30da, flow ce4d422", "GDS, sign-off", "+60.8", "0", "-1.3 (fast)", "0", "0 (router), 229 M6.W.2 (deck)", "15,344 um2, 55%", "route_full.rst"
   "full sign-off, second run", "13f30da, flow 98795c3", "GDS, sign-off", "+12.4", "0", "+9.5 (fast)", "0", "0", "12,158 um2 cells, 56%", "route_full.rst"
   "tree, chains in leaf order", "13f30da, flow a53a4f4", "clock tree", "+5.3", "0", "+14.5 (fast)", "", "", "4,430 hold buffers", "hold_buffers.rst"
   "global route, repaired", "13f30da, flow a53a4f4", "global route", "+11.4", "0", "+13.9 (fast)", "0", "", "", "route_third.rst"
   "detailed route, extracted", "13f30da, flow a53a4f4", "detailed route", "+29.3", "0", "+9.5 (fast)", "0", "0", "", "route_third.rst"
   "ECO, extraction in session", "13f30da, working tree before a53a4f4", "ECO detailed route, stopped", "", "", "-1.9 (fast) before repair", "", "763,925", "", "route_third.rst"
   "ECO, SPEF read", "13f30da, flow a53a4f4", "ECO detailed route, stopped (DRT-1231)", "", "", "+10.1 (fast, estimated where changed)", "", "1,162 at 50%", "62 cells added", "route_third.rst"
   "full sign-off, third run, no ECO", "13f30da, flow a14b429, route a53a4f4", "GDS, sign-off", "+29.3", "0", "-1.9 (fast)", "0", "0", "11,693 um2 cells, 54.4%", "route_third.rst"
   "ECO, full detailed route, first attempt", "13f30da, route a53a4f4, working tree before 32a02e6", "ECO detailed route, stopped (ODB-0269)", "", "", "+10.1 (fast, estimated where changed)", "", "11 in the sixth pass", "62 cells added", "eco_full_route.rst"
   "rtl comparison on each stage's database", "13f30da, flow a53a4f4", "sign-off rtl only", "", "", "", "", "", "pass before the scan swap, fail after; synthesized netlist fails with --seed 2, 3, 4", "rtl_comparison_draw.rst"
   "fourth run: ECO with full detailed route, sign-off", "13f30da, route a53a4f4, flow 32a02e6", "GDS, sign-off", "+26.8", "0", "+6.1 (fast)", "0", "0", "11,698 um2 cells, 54.4%", "eco_full_route.rst"
   "insertion check, parasitics per corner", "13f30da, fourth run's layout, check of 6ca6d7c and later", "insertion check only", "", "", "", "", "", "port registers 186.4 to 193.4 ps at FF (181.7 with one corner's parasitics)", "clock_insertion_corners.rst"
   "rtl comparison, signoff 1.6d", "13f30da, fourth run's final netlist", "sign-off rtl only", "", "", "", "", "", "fail, 247 RTL and 109 netlist registers unpartnered", "rtl_comparison_draw.rst"
   "ECO, incremental route, three variants of the wires taken up", "13f30da, route a53a4f4, flow 6aee6d0 with a copy of the ECO stage", "ECO detailed route, stopped (DRT-1231)", "", "", "+10.1 (fast, estimated where changed)", "", "", "62 cells added", "eco_incremental.rst"
   "make signoff with sign-off and checks side by side", "13f30da, fourth run's layout, flow of 6aee6d0 and later", "sign-off and project checks", "+26.8", "0", "+6.1 (fast)", "0", "0", "SIGNOFF OPEN, rtl open; formal 15 of 16", "signoff_side_by_side.rst"
   "detailed route at 12 threads", "13f30da, tree of flow a53a4f4, flow 78d1452", "detailed route, stopped in the third pass", "", "", "", "0", "2,840 after the second pass, as at 8 threads", "", "route_threads.rst"
   "release 1.0: make signoff on a clean clone, then the release sign-off", "13f30da, flow 5add456", "GDS, sign-off", "+26.8", "0", "+6.1 (fast)", "0", "0", "SIGNOFF OPEN (make signoff) and SIGNOFF FAIL (release bars), rtl alone; formal 15 of 16", "release_1_0.rst"
   "rtl comparison, reset trees' replicas kept in synthesis", "13f30da, flow 9b2a05f", "sign-off rtl only, synthesized and scan-stage databases", "", "", "", "", "", "pass under the default draw and seeds 1 to 3 (synthesized), default and seed 2 (scan stage); release synthesis fails with seed 2", "rtl_reset_replicas.rst"
   "release 1.1: make signoff on a clean clone, then the release sign-off", "13f30da, flow 9b2a05f (clone at cd45d86)", "GDS, sign-off", "+23.9", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS (make signoff); formal 15 of 16; 11,692 um2 cells, 54.3%", "release_1_1.rst"
   "shift chains on one gate copy: make signoff on a clean clone", "13f30da, flow ae35e48", "GDS, sign-off", "-15.3", "-76.7", "+8.0 (fast)", "0", "0", "SIGNOFF FAIL (slack); 3,375 hold buffers against 4,608; 88.0 mW", "hold_buffers.rst"
   "tree stage with the cut by place, release 1.1 placement", "13f30da, flow ce3afa4", "clock tree", "+6.8", "0", "+11.8 (fast)", "", "", "4_cts.odb equal to the release 1.1 one", "hold_buffers.rst"
   "mutant 92 proofs at the decoder and the slice", "13f30da, tests 4418d48", "formal", "", "", "", "", "", "formal 37 of 37", "mutant_survivors.rst"
   "release 1.2: make signoff on a clean clone, then the release sign-off", "13f30da, flow 190280e", "GDS, sign-off", "+23.9", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS (make signoff and release bars); every project check passes, formal 37 of 37; layout equal to release 1.1", "release_1_2.rst"
   "sign-off with --seed 2 on the release 1.2 build", "13f30da, flow 190280e", "sign-off", "+23.9", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS, 29; mutants 93.3% and 85%, five survivors of that draw open", "release_1_2.rst"
   "tree stage, ungated delay rounded down, shift chains", "13f30da, flow 4b2d366", "global route, repaired", "+3.1", "0", "+14.8 (fast)", "0", "", "3,390 hold buffers at the tree; 0 delay buffers (1 before)", "hold_buffers.rst"
   "tree stage, ungated delay rounded down, cut by place", "13f30da, flow 4b2d366", "clock tree", "+6.8", "0", "+11.8 (fast)", "", "", "4_cts.odb equal to the release 1.1 one", "hold_buffers.rst"
   "bench cases for the second mutant draw", "13f30da, tests 703ebaa", "bench, coverage, mutants (default and --seed 2)", "", "", "", "", "", "second draw 96.7% and 90%, survivors 12, 91, 104; default draw unchanged", "mutant_survivors.rst"
   "proofs of the second draw's survivors", "13f30da, tests 5ab3e9d and 4f19d1a", "formal", "", "", "", "", "", "formal 52 of 52", "mutant_survivors.rst"
   "make signoff on a clean clone of b5a1c68", "13f30da, flow b5a1c68", "GDS, sign-off", "+23.9", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS (make signoff and release bars); every project check passes, formal 37 of 37; layout equal to release 1.2", "signoff_b5a1c68.rst"
   "ECO, incremental route with the stage's restart", "13f30da, routed database of a 5dca200 build, copy of the ECO stage without the take-up", "ECO detailed route, stopped (DRT-1231 in the third pass)", "", "", "+10.0 (fast, estimated where changed)", "", "1,289 after the first pass, 1,219 after the second", "39 cells added", "eco_incremental.rst"
   "ECO, incremental route with the clock nets' rule lifted", "13f30da, routed database of a 5dca200 build, flow after 7cb7de1", "ECO stage (extracted)", "+25.2", "0", "+7.4 (fast)", "", "0", "39 cells added, 78 nets routed again, 25 minutes", "eco_incremental.rst"
   "release 1.3: make signoff on a clean clone, then the release sign-off", "13f30da, flow fdf5fcc", "GDS, sign-off", "+25.1", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS (make signoff, 28, and release bars, 29); every project check passes, formal 52 of 52; ECO stage 25 minutes", "release_1_3.rst"
   "counter clear ECO on release 1.2's database, to global route", "13f30da with eco/counter_clear, flow e9b512f", "ECO global route", "+23.9 (estimated where changed)", "0", "+10.2 (fast, estimated where changed)", "", "", "255 cells added, 68 removed; equiv, crossings and structure pass", "eco_counter_clear.rst"
   "counter clear ECO on release 1.3's database", "13f30da with eco/counter_clear, flow 8adb812", "GDS, sign-off", "+25.1", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS (29; 30 under the release bars), frozen passing; 256 cells added, 68 removed, 571 nets rerouted, route 31 minutes", "eco_counter_clear.rst"
   "release 1.4: make signoff on a clean clone (release 1.3 and the counter clear ECO), then both release sign-offs", "13f30da with eco/counter_clear, flow 7246bb2", "GDS, sign-off, both levels", "+25.1", "0", "+7.4 (fast)", "0", "0", "SIGNOFF PASS for release 1.3 (28; 29 under the release bars) and the ECO (29; 30 under the release bars); every project check passes on both layouts; release 1.3 rebuilt byte for byte; 4 h 5 min", "release_1_4.rst"
   "grid trials for the bump feed", "13f30da with the counter clear, release grid placed at cc6b84a", "detailed placement, PDNSim", "", "", "", "", "", "feed share at the strip about 11 mV in our power model against 7.0 mV; grid share inside 10.5 mV", "bump_feed.rst"
   "layout of main, denser grid", "main, flow 862dece", "detailed route; ECO stage stopped on the port window", "-3.9 (extracted)", "-26", "+8.8 (fast, extracted)", "0", "0", "IR with bump feed 1.87% VDD, 1.55% VSS; feed share 7.03 and 8.78 mV against 7.0", "bump_feed.rst"
   "M7 straps on a copy of main's routed database", "main, flow 862dece", "pdngen and IR split", "", "", "", "", "", "feed share 5.62 mV VDD, 6.83 mV VSS with M7 over every M5 strap, 49 of 80 M7 signal nets in the way; not built", "bump_feed.rst"
   "ECO and reroute stages on main's layout", "main, flow ee0b62b", "final", "+16.7 (extracted)", "0", "+10.5 (fast, extracted)", "0", "0", "21 cells added; ECO route 49 markers, reroute of 33 nets 0 markers", "bump_feed.rst"
   "main's layout run: make signoff, then sign-off with the pending row and under the release bars", "main, 4eb9c25 and 128d01d", "GDS, sign-off", "+16.7", "0", "+10.5 (fast)", "0", "0", "SIGNOFF FAIL on the set_max_delay limit in shift, then SIGNOFF OPEN (27 passed) with the pending row and SIGNOFF FAIL (28 passed) under the release bars; IR split feed 7.04 and 8.77 mV against 7.0; 68,709 cells", "bump_feed.rst"
   "sign-off of main's layout under the limits with the 10 ns shift bound", "main, 9e10aa0", "sign-off, full, release bars and early", "+16.7", "0", "+10.5 (fast)", "0", "0", "SIGNOFF PASS (28 passed), SIGNOFF PASS under the release bars (29 passed), early SIGNOFF PARTIAL with sdc passed; IR split feed miss in signoff/pending", "bump_feed.rst"
   "reset_core with a core reset at each beat of a deinterleaver word, and the deinterleaver write-flag fault", "main, 19fd107", "bench, coverage, mutants; gatesim of the synthesized netlist", "", "", "", "", "", "fault caught by reset_core; 5 passed, mutants 96.7% and 85%, coverage 99.6% and 99.5%; gatesim 12 of 12 on the synthesized netlist, final netlist not built", "mutant_survivors.rst"

The reference-model experiment on the LDPC posterior update is in ldpc_extrinsic_update.rst.
