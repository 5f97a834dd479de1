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

![fec_slice, routed in the release run: macros blue, clock-tree cells red](doc/layout.png)

## Targets and results

Release 1.0 is commit 5add456 (doc/release.rst). Its release run, `make signoff` on a clean clone
with an empty build folder and then `signoff run signoff/fec_slice.toml --release`
(runs/release_1_0.rst), rebuilt the fourth run's layout exactly (RTL 13f30da, the same final DEF and
netlist), so the figures below are the release run's. The sign-off gave SIGNOFF OPEN with 26 checks
passed and rtl open under its 'tool:' row, and SIGNOFF FAIL under the release bars with 28 passed
and rtl failed. Every project check passed except the undecided proof job for mutant 92. **The
block is not signed off.**

Since the release, synthesis keeps the reset trees' replicas as flip-flops of their own (9b2a05f).
Their merging by Yosys was the cause of the rtl failure, not the comparison's draw: the synthesized
and scan-stage netlists of the new synthesis pass rtl under four draws, where the old synthesis
failed (runs/rtl_reset_replicas.rst), and the 'tool:' row is withdrawn. No full run of the new
synthesis has landed yet, so the figures below are still the release run's.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 | sign-off bench, release run, 5add456 |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run | sign-off bench, release run, 5add456 |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass (bench, gatesim) | release run, 5add456 |
| Coverage, lines and branches | 90% | 99.6% lines, 99.3% branches | release run, 5add456 |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 85%; survivors 18, 98, 101 proved equivalent, 92 open | release run, 5add456 |
| Cells | plan about 50,000; locked ceiling 100,000 | 62,137 by the sign-off's count (62,218 in the flow's synthesis report) and 12 macros (see below) | release run, 5add456 |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 49.7%; 54.4% after routing | release run, 5add456 |
| Setup, slow corner, extracted | no violation | +26.8 ps | release run, 5add456 |
| Hold, fast corner, extracted | no violation | +6.1 ps (func and shift) | release run, 5add456 |
| Clock-pin slew at typical | at most 60 ps | 33.1 ps | release run, 5add456 |
| Slew limit of the cells | 320 ps | pass | release run, 5add456 |
| Static IR drop | at most 2.5% per rail | 2.25% VDD, 2.22% VSS | release run, 5add456 |
| Power, workload at TT | estimate | 87.6 mW (SRAMs 57.6 mW) | release run, 5add456 |
| Routing, DRC, LVS | clean | 0 router markers; deck and LVS pass | release run, 5add456 |
| Equivalence with the synthesized netlist | proved | pass | release run, 5add456 |
| Final netlist against the RTL | proved or sampled | release run: fail, from the merged reset replicas; lockstep simulation of RTL and final netlist passes, 3 seeds of 200,000 cycles. Synthesized and scan-stage netlists with the replicas kept: pass under four draws | release run, 5add456; runs/rtl_reset_replicas.rst, 9b2a05f |
| Scan chains | 16, each flushed | 16 of 16 chains shift; floorplan and scan check pass | release run, 5add456 |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 237.3 to 316.1 ps (late arrival at most 337.4 ps) | release run, 5add456 |
| Port-register insertion | 300 to 350 ps at SS; 182 to 213 ps at FF from this tree | 303.3 to 316.1 ps at SS; 186.4 to 193.4 ps at FF | release run, 5add456 |
| SLVT share | at most 28% | 8.2% of 68,986 cells | release run, 5add456 |
| No 256x64 instance in netlist or GDS | none | none | release run, 5add456 |
| Reset leaves no control output unknown (four-state) | none unknown | pass | release run, 5add456 |

## Status

RTL freeze: the RTL is frozen at 13f30da, and the outline with it. A later RTL change names the
report, review finding or failing test that calls for it.

Closed: the specification with its review table, the reference model, the full RTL at full size
(LDPC_UNITS fixed at 4), the self-checking testbench with coverage and mutants, constraints for
both modes, synthesis through slang, the floorplan, macro placement, pins, power grid, scan with 16
chains stitched in tree-leaf order after the tree and a scan shift simulation, placement, the
designed clock tree with post-tree repair, routing, the GDS, the hand-off views (LEF, Liberty for
SS, TT and FF, netlist, SPEF, SDC per mode and corner) with their read-back, and the full sign-off run with
its record in runs/signoff.csv. Setup, hold, clock-pin slew, the slew limit, IR drop, DRC, LVS and routing
pass. The ECO stage (flow/eco.tcl) on the routed database adds delay buffers on the port-register
branches and hold buffers, and routes the block again in detail (runs/eco_full_route.rst). The
clock-pin slew and the scan_en slew of the second run were closed in the tree's structure
(runs/route_full.rst, runs/route_third.rst). The port-register insertion is met at both corners;
its fourth-run failure at FF came from the check, which read the parasitics for one corner only
(runs/clock_insertion_corners.rst).

The route and ECO stages route at 12 threads. In the release run their detailed routes took 1 hour
34 minutes and 1 hour 14 minutes, against 2 hours and 1 hour 50 minutes at 8 threads, and gave the
same layout. `make signoff` runs the sign-off and the mutant proofs in the background, beside the
other checks, and took 4 hours 18 minutes from an empty build folder (runs/release_1_0.rst).

Open. The block is not signed off until a routed database of the new synthesis passes the sign-off.

* The comparison of the final netlist with the RTL (rtl) failed in the release run because
  synthesis merged the reset trees' replicas. The fix (9b2a05f) passes on the synthesized and
  scan-stage netlists; it has no pending row, and a routed database of it has not been judged yet.
* Mutant 92 (the reset of LDPC unit 0's control) is not decided. Its proof job on the LDPC decoder
  (survivor_92) passes the base case, but the induction step gives no answer in 30 minutes, PDR
  (abc pdr) stopped converging after 23 of its outputs, and a bounded run reaches only 16 cycles
  after the reset, far short of the first decode. The job stays
  in `make formal` with a 20-minute limit and fails it. Mutants 18, 98 and 101 survive the sign-off's
  check but are proved equivalent at the ports (runs/mutant_survivors.rst).
* The cell count, 62,137 by the sign-off's count, is about 24% above the 50,000 of the requirements. The plan's estimate was
  wrong, not the design: with LDPC_UNITS at 4 the check messages, posterior phases, extrinsic delay
  lines and output buffer need these cells (runs/synthesis_size.rst), and no function was cut.
* The clock trunk has double spacing but default width, since the layers allow no double width.
* Weaknesses: IR drop has 0.25% of margin. The functional hold buffers gather on the deinterleaver's
  SRAM inputs and the LDPC extrinsic delay lines, and placing those stages under common leaves was
  not tried (runs/hold_buffers.rst). The ECO stage routes the whole block again (1 hour 14
  minutes at 12 threads), because its incremental route stops on pin access (DRT-1231) however many
  wires are taken up (runs/eco_incremental.rst). Hold at FF has 6.1 ps of
  margin and the port registers 3.3 ps above the slow-corner floor and 4.4 ps above the fast-corner
  floor. The Liberty views are up to 53 ps optimistic in setup at SS and 25 ps in hold at FF against
  the netlist with its SPEF (doc/integration.rst). doc/release.rst lists the weaknesses in full.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from that command signs the block off.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis; the flow through global placement with its checks; the floorplan and scan check; the early sign-off |
| `make synth` | platform copy without fakeram_256x64, then ORFS synthesis |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | own stages to detailed placement (with scan stitching), the clock tree with its repair and the chains stitched again in tree-leaf order, routing, the ECO on the routed database, and the final GDS; `FINAL_INPUT=5_route` leaves the ECO out |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode and corner |
| `make signoff` | the views, then the full sign-off (`signoff run` with --record) side by side with the project's checks: view read-back, floorplan and scan targets, scan shift, the RTL and netlist lockstep, insertion at both corners, withdrawn macro, SLVT share, four-state reset, the mutant proofs and the differential simulation |
| `signoff run signoff/fec_slice.toml --release` | after `make signoff`, the sign-off with the release bars, under which an open item fails (release 1.0: runs/release_1_0.rst) |
| `make setup` | the setup script flow/setup_platform.py: a copy of the installed ASAP7 platform without fakeram_256x64 (the installed kit is not touched) |
| `make formal`, `make differential` | proofs that mutants 18, 98 and 101 cannot show at the ports and the undecided proof job for 92, and a differential simulation of each survivor against the RTL |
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
