First routed layout and full sign-off
====================================

RTL 13f30da, flow ce4d422, 8 threads (6 up to the tree). The stages ran from the floorplan to the
GDS with ``make cts route final``, then ``make signoff`` ran the views, the sign-off command and the
project's checks. The tree took 10 minutes, routing 57 and the final stage 3, and the sign-off run 17 minutes.

Route
-----

The repair at global route (setup and hold at both corners, then antenna repair) took slow setup
from -19.2 to +10.7 ps and fast hold from -7.7 to +10.0 ps, with 327 hold buffers. Global routing
left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              255309        143379           56.16%             0 /  0 /  0
    M3              578955        214571           37.06%             0 /  0 /  0
    M4              746795        272530           36.49%             0 /  0 /  0
    M5              763447         57445            7.52%             0 /  0 /  0
    M6              513145         41482            8.08%             0 /  0 /  0
    Total          3461371        729800           21.08%             0 /  0 /  0

Detailed routing went from 17,501 violations after the first pass to 1,763, 24, 1 and 0, with
415 mm of wire. The check of antennas after it found no net. With the macros abutted (the spacing-only
run before this one, on the flow of ad5e152 and the netlist before stitching) it had stalled at 8
markers, all M4 spacing between the lowest pin of an upper macro and the macro below. The 0.576 um
gap removed them.

Sign-off
--------

``signoff run`` (build/signoff-full) gave SIGNOFF FAIL. Apart from rows of signoff/pending that no
longer failed, these items missed:

=============  ==================================================================================
Check          Miss
=============  ==================================================================================
slack          hold at FF -1.3 ps at one endpoint, scan_in[0] to a SI pin; setup +60.8 ps at SS
electrical     slew 325.6 and 321.0 ps on two buffer inputs, limit 320 ps
clocks         clock-pin slew 98.5 ps at TT, limit 60 ps, at 291 of 16,403 pins
ir             2.90% on VDD and 2.94% on VSS at the 64x28 stack, limit 2.5%
drc            229 M6.W.2 markers (M6 taller than 640 nm) on the 63 windows checked
rtl            8 outputs and 15,853 registers differ, 237 RTL registers without a partner
=============  ==================================================================================

bench, coverage, mutants, gatesim, equiv, structure, crossings, placement, macros, grid, routing,
antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions and goals passed. The project's
checks gave: check_floorplan pass on 6_final, scan_shift 16 of 16 chains, check_no_256x64 pass,
check_slvt 9.8% SLVT, check_reset_x pass, and clock_insertion FAIL.

The worst hold path::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: ldpc.unit[3].circulant.min2_value[35]$_DFF_P_
         0.1589 ^ ldpc.unit[2].circulant.e_line[542]$_DFF_P_/CLK    (reference pin of the budget)
         0.1785 v scan_in_buffer_0/Y (BUFx2_ASAP7_75t_L)
         0.1954 v ldpc.unit[3].circulant.min2_value[35]$_DFF_P_/SI
         0.1967   data required time
        -0.0013   slack (VIOLATED)

The worst setup path in the clk group ends at a clock gate's enable, from the core reset register
through its distribution buffers (slack +60.8 ps).

Diagnosis
---------

* Clock slew. The worst pins hang on ICGx5 copies with 24 registers each (122.6 ps at SS on
  ldpc.unit[0].circulant.column[0].gate.icg_2), and 34 leaf drivers exceed 80 ps at SS. The copies
  now take at most 12 registers, and the ungated clusters at most 20 sinks in 30 um.
* IR drop. Standard cells drop at most 0.83%. The drop sits at the macros, the 64x28 worst (20 mV),
  then the LLR buffer (13 mV) and the 128x64 (6 to 7 mV). Macro current climbs from the M4 pins
  over the 0.12 um M5 straps to the nearest M5 to M8 stack, up to 5.4 um away. The M5 pitch is now
  2.7 um, as in the platform's own grid.
* DRC. Each M6.W.2 shape is 54 x 1,536 nm, the M6 pad of a M5 to M8 stack, as tall as the M8
  strap. Four rows of cuts give 374 nm pads, measured on the generated vias.
* Hold and slew. The route stage's repair now keeps 15 ps of hold margin and 10% of slew and
  capacitance margin.
* Insertion. With extracted parasitics every clk sink lies between 220.2 and 320.2 ps, about 45 ps
  below the placement estimate that the tree was balanced on (265.9 to 333.6 ps), and the port
  registers fall to 263.9 to 294.0 ps. No change was made for this.
* rtl. equiv (final against synthesized netlist) and gatesim pass on the same netlist, so the
  synthesized netlist and the final one agree and the bench passes on both. The rtl comparison
  found no partner for 237 RTL registers, among them registers that carry the same name in the
  netlist (chien.beat, ldpc.pass_a), and the differences spread from them. The cause was not found.

Not run: the hand-off views were written (LEF, Liberty for SS and FF, SDC for both modes), but no
reader was run on them.

Second run
----------

Flow 98795c3 (the changes above), same RTL, 8 threads. The tree made 1,549 clock-gate copies and
13,328 hold buffers in all (11,509 and 1,471 in the tree's two rounds, 348 at global route).
Global route read slow setup -49.6 ps before repair and +24.2 ps after it, fast hold +14.9 ps.
Detailed routing took longer with the denser M5 straps, from 20,704 violations after the first pass
to 2,602, 1,542, 52, 10, 10 and 0 (the first two passes about 50 minutes), mostly M3 spacing to the
supply vias. 425 mm of wire, no antenna violation.

``make signoff`` gave SIGNOFF FAIL with 22 checks passed. ir, drc and slack failed only because
their rows in signoff/pending no longer had a miss, and the rows were removed.

==================  =======================  ===========================================
Item                First run (ce4d422)      Second run (98795c3)
==================  =======================  ===========================================
setup, SS           +60.8 ps                 +12.4 ps
hold, FF            -1.3 ps                  +9.5 ps
clock-pin slew, TT  98.5 ps, 291 pins over   74.1 ps, 4 pins over
cell slew limit     2 pins over              6 pins over at SS, 10 at FF (clock-gate SE)
IR drop             2.90% VDD, 2.94% VSS     2.24% VDD, 2.21% VSS
DRC, M6.W.2         229 markers              none
rtl                 fails                    fails, unchanged
port registers, SS  263.9 to 294.0 ps        284.6 to 292.5 ps
clk sinks, SS       220.2 to 320.2 ps        241.8 to 309.2 ps
cell area           11,863 um2               12,158 um2
power               83.1 mW                  86.2 mW
==================  =======================  ===========================================

The new slew misses are SE pins of clock-gate copies on the scan_en tree, which now drives twice as
many gates. The project's checks gave check_floorplan pass, scan_shift 16 of 16 chains (321 s),
check_no_256x64 pass, check_slvt 9.8% of 77,574 cells, check_reset_x pass and clock_insertion FAIL.
The timing views were read back into OpenSTA, and the fast view's clock-to-output for pay_data[0]
(230 to 335 ps over its slew table) is that of the fast corner, against 392 to 624 ps in the slow
view. No ECO was run on this database.
