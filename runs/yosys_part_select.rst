Netlist reading of variable part-selects
========================================

The first mutation check stopped before drawing any mutant, because the unmutated design failed
the bench as Yosys reads it::

    error run: with no mutant on, run test=workload of fec_slice_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL: 40 errors, first: codeword -31 (release 1, T 230, last word
    cycle 605): word 4 expected ffff got 7fff

The RTL passed the same run in Verilator, also from random start states (six seeds).

Diagnosis
---------

A trace of the flattened Yosys reading against the RTL, signal by signal, first differed in
``payload.due_time``: the RTL wrote the second release time into entry 1 of the queue, and the
netlist left entry 1 at zero. Both writes are indexed part-selects with a variable base on the
left of a non-blocking assignment, ``due_time[8 * due_write +: 8] <= ...``, and the same form held
the per-slot restore records. Every frame after the first was then released from the wrong entry,
late and with the wrong status.

Fix
---

The queue and the slot records are arrays indexed by the slot number. The whole RTL was searched
for other variable part-selects on the left of an assignment; there are none.

Before and after
----------------

=============================  =====================  =========================
check                          before                 after
=============================  =====================  =========================
bench on the Yosys reading     workload fails         all ten runs pass
mutants                        error, none drawn      pass (2 of 2 bars)
coverage                       pass                   pass
=============================  =====================  =========================
