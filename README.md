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
are from the first full run (flow ce4d422, RTL 13f30da), whose sign-off verdict was SIGNOFF FAIL.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 | sign-off bench, ce4d422 |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run | sign-off bench, ce4d422 |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass (bench, gatesim) | make signoff, ce4d422 |
| Coverage, lines and branches | 90% | pass | make signoff, ce4d422 |
| Mutants | 85% of 30, 70% of 20 control | pass; 4 survivors listed below | make signoff, ce4d422 |
| Cells | plan about 50,000; locked ceiling 100,000 | 63,003 and 12 macros after synthesis | make synth, c536a1e |
| SLVT share | at most 28% | 9.8% in the final netlist | make signoff, ce4d422 |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 50.3%; 55% after routing | make signoff, ce4d422 |
| Setup, slow corner, extracted | no violation | +60.8 ps | make signoff, ce4d422 |
| Hold, fast corner, extracted | no violation | -1.3 ps at one endpoint (open) | make signoff, ce4d422 |
| Clock-pin slew at typical | at most 60 ps | 98.5 ps, 291 pins over (open) | make signoff, ce4d422 |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 220.2 to 320.2 ps (late arrival at most 343.3 ps) | make signoff, ce4d422 |
| Port-register insertion, slow corner | 300 to 350 ps | 263.9 to 294.0 ps (open) | make signoff, ce4d422 |
| Static IR drop | at most 2.5% per rail | 2.90% VDD, 2.94% VSS at the 64x28 stack (open) | make signoff, ce4d422 |
| Routing, antenna | no marker | 0 router markers, 0 antenna violations | make signoff, ce4d422 |
| DRC | clean | 229 M6.W.2 markers on the supply stacks (open) | make signoff, ce4d422 |
| LVS | clean | pass | make signoff, ce4d422 |
| Equivalence with the synthesized netlist | proved | pass | make signoff, ce4d422 |
| Final netlist against the RTL | proved or sampled | fails (open, cause not found) | make signoff, ce4d422 |
| Scan chains | 16, each flushed | 16 of 16 chains shift | make signoff, ce4d422 |
| No 256x64 instance in netlist or GDS | none | none | make signoff, ce4d422 |
| Reset leaves no control output unknown (four-state) | none unknown | pass | make signoff, ce4d422 |

## Status

RTL freeze: the RTL is frozen at 13f30da, and the outline with it. A later RTL change names the
report, review finding or failing test that calls for it.

Closed: the specification with its review table, the reference model, the full RTL at full size
(LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, constraints for
both modes, synthesis, the floorplan, macro placement, pins, power grid, scan with 16 stitched
chains and a scan shift simulation, placement, the designed clock tree with post-tree repair,
routing without markers or antenna violations, the GDS, the hand-off views, and the full sign-off
run with its record in runs/signoff.csv.

Open (each with its figure in signoff/pending). The block is not signed off.

* Hold misses by 1.3 ps at one scan input path, and two buffers exceed the slew limit.
* Clock-pin slew at typical is 98.5 ps against 60 ps behind the 24-register clock-gate copies.
* IR drop at the 64x28 stack is 2.9% against 2.5%.
* The deck finds 229 M6.W.2 markers on the M6 pads of the supply stacks.
* The port registers get 263.9 to 294.0 ps of insertion, below the 300 ps floor, because the tree
  was balanced on placement estimates about 40 ps above the extracted figures.
* The comparison of the final netlist with the RTL fails while equivalence with the synthesized
  netlist and the bench on both netlists pass. The cause was not found.
* The cell count is about 26% above the plan's 50,000 (runs/synthesis_size.rst).
* The clock trunk has double spacing but default width, since the layers allow no double width.
* Four mutants survive: 18 (the S5 syndrome's hold value between codewords), 92 (reset of LDPC
  unit 0's control), 98 (the symbol buffer's read request held on) and 101 (a restore record taken
  for a beat without a flip). Directed stimulus for each was added and did not expose them. The
  reasoning that they cannot show at the ports is written down but not proved.
* Weakness: 13,666 hold buffers, about half of them on scan paths between leaves of the tree.
  Ordering each chain by leaf after the tree was not tried.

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
