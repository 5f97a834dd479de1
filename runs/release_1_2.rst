Release 1.2 run
===============

A clean clone of 190280e with an empty build folder was built with ``make signoff`` at the
Makefile's thread counts (8 threads, 12 for the route and ECO stages), and then judged with
``signoff run signoff/fec_slice.toml --release`` on the same build. Against release 1.1 (cd45d86),
190280e adds the proofs of mutant 92 (tests/formal), an option of the tree stage that is off by
default (``SHIFT_UNITS``), and records; the RTL (13f30da), the constraints and the sign-off
configuration are the same. The lock was reachable beside the clone, so the lock check ran. No file
of the clone was changed during the run.

While the route and ECO stages ran, other jobs shared the machine for about an hour (two tree-stage
runs and three global routes at 8 threads, runs/hold_buffers.rst, and a sign-off with another draw
on the release 1.1 build, stopped when memory ran short and not recorded as a result). They
lengthened the detailed routes; thread counts and results are not affected by load.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Ended        Result
==========================================  ===========  ==========================================
start                                       21:47
synthesis, floorplan, macros, pins, grid,   21:50        62,948 cells (sign-off count) and 12
scan swap                                                macros
placement                                   22:02        3_3_detail_place.odb equal to release
                                                         1.1's
clock tree and repair                       22:11        4_cts.odb equal to release 1.1's
route                                       23:45        detailed route 1 h 24 min, 0 markers;
                                                         extracted +24.8 ps at SS, +5.1 ps hold
                                                         at FF
ECO                                         01:22        detailed route 1 h 25 min, 0 markers;
                                                         extracted +23.9 ps at SS, +7.4 ps hold
                                                         at FF
final, GDS                                  01:27
views, sign-off and project checks          02:23        views 01:34; sign-off 25 min beside the
                                                         checks; formal ended 02:19
==========================================  ===========  ==========================================

The synthesized netlist and the placement and tree databases have the MD5 digests of release
1.1's files. The route stage's SPEF differs from release 1.1's only in its DATE line. The final
database (6_final.odb), DEF and netlist are byte for byte those of release 1.1, and KLayout's LayoutDiff found the two GDS
files identical (181 cells each; the files differ only in their time stamps). The same comparison
of this GDS with that of the shift-chain run reports a difference, as it should.

Verdicts
--------

The sign-off of ``make signoff`` (with --record)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1404 s
            note: compared only with scan_en = 0
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    PASS  mutants      2 of 2 items passed, 1484 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3551e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.023869 hold_slack_ns=0.007435 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release sign-off was started at 02:00, once the sign-off of ``make signoff`` had ended and
written runs/signoff.csv, while the last proof job and the view read-back of ``make signoff`` still
ran; it took 23 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1370 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending.

Every figure of its report.json equals that of the release 1.1 run except the bench's simulation
time. runs/signoff.csv as written by this run is the committed file, unchanged.

``make signoff`` ended at 02:23 with exit 0, 4 hours 35 minutes after the start. Every project check
passed:

=================================  =================================================================
Check                              Result
=================================  =================================================================
floorplan and scan                 pass
scan shift                         16 of 16 chains, 0 mismatches (15 chains of 1,087 or 1,088 flops
                                   on clk, 113 on reg_clk)
lockstep, RTL and final netlist    3 of 3 seeds (about 201,900 clk and 20,200 reg_clk cycles each),
                                   0 mismatching samples, 0 unknown
insertion, both corners            port registers SS 304.4 to 310.7 ps (window 300 to 350), FF
                                   187.3 to 193.3 ps (window 182 to 213); every clk sink 221.9 to
                                   312.2 ps at SS (late arrival at most 333.0 ps)
withdrawn macro                    none in the synthesized and final netlists or the GDS
SLVT share                         9.6% of 69,146 cells
four-state reset                   pass
differential simulation            6 of 6
formal                             37 of 37, mutants 18, 92, 98 and 101 among them
view read-back                     LEF, netlist at three corners and Liberty at three corners pass
=================================  =================================================================

doc/layout.png, drawn again from this run's final database by scripts/layout_picture.tcl and
scripts/layout_picture.py, is byte for byte the committed picture.

Sign-off figures
----------------

The layout is release 1.1's, and so are its figures (runs/release_1_1.rst, Sign-off figures):
setup +23.9 ps at SS, hold +7.4 ps at FF (an SRAM address pin, an estimate), clock-pin slew 30.6 ps
at TT, port skew 44.1 ps at SS, slew limit worst 312.3 ps at FF, IR drop 2.24% VDD and 2.21% VSS,
power 86.9 mW at TT (SRAMs 57.6, clock 10.0, registers 11.1, combinational 8.2; leakage 1.7),
62,948 cells after synthesis and 69,146 placed, 11,692 um2 of cells, 54.3% of the core.

Worst path
----------

The worst setup path at SS, in the sign-off's timing/func/SS/setup.rpt, is the same text as in
release 1.1: from ``_103031_`` through the output buffer's load and shift decode to
payload.out_slot[1].gate.icg_1/ENA, +23.9 ps. The flip-flop ``_103031_`` is one of the eight that
synthesis leaves without a register name. Their D inputs in the synthesized netlist were traced with
scripts/register_cone.py: ``_103031_`` takes ``payload_reset_n`` AND (``payload.due_read[0]`` OR c)
AND NOT (``payload.due_read[0]`` AND c), where c is the copy decision (the due-time compare with the
timer and the valid bit of the entry that due_read selects), that is the next value of due_read[0];
``_103032_`` takes the next value of due_read[1] by the same decision. Both feed the selection of
``due_time[due_read]`` in every bit of the compare, so they are copies of the array's read index.
``_103029_`` and ``_103030_`` toggle on the same decision and follow the read index of the LSB slot
records (lsb_slot_read); ``_103025_`` to ``_103028_`` are built from the symbol buffer's reset and
``symbols.write_slot`` and ``symbols.read_slot``, the read indices of the threshold entries. The
cones were read, not proved equal to the named registers; the sign-off's comparison with the RTL
partners all registers and passes. Which synthesis pass made the copies was not found, since the
synthesis log does not name them.

Another draw
------------

After the release sign-off, ``signoff run signoff/fec_slice.toml --seed 2 --out
build/signoff-seed2 -j 6`` was run on the same build (02:28 to 03:01, beside a CI run on a clean
clone of 49918c6, which passed). It gave ``SIGNOFF PASS fec_slice: 29 passed``, with the same
figures. The deck ran on other windows of the die and passed. The rtl check passed with the same
three sampled points. The mutants check passed with another draw, 93.3% of 30 (28 caught) and 85%
of 20 control (17 caught), and left five survivors that are not the four of the default draw::

    survivor 4 (all): rtl/payload_out.v:161: bit 1 of a constant inverted in 'restore0[9:4] == BEAT', in the logic of payload.restore_mask (Yosys's $eq, pin B, bit 1 of 5)
    survivor 12 (all): rtl/reslicer.v:48: reslice.llr_write_en stuck at 1
    survivor 91 (control): rtl/symbol_buffer.v:99: symbols.macros[1].reads stuck at 1
    survivor 101 (control): rtl/ldpc_unit.v:185: ldpc.unit[0].circulant.index_value[14] inverted (Yosys's $dff, pin Q, bit 14 of 32)
    survivor 104 (control): rtl/bch_syndrome.v:63: the value after 'if (!rst_n) begin' stuck at 1, in the logic of syndromes.lsb_valid

At the time of this run these five had no test that killed them and no proof that they cannot show
at the ports. Since then, new bench cases catch mutants 4 and 101, and mutants 12, 91 and 104 are
proved equivalent at the ports (runs/mutant_survivors.rst, section Second draw).
