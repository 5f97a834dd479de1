# fec_slice

fec_slice is one decoder slice of a multilevel-coded PAM4 receiver, built on ASAP7 for a 1.0 GHz
core clock. Each 256-symbol frame carries one shortened BCH codeword on the symbols' LSBs
(GF(2^9), t = 3, n = 256, k = 229) and one quasi-cyclic LDPC codeword on their MSBs (16 x 16
circulants, four layers, rate 3/4). The slice deinterleaves four symbol lanes through delay lines
held in eight 128x64 SRAMs (the rebank of the withdrawn 256x64 macro), corrects the LSB level,
recomputes the MSB soft values from the corrected LSBs, decodes the MSB level with three iterations
of layered min-sum and sends 421 information bits a frame on a 16-bit valid/ready stream, with a
register port for thresholds and counters. The fec_slice specification and the interface
description, which gives everything seen at the ports, are in doc/.

![fec_slice, routed: macros blue, clock-tree cells red](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column; runs/ holds their records. The routed figures
are from the second full run (flow 98795c3, RTL 13f30da), whose sign-off verdict was SIGNOFF FAIL
with rtl, clocks and electrical open.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 | sign-off bench, 98795c3 |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run | sign-off bench, 98795c3 |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass (bench, gatesim) | make signoff, 98795c3 |
| Coverage, lines and branches | 90% | pass | make signoff, 98795c3 |
| Mutants | 85% of 30, 70% of 20 control | pass; 4 survivors listed below | make signoff, 98795c3 |
| Cells | plan about 50,000; locked ceiling 100,000 | 63,003 and 12 macros after synthesis | make synth, c536a1e |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 50.3%; 56.0% after routing | make signoff, 98795c3 |
| Setup, slow corner, extracted | no violation | +12.4 ps | make signoff, 98795c3 |
| Hold, fast corner, extracted | no violation | +9.5 ps | make signoff, 98795c3 |
| Clock-pin slew at typical | at most 60 ps | 74.1 ps, 4 of 16,403 pins over (open) | make signoff, 98795c3 |
| Slew limit of the cells | 320 ps | 6 clock-gate SE pins over at SS, 10 at FF, worst 335.1 ps (open) | make signoff, 98795c3 |
| Static IR drop | at most 2.5% per rail | 2.24% VDD, 2.21% VSS | make signoff, 98795c3 |
| Routing, DRC, LVS | clean | 0 router markers; deck and LVS pass | make signoff, 98795c3 |
| Equivalence with the synthesized netlist | proved | pass | make signoff, 98795c3 |
| Final netlist against the RTL | proved or sampled | fails (open, cause not found) | make signoff, 98795c3 |
| Scan chains | 16, each flushed | 16 of 16 chains shift | make signoff, 98795c3 |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 241.8 to 309.2 ps (late arrival at most 331.1 ps) | make signoff, 98795c3 |
| Port-register insertion, slow corner | 300 to 350 ps | 284.6 to 292.5 ps (open) | make signoff, 98795c3 |
| SLVT share | at most 28% | 9.8% of 77,574 cells | make signoff, 98795c3 |
| No 256x64 instance in netlist or GDS | none | none | make signoff, 98795c3 |
| Reset leaves no control output unknown (four-state) | none unknown | pass | make signoff, 98795c3 |

## Status

RTL freeze: the RTL is frozen at 13f30da, and the outline with it. A later RTL change names the
report, review finding or failing test that calls for it.

Closed: the specification with its review table, the reference model, the full RTL at full size
(LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, constraints for
both modes, synthesis, the floorplan, macro placement, pins, power grid, scan with 16 stitched
chains and a scan shift simulation, placement, the designed clock tree with post-tree repair,
routing, the GDS, the hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC per mode),
and the full sign-off run with its record in runs/signoff.csv. Setup, hold, IR drop, DRC, LVS and
routing pass.

Open (each with its figure in signoff/pending). The block is not signed off.

* Clock-pin slew at typical is 74.1 ps against 60 ps at 4 pins.
* Six to ten clock-gate SE pins on the scan_en tree exceed the 320 ps slew limit.
* The port registers get 284.6 to 292.5 ps, below the 300 ps floor of the insertion window, because
  the tree is balanced on placement estimates about 40 ps above the extracted figures.
* The comparison of the final netlist with the RTL fails while equivalence with the synthesized
  netlist and the bench on both netlists pass. The cause was not found.
* The cell count is about 26% above the plan's 50,000 (runs/synthesis_size.rst).
* The clock trunk has double spacing but default width, since the layers allow no double width.
* Four mutants survive: 18 (the S5 syndrome's hold value between codewords), 92 (reset of LDPC
  unit 0's control), 98 (the symbol buffer's read request held on) and 101 (a restore record taken
  for a beat without a flip). Directed stimulus for each was added and did not expose them. The
  reasoning that they cannot show at the ports is written down but not proved.
* Weakness: about 13,000 hold buffers, about half of them on scan paths between leaves of the
  tree. Ordering each chain by leaf after the tree was not tried. IR drop has 0.26% of margin.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis; the flow through global placement with its checks; the floorplan and scan check; the early sign-off |
| `make synth` | platform copy without fakeram_256x64, then ORFS synthesis |
| `make place`, `make cts`, `make route`, `make final` | own stages to detailed placement (with scan stitching), the clock tree with its repair, routing and the final GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode |
| `make signoff` | the views, the full sign-off (`signoff run` with --record), then the project's checks: floorplan and scan targets, scan shift, insertion, withdrawn macro, SLVT share, four-state reset |
| `make scan-shift` | scan shift simulation of every chain of the final netlist |
| `make check-insertion` | insertion at every clock sink of the tree |
| `make -C model check cases` | reference model self-check and the bench cases |

build/ may be a link to a scratch folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/, models/ | Verilog RTL, one module per file; behavioural models of the SRAM macros |
| tb/, tests/cases/ | testbench and the generated cases |
| model/ | reference model, encoder, channel and case generator |
| constraints/ | SDC by mode, clock and interface |
| flow/, scripts/ | synthesis settings, own OpenROAD stages, project checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and records |
