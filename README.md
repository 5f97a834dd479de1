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

![fec_slice after the trial clock tree](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column; runs/ holds their records. "Open" means not
yet met or not yet measured on a routed layout.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 | bench workload, 28ca1f3 |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run | bench, 28ca1f3 |
| Bench against the reference model | every payload bit, status and counter | 10 of 10 runs pass | signoff --only bench, 28ca1f3 |
| Coverage, lines and branches | 90% | pass (3 of 3) | signoff --only coverage, 28ca1f3 |
| Mutants | 26 of 30, 14 of 20 control | pass; 4 survivors listed below | signoff --only mutants, 28ca1f3 |
| Cells | plan about 50,000; locked ceiling 100,000 | 63,003 and 12 macros after synthesis | make synth, c536a1e |
| SLVT share | at most 28% | 14.9% after synthesis | make check-slvt, c536a1e |
| Outline | about 2:1, 50% starting utilization | core 236.1 x 118.3 um, 50.0% | make place, c536a1e |
| Setup at the slow corner, placed | WNS about -50 ps or better | +60.1 ps (ideal clocks) | make place, c536a1e |
| Setup and hold after the tree and its repair | no violation | slow +10.5 / +32.8 ps, fast +294.9 / +14.8 ps (placement parasitics) | make cts, 1c060a3 |
| Global route | no overflow | 0; slow setup -20.4 ps with global-route parasitics | make route, 1c060a3 |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 246.7 to 320.0 ps nominal, 341.2 ps late | make check-insertion, 1c060a3 |
| Port-register insertion, slow corner | 300 to 350 ps | 286.0 to 320.0 ps, 3 registers below 300 | make check-insertion, 1c060a3 |
| Setup and hold in func and shift, SS and FF, extracted | no violation | open | routed run below |
| Static IR drop | at most 2.5% per rail | open | routed run below |
| DRC, LVS, antenna | clean | open | routed run below |
| No 256x64 instance in netlist or GDS | none | none in the synthesized netlist | make synth, c536a1e |
| Reset leaves no control output unknown (four-state) | none unknown | pass | make check-reset-x, 1c060a3 |

## Status

Closed: the specification with its review table, the reference model, the full RTL at full size
(LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, constraints for
both modes, synthesis, the floorplan, macro placement, pins, power grid, scan swap, placement, the
clock tree with post-tree repair and global routing without overflow.

Open (each with its figure in signoff/pending):

* The block is not signed off. Detailed routing, the final GDS and views, and the full sign-off run
  have not completed on a committed state.
* The cell count is about 26% above the plan's 50,000 (runs/synthesis_size.rst).
* Three port registers get 286 ps of insertion at the slow corner, below the 300 ps floor of the
  insertion window agreed with the equalizer and the deframer.
* Scan chains are swapped but not stitched, and the scan shift simulation does not exist yet.
* Four mutants survive: 18 (the S5 syndrome's hold value between codewords), 92 (reset of LDPC
  unit 0's control), 98 (the symbol buffer's read request held on) and 101 (a restore record taken
  for a beat without a flip). Directed stimulus for each was added and did not expose them. The
  reasoning that they cannot show at the ports is written down but not proved.
* RTL freeze is not declared.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout and Python 3.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis; the flow through global placement with its checks; the floorplan and scan check; the early sign-off |
| `make synth` | platform copy without fakeram_256x64, then ORFS synthesis |
| `make place`, `make cts`, `make route`, `make final` | own stages to detailed placement, the clock tree with its repair, routing and the final GDS and views |
| `make signoff` | the full sign-off on the final layout, then the project's own checks (insertion, SLVT share, withdrawn macro, four-state reset) |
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
