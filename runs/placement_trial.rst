Placement and trial clock tree
==============================

The stages after synthesis were first run on the synthesized netlist of commit 60301d0 (62,541
cells and 12 macros after the tie repair) in a development folder, with the flow SDC and the slow
and fast corners loaded. Figures are at the slow corner with estimated parasitics.

Stock tree
----------

The first tree was the tree builder's own from the clk root. Insertion ran from 370 to 514 ps::

    clock_insertion: 2 sinks above 350
    clock_insertion: 82 port registers below 300

Diagnosis: the builder padded the ungated registers with five delay buffers to balance them
against the gated branches, and hung the SRAMs on slow leaves. The plan's idea of the clock gates
as the leaf level does not fit this RTL as it stands, because 75 gates drive up to 1,536 flops
each, spread over up to 166 um.

Fix: the trial tree splits every gate into copies that drive at most 24 registers each (739
ICGx5 copies), builds the tree on clk and reg_clk only, places the root buffers beside the clock
pin, gives each SRAM its own BUFx8 at the gate level, balances the ungated subtree with delay
buffers and gives the west port registers leaf buffers of their own.

Other fixes seen on the way
---------------------------

* Synthesis left one TIELO driving 82 loads across the die (1.4 ns slew); the floorplan stage
  repairs tie fanout.
* The register-port registers were pulled about 70 um west of their pins. Placement now holds
  them in a region above the south pins, and check_floorplan checks every port register's
  distance to its edge.
* pdngen refused M6 to M9 stacks with M8 straps present (PDN-0179). M8 is fed from M5 through
  stacks, with the M8 straps between the M6 pairs.
* The flow SDC timed scan_en setup at 1 GHz into 16,000 SE pins, the worst group after the tree
  (-263 ps). scan_en is static in the functional mode and shift runs at 10 ns, so the flow SDC now
  times only its hold.

Before and after
----------------

=======================================  =================  =================
figure                                   stock tree         designed trial
=======================================  =================  =================
insertion, every clk sink (nominal)      370 to 514 ps      262 to 346 ps
insertion, late arrival (5% derate)                         up to 368 ps
port registers, slow corner              82 below 300 ps    310 to 346 ps
port registers, fast corner                                 195 to 215 ps
worst clock-pin slew                                        93 ps
=======================================  =================  =================

=======================================  =================
figure                                   value
=======================================  =================
core                                     235.2 x 118.3 um
utilization after scan swap, placed      50.3%, 50.2%
WNS, global placement (ideal clocks)     +65.8 ps
WNS, detailed placement (ideal clocks)   +68.2 ps, TNS 0
hold, detailed placement                 -14.4 ps (before repair)
global-route overflow                    0 (M2 usage 36.9%)
WNS after trial tree, func SDC           -61.9 ps (cloned gate enables)
hold after trial tree, no repair         -76.1 ps
=======================================  =================

Not checked here: post-tree timing repair, hold repair, the clock-pin slew at the typical corner
(3,488 pins above signoff's 60 ps at the slow corner), IR drop and routing.
