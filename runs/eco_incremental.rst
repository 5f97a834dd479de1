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

Incremental route with the stage's restart
------------------------------------------

The stage of release 1.2, with the take-up of every wire removed and nothing else changed, ran on
the routed database of release 1.2 (5_route.odb of a make signoff of 5dca200 from an empty build
folder, 12 threads, with view trials sharing the machine). Its edits were 39 cells added and 78 nets
with new connections, whose wires were taken up; every other net kept its wires. Its restart on
DRT-1231, which takes up the nets of the named cells and routes again, is the remedy that the
notes of the sign-off command (signoff help closing, section ECOs) give for this stop.

Before the route, every cell pin on a net to be routed had a preferred access point in the
database, except the SRAM output pins, which have none in the routed database either. The pin
access step covered 503 unique instances and 3,535 pins, the same figures as the route stage's
own. The first detailed route then went::

    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0267] cpu time = 02:53:30, elapsed time = 00:16:00, memory = 27287.76 (MB), peak = 30410.16 (MB)
    [INFO DRT-0199]   Number of violations = 1219.
    [INFO DRT-0267] cpu time = 02:49:59, elapsed time = 00:16:24, memory = 27506.07 (MB), peak = 30419.82 (MB)
    [ERROR DRT-1231] Pin ldpc.unit\[1\].circulant.e_line\[255\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin ldpc.ldpc_decision\[117\]$_DFF_P_/SI does not have access point
    detailed route attempt 0: failed 1 after 2414 s
    detailed route stopped on pin access, 10 more nets taken up

The first pass walked the whole die in 16 minutes, as a pass of the full route does, and left
1,289 violations where the full route's first pass leaves about 22,800 with every wire taken up.
The violations arrived in steps at 30%, 60%, 80% and 100% of the pass, while the 39 new cells are
spread over the die. The second pass removed only 70 of them, at the same 16 minutes a pass. The
two pins of the stop belong to flip-flops 37 um and 43 um (along x and y) from the nearest new cell
(hold9891 and clkbuf_port_eco9880), on nets that the ECO did not touch, so the router reaches them
while it repairs the violations of the earlier passes, not through the edits. The restart began
the first pass again from 1,219 violations and was stopped by hand, because at 16 minutes a pass
and 70 violations repaired in each, the route would not have ended sooner than the full route's
1 hour 37 minutes.

The count and place of the violations that the first pass leaves were not read, because the
report is written only every fifth pass. A scan of the edited database in the OpenROAD Python
shell (every wire shape of every signal and clock net against the boxes of the 39 new cells)
found 36 nets with M2 shapes over a new cell and none with shapes on M1 or V1 there, so cells
placed below existing wires explain at most a few dozen of the 1,289 violations. A detailed route of
the unedited 5_route.odb then showed the same counts. A first try at 6 threads reached 0
violations at 10% and 20% and 459 at 30% of the pass, against 481 at that point in the ECO's route,
and was stopped there to leave memory to a sign-off run. A second at 12 threads, alone on the
machine, ended its first pass with 1,215 violations, against 1,289 with the edits::

    [INFO DRT-0199]   Number of violations = 1215.

So 94% of the violations are in the routed database as the router reads it again, not in the
edits, and the repair passes that follow rip up nets all over the die, which is where DRT-1231
stops them. Its second pass repaired none of them (1,215 again, 2,311 seconds for both passes).
The marker report of that route holds only Metal Spacing, and 1,212 of the 1,215 markers have a
clock net on one side:

=========  ================================  =======
Layer      Between                           Markers
=========  ================================  =======
M2         clock net and VDD or VSS rail     526
M1         clock net and a cell              401
M1         clock net and VDD or VSS rail     198
M2         clock net alone or with a signal  71
others                                       19
=========  ================================  =======

The markers are small (median 36 by 25 nm) and sit where the clock nets reach their pins on M1
and M2. The clock nets carry the tree's non-default rule of double spacing, which their pin
access shapes next to the rails and cells cannot keep. The route that drew them did not count
them, while a route that reads them as existing wires does, and cannot repair them. The sign-off
deck passes the same layout.
The stage keeps the full detailed route until the incremental one ends without DRT-1231 and in
less time.

Incremental route with the clock nets' rule lifted
--------------------------------------------------

The ECO stage now lifts the non-default rule from every net that keeps its wires before the
detailed route and puts it back after the route and the antenna repair, and no longer takes up
any wire besides those of the changed nets. The nets taken up keep their rule, so the changed
clock nets are routed under it. It ran on the same routed database at 12 threads, alone on the
machine::

    eco: 39 cells added, 0 resized, 78 nets routed again
    eco: non-default rule lifted from 576 routed nets for the detailed route
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    detailed route, attempt 0: done after 19 minutes
    detailed route: 0 markers, 0 antenna nets

The first pass took 7 minutes 20 seconds, against 16 minutes with the rule in place, and no pin
lost its access point. A comparison of the wire shapes of every signal and clock net before and
after the stage (OpenROAD Python shell) found 78 nets whose wires changed, the 39 new nets and the
39 with new connections, and every other net's wires unchanged. The stage took 25 minutes in all,
against 63 minutes with the full route in the make signoff of the same day. Against the full
route, on the same edits:

=================================  ==================  ==================
Figure (stage's own extraction)    Full route          Incremental route
=================================  ==================  ==================
Setup, SS                          +23.87 ps           +25.15 ps
Hold, FF                           +7.44 ps            +7.40 ps
Port registers, SS                 304.4 to 310.7 ps   304.6 to 311.1 ps
Port registers, FF                 187.3 to 193.3 ps   187.3 to 193.8 ps
Port skew, SS and FF               44.1 and 25.5 ps    44.4 and 25.9 ps
Latest clk sink, SS                312.2 ps            312.5 ps
Nets routed again in detail        69,740              78
Stage time                         63 minutes          25 minutes
=================================  ==================  ==================

This changes the layout that the flow builds, which no sign-off run has judged yet: the final
stage, the views and the sign-off of this ECO output were not run.
