Scan chains and the tree after stitching
========================================

Netlist of RTL 13f30da, flow ad5e152, 6 threads.

Stitching
---------

flow/stitch.tcl runs inside the placement stage after global placement. It found 16,403 scan
flops, 16,291 on clk and 112 on reg_clk, with the six synchronizers as pairs. The stage printed::

    stitch: chain 0 on clk, 1086 flops, 1945 um between them
    stitch: chain 7 on clk, 1087 flops, 1474 um between them
    stitch: chain 14 on clk, 1086 flops, 1625 um between them
    stitch: chain 15 on reg_clk, 112 flops, 113 um between them

The chains hold about 23 mm of flop-to-flop distance, against 500 mm of routed signal wire. The
two outer strips are the longest, because their flops lie around the deinterleaver's SRAM columns.

check_floorplan follows each chain from scan_in through buffers to scan_out. On the stitched global
placement it reported ``ok scan_chains 16 chains of 1086 to 1087 flops on clk and 112 on reg_clk,
each from scan_in to scan_out``. On the database from before stitching it failed with
``FAIL scan_chains 17 faults: {chain 0 breaks after 0 flops (0 loads)} ...``.

scripts/scan_shift flushed a random pattern through the 16 chains of the stitched placement netlist
in Icarus (65,235 instances) in 239 to 263 s. Every chain passed with 128 or 129 compared cycles and
no mismatch. With the first SI tied low (make scan-shift-fails), chain 0 failed with 61 of 129
mismatches, first at cycle 1086, and the other 15 passed. structure and crossings of the sign-off,
run alone on the same netlist, passed once the allow and crossing entries were written.

Hold after the tree
-------------------

The scan paths between leaves of the tree added about 7,000 hold endpoints. One repair call
inserted a buffer an endpoint and left the rest, so the tree stage now calls the repair again
while endpoints are left.

======================================  ==================  ===================
Tree stage (placement parasitics)       first pass          ad5e152
======================================  ==================  ===================
hold endpoints before repair            11,974              12,003
hold buffers                            11,785              13,666 (2 rounds)
fast hold WNS                           -38.4 ps            +14.7 ps
slow setup WNS                          +5.5 ps             +1.4 ps
port registers, slow corner             312.0 to 347.1 ps   305.8 to 312.4 ps
port registers, fast corner             198.5 to 217.7 ps   193.7 to 198.9 ps
======================================  ==================  ===================

In the first pass the port-register move (a BUFx4 for every leaf net with a port register under
310 ps) added 36 to 40 ps to groups that stood at 306 ps, which put them up to 56 ps after the mean
arrival of 290.6 ps. The move now applies only below the specification's 300 ps floor, and no group
needed it. Every clk sink lies between 265.9 and 333.6 ps (mean of early and late, slow corner),
with a late arrival of at most 357.4 ps.

The hold buffers are 13,666 of about 79,000 cells. The scan paths need them because consecutive
flops of a chain often hang on different leaves, and the 15 ps hold margin exceeds the clock-to-QN
delay less the hold time on a direct QN to SI connection. Ordering each chain by leaf after the tree
would save part of them. It was not tried.
