===========================
fec_slice integration notes
===========================

fec_slice is a flat hard block on ASAP7 that decodes one PAM4 lane's frames in turn with six other
slices. The equalizer abuts it on the west edge, the deframer sits across a channel on the east
edge, and the register port leaves on the south edge. The block runs at 1.0 GHz on clk and 100 MHz
on reg_clk and holds 12 SRAM macros. Signals use M1 to M7, and M8 and M9 carry power, with the M9
straps as the supply pins. The outline, floorplan and clock plan are given in the fec_slice
specification, and the ports and registers in the fec_slice interface specification.


Hand-off views
==============

The Makefile builds the views from the final routed database.

==============  ====================================================================================
View            Content
==============  ====================================================================================
GDS             the routed layout, with the SRAM macros placed by cell name
LEF             abstract with the signal pins on their edges, the M9 supply straps as pins and
                obstructions below them
Liberty         interface timing of the ports, one file for each of the SS, TT and FF corners
Netlist         flat Verilog with scan chains and clock tree, SRAMs instantiated by their kit names
SPEF            parasitics of the final layout, extracted with the kit's single RC set
SDC             one file for each mode, func and shift
==============  ====================================================================================

The setup script that removes the withdrawn fakeram_256x64 from a run-time copy of the platform is
handed over with the views. No 256x64 instance may appear in the netlist or the GDS. The SRAM macros
have typical-only timing views, and paths through them carry the larger derate given in the
fec_slice specification, section Clocks and modes.


Pins
====

All pins of an edge are grouped as below, in the order given.

=====  ======  ================================================================================
Edge   Layer   Order
=====  ======  ================================================================================
West   M6      north to south, centred on mid height: sym_sof, sym_valid, sym_data[27] to
               sym_data[14], clk, sym_data[13] to sym_data[0], rst_n
East   M6      north to south, centred on mid height: pay_valid, pay_last, pay_ready,
               pay_data[15] to pay_data[0], pay_status[7] to pay_status[0]
South  M5      west to east: scan_en, scan_in[0] to scan_in[15], then between x = 100 and 140 um
               reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[5] to reg_addr[0], reg_wdata[31] to
               reg_wdata[0], reg_ack, reg_rdata[31] to reg_rdata[0], then scan_out[0] to
               scan_out[15]
=====  ======  ================================================================================

The west group is placed so that clk lands at mid height, where the clock trunk starts. The scan
ports are for production test only, and scan_en must be held at 0 in functional operation.


Clocks and insertion
====================

clk and reg_clk are asynchronous to each other, and no path between them needs a phase relation at
the chip level. The insertion of clk is capped at each flop and SRAM clock pin, the port registers
on clk are kept within the window agreed with the equalizer and the deframer, and the payload
outputs carry a minimum output delay that holds the data at the deframer across that window. The
figures and their derivation are in the fec_slice specification, section Clock plan. The equalizer
and the deframer must be built to the same window.

The symbol inputs are timed with a minimum input delay of 0 from our mean clock arrival. Because
the equalizer's clock may arrive up to the width of the window earlier than ours, the equalizer's
symbol data must not change until our mean arrival, which is its side of the same hold budget.


Power and IR drop
=================

The block's sign-off IR analysis feeds each supply over all of its M9 straps as ideal sources. The
feed from the chip's bump pads, at the pitch, pad size and alignment given in the fec_slice
specification, section Power grid and IR drop, has not been analysed, and its share of the limit
must be checked at the chip level with the real bump positions. The drop in the package and the
bumps adds to the block's figure.

The SRAM power used for the analysis is the estimate of the fec_slice specification, section
Memories, because the macros have no characterized power. Chip-level power and IR analysis should
replace these figures once the memory release gives characterized ones.


Reset sequencing
================

The two resets are independent, may be asserted and released in any order or together, and must
each be held for at least the minimum length of the fec_slice specification, section Resets. After
the core reset is released, the block accepts frames as stated in the specification, section Input
rules. The register values reach the core by the resend after both domains are out of reset, so
thresholds written during a core reset take effect without a second write. The counters read 0
until a SNAPSHOT write after the core has left reset.

A bring-up can assert both resets, release them, write the thresholds if the defaults do not suit
the channel, and then start frames.


Deframer obligations
====================

The deframer must act on these status fields and events:

* Discard each frame with startup set. These are the frames released before the deinterleaver has
  been filled after a core reset.
* Use seq to find dropped frames. A frame is dropped only when the output buffer is full, and the
  gap in seq gives the number dropped.
* Treat bch_fail and input_error as marks on a delivered frame. The frame still arrives in full.
* Discard a partial frame when the slice is reset, because a core reset can end a frame on the port
  without pay_last.
* Keep pay_ready high for the stated frame latency to hold. A stall delays the frames behind it and
  fills the output buffer.

The word and status formats are given in the fec_slice interface specification, section Payload
output.


Sign-off status
===============

The sign-off status of the block, with the measured results against the targets, is given in the
README.
