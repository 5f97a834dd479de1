Hold buffers and the scan order
===============================

RTL 13f30da. Before: the second full run (flow 98795c3), chains stitched by location after global
placement. After: the third full run, whose tree stage stitches the chains again in tree-leaf order
(flow/restitch.tcl) before the post-tree repair. Both at 8 threads.

The split
---------

scripts/hold_split.tcl (``make hold-split``) classes every buffer that repair_timing inserted for
hold (named ``hold<n>``) by what it feeds. A buffer whose loads, through further buffers, reach a
scan input is a scan buffer, and its chain link is given by the tree leaves that clock the flop in
front of it and the flop behind it. Any other buffer is classed by the worst hold path through it,
with the leaves of its start and end and the register array or macro that captures.

On the routed database of the second run, the split was:

====================================  ===========
Class                                 Buffers
====================================  ===========
scan                                  11,461 (86%)
functional, flop D                    982
functional, SRAM input                885
====================================  ===========

The scan buffers sat on chain links between leaves: consecutive flops of a chain placed side by side
but clocked from different leaves carry those leaves' skew, and the 15 ps hold margin of the tree
stage exceeds the clock-to-QN delay less the hold time of a direct QN to SI connection.

Fix
---

The tree stage takes the scan flops of each domain after the tree stands, groups them by the leaf
net of their clock pin, orders the leaves by their centres within strips of the same flop counts as
the first stitch, and walks each leaf in one stretch, nearest flop next. Synchronizer pairs stay in
order. The stage then takes out the scan buffers of the old order, so that the hold repair that
follows sees only the new links. check_floorplan on the tree database found the 16 chains whole
from scan_in to scan_out.

On the same placement, the location order needed 11,593 hold buffers in the first round and 1,349
in the second (12,942). The leaf order needed 4,430 in one round.

The tree stage of the third run printed::

    restitch: chain 0 on clk, 1086 flops on 125 leaf stretches, 2229 um between them
    restitch: chain 11 on clk, 1086 flops on 157 leaf stretches, 3985 um between them
    restitch: chain 15 on reg_clk, 112 flops on 14 leaf stretches, 111 um between them
    clock tree: hold repair round 0, worst hold slack 15.0 ps

The chains are longer than those ordered by location (about 23 mm before, about 47 mm now), which
the router absorbed with no overflow.

On the tree database of the third run (``make hold-split HOLD_DB=4_cts``, placement parasitics)::

    hold_split: total                                       4430  6.5% of 68513 cells
    hold_split: area                                      322.95 um2
    hold_split: leakage                                    4.224 uW at the slow corner
    hold_split: scan                                        1680  37.9%
    hold_split: functional, flop D                          1626  36.7%
    hold_split: functional, SRAM input                      1123  25.3%
    hold_split: scan links: 2153 between leaves, 14234 within one leaf

The functional buffers gather on the write inputs of the deinterleaver's SRAMs, whose clocks are
held back to the registers' arrival while the pack registers that feed them hang on early gate
copies (deinterleave.bank_1.memory_even takes 217), and on the LDPC extrinsic delay lines
(ldpc.unit[n].circulant.e_line, 96 to 147 each), where one stage feeds the next across two gate
copies. Placing those stages under common leaves was not tried.

Before and after
----------------

The route stage's repair added 421 hold buffers to the 4,430 of the tree. The ECO's 50 did not
reach the final layout (runs/route_third.rst), so the third run's layout holds 4,851.

==========================================  ====================  ====================
Figure                                      second run (98795c3)  third run (a14b429)
==========================================  ====================  ====================
hold buffers in the final layout            13,328                4,851
of them on scan links                       11,461                1,680 at the tree
hold buffer area                            971.6 um2             322.95 um2 at the tree
cell area (sign-off)                        12,158 um2            11,693 um2
power, workload at TT (sign-off)            86.2 mW               87.5 mW
static IR drop, VDD / VSS (sign-off)        2.24% / 2.21%         2.25% / 2.22%
==========================================  ====================  ====================

The buffers fell by 64% and the cell area by 465 um2, but power and IR drop did not fall: the hold
buffers' leakage was 12.7 uW of the 1.7 mW of leakage, and their switching only follows the scan
data, which the workload holds still. The longer chains add wire on scan links instead. The total
rose by 1.3 mW, and the clock network's share rose from 9.0 to 10.6 mW, which was not broken down
further. The split of that layout by class was not run.

Shift chains under one gate copy
--------------------------------

RTL 13f30da. The tree stage splits each clock gate into copies of at most 12 registers within
24 um, and it cut the registers by place alone. A shift chain under one gate, such as a bit of an
extrinsic delay line (``e_line``, six stages) or of the check-node layers (``layer0`` to ``layer2``),
then spread over several copies, and each link between two copies carried the skew between their
leaves into hold repair. With ``SHIFT_UNITS=1`` the stage joins a register to the unit of the
register of the same gate that drives its D, directly or through one inverter or buffer, and cuts
between units, so a unit is split only where it exceeds the group's size or span (flow/cts.tcl).

The run was ``make signoff`` on a clean clone of ae35e48, where the cut by units was the only one,
with an empty build folder, from 16:15 to 20:47 (the ECO stage's detailed route took 1 hour
30 minutes). The clone was fast-forwarded to 65dda55, which changes only the proof jobs, while
the route stage ran. Synthesis and placement gave the same databases as the release 1.1 run, byte
for byte. The tree stage printed::

    clock tree: 75 clock gates, 2044 copies added
    clock tree: 320 of 5525 register-to-register links within a gate cross its copies
    [INFO RSZ-0032] Inserted 3142 hold buffers.

The same step with the cut by place, stopped after the copies on the same placement, gave 1,801
copies and 2,613 links across copies.

=======================================  ======================  ======================
Figure                                   release 1.1 (by place)  shift-chain run
=======================================  ======================  ======================
gate copies                              1,801                   2,044
hold buffers at the tree                 4,423                   3,142
of them functional, flop D               1,800                   641
hold buffers in the final layout         4,608                   3,375
of them functional, flop D               1,901                   749
of them SRAM input                       1,095                   1,046
of them scan                             1,611                   1,578
hold buffer area, final                  335.9 um2               246.0 um2
setup at SS, tree (estimated)            +6.8 ps                 +8.7 ps
setup at SS, global route repaired       +4.5 ps                 +7.3 ps
setup at SS, routed and extracted        +24.8 ps                -5.3 ps
setup at SS, after the ECO (sign-off)    +23.9 ps                -15.3 ps
hold at FF (sign-off)                    +7.4 ps                 +8.0 ps
power, workload at TT (sign-off)         86.9 mW                 88.0 mW
of it clock network                      10.0 mW                 11.2 mW
of it combinational                      8.2 mW                  8.1 mW
static IR drop, VDD / VSS (sign-off)     2.24% / 2.21%           2.24% / 2.22%
wire length                              435,508 um              441,607 um
=======================================  ======================  ======================

The hold buffers on flop inputs fell by 61% in the final layout and the extrinsic delay lines and
check-node layers left the list. The SRAM-input buffers stayed, because they pay for the 50 ps hold
time of the SRAM view at every corner, with the SRAM clock balanced to the registers. Power rose by
1.1 mW: the 243 further gate copies and their leaf wires added 1.1 mW to the clock network, and the
hold buffers that went away switched little in the workload. IR drop did not change, and its
worst point lies at an SRAM in both runs.

The sign-off gave ``SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: slack``, with
``-0.015275 ns (at least 0), _103032_/QN to payload.out_slot[1].gate.icg_2/ENA; 6 of 35727
endpoints miss, by 0.07667 ns in all`` at SS. The worst path runs from one of the flip-flops that
synthesis leaves without a register name (not traced) through the output buffer's load and shift
decode to the enables of the clock gate copies of ``payload.out_slot[1]``::

    _103032_/CLK (SDFHx1_ASAP7_75t_L)                         0.3006
    _061162_/Y (OR3x2_ASAP7_75t_SL)          fanout 13       0.6645
    wire8611/Y (BUFx16f_ASAP7_75t_R)         fanout 47       0.8651
    _102805_/Y (OR3x4_ASAP7_75t_SL)                          0.9909
    wire4645/Y (BUFx16f_ASAP7_75t_R)         fanout 18       1.1127
    payload.out_slot[1].gate.icg_2/ENA (ICGx5_ASAP7_75t_L)   1.1417 arrival
    payload.out_slot[1].gate.icg_2/CLK                       1.2114, setup 55.1 ps
                                                             -0.0153 slack (VIOLATED)

The gate copies sit one level above the registers in the tree (211 ps at SS against about 300 ps
at the registers), so their enable has about 90 ps less than a register input. The same endpoints
had +23.9 ps in release 1.1. Against that path, the launching flip-flop's clock comes 19 ps later
(300.6 against 281.5 ps) and the decode and enable tree take 19 ps longer (841 against 822 ps),
while the gate copy's required time is the same (1,126 against 1,127 ps). (The cause of the later clock was found afterwards: see Delay buffers on the ungated registers below.) The cut by units leaves these gates' groups as they were, since
their stages pass through the load multiplexer and form no units (the 64 copies of
``payload.out_slot[1].gate`` have the same registers in both tree databases, and a few stand on
other sites after legalization). The 243 further copies elsewhere change the tree, the legalized
places and the routes around them, and the enable's buffer tree and wires change with them. The
ECO stage's setup repair read +11.0 ps with the changed nets estimated from placement,
and the extracted layout after its full detailed route read -15.3 ps, against -5.3 ps before the
ECO. So the ECO's estimate on this enable tree was 26 ps optimistic.

The flow keeps the cut by place (``SHIFT_UNITS`` is 0 by default), and with it the tree stage
rebuilt the release 1.1 tree database byte for byte from the release 1.1 placement. The cut by
units is not adopted until the output-slot enables close with it. Two causes can be worked on: the
enable has 90 ps less than a register input, which a later clock at these gate copies or a faster
decode would recover, and the ECO's repair judges this tree on placement estimates.

``make signoff`` exited with an error on the sign-off alone. Every project check of the run
passed: floorplan and scan, scan shift (16 of 16 chains), lockstep (3 of 3 seeds), insertion at
both corners (port registers at 307.7 to 312.1 ps at SS and 189.7 to 194.3 ps at FF), withdrawn
macro, SLVT share (9.7%), four-state reset, differential simulation (6 of 6), formal (29 of 29, the
decoder proofs of 65dda55) and view read-back.

Not done: no repair of the output-slot enables was tried on this layout, and no other draw or
thread count was run. The run's runs/signoff.csv was not committed, because that file keeps the
figures of the release run.


Delay buffers on the ungated registers
--------------------------------------

RTL 13f30da. The tree stage levels the registers without a clock gate with the gated ones by delay
buffers of about 30 ps in front of their subtree, and it took the number of buffers as the gap
divided by 30 ps, rounded to the nearest whole number. The two tree stages printed::

    release 1.1:       clock tree: ungated registers 13.8 ps ahead of gated ones, 0 delay buffers
    shift-chain run:   clock tree: ungated registers 18.8 ps ahead of gated ones, 1 delay buffers

So in the shift-chain run every ungated register was clocked one buffer later, about 11 ps past
the gated ones instead of 19 ps ahead of them. The launching flip-flop of the failing output-slot
enables is such a register: its clock path in the sign-off's report runs through the one delay
buffer (``clkbuf_delay_0``), which release 1.1 does not have. That accounts for the 19 ps later
launch found above, and it also moved the port registers above 300 ps at the tree, so that none
got a leaf buffer of its own (release 1.1: 11). An enable is timed at its gate's clock pin, one gate
delay ahead of the gate's registers, and is launched by ungated registers, so every picosecond
that the delay buffers add past the gap is taken from the enables.

The tree stage now takes one buffer for each full 30 ps of the gap (flow/cts.tcl), so it never
places ungated registers after the gated ones. The tree stage and the first part of the route stage
(global route and its repair, the script stopped before ``write_stage``, at 8 threads, on the
release 1.1 placement) were run on three trees:

===========================================  ================  ================  ================
Figure                                       cut by place,     shift chains,     shift chains,
                                             either rounding   rounded to        rounded down
                                             (release 1.1)     nearest (run)
===========================================  ================  ================  ================
ungated registers ahead of gated ones        13.8 ps           18.8 ps           18.8 ps
delay buffers                                0                 1                 0
port registers on leaf buffers of their own  11 groups         0                 11 groups
hold buffers at the tree                     4,423             3,142             3,390
setup at SS, tree (estimated)                +6.8 ps           +8.7 ps           +6.6 ps
hold at FF, tree (estimated)                 +11.8 ps          +13.8 ps          +14.8 ps
setup at SS, global route repaired           +4.5 ps           +7.3 ps           +3.1 ps
hold at FF, global route repaired            +15.0 ps          +15.0 ps          +14.8 ps
launching clock of ``_103031_``, global      322.1 ps          342.1 ps          321.7 ps
route
worst output-slot enable, global route       +9.4 ps           +9.0 ps           +5.6 ps
repaired                                                       (out_slot[1])     (out_slot[0])
===========================================  ================  ================  ================

The global-route figures of the first two trees equal those of the route stages of release 1.1
and of the shift-chain run (made at 12 threads). Rounded down, the launching clock is back at the
release's, but the repair at global route brings every tree to a few picoseconds of slack on these
enables, so the estimate cannot tell whether the 20 ps come back after detailed routing and
extraction, where release 1.1 gained 20 ps on its estimate and the shift-chain run lost 13. The
detailed route and the sign-off with the shift chains rounded down were not run. With the cut by
place the gap stays under 30 ps, and the tree stage with the new rule rebuilt the release 1.1 tree
database byte for byte (the same MD5 digest as that of release 1.1's 4_cts.odb).
