ECO stage: incremental detailed route tried again
=================================================

The ECO stage takes up every signal and clock wire and routes the block again in detail on the kept
guides, which took 1 hour 50 minutes of the stage's 119 minutes in the fourth run. Three runs of a
copy of the stage tried to route only the changed nets and some of their surroundings instead. Each
ran on the fourth run's routed database (route a53a4f4, 8 threads) and made the same edits as the
fourth run (62 cells added, 121 nets with new connections), so only the wires taken up differ.

==============================================  =========  =========================================
Wires taken up besides the 121 changed nets      Nets       Result
==============================================  =========  =========================================
nets of every cell within 1.5 um and one row     1,309      DRT-1231 in attempts 1, 2 and 3, stopped
of a new cell
nets of up to 8 pins on every cell of a          331        DRT-1231 in attempt 1, stopped
changed net
every net on every cell of a changed net         378        DRT-1231 in attempts 1 and 2, stopped
==============================================  =========  =========================================

Every attempt stopped in the first pass on an SE pin, and always on the same pins in the same order::

    [ERROR DRT-1231] Pin counters.snapshot\[82\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin ldpc.unit\[1\].circulant.e_line\[354\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin ldpc.unit\[1\].circulant.column\[4\].value\[50\]$_DFF_P_/SE does not have access point

The third pin came at 70% of the first pass, 18 minutes into the attempt. The pin access step gave
the same figures in every attempt and every variant (3,423 pins, 477 unique instance patterns),
however many wires had been taken up. Each of the three flops has a hold buffer of the ECO on its D
or QN net (hold9658, hold8440, hold8244), but no new cell beside it: the buffers stand 2 to 3 um
away. Taking up every wire of the flop before the route did not prevent the stop, and a restart
after the stop passed the pin and stopped on the next one, so the stops follow the order in which
the router reaches these pins, not the wires around them. Why the router finds no access point for
these pins in an incremental route, and finds one when every wire is taken up, was not found.

With three restarts of 5 to 20 minutes each and a full first pass after them, the incremental route
would cost about as much as the full one, so the stage keeps the full route. The ECO and route
stages now route at 12 threads instead of 8 (the count is part of each stage's stamp, since a run
repeats exactly only at the same count).

Not done: an incremental route with new cells kept apart from the flops they serve, and a route
with the router's pin access step given more access points per pin.
