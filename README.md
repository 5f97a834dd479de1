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

![fec_slice, routed in the release 1.2 run and again in the b5a1c68 run: macros blue, clock-tree cells red](doc/layout.png)

## Targets and results

Release 1.2 is commit 190280e (doc/release.rst). Its release run, `make signoff` with an empty
build folder on a clean clone of that commit (runs/release_1_2.rst), gave **SIGNOFF PASS** at
fec_slice with 28 checks passed, among them the comparison of the final netlist with the RTL, and
every project check of the target passed, the proofs of all four surviving mutants among them.
`signoff run signoff/fec_slice.toml --release` on the same build then gave SIGNOFF PASS with 29
passed. **The block is signed off.** The run rebuilt the layout of release 1.1 (cd45d86) exactly: the
same final DEF and netlist, and a GDS that KLayout's comparison finds identical.

Since then, `make signoff` on a clean clone of b5a1c68 (runs/signoff_b5a1c68.rst), which adds the
bench cases of the second mutant draw and the tree stage's rounding down of its delay on the
ungated registers, gave SIGNOFF PASS with 28 passed and every project check passing, and rebuilt
release 1.2's layout byte for byte, the tree database included. The figures below are that run's;
they equal the release 1.2 run's.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 | sign-off bench, b5a1c68 run |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run | sign-off bench, b5a1c68 run |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass (bench; gatesim of the synthesized and final netlists from three random starts and all ones) | b5a1c68 run |
| Coverage, lines and branches | 90% | 99.6% lines, 99.3% branches | b5a1c68 run |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 85%; survivors 18, 92, 98 and 101 proved equivalent at the ports. Second draw (`--seed 2`): 96.7% and 90%; survivors 12, 91 and 104 proved (`make formal`, 52 of 52 jobs) | b5a1c68 run (37 of 37 jobs); second draw at 703ebaa, proofs at 5ab3e9d and 4f19d1a |
| Cells | plan about 50,000; locked ceiling 100,000 | 62,948 by the sign-off's count (59,647 logic cells, 16,419 registers) and 12 macros (see below) | b5a1c68 run |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 50.0%; 54.3% after routing | b5a1c68 run |
| Setup, slow corner, extracted | no violation | +23.9 ps | b5a1c68 run |
| Hold, fast corner, extracted | no violation | +7.4 ps (func and shift; an SRAM address pin, estimate), +11.9 ps at the ports | b5a1c68 run |
| Clock-pin slew at typical | at most 60 ps | 30.6 ps | b5a1c68 run |
| Slew limit of the cells | 320 ps | pass, worst 312.3 ps at FF | b5a1c68 run |
| Static IR drop | at most 2.5% per rail | 2.24% VDD, 2.21% VSS | b5a1c68 run |
| Power, workload at TT | estimate | 86.9 mW (SRAMs 57.6 mW) | b5a1c68 run |
| Routing, DRC, LVS | clean | 0 router markers; deck and LVS pass | b5a1c68 run |
| Equivalence with the synthesized netlist | proved | pass | b5a1c68 run |
| Final netlist against the RTL | proved or sampled | pass: 50,427 points, 3 of them (deinterleaver address bits) on 20,000 random cycles; lockstep simulation of RTL and final netlist passes, 3 seeds of 200,000 cycles | b5a1c68 run |
| Scan chains | 16, each flushed | 16 of 16 chains shift; floorplan and scan check pass | b5a1c68 run |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 221.9 to 312.2 ps (late arrival at most 333.0 ps) | b5a1c68 run |
| Port-register insertion | 300 to 350 ps at SS; 182 to 213 ps at FF from this tree | 304.4 to 310.7 ps at SS; 187.3 to 193.3 ps at FF | b5a1c68 run |
| SLVT share | at most 28% | 9.6% of 69,146 cells | b5a1c68 run |
| No 256x64 instance in netlist or GDS | none | none | b5a1c68 run |
| Reset leaves no control output unknown (four-state) | none unknown | pass | b5a1c68 run |

## Status

RTL freeze: the RTL is frozen at 13f30da, and the outline with it. A later RTL change names the
report, review finding or failing test that calls for it.

Closed: the specification with its review table, the reference model, the full RTL at full size
(LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, constraints for
both modes, synthesis through slang with the reset trees' replicas kept, the floorplan, macro
placement, pins, power grid, scan with 16 chains stitched in tree-leaf order after the tree and a
scan shift simulation, placement, the designed clock tree with post-tree repair, routing, the ECO
stage, the GDS, the hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC per mode and
corner) with their read-back, and the full sign-off, SIGNOFF PASS, with its record in
runs/signoff.csv. signoff/pending is empty.

A sign-off with the second mutant draw (`--seed 2`) on the release 1.2 build passed too, but left
five survivors of that draw. Two new bench cases catch two of them (bch_limits gained two failed
frames, and ldpc_limits decodes at the noise where three min-sum iterations are at their limit),
and the other three are proved equivalent at the ports. Under that draw the bench now catches
96.7% and 90% (runs/mutant_survivors.rst, section Second draw).

The comparison of the final netlist with the RTL, open through release 1.0, failed because synthesis
merged the replicas of the reset trees, which the RTL marks keep; flow/synth_keep.tcl keeps them as
flip-flops of their own (runs/rtl_reset_replicas.rst). An earlier record had taken the
comparison's draw dependence for a tool fault, and that 'tool:' row is withdrawn. The ECO stage
(flow/eco.tcl) on the routed database adds delay buffers on the port-register branches and hold
buffers, and routes the block again in detail (runs/eco_full_route.rst). The clock-pin slew and the
scan_en slew of the second run were closed in the tree's structure (runs/route_full.rst,
runs/route_third.rst).

The route and ECO stages route at 12 threads; in the release 1.1 run their detailed routes took 1
hour 14 minutes and 1 hour 10 minutes. `make signoff` runs the sign-off and the mutant proofs in the
background, beside the other checks, and took 3 hours 45 minutes from an empty build folder in the
release 1.1 run (runs/release_1_1.rst) and 4 hours 35 minutes in the release 1.2 run, which shared
the machine with other jobs during routing (runs/release_1_2.rst), and 4 hours 57 minutes in the
b5a1c68 run, which shared it with proof jobs and a CI run (runs/signoff_b5a1c68.rst). Release 1.1 (cd45d86) was signed
off too, but one of its proof jobs, that of mutant 92, was undecided. Release 1.0 (5add456, runs/release_1_0.rst) had the merged replicas and
failed the comparison with the RTL.

Open:

* The cell count, 62,948 by the sign-off's count, is about 26% above the 50,000 of the
  requirements. The plan's estimate was wrong, not the design: with LDPC_UNITS at 4 the check
  messages, posterior phases, extrinsic delay lines and output buffer need these cells
  (runs/synthesis_size.rst), and no function was cut.
* The clock trunk has double spacing but default width, since the layers allow no double width.
* The comparison with the RTL rests on 20,000 random cycles for three address bits of deinterleaver
  banks 2 and 3, as the sign-off notes; no proof of them was tried.
* The proof of mutant 92 at the slice checks the original RTL. That its flag is the same with the
  mutant, and that the decisions are equal once it is set, follow from the decoder proof and the
  clock-gate model and are argued, not checked by one job (runs/mutant_survivors.rst). The proofs
  of mutants 12 and 91 of the second draw also reach the ports through a chain of jobs; the miter
  of 12 holds one decoder, fed by the original LLR buffer.
* Weaknesses: IR drop has 0.26% of margin, analysed with the M9 straps as ideal sources. The
  worst hold at FF (+7.4 ps) ends on an SRAM address pin and rests on the typical-only SRAM view.
  The port registers lie 4.4 ps above the slow-corner floor and 5.3 ps above the fast-corner floor,
  and the port skew is 44.1 ps against 50 ps. The slew limit has 7.7 ps of margin at FF (a scan
  enable pin). The functional hold buffers gather on the deinterleaver's SRAM inputs, which pay
  for the SRAM view's 50 ps hold time, and on the LDPC extrinsic delay lines and check-node
  layers, whose shift chains the tree stage spreads over several gate copies. Keeping each chain
  on one copy (`SHIFT_UNITS=1`) cut the hold buffers of the final layout from 4,608 to 3,375, but
  that layout missed setup at SS by 15.3 ps on the output-slot gate enables and drew 1.1 mW more,
  so the flow keeps the cut by place (runs/hold_buffers.rst). Part of that miss came from the tree
  stage's delay buffer on the ungated registers, which launch those enables: a gap of 18.8 ps was
  rounded up to one 30 ps buffer. The stage now rounds down, which leaves the default tree as it
  was (byte for byte) and gives the shift-chain tree its launch clock back at global route; that
  tree has not been routed in detail or signed off. The ECO stage routes the whole block again,
  because its incremental route stops on pin access (DRT-1231) however many wires are taken up
  (runs/eco_incremental.rst).
  The Liberty views are up to 53 ps optimistic in setup at SS and 26 ps in hold at FF against the
  netlist with its SPEF (doc/integration.rst). doc/release.rst lists the weaknesses in full.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from that command signs the block off.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis; the flow through global placement with its checks; the floorplan and scan check; the early sign-off |
| `make synth` | platform copy without fakeram_256x64, then ORFS synthesis |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | own stages to detailed placement (with scan stitching), the clock tree with its repair and the chains stitched again in tree-leaf order, routing, the ECO on the routed database, and the final GDS; `FINAL_INPUT=5_route` leaves the ECO out, and `SHIFT_UNITS=1` keeps shift chains on one clock gate copy (not adopted, runs/hold_buffers.rst) |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode and corner |
| `make signoff` | the views, then the full sign-off (`signoff run` with --record) side by side with the project's checks: view read-back, floorplan and scan targets, scan shift, the RTL and netlist lockstep, insertion at both corners, withdrawn macro, SLVT share, four-state reset, the mutant proofs and the differential simulation |
| `signoff run signoff/fec_slice.toml --release` | after `make signoff`, the sign-off with the release bars, under which an open item fails (release 1.2: runs/release_1_2.rst) |
| `make setup` | the setup script flow/setup_platform.py: a copy of the installed ASAP7 platform without fakeram_256x64 (the installed kit is not touched) |
| `make formal`, `make differential` | proofs that the survivors of the default draw (18, 92, 98, 101) and of the second draw (12, 91, 104) cannot show at the ports, and a differential simulation of each against the RTL |
| `make hold-split` | the hold buffers of a database by class, unit and pair of tree leaves |
| `make views-readback`, `make pin-order` | every hand-off view read back by a tool; the pin order file from the final database |
| `make scan-shift` | scan shift simulation of every chain of the final netlist |
| `make lockstep`, `make lockstep-fails` | the RTL and the final netlist simulated side by side, every output compared on every cycle; the second target must see a netlist with one gate swapped fail |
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
