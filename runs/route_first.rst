First routing attempt
=====================

The design of commit 1c060a3 (RTL 13f30da) went through the clock tree with its repair, global
routing and the first iterations of detailed routing in build/fec_slice, 8 threads.

Tree and repair
---------------

flow/cts.tcl built the designed tree (739 gate copies, 239 trunk nets on a double-width,
double-spacing rule) and repaired 42 setup endpoints and 4,993 hold endpoints with 5,935 hold
buffers at a 15 ps hold margin. With placement parasitics: slow corner setup +10.50 ps and hold
+32.84 ps, fast corner setup +294.93 ps and hold +14.82 ps, no slew, capacitance or fanout
violator. scripts/clock_insertion.tcl on 4_cts.odb::

    insertion: 16303 sinks of clk at the slow corner, 246.7 to 320.0 ps, late arrival at most 341.2 ps
    insertion: 82 port registers at the slow corner, 286.0 to 320.0 ps (earliest payload.sent_pulse$_SDFF_PN0_)
    insertion: 82 port registers at the fast corner, 172.6 to 191.0 ps
    Error: clock_insertion.tcl, 111 insertion: 3 port registers below 300.0 ps at the slow corner

Global route
------------

Layer adjustments of 0.65 on M2, 0.5 on M3 and 0.15 on M4 to M7 gave no overflow on any layer
(usage M2 52.9%, M3 33.6%, M4 34.2%, M5 6.6%, M6 7.5%, M7 0.1%). With global-route parasitics the
slow corner read setup -20.37 ps (TNS -277.07 ps) and hold +19.31 ps, the fast corner setup
+276.15 ps and hold -0.74 ps. That was judged close enough to start detailed routing, because setup
on this kit usually gains 20 to 45 ps once the wires are real.

Detailed route
--------------

=========  ===========  ==========
Iteration  Violations   Time
=========  ===========  ==========
0          24,115       17 min
1          4,545        20 min
2          3,701
=========  ===========  ==========

The run was stopped in its third iteration, converging by about 19% an iteration. Of the 3,701
markers, 1,933 were Rect Only (944 of them on M4), plus cut spacing on V3 and V4. They sit on the
trunk nets: the double width of the trunk rule is not in the layers' width tables (M2 allows 18 or
90 nm, M4 24 or 120 nm), so every trunk segment is an illegal rectangle.

Fix and what is open
--------------------

The trunk rule keeps double spacing and the default width. The requirement of a double-width trunk
cannot be met with these width tables, and stays open. The tree, global and detailed routing were
restarted with the new rule; that run had not finished when these figures were taken, so there is
no routed database, GDS or full sign-off run yet, and the three port registers below 300 ps still
need their branch delayed.
