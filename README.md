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

![fec_slice, main's layout: macros blue, clock-tree cells red](doc/layout.png)

## Targets and results

Figures of main's layout run (runs/bump_feed.rst, section Sign-off of the layout): `make signoff`
in the working checkout at 4eb9c25, whose layout stages were built from the same committed inputs,
and then `signoff run signoff/fec_slice.toml` at 9e10aa0, with and without `--release`, on its
build, with the same figures. It is not a clean-clone release run. The last release, 1.4, is described in
doc/release.rst. The bench case reset_core grew after that run (19fd107, see Status); the rows of the
bench, coverage and mutants give the figures with the grown case.

| Target | Specification | Result |
|---|---|---|
| Throughput (mean frame interval at the output) | at most 67 cycles | 67 (sign-off bench) |
| Frame latency, every frame | 280 cycles | 280 on every frame of every run (sign-off bench) |
| Bench against the reference model, RTL and netlists | every payload bit, status and counter | pass, 12 cases with the counter clear, and gatesim of the synthesized and final netlists from three random starts and all ones; with reset_core as grown at 19fd107, the RTL and the synthesized netlist pass, and the final netlist has not been run (see Status) |
| Coverage, lines and branches | 90% | 99.6% lines, 99.5% branches (also at 19fd107) |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 85% at 19fd107, survivors 18, 92, 98 and 101 proved equivalent at the ports, and survivors 12, 91 and 104 of the second draw (`--seed 2`) as well (`make formal`, 59 of 59 jobs); a fault from outside the draw, the deinterleaver bank's write flag kept through a core reset, is caught by reset_core (runs/mutant_survivors.rst) |
| Cells | plan about 50,000, locked ceiling 100,000 | 62,415 after synthesis (sign-off count), 68,709 placed, 16,422 registers and 12 macros (see Status) |
| Outline | about 2:1, 50% starting utilization | die 238.25 x 120.42 um, core 236.1 x 118.3 um, 50.0%, and 54.2% after routing |
| Setup, slow corner, extracted | no violation | +16.7 ps |
| Hold, fast corner, extracted | no violation | +10.5 ps (func and shift, a register-to-register path in the payload unit), +47.9 ps at the outputs |
| scan_en in shift mode, 4.0 ns from the mean arrival of each clock | no violation | setup +3,488.9 ps at SS, hold +32.2 ps at FF (`make scan-enable-timing`) |
| Clock-pin slew at typical | at most 60 ps | 33.8 ps |
| Slew limit of the cells | 320 ps | pass, worst 296.5 ps at FF (a scan enable) |
| Static IR drop, fed at the bump pads | at most 2.5% per rail | 1.87% VDD (13.06 mV), 1.55% VSS (10.83 mV) |
| IR drop split (`make ir-split`) | feed from the bumps at most 7.0 mV, grid below M8 at most 10.5 mV | **missed**: feed 7.04 mV VDD and 8.77 mV VSS; grid 6.78 and 6.53 mV, pass |
| Power, workload at TT | estimate | 87.3 mW (SRAMs 57.6 mW) |
| Routing, DRC, LVS | clean | 0 router markers, deck and LVS pass |
| Equivalence with the synthesized netlist | proved | pass |
| Final netlist against the RTL | proved or sampled | pass on 50,436 points, 3 of them (deinterleaver address bits) on 20,000 random cycles; lockstep of RTL and final netlist passes, 3 seeds of 200,000 cycles |
| Scan chains | 16, each flushed | 16 of 16 chains shift, floorplan and scan check pass |
| Core-clock insertion, every flop and SRAM clock pin | at most 350 ps | 243.5 to 313.2 ps (late arrival at most 334.0 ps) |
| Port-register insertion | 300 to 350 ps at SS, 182 to 213 ps at FF from this tree | 306.8 to 313.2 ps at SS, 187.8 to 193.2 ps at FF, port skew 43.6 ps at SS |
| SLVT share | at most 28% | 10.5% of 68,709 cells |
| No 256x64 instance in netlist or GDS | none | none |
| Reset leaves no control output unknown (four-state) | none unknown | pass |
| Liberty views against the netlist with SPEF | at most 2 ps optimistic, every interface, SS, TT, FF | 1.7 ps at most (scan in on clk, setup at SS); pessimism at most 10.0 ps (payload hold at FF) |

## Status

**Main's layout passes the sign-off: SIGNOFF PASS (28 passed), and SIGNOFF PASS under the release
bars (29 passed), at 9e10aa0.** One check of the project's own misses: the IR drop's feed share
(`make ir-split`), which stands in signoff/pending. Main is not a release. Main's RTL holds the
counter clear (bit 0 of a SNAPSHOT write clears the counters at the copy), its power grid is denser
than release 1.4's (M5 straps at a 1.35 um pair pitch, M8 and M9 at 5.4 um), the sign-off feeds its
IR analysis at the footprints of the chip's bump pads (signoff/fec_slice.bumps.toml, written by
`make bump-sources` and checked against the built grid), and the shift mode times scan_en with its
4.0 ns input delay from both clocks' mean arrivals. The flow's ECO stage sets the port registers'
insertion with one buffer per tree leaf, and a reroute stage routes again the nets left in the ECO
route's markers. Every other project check passed.

The bench case reset_core now ends with eight more core resets, one at each beat of a deinterleaver
word inside an accepted frame, each followed by a frame cut in its last word (19fd107). It catches
a deinterleaver bank whose write flag keeps its value through a core reset. At 19fd107, `signoff run signoff/fec_slice.toml --only lock,design,bench,coverage,mutants`
gave 5 passed (bench 16 of 16, coverage 99.6% and 99.5%, mutants 96.7% and 85% with the four
survivors as before), and `--only gatesim` on a clean clone passed all 12 runs on the synthesized
netlist from every start. The gatesim of the final netlist, and so the full sign-off, has not run
with the grown case: main's layout was not built at 19fd107, and a clean build takes about seven
hours (runs/mutant_survivors.rst, section A fault from outside the draw).

Open items:

* The feed share of the IR drop misses its 1.0% (7.0 mV) by 0.04 mV on VDD, at the deinterleaver
  macro deinterleave.bank_2.memory_even, and by 1.77 mV on VSS, at the west edge. The total drop
  fed at the bumps and the grid's share meet theirs. The mesh of M8 and M9 is at its densest for
  the kit's width rule, and M7 straps over every M5 strap met the share by 0.17 mV in a trial on
  the routed database; they were not taken into a layout (runs/bump_feed.rst). `make signoff` ends
  with a failure because of this check, and signoff/pending lists it.
* The cell count is about 26% above the 50,000 of the requirements, because the plan's estimate
  was wrong (no function was cut, runs/synthesis_size.rst).
* The gatesim of the final netlist has not run with reset_core as grown at 19fd107, so the
  sign-off verdicts above are from the case before it grew.

The main weaknesses are thin margins in setup at SS (+16.7 ps), hold at FF (+10.5 ps) and the port
registers (6.8 ps above the floor at SS), and the counter clear's bench cannot reach saturation of
seven of the eight counters. doc/release.rst lists them all, with the history of the releases. The
ECO machinery of release 1.4 stays in eco/ and runs at cc6b84a; it is not part of the build or CI.

## Use

Tools: the `signoff` command (the project's sign-off, installed on the build machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from that command signs the block
off.

| Command | Does |
|---|---|
| `make ci` | the test command (.ci/run): bench, coverage and mutants, the counter clear's proofs, synthesis, the flow through global placement with its checks, the floorplan and scan check, the check of the bump feed points against the built grid, and the early sign-off |
| `make setup`, `make synth` | the setup script flow/setup_platform.py, which makes a copy of the installed ASAP7 platform without fakeram_256x64 (the installed kit is not touched), then ORFS synthesis on that copy |
| `make place`, `make cts`, `make route`, `make eco`, `make reroute`, `make final` | detailed placement with scan stitching, the clock tree with its repair and the chains stitched again in tree-leaf order, routing, the timing ECO on the routed database, the route again of the nets in the ECO route's leftover markers, and the final GDS. `FINAL_INPUT=5_route` leaves the ECO and reroute stages out, and `SHIFT_UNITS=1` keeps shift chains on one clock-gate copy (not adopted, runs/hold_buffers.rst) |
| `make views`, `make views-readback`, `make pin-order` | the hand-off views (LEF, Liberty per corner, netlist, GDS, SPEF, SDC per mode and corner), every view read back by a tool, and the pin order file from the final database |
| `make signoff` | the layout, the views, then the full sign-off (`signoff run` with --record) beside the project's checks (view read-back, floorplan and scan targets, bump feed points, scan_en timing in shift mode, scan shift, RTL and netlist lockstep, insertion at both corners, withdrawn macro, SLVT share, four-state reset, the proofs and the differential simulation), then the split of the IR drop between bump feed and grid |
| `signoff run signoff/fec_slice.toml --release` | after `make signoff`, the sign-off with the release bars, under which an open item fails |
| `make layout-picture` | doc/layout.png from the final database |
| `make bump-sources`, `make ir-split`, `make scan-enable-timing` | the feed points under the bump pads from the built grid (signoff/fec_slice.bumps.toml, generated), the split of the static drop into bump feed and grid below M8 at the sign-off's workload power, and scan_en setup at SS and hold at FF in shift mode. Their `-fails` twins (`check-bump-sources-fails`, `ir-split-fails`, `scan-enable-timing-fails`) must fail on a bad input |
| `make formal`, `make differential` | proofs of the counter clear, proofs that the survivors of the default draw (18, 92, 98, 101) and of the second draw (12, 91, 104) cannot show at the ports, and a differential simulation of each against the RTL |
| `make scan-shift`, `make check-insertion`, `make hold-split` | scan shift simulation of every chain of the final netlist, insertion at every clock sink of the tree, and the hold buffers of a database by class, unit and pair of tree leaves |
| `make lockstep`, `make lockstep-fails` | the RTL and the final netlist side by side, every output compared on every cycle, and the same with one gate of the netlist swapped, which must fail |
| `make -C model check cases` | reference model self-check and the bench cases |
