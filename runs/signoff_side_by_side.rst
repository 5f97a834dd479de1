Sign-off and project checks side by side on the fourth run's layout
=====================================================================

`make signoff` now starts the sign-off in the background and runs the project's checks while it
runs. This run repeated it on the fourth run's layout (RTL 13f30da, route a53a4f4, ECO, final stage
and views of flow 32a02e6), with THREADS=4 and make told to take the final database and the views as
they were. A route at 12 threads and another job shared the machine.

The sign-off (signoff 1.6d, in the checkout, lock compared) took 38 minutes and gave::

    PASS  slack        36 of 36 items passed, 729 s
    OPEN  rtl          3 of 6 items passed, 1902 s
    figures: ... setup_slack_ns=0.026818 hold_slack_ns=0.006145 ...
    SIGNOFF OPEN fec_slice (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the fourth run, and runs/signoff.csv came out unchanged. rtl is open
under its 'tool:' row.

=====================================  ==================================================
Project check                          Result
=====================================  ==================================================
floorplan and scan targets             pass
scan shift                             16 of 16 chains
lockstep, RTL and final netlist        3 of 3 seeds, about 202,000 clk cycles each
insertion, both corners                pass (SS 303.3 to 316.1 ps, FF 186.4 to 193.4 ps)
withdrawn macro                        pass
SLVT share                             8.2% of 68,986 cells
four-state reset                       pass
mutant proofs (make formal)            15 passed, 1 failed (survivor_92, TIMEOUT at 1201 s)
differential simulation                6 passed
view read-back                         fail in this run, pass when run after the sign-off
                                       (second run)
=====================================  ==================================================

The view read-back failed for all three netlist views::

    Error: read_netlist.tcl, 71 couldn't open "build/signoff-full/report.json": no such file or directory

because it compares with the sign-off's slack, and the sign-off had emptied its folder and not yet
written its report. The target now runs the read-back after the sign-off has ended. Run on its own
after the sign-off, `make views-readback` passed in 4 minutes (read_views: pass). The recipe in its
new order was not run as a whole.

Second run, recipe as committed
-------------------------------

The recipe was then run as a whole in its committed order (flow eb8d754: sign-off and mutant proofs
in the background, read-back last), again with THREADS=4 on the same layout, while CI ran beside it.
It took 40 minutes from start to end, against about 90 for the checks one after another::

    SIGNOFF OPEN fec_slice (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    survivor_92                  TIMEOUT   1201 s  wrong, expected PASS  /work/main/build/formal/survivor_92.log
    formal: 15 passed, 1 failed
    differential: 6 passed, 0 failed
    read_views: pass
    make: *** [Makefile:328: signoff] Error 1

Every other check passed with the figures of the table above. The sign-off exits with status 0 on
SIGNOFF OPEN, so the target's failure came from the mutant proofs alone (survivor_92 undecided,
runs/mutant_survivors.rst).
