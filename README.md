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
release 1.3. They describe release 1.4's layout, which `make signoff` builds at cc6b84a, and not
the layout that main builds now (see Status): its IR figures were measured with every M9 strap
as an ideal source, and its shift mode held scan_en constant.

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
| Hold, fast corner, extracted | no violation | +7.4 ps (func and shift, an SRAM address pin, estimate), +12.0 ps at the ports; scan_en was held constant in both modes, so its paths are not in this figure |
| Clock-pin slew at typical | at most 60 ps | 32.1 ps (30.7 ps in release 1.3) |
| Slew limit of the cells | 320 ps | pass, worst 313.9 ps at FF |
| Static IR drop | at most 2.5% per rail, fed at the bump pads, 1.0% feed and 1.5% grid | 2.24% VDD, 2.21% VSS with every M9 strap as an ideal source; the bump feed and the split were not analysed on this layout (see Status) |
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

**Release 1.4 is signed off; main is not.** Release 1.4 (7246bb2) is release 1.3's layout with
the counter clear (bit 0 of a SNAPSHOT write clears the counters at the copy) added by an ECO, and
one `make signoff` from a clean checkout gave SIGNOFF PASS for release 1.3 (28 passed) and for the
ECO (29 passed), and under the release bars for both (29 and 30 passed), with every project check
passing on both layouts (runs/release_1_4.rst). The ECO's patches, stage script, cone tool and
sign-off configuration stay in eco/ and run at cc6b84a; they are not part of the build or CI.

Two checks that the documents described were made by no run of release 1.4: the IR drop fed at
the chip's bump pads with its split between feed and grid, and the timing of scan_en in shift
mode. Main therefore builds a new layout:

* the counter clear is in the RTL, bench and model, so the layout is built with it;
* the grid is denser (M5 straps at a 1.35 um pair pitch, M8 and M9 at 5.4 um), the sign-off feeds
  the IR analysis at the bump pads (signoff/fec_slice.bumps.toml, written by `make bump-sources`
  and checked against the built grid), and `make ir-split` measures the feed's share (7.0 mV) and
  the grid's (10.5 mV);
* the shift mode times scan_en with its 4.0 ns input delay, and `make scan-enable-timing` reports
  its worst setup and hold.

The first layout of main (flow and RTL of 862dece, working checkout) routed with 0 router markers
after six passes of about three times the release grid's length, and stopped in the flow's ECO
stage: the port registers on one tree branch arrive at 301.8 ps at SS, below the stage's 305.0 to
314.8 ps target, and no buffer chain it tries lands inside it (runs/bump_feed.rst). On that routed
database, before the ECO stage (slow setup -3.9 ps and fast hold +8.8 ps, extracted), the workload
power is 87.2 mW and the drop fed at the bump pads is 13.06 mV (1.87%) on VDD and 10.83 mV (1.55%)
on VSS, within 2.5%. Of it the grid below M8 takes 6.78 and 6.53 mV, within 10.5 mV, and the feed
7.03 and 8.78 mV, over its 7.0 mV (make ir-split, FAIL). The layout was not signed off, and none
of its figures stands in the table. On main's RTL, `make formal` passed 59 of 59 jobs (the counter
clear's seven among them), `make differential` 9 of 9, the four-state reset check passed, and CI
passed at 5b17c19.

Open items: the port window in the new layout's ECO stage, then its sign-off and project checks;
the feed share of the IR drop, 7.03 mV on VDD and 8.78 mV on VSS against 7.0 mV, at the
deinterleaver strip and the west edge (runs/bump_feed.rst); and the cell count, about 26% above the 50,000 of the requirements, because the plan's estimate was wrong (no
function was cut, runs/synthesis_size.rst). The main weaknesses of release 1.4 are thin margins in
IR drop (0.26% with the ideal feed), hold at FF (+7.4 ps, typical-only SRAM view) and the port
registers (4.6 ps above the floor at SS), and the counter clear's bench cannot reach saturation of
seven of the eight counters. doc/release.rst lists them all, with the history of the releases.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from that command signs the block
off.

| Command | Does |
|---|---|
| `make ci` | the test command (.ci/run): bench, coverage and mutants, the counter clear's proofs, synthesis, the flow through global placement with its checks, the floorplan and scan check, the check of the bump feed points against the built grid, and the early sign-off |
| `make setup`, `make synth` | the setup script flow/setup_platform.py, which makes a copy of the installed ASAP7 platform without fakeram_256x64 (the installed kit is not touched), then ORFS synthesis on that copy |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | detailed placement with scan stitching, the clock tree with its repair and the chains stitched again in tree-leaf order, routing, the timing ECO on the routed database, and the final GDS. `FINAL_INPUT=5_route` leaves the ECO out, and `SHIFT_UNITS=1` keeps shift chains on one clock-gate copy (not adopted, runs/hold_buffers.rst) |
| `make views`, `make views-readback`, `make pin-order` | the hand-off views (LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode and corner), every view read back by a tool, and the pin order file from the final database |
| `make signoff` | the layout, the views, then the full sign-off (`signoff run` with --record) beside the project's checks (view read-back, floorplan and scan targets, bump feed points, scan_en timing in shift mode, scan shift, RTL and netlist lockstep, insertion at both corners, withdrawn macro, SLVT share, four-state reset, the proofs and the differential simulation), then the split of the IR drop between bump feed and grid |
| `signoff run signoff/fec_slice.toml --release` | after `make signoff`, the sign-off with the release bars, under which an open item fails |
| `make layout-picture` | doc/layout.png from the final database |
| `make bump-sources`, `make ir-split`, `make scan-enable-timing` | the feed points under the bump pads from the built grid (signoff/fec_slice.bumps.toml, generated), the split of the static drop into bump feed and grid below M8 at the sign-off's workload power, and scan_en setup at SS and hold at FF in shift mode. Their `-fails` twins (`check-bump-sources-fails`, `ir-split-fails`, `scan-enable-timing-fails`) must fail on a bad input |
| `make formal`, `make differential` | proofs of the counter clear, proofs that the survivors of the default draw (18, 92, 98, 101) and of the second draw (12, 91, 104) cannot show at the ports, and a differential simulation of each against the RTL |
| `make scan-shift`, `make check-insertion`, `make hold-split` | scan shift simulation of every chain of the final netlist, insertion at every clock sink of the tree, and the hold buffers of a database by class, unit and pair of tree leaves |
| `make lockstep`, `make lockstep-fails` | the RTL and the final netlist side by side, every output compared on every cycle, and the same with one gate of the netlist swapped, which must fail |
| `make -C model check cases` | reference model self-check and the bench cases |
