LDPC posterior update
=====================

The first statement of the decoder arithmetic updated each posterior as P = clamp(Q + R_new, 31),
where Q = clamp(P - R_old, 15) is the clamped value used for the minimum. The reference model
showed converged codewords decaying again.

What was seen
-------------

One traced codeword had no wrong bit after passes 2 to 8 and 249 of 256 wrong after pass 12. A
posterior near saturation loses up to 15 at each pass, because the message is added to the clamped
Q, and the state below saturation is not stable.

Fix
---

The update adds the new message to the unclamped extrinsic value E = P - R_old (7 bits), and Q is
still the clamped copy for the minimum, index and signs. The RTL keeps E in its delay line from
subtract to add, which costs 768 flops and about 3,700 cells.

Before and after
----------------

Reference model (``model/ldpc.py``), codewords decoded right out of 300 unless stated:

=================================  ===============  ==============
test                               Q + R_new        E + R_new
=================================  ===============  ==============
4 weak wrong LLRs                  251              300
inner level, sigma 7               283              300
inner level, sigma 8               276              288
bench case workload                15 of 16         16 of 16
bench case spacing72               11 of 12         12 of 12
=================================  ===============  ==============

The RTL unit testbench (throwaway, not kept) compared every decision and the count with the model
on about 36,000 codewords, 2,300 of which decode differently under the two updates, with none
mismatched. The top-level bench passes with the regenerated cases.
