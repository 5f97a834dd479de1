Third full run: leaf-ordered chains, ECO stage
==============================================

RTL 13f30da, flow a53a4f4 and its successors named below, 8 threads, from an empty build folder.
Synthesis through slang gave 62,218 cells, and the floorplan placed them at 49.7% in the frozen core
of 236.088 x 118.260 um.

Tree and route
--------------

The tree stage stitched the chains again in tree-leaf order (runs/hold_buffers.rst) and needed
4,430 hold buffers in one round, against 13,328 at the end of the second run. Its figures, with
placement parasitics::

    slow: setup wns 5.32 tns 0.00, hold wns 31.85 tns 0.00
    fast: setup wns 292.42 tns 0.00, hold wns 14.51 tns 0.00

Global routing left no overflow, with M2 at 55.35% and M4 at 37.82%. The repair at global route
took slow setup from -29.61 to +11.35 ps and fast hold from -5.54 to +13.87 ps with 421 hold
buffers. Detailed routing went from 23,072 violations after the first pass to 2,840, 1,656, and 8
after the sixth, and to 0 after the seventh, in 2 hours 0 minutes (15 hours of processor time),
against 57 minutes in the first routed run. The extracted route gave::

    extracted, slow: setup wns 29.30 tns 0.00, hold wns 25.71 tns 0.00
    extracted, fast: setup wns 268.38 tns 0.00, hold wns 9.53 tns 0.00

A second synthesis
------------------

The first ``make eco`` on the routed database started synthesis again, and with it every stage up to
placement, before it was stopped. On the empty build folder the synthesis stamp had been written
before the platform copy existed, so ``sha256sum`` had left the platform digest out of it::

    sha256sum: /work/main/build/platform/asap7/.source_digest: No such file or directory
    /work/main/build/synth/inputs.stamp: inputs changed

The stamp now waits for the platform copy, and a missing input stops it. The second synthesis wrote
a netlist with the MD5 sum 427b0eae98d8204c3e3265cbc79849e5, and a third synthesis in a folder of its
own gave the same sum, so synthesis repeats exactly and the routed database was kept. The
placement log of the run was overwritten by the stopped stage.

ECO stage
---------

flow/eco.tcl runs on the routed database. With the constraints read again on the extracted tree it
found::

    routed, fast: setup wns 281.92 tns 0.00, hold wns -1.94 tns -1.94
    port registers before, slow: 82 registers on 10 leaf nets, 267.2 to 282.3 ps, clock mean 272.9 ps
    port registers before, fast: 82 registers on 10 leaf nets, 167.6 to 178.7 ps, clock mean 171.6 ps

The port registers lay 23 to 38 ps below the floor of their window, more than the 15 ps of the
second run. The first attempt gave each group one LVT buffer, and it stopped because no size brought
clknet_leaf_39_clk_regs into the window (BUFx4 came nearest, with 301.0 to 301.4 ps). The trial set now holds single LVT and RVT
buffers and pairs in series, and the window at the slow corner is 305 ps to the clock mean plus
45 ps, 5 ps inside sign-off's port skew limit, with its middle as the aim::

    port register window at the slow corner: 305.0 to 317.9 ps
    port buffers {BUFx4_ASAP7_75t_R} on clknet_leaf_39_clk_regs: 17 registers, 311.8 to 312.2 ps
    port buffers {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} on clknet_leaf_40_clk_regs: 20 registers, 307.7 to 309.1 ps
    port registers estimated, slow: 307.7 to 313.1 ps
    port registers estimated, fast: 186.1 to 196.6 ps

Hold repair added 50 buffers (worst fast hold +10.1 ps estimated where changed), and no clock net
exceeded 65 ps of pin slew at the slow corner (worst 49.7 ps). The stage added 62 cells and took up
the wires of 121 nets.

The first incremental route did not converge::

    Completing 20% with 0 violations.
    Completing 30% with 763925 violations.

The markers were minimum-area shapes, a few nanometres wide, on nets that the ECO had not touched
(``_006801_``, ``_054807_``). That attempt had extracted the routed database inside the ECO session,
and extraction drops the router's patches, so every untouched wire lost its area patches before
the router read them again. The route stage writes its database before it extracts for the same
reason. The ECO now reads the route stage's SPEF of the same database and extracts only after it
has written 5_2_eco.

With the SPEF read instead, the incremental route started clean (0 violations through the first
20% of the first pass) and then stopped on a pin that had lost its access points::

    [ERROR DRT-1231] Pin counters.snapshot\[82\]$_DFF_P_/SE does not have access point

The stage takes up the wires of the nets on that cell and routes again, up to three times. The
second attempt stopped the same way on ``ldpc.unit[1].circulant.e_line[354]`` (SE again), after
578 markers at 30% of its first pass. The third had 1,162 markers at 50% of its first pass after
50 minutes, on a machine shared with the sign-off run and CI, and was stopped so that they could
finish. Each attempt analyses pin access and walks the whole die again, about 15 minutes before the
first routing, so the stage costs more than an hour on this block even when it converges. Both
failing pins are SE pins of scan flops, beside which the ECO had placed hold buffers. Why their
access points are missing was not found, and a fix was not tried.

Final layout and sign-off
-------------------------

The final stage read the routed database directly (``FINAL_INPUT=5_route``, flow a14b429), and
``make views signoff`` ran on it. The sign-off ran in a copy of the checkout outside the project's
folder, so its lock comparison had nothing to compare (N/A). It gave::

    FAIL  slack        34 of 36 items passed, 594 s
            fail hold/func/FF: -0.001905 ns (at least 0), scan_in[13] to ldpc.unit[3].circulant.e_line[232]$_DFF_P_/SI; 1 of 35645 endpoints miss, by 0.001905 ns in all
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  electrical   13 of 13 items passed, 586 s
    PASS  ir           2 of 2 items passed, 1487 s
    FAIL  rtl          3 of 6 items passed, 1808 s
            fail registers: 15856 of 16406 registers' next states differ from the RTL: ...
            note: 247 registers of the RTL have no partner: crossing.register_slice[4], ...
            note: 109 registers of the final netlist have no partner: _101403_, _101404_, ...
    SIGNOFF FAIL fec_slice (not signed off): 25 passed; failed: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================
Figure                             second run (98795c3)  third run (a14b429)
=================================  ====================  ====================
setup, SS                          +12.4 ps              +29.3 ps
hold, FF                           +9.5 ps               -1.9 ps (1 endpoint)
clock-pin slew, TT                 74.1 ps               33.1 ps
slew limit (320 ps)                6 to 10 pins over     pass
hold buffers                       13,328                4,851
cell area                          12,158 um2            11,693 um2
wire length                        424.6 mm              431.5 mm
power (workload, TT)               86.2 mW               87.5 mW
static IR drop, VDD / VSS          2.24% / 2.21%         2.25% / 2.22%
=================================  ====================  ====================

The hold miss is a scan input path, the kind that the ECO's hold repair fixed in its estimate
(fast hold +10.1 ps where changed). The rtl miss has the same form as in the second run although
synthesis now reads the RTL through slang: the slang netlist passed this check when it was given as
the final database (runs/rtl_front_end.rst), and the sign-off's equivalence of this final netlist
with that synthesized netlist passes, yet the final netlist fails. Its 109 unpartnered registers
(``_101403_`` and others) carry the same names in the synthesized netlist. The cause was not found.

The worst paths of the sign-off, functional mode::

    SS setup, clk:  sync_core_reset_n$_DFF_P_ to ldpc.unit[3].circulant.pipeline_gate.icg, slack +0.0293 ns
    FF hold:        scan_in[13] (in)                          0.1607
                    scan_in_buffer_13/Y (BUFx2_ASAP7_75t_L)   0.1907
                    ldpc.unit[3].circulant.e_line[232]/SI      0.2034 arrival, 0.2053 required, slack -0.0019 ns

The worst setup path is the core reset's fan-out to a clock gate's enable, as in the second run.
The hold miss is a scan input that runs from its port buffer straight to the first flop of chain
13, with no hold buffer. Why the route stage's repair, with its 15 ps margin on estimated parasitics,
left it was not examined.
