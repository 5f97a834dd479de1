=======================
fec_slice design review
=======================

The plan was reviewed against the requirements by working concrete cases through it. Each row
gives the failing case, its severity, the change made or the reason for none, and the test or run
that covers it. Rows R1 to R12 come from that review, and rows S1 to S4 from cases read later from
the plan. Test names are those of the testbench.

.. csv-table::
   :header: "Row", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 4, 40, 8, 30, 18

   R1, "Codeword k leaves with frame k + 32 because its lane 3 waits eight frames in bank 3, so a
   latency counted from its last symbol depends on the frame spacing and has no bound when
   traffic pauses.", medium, "Frame m releases codeword m - 32, and the latency is counted from
   the last beat of frame m.", "+test=workload, +test=spacing68, +test=spacing72"
   R2, "One threshold copy read at slicing and again at reslicing lets a write in between (T_lsb
   from 24 to 20, y = 22) flip an LSB after the BCH check while the status stays clean. A capture
   at frame boundaries never completes without traffic.", high, "A handshake loads a core register
   at any time, and each codeword reads only its entry of a three-entry set copied at its
   first deinterleaved beat.", "+test=registers, with the model checking each bit"
   R3, "With four LSB errors a degree-3 locator can have a root at symbol 10, resliced long before
   the root count is known at the end of the search, so a failed frame cannot pass
   uncorrected.", medium, "Corrections are applied as found. A failed frame is flagged, its LSB
   information bits are restored to the sliced values and its LLRs stand, in the model
   too.", "+test=bch_limits"
   R4, "An end-of-decode compare needing the single LLR read port and the old posteriors collides
   with a later codeword's staging fill at 72-cycle spacing, and the next copy overwrites the
   posteriors.", high, "Each phase keeps its 256 channel sign bits, the decisions are taken from
   the phase, and the staging fill is the only reader of the LLR buffer.", "+test=workload,
   +test=spacing68, +test=spacing72, LDPC_CORRECTED against the model"
   R5, "At three LDPC units a codeword holds its phase for longer than two input frames, so at the
   67-cycle spacing the wait grows each frame, payloads leave before their decode ends and slots are
   overwritten.", medium, "LDPC_UNITS is fixed at 4 (see S4).", "synthesis cell count in the run
   records, +test=workload"
   R6, "A reset of one domain breaks the toggle handshakes. After two writes a core reset leaves
   the core on defaults while the registers read back the written values, a register reset leaves
   the core on old values, and a core reset during a snapshot returns mixed bits.", high, "Each
   reset is synchronized into the other domain and idles both handshakes, the thresholds are
   resent when both domains are out of reset, and counter reads return 0 during a core reset.
   Minimum reset lengths are specified.", "+test=reset_core, +test=reset_reg"
   R7, "A clock gate keeps gated state through a synchronous reset. An output-buffer occupancy
   of two at power-up survives and garbage frames leave. A zero-initialized simulation hides
   it.", medium, "clock_gate opens while its local reset is asserted, and each reset lasts two
   cycles more than the deepest reset tree.", "+test=reset_both from a random start, gate-level
   simulation from random and all-ones starts, four-state reset simulation"
   R8, "Reads in cycles 0 to 2 with the first write-back due in cycle 8 leave a round trip of six
   cycles, not eight. Eight would stretch the loop to 13 cycles and the interval to 78.", medium, "The
   round trip is six cycles with named stages, and eight bounds the last read to the last
   write-back.", "placed timing of the LDPC loop at the slow corner, +test=workload (frame_cycles
   at most 67)"
   R9, "The frame latency was left to the build, so one more cycle in any stage changes the figure
   that the testbench must match.", medium, "L = 280 is fixed and allocated to the stages before
   the RTL, with the payload release as the balancing term.", "+test=workload, +test=spacing68,
   +test=spacing72, for each frame"
   R10, "16 mW of 128x64 macros in the 62 x 110 um strip (about 2.3 W/mm2) fed at one point per
   bump concentrates the current enough to exceed the 2.5% IR limit.", medium, "The bumps are fed
   over their pad footprint on the M9 straps, the M8 and M9 mesh is sized for the strip, and the
   2.5% is split between feed and grid.", "signoff ir at the workload power with the feed points
   under the bump pads (signoff/fec_slice.bumps.toml), which passes, and make ir-split for the
   split, whose feed share misses its 1.0% on main's layout (README, open items)"
   R11, "A stock tree from the west pin is estimated at 370 ps against the 350 ps cap, and an SLVT
   tree would break the 28% SLVT cap because flops are about 30% of the cells.", medium, "LVT
   flops and tree, the clock wire RC of the trunk layers, and clock gates as the leaf
   level.", "trial clock tree on the placed trial netlist, project insertion check at each flop
   and SRAM clock pin"
   R12, "The locked cell count of 100,000, with the sign-off allowance of 1.5 times, lets synthesis
   reach three times the plan, and the insertion delay is not a locked limit.", low, "None. The
   ceiling allows for synthesis settings that move the count by half, the 50,000-cell plan is
   held by the sizing rule and reported, and the project's check fails above 350 ps at SRAM
   clock pins.", "synthesis cell count in the run records, insertion check in make signoff"
   S1, "With only an upper limit on insertion, the payload hold into the deframer is not checked,
   because the deframer may capture later than our launch.", high, "The port-register insertion
   window and the -40 ps minimum output delay on pay_*.", "clock-insertion script, signoff timing"
   S2, "A dropped output frame leaves no mark, so the lane loses its frame order.", medium, "seq in
   pay_status, which advances for dropped codewords too.", "+test=backpressure"
   S3, "After a core reset, frames built partly from unwritten deinterleaver words leave marked as
   good.", high, "The startup bit in pay_status, and the deframer discards such
   frames.", "+test=reset_core"
   S4, "LDPC_UNITS of 2 or 3 puts the last write-back 11 or 10 cycles after the last read, beyond
   the 8-cycle layer limit, and misses the stated frame intervals.", medium, "LDPC_UNITS is fixed
   at 4 and the smaller settings are not built.", "LDPC layer schedule, +test=workload"

Counter clear (release 1.4)
---------------------------

Before the patch of release 1.4 was written, its specification and plan were worked through case
by case in the same way, at each reset, at the minimum reset lengths, at the counters' clear edge,
for the scan of the new flops and for where the new cells land. The review found the crossing
sound: the core never clears with a clear bit other than the one written with that request, and no
register reset makes a copy. Rows C1 to C12 are its findings.

.. csv-table::
   :header: "Row", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 4, 40, 8, 30, 18

   C1, "The testbench and the lockstep bench write random data on every SNAPSHOT write, so on the
   patched RTL about half of them clear the counters and every case with a snapshot fails. A
   driver written to the old text breaks the same way.", high, "The bench writes bit 0 as 0 on
   every old SNAPSHOT write, the model has a clear operation, and the integration notes warn
   drivers. The lockstep bench keeps random data, since both sides clear alike.", "the 11 release
   runs on the patched RTL, +test=counter_clear"
   C2, "The row for a second SNAPSHOT write said that it waits for the first handshake and then
   takes its own copy. At the ports the handshake is idle before a second write can be accepted,
   and a write while the register domain sees a core reset takes no copy.", medium, "The row
   says that the second write is served like any SNAPSHOT write.", "+test=counter_clear,
   back-to-back writes in four orders and the core reset rounds"
   C3, "The split of events between the snapshot and the counter was given only at internal
   edges, which a bench cannot see.", medium, "The interface specification gives the split at
   the ports (before reg_req is sampled, after reg_ack, either in between) and the conservation
   over a run of snapshots with clear.", "+test=counter_clear, 134 clears under traffic with an
   exact closing read, and the proof of the counters' next state"
   C4, "The clear bit, a register-domain flop, would have been part of the select logic of 128
   counter flops, a form that the crossing check may not accept.", medium, "The core loads the
   clear bit into a flop of its own when the request toggle has come through its synchronizer,
   as it does the thresholds, and the copy and the clear follow one cycle later from two core
   flops.", "signoff crossings on the ECO netlist with the new qualified entry"
   C5, "The delivery route of the change and where its cells go were not planned. The 128 counter
   flops run from x = 72 to 160 um, wider than the plan's Registers region.", medium, "The change
   is a patch applied to a copy, with a sign-off configuration and a [frozen] table of its own.
   The copied cells are placed next to the cells they connect to, the counters' next-value logic
   of the release is reused and only the select layer is new.", "the ECO stage's record in runs/"
   C6, "Software cannot tell from the block whether the clear bit exists, since ID stays
   0xFEC50001.", medium, "None in the block, because every register other than SNAPSHOT stays as
   it is. The interface specification and the integration notes say that a driver must know the
   release from the chip.", "none"
   C7, "The event registers in front of the counters must not be cleared, or up to one event a
   counter is lost at each clear.", low, "The plan says so.", "+test=counter_clear (exact closing
   reads), the proof of the counters' next state"
   C8, "The statement that no event is lost or counted twice between two snapshots with clear
   needs its limits: saturation, resets, and the first snapshot after a core reset.", low, "The
   interface specification states them.", "+test=counter_clear"
   C9, "The register reset row said that the transfer ends without reg_ack, but reg_ack can still
   come in the first two reg_clk cycles of the reset, and the plan's reason for the flop's
   stability did not hold under a register reset.", low, "Both texts are corrected, and the plan
   gives the reason (the reset reaches the flop at least one reg_clk period after the toggle).",
   "+test=counter_clear, register reset at 0, 1 and 2 cycles into a write with clear, and the
   proof of the clear bit at the core"
   C10, "A core reset leaf of another depth on the clear logic would let the take and the counter
   reset switch at different edges.", low, "None needed: the counters and the core side of
   reg_sync share one leaf, and the patch adds no reset leaf.", "+test=counter_clear, core reset
   rounds"
   C11, "Chain 15 holds 113 flops, not 112 as the plan said, and the new flops need a chain.",
   low, "The plan gives 113 (114 from release 1.4), and the ECO stage puts each new flop into the
   chain of its clock, never between a synchronizer's stages, and writes the chain report
   again.", "scan shift of all 16 chains and the floorplan check's scan item on the ECO layout"
   C12, "The integration notes did not mention the clear bit.", low, "They do.", "none"
