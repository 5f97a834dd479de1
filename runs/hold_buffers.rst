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
further. The split of the final layout by class was not run.
