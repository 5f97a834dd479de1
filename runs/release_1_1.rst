Release 1.1 run
===============

A clean clone of 9b2a05f (synthesis keeps the reset trees' replicas, runs/rtl_reset_replicas.rst)
with an empty build folder was built with ``make signoff`` at the Makefile's thread counts (8
threads, 12 for the route and ECO stages). During placement the clone was fast-forwarded to
cd45d86, which changes only README.md, runs/ and signoff/pending (the withdrawn rtl row); no stage
of the flow reads those files, and the sign-off at the end read the empty signoff/pending of
cd45d86. The lock was reachable beside the clone, so the lock check ran. Once ``make signoff`` had
written runs/signoff.csv, ``signoff run signoff/fec_slice.toml --release`` was run on the same
build.

Stages
------

==========================================  ===========  ==========================================
Stage                                       Time         Result
==========================================  ===========  ==========================================
synthesis                                   2 min        62,948 cells (sign-off count) and 12
                                                         macros, 16,419 flip-flops
floorplan, macros, pins, grid, scan swap    1.5 min      50.0% starting utilization
placement                                   11 min       +29.2 ps at SS before the tree
clock tree and repair                       9 min        4,423 hold buffers; +6.8 ps at SS, hold
                                                         +11.8 ps at FF (estimated)
route                                       81 min       global route repaired +4.5 ps at SS and
                                                         +15.0 ps hold at FF; detailed route
                                                         1 h 14 min, 0 markers; extracted +24.8 ps
                                                         at SS, +5.1 ps hold at FF
ECO                                         79 min       39 cells added, detailed route 1 h 10 min,
                                                         0 markers; extracted +23.9 ps at SS,
                                                         +7.4 ps hold at FF
final, GDS                                  6 min
views, one corner a session                 5 min
sign-off and project checks                 30 min       sign-off 17 min beside the checks
==========================================  ===========  ==========================================

From the start to the last check took 3 hours 45 minutes (11:06 to 14:51). The route stage's
detailed route went through 22,918, 2,766, 1,666, 41, 2, 2 and 0 violations, and the ECO stage's
through 22,807, 2,777, 1,623, 44 and 0::

    [INFO DRT-0267] cpu time = 13:48:40, elapsed time = 01:14:09, memory = 25923.19 (MB), peak = 29880.71 (MB)
    [INFO DRT-0267] cpu time = 13:03:47, elapsed time = 01:09:40, memory = 26719.76 (MB), peak = 30862.72 (MB)

The ECO stage's lines on the port registers::

    port registers before, slow: 82 registers on 11 leaf nets, 292.0 to 299.8 ps, clock mean 269.6 ps
    port registers after, slow: 304.4 to 310.7 ps, clock mean 266.6 ps, port skew 44.1 ps
    port registers after, fast: 187.3 to 193.3 ps, clock mean 167.9 ps, port skew 25.5 ps

Verdicts
--------

The sign-off of ``make signoff`` (with --record)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 962 s
            note: compared only with scan_en = 0
            note: not a full proof: 3 of 50427 compare points rest on 20000 random cycles (deinterleave.bank_2.address[6], deinterleave.bank_3.address[5], deinterleave.bank_3.address[6])
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=67 bench_latency_cycles=280 synth_cells=62948 die_area_um2=28690 core_area_um2=27920 cell_area_um2=11692 wire_length_um=4.3551e+05 power_mw=86.931 period_ns=1 setup_slack_ns=0.023869 hold_slack_ns=0.007435 timed_endpoints=71114 exceptions=6 excepted_endpoints=256 max_delays_ns=1
    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release sign-off, started at 14:52 once ``make signoff`` had ended, took 19 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1095 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those that ``make signoff`` wrote to runs/signoff.csv, which is committed from this
run. Nothing is pending.

Sign-off figures
----------------

From build/signoff-full/report.json of the ``make signoff`` sign-off:

==================================  ==========================================================
Item                                Figure
==================================  ==========================================================
setup, func, SS                     +23.9 ps, ``_103031_/QN`` to payload.out_slot[1].gate.icg_1/ENA
hold, func and shift, FF            +7.4 ps, deinterleave.bank_3.address[0] to the address pin of
                                    deinterleave.bank_3.memory_odd (an estimate: typical-only
                                    SRAM view)
hold at the ports, FF               +11.9 ps, symbol input (view read-back)
clock-pin slew, TT                  30.6 ps, ldpc.unit[3].circulant.column[7].value[50]
port skew, clk                      44.1 ps at SS, 32.2 ps at TT, 25.5 ps at FF (limit 50 ps)
slew limit                          worst 312.3 ps at FF on symbols.entry_inner[1][2]/SE (320 ps)
IR drop                             2.24% VDD (15.7 mV), 2.21% VSS (15.5 mV)
power, workload at TT               86.9 mW: SRAMs 57.6, clock 10.0, registers 11.1,
                                    combinational 8.2; leakage 1.7
cells                               62,948 after synthesis (59,647 logic cells, 16,419
                                    registers); 69,146 placed
area                                11,692 um2 of cells, 54.3% of the core
==================================  ==========================================================

Worst path and congestion
-------------------------

The worst setup path at SS, from the sign-off's timing/func/SS/setup.rpt (clock tree lines of the
launch trimmed): from ``_103031_``, one of the eight flip-flops that synthesis leaves without a
register name (as in release 1.0, where such flip-flops had the same D input as the slot
registers of payload and the symbol buffer; which register this one is was not traced), to the
enable of an output-slot clock gate::

    Startpoint: _103031_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: payload.out_slot[1].gate.icg_1
              (rising clock gating-check end-point clocked by clk)
                        0.0296    0.0018    0.2815 ^ _103031_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4942    0.0321    0.0689    0.3504 ^ _103031_/QN (SDFHx1_ASAP7_75t_L)
        32   28.2034    0.0852    0.0523    0.4027 ^ place4199/Y (BUFx4_ASAP7_75t_SL)
        ...
        13   12.7816    0.0730    0.0419    0.6374 ^ _061162_/Y (OR3x2_ASAP7_75t_SL)
        59   54.8148    0.0845    0.0443    0.7576 v place2762/Y (BUFx6f_ASAP7_75t_SL)
        18   23.7242    0.0248    0.0779    1.0737 v wire4645/Y (BUFx16f_ASAP7_75t_R)
                        0.0932    0.0299    1.1035 v payload.out_slot[1].gate.icg_1/ENA (ICGx5_ASAP7_75t_L)
                                            1.1035   data arrival time

with +23.9 ps of slack. The global route of the route stage, before repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              254581        141501           55.58%             0 /  0 /  0
    M3              553540        210398           38.01%             0 /  0 /  0
    M4              729537        279584           38.32%             0 /  0 /  0
    M5              712648         70085            9.83%             0 /  0 /  0
    M6              519928         63382           12.19%             0 /  0 /  0
    M7              604456           665            0.11%             0 /  0 /  0
    Total          3374690        765615           22.69%             0 /  0 /  0

doc/layout.png was drawn from this run's final database by scripts/layout_picture.tcl and
scripts/layout_picture.py, and doc/pin_order.csv written from it by scripts/pin_order.tcl (the pin
order is unchanged; only the database digest in its header differs).

Project checks
--------------

``make signoff`` ended with exit 2, from the proof job for mutant 92 alone:

=================================  =================================================================
Check                              Result
=================================  =================================================================
floorplan and scan                 pass
scan shift                         16 of 16 chains, 0 mismatches
lockstep, RTL and final netlist    3 of 3 seeds (about 201,900 clk and 20,200 reg_clk cycles each),
                                   0 mismatching samples, 0 unknown
insertion, both corners            SS 304.4 to 310.7 ps, FF 187.3 to 193.3 ps, every clk sink 221.9
                                   to 312.2 ps at SS (late arrival at most 333.0 ps)
withdrawn macro                    none in the netlist or the GDS
SLVT share                         9.6% of 69,146 cells
four-state reset                   pass
differential simulation            6 of 6
formal                             15 of 16, survivor_92 TIMEOUT at 1,202 s
view read-back                     LEF, netlist at three corners and Liberty at three corners pass;
                                   netlist worst slacks within 0.15 ps of the sign-off's
=================================  =================================================================

Against release 1.0
-------------------

Setup is 2.9 ps lower (+23.9 against +26.8 ps), hold at FF 1.3 ps higher (+7.4 against +6.1 ps),
clock-pin slew 2.5 ps lower, power 0.6 mW lower, and the port registers lie 4.4 ps above the floor
of the slow-corner window (3.3 in release 1.0) and 5.3 ps above that of the fast-corner window (4.4).
The layout is a new one: the netlist has 16 more flip-flops and 811 more cells, and every stage ran
anew.

Not done
--------

No sign-off was run with another draw (--seed) on the final database. The GDS was not compared with
any earlier one.
