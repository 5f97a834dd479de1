# fec_slice

fec_slice is one decoder slice of a multilevel-coded PAM4 receiver, built on ASAP7 for a 1.0 GHz
core clock. Each 256-symbol frame carries a shortened BCH codeword on the symbols' LSBs (GF(2^9),
t = 3, n = 256, k = 229) and a quasi-cyclic LDPC codeword on their MSBs (16 x 16 circulants, four
layers, rate 3/4). The slice deinterleaves four symbol lanes through delay lines in eight 128x64
SRAMs (the rebank of the withdrawn 256x64 macro), corrects the LSB level, recomputes the MSB soft
values from the corrected LSBs, decodes the MSB level with three iterations of layered min-sum and
sends 421 information bits a frame on a 16-bit valid/ready stream. A register port holds the
thresholds and counters. The fec_slice specification and the interface specification, which gives
everything seen at the ports, are in doc/.

![fec_slice release 1.4: the release 1.3 layout with the counter clear ECO; macros blue, clock-tree cells red, cells added by the ECO green](doc/layout.png)

## Targets and results

Figures of the release 1.4 run, `make signoff` on a clean clone of 7246bb2 and both release
sign-offs on its build (runs/release_1_4.rst). Release 1.4 is release 1.3's layout with the
counter clear added by an ECO, and the figures are those of the ECO layout unless a row names
release 1.3.

| Target | Specification | Result |
|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 (sign-off bench) |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run (sign-off bench) |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass on both levels (the ECO's bench adds the counter clear case), with gatesim of the synthesized and final netlists from three random starts and all ones |
| Coverage, lines and branches | 90% | 99.6% lines, 99.5% branches (patched RTL; 99.6% and 99.3% in release 1.3) |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 85% on both the release and the patched RTL, survivors 18, 92, 98 and 101 proved equivalent at the ports (37 of 37 jobs). Second draw (`--seed 2`, 703ebaa): 96.7% and 90%, survivors 12, 91 and 104 proved at 5ab3e9d and 4f19d1a (`make formal`, 52 of 52 jobs) |
| Cells | plan about 50,000, locked ceiling 100,000 | 62,415 by the sign-off's count of the patched synthesis (62,948 in release 1.3), 69,334 placed, 16,422 registers and 12 macros (see Status) |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 50.0%, and 54.3% after routing (release 1.3; the ECO keeps the outline) |
| Setup, slow corner, extracted | no violation | +25.1 ps |
| Hold, fast corner, extracted | no violation | +7.4 ps (func and shift, an SRAM address pin, estimate), +12.0 ps at the ports |
| Clock-pin slew at typical | at most 60 ps | 32.1 ps (30.7 ps in release 1.3) |
| Slew limit of the cells | 320 ps | pass, worst 313.9 ps at FF |
| Static IR drop | at most 2.5% per rail | 2.24% VDD, 2.21% VSS |
| Power, workload at TT | estimate | 86.9 mW (SRAMs 57.6 mW; 86.948 against 86.931 mW in release 1.3) |
| Routing, DRC, LVS | clean | 0 router markers, deck and LVS pass |
| Equivalence with the synthesized netlist | proved | pass |
| ECO size (own goals) | cells added at most 300, nets rerouted at most 600, no start cell moved | 256 added, 68 removed, 0 moved or resized, 571 nets rerouted; pins, pin order, outline, placement and clock tree frozen apart from those |
| ECO detailed route | incremental | 27 minutes, 0 markers (77 to 79 minutes for the full route) |
| Final netlist against the RTL | proved or sampled | pass on 50,573 points of the patched RTL, 3 of them (deinterleaver address bits) on 20,000 random cycles (50,427 and the same 3 in release 1.3). Lockstep of RTL and final netlist passes on both layouts, 3 seeds of 200,000 cycles |
| Scan chains | 16, each flushed | 16 of 16 chains shift, floorplan and scan check pass (chains 3 and 15 take the three new flops) |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 222.0 to 312.5 ps (late arrival at most 333.4 ps) |
| Port-register insertion | 300 to 350 ps at SS, 182 to 213 ps at FF from this tree | 304.6 to 311.1 ps at SS, 187.3 to 193.8 ps at FF |
| SLVT share | at most 28% | 9.7% of 69,334 cells |
| No 256x64 instance in netlist or GDS | none | none |
| Reset leaves no control output unknown (four-state) | none unknown | pass |
| Liberty views against the netlist with SPEF | at most 2 ps optimistic, every interface, SS, TT, FF | 1.5 ps at most (scan in on clk, setup at SS; register port out, setup at FF); pessimism at most 5.9 ps (1.6 and 5.9 ps on release 1.3's views) |

## Status

**The block is signed off.** Release 1.4 (7246bb2) is release 1.3's layout with the counter clear
(bit 0 of a SNAPSHOT write clears the counters at the copy) added by an ECO on release 1.3's final
database: 256 cells added, 68 removed, no release cell moved, 571 nets routed again in a 27-minute
detailed route. One `make signoff` from a clean checkout rebuilt release 1.3 byte for byte and gave
SIGNOFF PASS for release 1.3 (28 passed) and for the ECO (29 passed, [frozen] among them), and
under the release bars SIGNOFF PASS for both (29 and 30 passed), with every project check
passing on both layouts (runs/release_1_4.rst). The release's RTL is frozen at 13f30da, and the
outline with it; the change is a patch in eco/counter_clear that make applies to a copy.
signoff/pending is empty.

The one open item is the cell count, about 26% above the 50,000 of the requirements, because the
plan's estimate was wrong (no function was cut, runs/synthesis_size.rst). The main weaknesses are
thin margins in IR drop (0.26%, M9 straps as ideal sources), hold at FF (+7.4 ps, typical-only
SRAM view) and the port registers (4.6 ps above the floor at SS), and the counter clear's bench
cannot reach saturation of seven of the eight counters. doc/release.rst lists them all, with the
history of the releases.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from that command signs the block
off.

| Command | Does |
|---|---|
| `make ci` | the test command (.ci/run): bench, coverage and mutants, the design and bench checks and proofs of the counter clear's patched copy, synthesis, the flow through global placement with its checks, the floorplan and scan check, and the early sign-off |
| `make setup`, `make synth` | the setup script flow/setup_platform.py, which makes a copy of the installed ASAP7 platform without fakeram_256x64 (the installed kit is not touched), then ORFS synthesis on that copy |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | detailed placement with scan stitching, the clock tree with its repair and the chains stitched again in tree-leaf order, routing, the ECO on the routed database, and the final GDS. `FINAL_INPUT=5_route` leaves the ECO out, and `SHIFT_UNITS=1` keeps shift chains on one clock-gate copy (not adopted, runs/hold_buffers.rst) |
| `make views`, `make views-readback`, `make pin-order` | the hand-off views (LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode and corner), every view read back by a tool, and the pin order file from the final database |
| `make signoff` | the release's layout and the ECO stage of the counter clear, the views, then the full sign-off (`signoff run` with --record) beside the project's checks (view read-back, floorplan and scan targets, scan shift, RTL and netlist lockstep, insertion at both corners, withdrawn macro, SLVT share, four-state reset, the mutant proofs and the differential simulation) and the ECO's checks, then the ECO's sign-off |
| `signoff run signoff/fec_slice.toml --release`, `signoff run signoff/fec_slice_counter_clear.toml --release` | after `make signoff`, the sign-offs of release 1.3 and of the ECO with the release bars, under which an open item fails |
| `make layout-picture` | doc/layout.png from the ECO's final database, with the cells that release 1.3's final database lacks in green |
| `make eco-source`, `make eco`, `make eco-checks`, `make signoff-eco` | the counter clear of release 1.4 (eco/counter_clear): the patched copy of RTL, bench and model, its synthesis and ECO stage on the release's final database, its final stage, views and project checks, and its sign-off (signoff/fec_slice_counter_clear.toml) |
| `make formal`, `make differential` | proofs that the survivors of the default draw (18, 92, 98, 101) and of the second draw (12, 91, 104) cannot show at the ports, and a differential simulation of each against the RTL |
| `make scan-shift`, `make check-insertion`, `make hold-split` | scan shift simulation of every chain of the final netlist, insertion at every clock sink of the tree, and the hold buffers of a database by class, unit and pair of tree leaves |
| `make lockstep`, `make lockstep-fails` | the RTL and the final netlist side by side, every output compared on every cycle, and the same with one gate of the netlist swapped, which must fail |
| `make -C model check cases` | reference model self-check and the bench cases |
