Sign-off run of b5a1c68
=======================

A clean clone of b5a1c68 with an empty build folder was built with ``make signoff`` at the
Makefile's thread counts (8 threads, 12 for the route and ECO stages). Against release 1.2
(190280e), b5a1c68 adds the bench cases that catch two survivors of the second mutant draw
(bch_limits gained two failed frames, ldpc_limits is new), the differential copies of the other
three survivors, the tree stage's rounding down of its delay on the ungated registers (4b2d366), the
fan-in cone tracer scripts/register_cone.py, and records. The RTL (13f30da), the constraints, the
sign-off configuration and the other stages' scripts are the same. The lock was reachable beside
the clone, so the lock check ran. No file of the clone was changed during the run.

The proof jobs of the second draw (87fc3a5, 5ab3e9d, 4f19d1a) came after b5a1c68, so the formal
check of this run holds the 37 jobs of release 1.2; the whole set of 52 is recorded in
runs/mutant_survivors.rst. At b5a1c68 the differential copy of mutant 104 changes only the reset
value of ``lsb_valid``, while the check's netlist holds it at 1 in every cycle; the copy was
corrected in 87fc3a5 and passed there.

Formal jobs of the second draw and a CI run on a clean clone of 5ab3e9d (passed in 1,577 s) shared
the machine during the route stage. Thread counts and results are not affected by load.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Ended        Result
==========================================  ===========  ==========================================
start                                       04:00
synthesis, floorplan, macros, pins, grid,   04:04        62,948 cells (sign-off count) and 12
scan swap                                                macros
placement                                   04:20
clock tree and repair                       04:33        4_cts.odb equal to release 1.2's
route                                       06:17        0 markers; extracted +24.8 ps at SS,
                                                         +5.1 ps hold at FF
ECO                                         07:54        0 markers; extracted +23.9 ps at SS,
                                                         +7.4 ps hold at FF
final, GDS                                  08:02
views, sign-off and project checks          08:57        views 08:08; sign-off 22 min beside the
                                                         checks; formal ended 08:53
==========================================  ===========  ==========================================

The synthesized netlist and the tree, route and ECO databases have the MD5 digests of release 1.2's
files; the tree stage's new rounding leaves the default tree as it was. The final database
(6_final.odb), DEF and netlist are byte for byte those of release 1.2, and KLayout's LayoutDiff
found the two GDS files identical (181 cells each; the files differ in their time stamps). The
detailed route of the ECO stage went through the same marker counts as release 1.2's (22,807,
2,777, 1,623, 44, 0).

Verdicts
--------

The sign-off of ``make signoff`` (with --record), started at 08:10 and ended at 08:32::

    PASS  gatesim      22 of 22 items passed, 1130 s
    PASS  rtl          7 of 7 items passed, 1287 s
            note: compared only with scan_en = 0
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    PASS  mutants      2 of 2 items passed, 1393 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3551e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.023869 hold_slack_ns=0.007435 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants check under the default draw caught 96.7% and 85%, with survivors 18, 92, 98 and 101
as before. runs/signoff.csv as written by this run is the committed file, unchanged, since every
figure is release 1.2's.

The release sign-off, ``signoff run signoff/fec_slice.toml --release``, was started at 08:32 on the
same build, once the sign-off of ``make signoff`` had ended, and took 25 minutes::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending. ``make signoff`` ended at 08:57 with exit 0, 4 hours 57 minutes after the start.

Every project check of ``make signoff`` passed:

=================================  =================================================================
Check                              Result
=================================  =================================================================
floorplan and scan                 pass
scan shift                         16 of 16 chains, 0 mismatches
lockstep, RTL and final netlist    3 of 3 seeds (about 201,900 clk and 20,200 reg_clk cycles each),
                                   0 mismatching samples, 0 unknown
insertion, both corners            port registers SS 304.4 to 310.7 ps (window 300 to 350), FF
                                   187.3 to 193.3 ps (window 182 to 213); every clk sink 221.9 to
                                   312.2 ps at SS (late arrival at most 333.0 ps)
withdrawn macro                    none in the synthesized and final netlists or the GDS
SLVT share                         9.6% of 69,146 cells
four-state reset                   pass
differential simulation            9 of 9, the copies of mutants 12, 91 and 104 among them
formal                             37 of 37 (the jobs of release 1.2)
view read-back                     LEF, netlist at three corners and Liberty at three corners pass;
                                   the netlist with its SPEF gives the sign-off's worst setup and
                                   hold (+23.87 ps and +29.34 ps at SS)
=================================  =================================================================

Sign-off figures
----------------

The layout is release 1.2's, and so are its figures (runs/release_1_2.rst): setup +23.9 ps at SS,
hold +7.4 ps at FF (an SRAM address pin, an estimate), IR drop 2.24% VDD and 2.21% VSS, power
86.9 mW at TT, 62,948 cells after synthesis and 69,146 placed, 11,692 um2 of cells, 54.3% of the
core. doc/layout.png and the worst-path excerpt of the release 1.2 record stand for this run too,
since its final database is the same file.
