===========================
fec_slice integration notes
===========================

fec_slice is a flat hard block on ASAP7 that decodes one PAM4 lane's frames in turn with six other
slices. The equalizer abuts it on the west edge, the deframer sits across a channel on the east
edge, and the register port leaves on the south edge. The block runs at 1.0 GHz on clk and 100 MHz
on reg_clk and holds 12 SRAM macros. Signals use M1 to M7, and M8 and M9 carry power, with the M9
straps as the supply pins. The outline, floorplan and clock plan are given in the fec_slice
specification, and the ports and registers in the fec_slice interface specification.

Main's layout (die 238.248 x 120.42 um) is built from RTL that holds the counter clear, with the
power grid of the fec_slice specification, section Power grid and IR drop. Every figure below that
comes from a layout is from main's layout run (runs/bump_feed.rst, section Sign-off of the layout),
a ``make signoff`` in the working checkout at commit 4eb9c25 that reused the layout stages built
from the same committed inputs. It is neither a release nor a clean-clone run. The hand-off views
are those of ``make views``, under build/fec_slice/views. The README gives the sign-off status and
what is still open.


Hand-off views
==============

The Makefile builds the views from the final routed database.

==============  ====================================================================================
View            Content
==============  ====================================================================================
GDS             the routed layout, with the SRAM macros placed by cell name
LEF             abstract with the signal pins on their edges and the M9 supply straps as pins
Liberty         interface timing of the ports, two files for each of the SS, TT and FF corners:
                fec_slice_CORNER.lib with the longest clock-to-output paths and
                fec_slice_CORNER_min.lib with the shortest, for min analysis; VDD and VSS are
                supply pins at the corner's voltage (0.63, 0.70 and 0.77 V)
Netlist         flat Verilog with scan chains and clock tree, SRAMs instantiated by their kit names
SPEF            parasitics of the final layout, extracted with the kit's single RC set, so the slow
                and fast files hold the same values
SDC             one file for each mode and corner (fec_slice_func_slow.sdc, fec_slice_shift_fast.sdc
                and so on), without the input driving cell, which the integrating level sets; the
                port budgets count from the register nearest the mean clock arrival, and that
                register is not the same at every corner
Pin order       doc/pin_order.csv, generated from the final database by scripts/pin_order.tcl
==============  ====================================================================================

The setup script, flow/setup_platform.py, is handed over with the views. It copies the installed
ASAP7 platform of OpenROAD-flow-scripts into a folder of the build and leaves out every file whose
name holds fakeram_256x64 (its LEF, Liberty and Verilog model), together with any line of a text
file that names it. It stops if it finds no such view, if a binary file names the macro, or if the
copy still names it. The installed platform is never written, and every other file is copied as it
is. An integrator runs it once before synthesis, as ``make setup`` does::

    python3 flow/setup_platform.py --source $FLOW_HOME/platforms/asap7 --target build/platform/asap7

and points the flow's PLATFORM_DIR at the copy. The copy carries a digest of its source and of the
script, so a second run leaves an unchanged copy alone. No 256x64 instance may appear in the
netlist or the GDS, and scripts/check_no_256x64 checks both in ``make signoff``.

scripts/read_views reads every view except the GDS and the shift SDC back with a tool. It places
the LEF on the technology LEF in OpenROAD, times the netlist with the SPEF and the functional SDC in
OpenSTA one corner at a time against the sign-off figures, and times each Liberty view in OpenSTA
inside a top that holds the block as one cell, against the port budgets below. The read-back of
main's layout run gave:

* The LEF places all 167 signal pins on their edges in the order of doc/pin_order.csv, obstructs
  M1 to M7 only, and gives VDD and VSS as pins on M8 (22 each) and M9 (43 VDD and 44 VSS).
* The netlist with its SPEF and the functional SDC view of the same corner gives the sign-off's
  worst setup and hold at SS and FF within 1 ps, the read-back's limit (SS setup +16.73 ps and FF
  hold +10.48 ps as in the sign-off, SS hold +21.78 ps against +22.04 ps, FF setup +322.69 ps
  against +321.95 ps).
* The Liberty views, timed as described in Timing with the Liberty views below, give every
  interface the netlist's slack within 1.7 ps of optimism at SS, TT and FF, in setup and in hold.
  The read-back fails where a view is more than 2 ps optimistic.

The run record of the view read-back gives the figures and the failing inputs that each check was
seen to reject.


Pins
====

Every signal pin lies on the west, east or south edge. The north edge has none. doc/pin_order.csv
gives each pin's edge, layer, order along its edge and centre coordinates in um from the die's
lower left corner, and it is regenerated from each new database. The order per edge is:

=====  =====  ========================  ============================================================================
Edge   Layer  Span (um)                 Order
=====  =====  ========================  ============================================================================
West   M6     y = 49.872 to 72.464      south to north at a 0.64 um pitch: sym_data[0] to sym_data[13], clk,
                                        sym_data[14] to sym_data[27], sym_valid, sym_sof, rst_n
East   M4     y = 53.964 to 66.444      south to north at a 0.48 um pitch: pay_data[0] to pay_data[15], pay_valid,
                                        pay_last, pay_status[0] to pay_status[7], pay_ready
South  M5     x = 108.300 to 151.260    west to east at about 0.38 um: scan_en, scan_in[0] to scan_in[15], reg_rst_n,
                                        reg_req, reg_we, reg_addr[0] to reg_addr[5], reg_wdata[0] to reg_wdata[31],
                                        reg_clk, reg_ack, reg_rdata[0] to reg_rdata[31], scan_out[0] to scan_out[15]
=====  =====  ========================  ============================================================================

clk sits at y = 60.240 um, near mid height where the clock trunk starts, with about 2 um of free
edge on either side. reg_clk sits at x = 131.436 um, with about 2 um on either side. The west pins
cross the mirrored 128x64 column on M6, which the macros leave free. The scan ports are for
production test only.


Abutment and keep-outs
======================

The core is inset 1.08 um from the die on all four sides, and no cell or macro lies in that ring.
The west column of 128x64 macros stands on the core's west edge, 1.08 um inside the die. The
equalizer abuts the west edge, and its symbol and clock pins must meet the west pins at the
coordinates of doc/pin_order.csv on M6. The deframer does not abut. Its channel on the east edge
is part of the payload hold budget below and must add at least 20 ps between our east pins and the
deframer's pins. The register port and the scan ports leave on the south edge, and the north edge,
which has no pins, can face any neighbour.

No signal of the chip may cross the block on M1 to M7, which the block uses, or on M8, which holds
the block's horizontal supply straps. On M9 the block's 43 VDD and 44 VSS straps (1.6 um wide, a
VDD and VSS pair every 5.4 um, vertical over the full core height) are the supply pins, and the
chip's supply must land on them. Inside the block every macro has a 2 um keep-out for rows and
cells.


Port budgets
============

All budgets count from the mean clock arrival at the block's port registers. The outside driver is
BUFx4_ASAP7_75t_L and the load 10 fF.

=================  =============================================  =======  =====================  ============
Interface          Ports                                          Clock    Maximum delay          Minimum delay
=================  =============================================  =======  =====================  ============
Symbol input       sym_data, sym_valid, sym_sof, rst_n            clk      400 ps in              0
Payload            pay_data, pay_valid, pay_last, pay_status      clk      450 ps out             -40 ps
Payload ready      pay_ready                                      clk      450 ps in              0
Register port      reg_rst_n, reg_req, reg_we, reg_addr,          reg_clk  4.0 ns in              0
                   reg_wdata
Register port      reg_ack, reg_rdata                             reg_clk  5.0 ns out             0
Scan on clk        scan_en, scan_in[0] to scan_in[14],            clk      400 ps in, 450 ps out  0
                   scan_out[0] to scan_out[14]
Scan on reg_clk    scan_in[15], scan_out[15]                      reg_clk  4.0 ns in, 5.0 ns out  0
=================  =============================================  =======  =====================  ============

The delays are those of the functional mode. In shift mode every port has 4.0 ns in and 5.0 ns out.

The minimum output delay of -40 ps on pay_* holds the data at the deframer. The port registers of
the equalizer, the deframer and this block share an insertion window 50 ps wide at each corner, as
given in the fec_slice specification, section Clock plan. The deframer's capture clock arrives at
most at the top of the window and our mean arrival is at least at its bottom, so the deframer may
capture up to 50 ps after our mean arrival. Its register needs 10 ps of hold, and the channel adds
at least 20 ps, so new payload data must not reach our pins until 50 + 10 - 20 = 40 ps after our
mean arrival. On the input side the same window means that the equalizer's symbol data must not
change until our mean arrival, which the minimum input delay of 0 expresses.

The worst port slack on the netlist with its SPEF and the committed constraints, as the view
read-back of main's layout run measured it (its netlist timing, with the kit's BUFx4 at every input
and 10 fF at every output), is:

=================  ================  ===============
Interface          Setup at SS (ps)  Hold at FF (ps)
=================  ================  ===============
Symbol input       367.8             11.3
Payload            227.4             47.2
Payload ready      137.5             17.2
Register port in   5,631.0           16.4
Register port out  4,598.3           49.7
Scan in, clk       356.6             13.1
Scan out, clk      277.9             52.5
Scan in, reg_clk   5,647.3           29.2
Scan out, reg_clk  4,626.3           69.3
=================  ================  ===============

pay_status[3] and reg_rdata[24] are constant 0, and reg_wdata[31:22], [15:14] and [7:6] are not read,
so these ports have no timing arc in any view.


Timing with the Liberty views
=============================

The views describe the block as one cell whose arcs start and end at its pins. At each corner the
chip reads fec_slice_CORNER.lib for max analysis and fec_slice_CORNER_min.lib for min analysis
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). The two files differ only in their
clock-to-output arcs.

* The setup and hold arcs hold the block's own on-chip variation, with the data path at its late
  or early delay and the clock path at the other, 5% on the block's cells and nets and 10% on its
  SRAMs. They are tables over the data pin's transition (5 to 80 ps) and the clock pin's
  transition (10 to 60 ps), and hold no clock uncertainty. The chip must not derate them further
  (no ``set_timing_derate -cell_check``).
* The clock-to-output arcs are nominal delays, as tables over the clock pin's transition (0 to
  60 ps) and the load (1.44 to 92.16 fF). The chip's own on-chip variation of cell delays applies
  to them, 5% early and late as inside the block.
* The arcs start after the chip's drivers of the inputs and the clocks, which the chip's timing
  adds at each pin.

The port budgets count from the clock arrival at the block's reference register, the register
nearest the mean arrival, which each SDC view names. The block's sign-off takes that register's
late arrival for every setup check and its early arrival for every hold check, at the inputs and at
the outputs alike. A chip-level check that reproduces the block's budgets gives the outside clocks
these arrivals as source latency, with early and late swapped on the clock that captures at the
outputs, since a capture clock takes its early latency for setup. The figures below come from the
view read-back of main's layout run, and the clk mean is the mean arrival at the port registers.

=======  ===============  ==============  ===================  ==================  ===============
Corner   clk early (ps)   clk late (ps)   reg_clk early (ps)   reg_clk late (ps)   clk mean (ps)
=======  ===============  ==============  ===================  ==================  ===============
SS       249.8            289.4           66.3                 79.8                269.6
TT       191.9            218.3           49.8                 59.2                205.1
FF       156.8            178.6           40.7                 47.9                167.7
=======  ===============  ==============  ===================  ==================  ===============

Once the equalizer and the deframer are placed, their own registers' clocks take the place of
these figures.

Timed so, in OpenSTA with the kit's BUFx4 at every input and 10 fF at every output, each view gives
each interface the slack of the netlist with its SPEF and the SDC view of the same corner to within
the figures below (view slack minus netlist slack in ps, a positive figure being optimistic), from
the view read-back of main's layout run:

===================  =========  ========  =========  ========  =========  ========
Interface            SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
===================  =========  ========  =========  ========  =========  ========
Symbol input         +1.3       +0.1      +0.7       +0.1      +0.5       -0.2
Payload ready        +0.5       +0.8      +0.1       +0.7      +0.0       +0.4
Payload              +0.1       -5.4      +0.4       -8.7      +0.6       -10.0
Register port in     +0.8       +0.2      +0.6       +0.2      +0.4       +0.0
Register port out    +0.4       +0.2      +1.4       -0.2      +0.6       -0.5
Scan in, clk         +1.7       -0.1      +1.1       -0.1      +0.8       -0.2
Scan out, clk        -0.3       +1.1      +0.2       +0.3      +0.6       +0.0
Scan in, reg_clk     +0.7       +0.2      +0.3       +0.2      +0.3       +0.0
Scan out, reg_clk    +0.5       -0.2      +1.2       -0.8      +1.7       -1.3
===================  =========  ========  =========  ========  =========  ========

The views are fit for timing the chip's paths into and out of the block at the block's corners,
with the chip's own drivers, loads, clocks and a 5% on-chip variation. They were read back in
OpenSTA only. A tool that cannot read a separate library for min analysis must take the min file
for hold and the max file for setup in runs of their own. At the inputs the view holds a pin
capacitance where the netlist has the port's wire, and in a trial on a clock-tree database the
kit's driver took 1.2 ps longer into that wire than into the pin, about the optimism of the inputs'
setup. They carry no power, noise or internal timing, and the chip's timing sign-off of the
block's own paths rests on the netlist with its SPEF.


Clocks and insertion
====================

clk and reg_clk are asynchronous to each other, and no path between them needs a phase relation at
the chip level. The insertion of clk is capped at 350 ps at the slow corner at every flop and SRAM
clock pin, and the port registers on clk must lie within the window of 300 to 350 ps at the slow
corner. The equalizer and the deframer must be built to the same window.

The specification leaves the fast-corner window to integration. It takes the fast to slow ratio of
this block's tree at the port registers as 0.607, which puts the window at FF at 182 to 213 ps, and
the project's insertion check holds the port registers to both windows. The table holds that
check's figures from main's layout run, with the extracted parasitics of each corner.

=====================================  ==========================  ==================
Sinks                                  Mean insertion (ps)         Target (ps)
=====================================  ==========================  ==================
16,320 flop and SRAM clock pins, clk   243.5 to 313.2 at SS        at most 350
Port registers on clk, SS              306.8 to 313.2              300 to 350
Port registers on clk, FF              187.8 to 193.2              182 to 213
=====================================  ==========================  ==================

The late arrival at any clk sink is at most 334.0 ps at SS. The tree is balanced on placement
estimates, which read 20 to 40 ps above the extracted tree, so the ECO stage gives the port
registers on each leaf net one or two delay buffers of their own, chosen on the extracted tree for
305.0 to 314.8 ps at SS. The port registers lie 6.8 ps above the floor of the slow-corner window
and 5.8 ps above that of the fast-corner window. The port skew that the sign-off measures from the
clock mean is 43.6 ps at SS, against its limit of 50 ps.


Resets
======

The two resets are synchronous and active low, one for each domain. They may be asserted and
released in any order, alone or together, and each must be held for its minimum length:

=========  =======  ================================  ==================================================
Reset      Domain   Minimum length                    Effect
=========  =======  ================================  ==================================================
rst_n      clk      48 clk cycles (48 ns)             empties every frame in flight and the output
                                                      buffer, restarts the fill counters and seq, clears
                                                      the counters
reg_rst_n  reg_clk  6 reg_clk cycles (60 ns)          returns the registers, the thresholds and
                                                      snapshot valid to their reset values
=========  =======  ================================  ==================================================

After rst_n is released, a sym_sof can be accepted from the fourth rising edge after the first edge
that samples rst_n high. The register port serves a request from the first cycle after reg_rst_n
rises. Whenever both domains have left reset, the register side sends its thresholds to the core,
and they land within 12 reg_clk cycles after the later release, so thresholds written during a core
reset take effect without a second write. The counters read 0 until a SNAPSHOT write after the core
has left reset.

Bit 0 of the SNAPSHOT write data clears the counters at the copy (fec_slice interface
specification, section Counters). A driver written for releases 1.0 to 1.3 that puts other data on
a SNAPSHOT write must write bit 0 as 0, or it clears the counters at every snapshot.

A bring-up asserts both resets for at least their minimum lengths, releases them, writes the
thresholds if the defaults do not suit the channel, and then starts frames. The first 32 codewords
released after a core reset carry startup. A core reset while a frame is on the payload port ends it
without pay_last, unless the frame finishes in the first clk cycles of the reset (fec_slice
interface specification, section Resets at the ports).


Scan
====

Every flop is a scan flop. The 16 chains are stitched by location after global placement and again
in tree-leaf order once the clock tree stands, with both ends near the south pins:

=========  =======  ====================================  ====================================
Chains     Clock    Flops                                 Ports
=========  =======  ====================================  ====================================
0 to 14    clk      1,087 each, 1,088 in chains 2, 7      scan_in[0:14], scan_out[0:14]
                    and 12
15         reg_clk  114                                   scan_in[15], scan_out[15]
=========  =======  ====================================  ====================================

The scan flops have only an inverted output, so a chain of odd length delivers its pattern
inverted: every chain but chains 2, 7, 12 and 15.

scan_en drives the scan enable of every flop and clock gate, and all gated clocks run in
shift. In functional mode scan_en must be held at 0, and the views time it as a constant. Shift
runs both clocks at 10 ns. There scan_en must arrive within 4.0 ns of the mean clk arrival and
within 4.0 ns of the mean reg_clk arrival, scan_in[0] to scan_in[14] within 4.0 ns of the mean clk
arrival and scan_in[15] within 4.0 ns of the mean reg_clk arrival, all with a minimum delay of 0,
and the scan outputs have 5.0 ns. The delays from each clock's mean arrival apply to the scan
enables and clock gates of that clock. The paths from one clock's reference register through
scan_en to the other clock's scan enables are bounded by one shift period (10 ns, set_max_delay
-ignore_clock_latency), because the crossing bound of 1 ns would take the 4.0 ns input delay
inside it. These crossing paths have no hold check. In shift mode, on the final database with its
SPEF, scan_en has these worst slacks:

================  ==============================================  =======================================
Paths             Setup at SS                                     Hold at FF
================  ==============================================  =======================================
clk               +3,496.4 ps, test enable of the clock gate      +32.2 ps,
                  payload.lsb_slot[0].gate.icg_31                 counters.counter[2].value[15]
reg_clk           +5,439.7 ps, registers.read_data[6]             +59.7 ps, reg_wdata_pin[3]
Crossing, 10 ns   +3,488.9 ps, from the reg_clk reference to      none
                  payload.lsb_slot[0].bits[2] on clk
================  ==============================================  =======================================

No capture at the functional clock rate was timed.


Power and IR drop
=================

The power comes from the workload run of the testbench (functional mode, typical corner, 0.70 V)
in main's layout run. Both rails carry the same current. The IR drop is static, with each supply
fed at the footprints of the chip's bump pads, at the pitch, pad size and alignment given in the
fec_slice specification, section Power grid and IR drop. That places 443 feed points on the M9
straps of each net, under 8 VDD pads and 7 VSS pads.

=====  ==========  =============  ==================  ====================================================
Rail   Power (mW)  Current (mA)   Static IR drop      Worst point
=====  ==========  =============  ==================  ====================================================
VDD    87.3        125            13.06 mV, 1.87%     64x28 macro symbols.macros[1], (111.8, 60.5) um
VSS    87.3        125            10.83 mV, 1.55%     128x64 macro deinterleave.bank_0.memory_even,
                                                      (9.4, 26.6) um
=====  ==========  =============  ==================  ====================================================

Of the 87.3 mW, the SRAM macros take 57.6 mW, the clock network 10.3 mW, the registers 11.1 mW and
the combinational cells 8.3 mW. Leakage is 1.7 mW of the total. The limit is 2.5% per rail.

The specification gives 1.0% of it (7.0 mV) to the feed from the pad footprints through the M9
and M8 mesh and 1.5% (10.5 mV) to the block grid below M8. ``make ir-split`` measures the grid's
share with every M8 strap held at the supply, and the feed's share as the most that the bump feed
adds to the drop of any one instance:

=====  =======================  ============================  ================================================
Net    Grid below M8 (10.5 mV)  Feed from the bumps (7.0 mV)  Worst point of the feed
=====  =======================  ============================  ================================================
VDD    6.78 mV, pass            7.04 mV, FAIL                 128x64 macro deinterleave.bank_2.memory_even,
                                                              (9.4, 71.4) um
VSS    6.53 mV, pass            8.77 mV, FAIL                 filler cell on the west edge, (1.5, 14.0) um
=====  =======================  ============================  ================================================

The feed's share is over its 1.0% on both rails (1.01% on VDD and 1.25% on VSS), while the total
drop is within 2.5%. This is an open item of the block, and the chip must take the block's feed
share at these figures when it plans its bump map and its own grid. The drop in the package, the
bumps and the chip's own grid adds to the block's figure, and the chip must share the 2.5% between
its levels.


Deframer obligations
====================

Codewords leave in the order in which their releasing frames were accepted, codeword m - 32 after
input frame m, each as 27 words with pay_status valid on the last. The deframer must act on these
status fields:

=====  ============  =======================================================================================
Bits   Field         Action
=====  ============  =======================================================================================
7:4    seq           Put the codewords in order and count drops. seq is 0 for the first codeword after a core
                     reset and advances by one for every codeword, dropped ones included, so a gap of n is n
                     dropped codewords (up to 15 in a row).
2      startup       Discard the codeword. The first 32 codewords after a core reset carry it, because they
                     were built partly from deinterleaver words not yet written.
1      input_error   Treat as a mark on a codeword delivered in full. One of its four input frames was cut.
0      bch_fail      Treat as a mark on a codeword delivered in full. Its LSB information bits are as sliced.
=====  ============  =======================================================================================

The deframer must also discard a partial frame when the slice is reset, since it ends without
pay_last, and restart its seq count at 0. A codeword is dropped only when the two-frame output
buffer is full, and pay_ready must stay high for the frame latency of the fec_slice specification,
section Frame schedule and latency, to hold. The word and status formats are given in the fec_slice
interface specification, section Payload output.


Estimates and checks not run
============================

These figures are estimates:

* Timing through the SRAMs, whose views are typical only and carry a 10% derate at every corner.
  The worst setup at SS (+16.73 ps, from ldpc.boundary_b to the enable of a clock gate in
  ldpc.unit[3]) and the worst hold at FF (+10.48 ps, from payload.out_slot[0].bits[14] to
  payload.pay_data[14], register to register) touch no macro, and neither does the worst hold at
  a port (+11.3 ps, the symbol input, from the view read-back's netlist timing).
* SRAM power, and with it the total power and the IR drop. The macros have no characterized power,
  and the 57.6 mW is their kit model's figure plus the 21.0 mW that the fec_slice specification,
  section Memories, states.
* Insertion at the fast corner, whose window is set from the three blocks' measured trees.

These were not run: any chip-level timing or IR analysis with the real neighbours, timing of a
scan capture at the functional clock rate, and a read-back of the GDS and of the shift SDC by the
view checks (sign-off reads the GDS for DRC and LVS).


Sign-off status
===============

On main's layout, ``signoff run signoff/fec_slice.toml`` at 9e10aa0 gives SIGNOFF PASS (28
passed), and SIGNOFF PASS with ``--release`` (29 passed); the early sign-off of CI passes its five
checks with nothing open. The project's own IR split misses the feed share (7.04 mV VDD and
8.77 mV VSS against 7.0 mV) and stands in signoff/pending. The measured results against the
targets are given in the README.
