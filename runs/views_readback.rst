Hand-off views read back
========================

The hand-off views of the second full run (RTL 13f30da, flow 98795c3) were read back with
scripts/read_views, at 4 threads a session. They come from build/fec_slice/6_final.odb (sha256
0bb4672f692c...), the database that sign-off judged in build/signoff-full, and the netlist and SPEF
views are byte for byte 6_final.v and 6_final_slow.spef and 6_final_fast.spef. The LEF was read with
the technology LEF in OpenROAD 26Q2. The netlist, the SPEF and the functional SDC view were timed in
OpenSTA 3.1.0 inside OpenROAD, one corner a session, with the kit's BUFx4 driver added at the inputs
because the SDC view leaves it out. Each Liberty view was timed in OpenSTA 3.1.0 inside a generated
top that holds the block as one cell, against the port budgets of the func constraint files, with
outside clocks delayed by the mean insertion that the netlist session of the same corner measured.
The read-back took 3 minutes and failed on the LEF and on the SDC view.

doc/pin_order.csv was generated from the same database by scripts/pin_order.tcl (167 signal pins:
32 west on M6, 27 east on M4, 108 south on M5).

LEF
---

============  ======  ==============================================================================
Check         Result  Figure
============  ======  ==============================================================================
pin_sides     ok      167 signal pins, symbol input and clock west, payload east, register and scan south
pin_layers    ok      west M6, east M4, south M5
pin_order     ok      every pin at the edge, layer and centre of doc/pin_order.csv
obstructions  FAIL    M1 to M9 obstructed over the whole block
supply_pins   ok      22 VDD and 22 VSS straps, all on M9, none on M8
============  ======  ==============================================================================

write_abstract_lef -bloat_occupied_layers in flow/views.tcl covers every layer that the block uses
over its whole area, M8 and M9 included, so the obstruction on M9 also covers the supply pins. A
trial without the option (build/views_readback/candidate) still writes the 22 M8 straps and the 44
M9 strap shapes as obstructions, because the M8 straps are not pins. The check follows the hand-off
rule of obstructions up to M7 with supply pins on M8 and M9, while the specification makes only the
M9 straps supply pins, so either the M8 straps become pins and the abstract drops the supply
obstructions on M8 and M9, or the rule is restated with M8 obstructed. Neither was done here.

Netlist, SPEF and functional SDC
--------------------------------

=======  ==========  ==========  ==========  ==========  ==========  ==========
Corner   Setup (ps)  Sign-off    Difference  Hold (ps)   Sign-off    Difference
=======  ==========  ==========  ==========  ==========  ==========  ==========
SS       +12.41      +12.41      0.00        +24.27      +29.72      -5.45
FF       +315.31     +309.92     +5.39       +6.37       +9.54       -3.16
TT       +217.71     +217.71     0.00        +14.09      +20.59      -6.50
=======  ==========  ==========  ==========  ==========  ==========  ==========

The setup figure that sign-off rests on (+12.4 ps at SS, a clock-gate enable in LDPC unit 2) is
reproduced exactly. The hold figure (+9.5 ps at FF) is not: with the SDC view the worst hold at FF
is +6.37 ps, 3.16 ps lower, on the path from scan_in[14] to a scan input in LDPC unit 2, and the
setup at FF is 5.39 ps higher, on pay_ready. Only port paths move. The SDC view names, as the
reference register of each clock's port budgets, the register nearest the mean arrival in the views
session, and that session read the SDC before the SPEF, so it picked
ldpc.check_nodes.phase[0].layer0[276] for clk and crossing.core_reset_sync.stage1 for reg_clk. On
the extracted layout sign-off picks ldpc.unit[1].circulant.rotated[92] and registers.read_data[21].

The same netlist and SPEF with the committed constraints/func.sdc, read after the SPEF
(build/views_readback/committed_sdc), reproduce every figure:

=======  ==========  ==========  ================================================================
Corner   Setup (ps)  Hold (ps)   Worst hold path
=======  ==========  ==========  ================================================================
SS       +12.41      +29.72      scan_in[14] to ldpc.unit[2].circulant.e_line[128]
FF       +309.92     +9.54       symbols.macro_data[21] to the wd_in[21] pin of symbols.macros[2],
                                 an estimate, since the 64x28 has a typical-only model
TT       +217.71     +20.59      ldpc.unit[1].circulant.e_line[494] to e_line[607]
=======  ==========  ==========  ================================================================

A trial SDC view written by a copy of flow/views.tcl that reads the SPEF before the SDC picked
ldpc.column_count[77] and registers.read_data[21], and gave differences of -0.32 ps in hold at SS,
-0.70 ps in setup at FF and 0.00 ps elsewhere at SS and FF, with -1.13 ps in hold at TT. One SDC
names one reference register per clock while sign-off picks one at each corner, so the typical
figures are shown by the check and not judged.

Liberty views
-------------

Every port budget is met, setup at SS and hold at FF. The Liberty views have arcs on the same ports
as the netlist. scan_en has none because it is a constant in func, pay_status[3] and reg_rdata[24]
are constant, and reg_wdata[31:22], [15:14] and [7:6] are unread. The views also list VDD and VSS as
plain input pins. Slack in ps, with the netlist's slack under the committed constraints beside it:

=================  ===========  =========  ===========  =========
Interface          Setup at SS  Netlist    Hold at FF   Netlist
=================  ===========  =========  ===========  =========
symbol input       384.7        340.1      49.9         24.6
payload ready      168.4        117.1      57.8         32.1
payload            323.0        310.8      22.6         19.4
register input     5,646.1      5,629.6    26.6         19.6
register output    4,580.9      4,566.3    62.0         58.3
scan in, clk       371.7        328.6      35.6         11.2
scan out, clk      292.0        279.3      64.8         58.9
scan in, reg_clk   5,665.7      5,650.2    38.8         31.2
scan out, reg_clk  4,637.8      4,625.8    73.2         68.2
=================  ===========  =========  ===========  =========

The views are optimistic on every interface, by up to 51 ps in setup (pay_ready) and 26 ps in hold
on the clk inputs. Part of it is the on-chip variation that the netlist applies to the reference
register's arrival, which the outside clocks of the top, set at the mean, do not carry. The rest was
not analysed.

Failing inputs
--------------

Each part was run on a copy of the views with one file spoiled, and each failed for that file:

========================  ===============================================  ==================================================
Part                      Input                                            Result
========================  ===============================================  ==================================================
LEF                       pay_valid moved to the west edge                 FAIL pin_sides, 1 off their edge: {pay_valid west}
Liberty, SS               time_unit of fec_slice_slow.lib set to 10 ps     FAIL payload setup -3901.5 ps, payload_ready -526.3,
                                                                           scan_output_clk -4211.4
Netlist, SS               C_UNIT of the slow SPEF set to 2 PF              FAIL setup -227.16 ps, 239.57 ps from sign-off
========================  ===============================================  ==================================================

Not read back: the GDS, which sign-off reads for DRC and LVS, and the shift SDC view.

Abstract fix
------------

flow/views.tcl now makes the M8 straps supply pins in its own session, which writes no database,
and drops the M8 and M9 obstructions from the bloated abstract, since those layers hold only the
supply mesh. It also reads the SPEF ahead of the constraints. The LEF of the same database written
so (build/views_dev) passes every LEF check, with obstructions on M1 to M7 only and 11 VDD and 11
VSS pins on M8 beside 22 of each on M9. The other views were not read back from that trial.

Third full run
--------------

``make signoff`` read back the views of flow a14b429 (routed database of a53a4f4) and failed on one
check::

    lef: ok   obstructions     routing obstructions up to M7 only
    lef: ok   supply_pins      VSS 11 on M8, 22 on M9; VDD 11 on M8, 22 on M9
    netlist_slow: ok   setup   +29.30 ps, sign-off   +29.30 ps, difference  +0.00 ps, ...
    netlist_slow: ok   hold    +14.07 ps, sign-off   +14.07 ps, difference  -0.00 ps, ...
    netlist_fast: FAIL setup  +283.11 ps, sign-off  +281.78 ps, difference  +1.33 ps, pay_ready to payload.skid_data[4]$_DFFE_PP_/D
    netlist_fast: FAIL hold     -2.93 ps, sign-off    -1.91 ps, difference  -1.03 ps, scan_in[13] to ldpc.unit[3].circulant.e_line[232]$_DFF_P_/SI
    liberty_fast: ok   scan_input_clk            477.6      455.4       22.3       -2.9
    read_views: FAIL: netlist_fast

The abstract fix holds on this layout. The SDC view at FF now reproduces the sign-off within
1.33 ps, against 3.16 ps before, and at SS exactly. Why the fast view still differs by a little over
1 ps was not examined.

Fourth run
----------

flow/views.tcl now writes the SDC view of each mode in each corner's own session, so that each
names the reference register that is nearest the mean arrival at that corner, as the sign-off
picks it. Read back on the third run's views first (fast view only), the FF figures equalled the
sign-off's (setup +281.78 ps, hold -1.91 ps, difference 0.00 ps). ``scripts/read_views`` on the
views of flow 32a02e6 (runs/eco_full_route.rst) then passed every check::

    netlist_slow: ok   setup   +26.82 ps, sign-off   +26.82 ps, difference  -0.00 ps
    netlist_slow: ok   hold    +28.41 ps, sign-off   +28.41 ps, difference  -0.00 ps
    netlist_fast: ok   setup  +291.39 ps, sign-off  +291.39 ps, difference  -0.00 ps
    netlist_fast: ok   hold     +6.14 ps, sign-off    +6.15 ps, difference  -0.00 ps, sym_data[11] to sym_data_pin[11]$_DFF_P_/D
    liberty_slow: ok   payload_ready             157.9      105.2      112.6       67.7
    liberty_fast: ok   symbol_input              494.9      468.8       31.1        6.1
    read_views: pass

The Liberty views stay optimistic by up to 53 ps in setup at SS (pay_ready) and 25 ps in hold at
FF (symbol input) against the netlist. The cause was not analysed.


Views timed like the netlist
----------------------------

The read-back of the fourth run's views left the Liberty views up to 53 ps optimistic in setup at
SS and 25 ps in hold at FF. One port was followed term by term in a trial on the tree database
(4_cts.odb of a make of 5dca200, placement parasitics, SS), with the view written by the flow of
release 1.2 and timed in the read-back's top. For pay_ready into payload.skid_data[11]:

=====================================  ===============  ==============  ===============
Term (ps)                              Netlist          Top with view   Difference
=====================================  ===============  ==============  ===============
launch, clock at the budget's origin   314.2            293.3           20.9
input delay and the kit's driver       457.3            455.8           1.5
data path to the register's D pin      352.1            in the arc
capture clock, uncertainty, setup      1255.9           935.9
slack                                  132.4            186.8           54.4 optimistic
=====================================  ===============  ==============  ===============

The view's setup arc of 43.59 ps is the data path at its nominal delay (347.0 ps late, 330.5
nominal), less the capture clock at its nominal latency (284.5 ps early, 299.5 nominal), plus the
setup time of 12.6 ps. Recomputed from the session's own paths with every derate at 1.0, all 300
setup and hold arcs of the view equalled the writer's values within 0.001 ps, and with the derates
in place the arc became 75.1 ps, 31.5 ps more. So the writer (write_timing_model) leaves the derates
out of its check arcs. The second term is the launch: the top delayed its outside clock by the
mean insertion of 293.3 ps, while the netlist launches from the arrival of the reference register
that the budgets name, at its late value of 314.2 ps for setup and its early value for hold. The
netlist takes the late value for setup at the outputs too, where its report shows the required
time at 1000 + 314.19 ps. The kit's driver and the transition at the pin made up the rest.

Two more faults showed once those were mended. The writer's clock-to-output arcs hold only the
longest path, timed with an undriven clock, which left the payload hold 35.3 ps optimistic at SS
in the trial. A second arc with the shortest path on the same pins was ignored by OpenSTA for min
analysis, so the shortest paths went into a library of their own, read with -min. And the writer's
tables were a few ps off the session's own arrivals at the outputs' load, so their absolute values
are replaced by the measured arrivals and only their shape over the load is kept.

The views stage (flow/views.tcl) now writes, at each corner:

* setup and hold arcs timed from the derated paths of the session, as tables over the data
  transition (5, 20, 40, 80 ps) and the clock transition (10, 20, 30, 60 ps), with the inputs
  undriven, so that the arcs start after the integrating level's drivers;
* clock-to-output arcs from the nominal longest path (fec_slice_CORNER.lib) and the nominal
  shortest path (fec_slice_CORNER_min.lib) at the outputs' 10 fF, over the clock transition (0 to
  60 ps), which take the integrating level's derate like any cell;
* VDD and VSS as pg_pin, primary power and ground, with a voltage_map at the corner's voltage.

The three corners now run side by side (``make -j3 views``), about 11 minutes in all. The
read-back (scripts/read_liberty.tcl) times each corner's pair in a top with the kit's driver at
every input and the block's derates on the cell's delay arcs, gives the outside clocks of the
inputs the reference register's early and late arrival measured by the netlist session of the same
corner, and gives the outside clock of the outputs the two the other way round, since a capture
clock takes its early latency for setup. It compares every interface in setup and hold at SS, TT
and FF with the netlist and fails where a view is more than 2 ps optimistic. It also reads the
supply pins and their voltage from both files.

The views of release 1.2's layout were written so by a make signoff of the working tree before
the commit of this change, which ran the ECO and final stages on the routed database of a make of
5dca200 from an empty build folder; its final database has the sha256 of release 1.2
(571342873e01...). The read-back gave (view and netlist slack in ps, then the view's optimism,
setup and then hold)::

    liberty_slow: ok   symbol_input             373.3     372.0      +1.3      49.1      48.9      +0.2
    liberty_slow: ok   payload_ready            126.5     125.1      +1.4      61.4      61.4      +0.0
    liberty_slow: ok   payload                  225.1     224.8      +0.3     119.6     120.0      -0.4
    liberty_slow: ok   scan_input_clk           341.2     339.6      +1.6      36.7      36.7      +0.0
    liberty_fast: ok   payload                  375.8     375.2      +0.6      37.3      42.9      -5.6
    liberty_fast: ok   scan_output_clk          387.3     385.8      +1.5      53.3      53.5      -0.2
    liberty_typical: ok   payload                  322.6     322.1      +0.5      67.2      70.9      -3.7

Every interface is within 1.6 ps of optimism at every corner (scan inputs on clk, setup at SS),
and the largest pessimism is 5.6 ps (payload hold at FF); the full table is in the integration
notes, section Timing with the Liberty views.

``make views-readback-fails`` then ran the read-back on a copy of the views whose slow file is the
writer's own model, as the views were written before this change, and it failed for both reasons
while the other spoiled inputs failed as before::

    liberty_slow: FAIL supply VDD of fec_slice_slow is not a primary_power pg_pin at 0.63 V
    liberty_slow: FAIL symbol_input             396.1     372.0     +24.1      49.1      48.9      +0.2
    liberty_slow: FAIL payload_ready            157.9     125.1     +32.8      61.4      61.4      +0.0
    liberty_slow: FAIL scan_input_clk           361.4     339.6     +21.8      36.7      36.7      +0.0
    read_views: FAIL: liberty_slow

Its hold figures pass, because the copy keeps the new min library, which the top reads for hold.
Not read back: the shift SDC view and the GDS, as before.
