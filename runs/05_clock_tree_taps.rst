Run 5: macro clock taps
=======================

Trial sessions of the clock tree stage on the placed database of commit
324514b, before the stage was committed. They decided how the macros' clock
pins are fed (design review R8).

A plain tree (BUFx12f leaves, a BUFx16f root, 25 ps skew bound, clock wires
estimated on M5) gave 231 buffers, 220 to 239 ps of latency at SS and
19.8 ps of skew, with the registers at 163 to 186 ps at FF.

The macro clock pins are taken off before the tree and fed afterwards. The
first design put one buffer in each channel, fed from a net above the pair
registers. The offsets at FF were all negative for pair 0 (-43 to -59 ps at
the leaves), because the 25 fF clock pin of a macro made a BUFx4f driving
both macros of a pair take 43 ps, and the pair's input registers were placed
40 um (pair 0) to 120 um (pair 6) outside the channel, on leaves far from the
macros.

The stage now runs a row of BUFx16f, one every 50 um, from the trunk net
closest above the planned 40 ps of offset at FF into each channel:

==================  =====================
buffer row          offsets at FF (ps)
==================  =====================
35 um, BUFx16f      -7 to 46
50 um, BUFx16f      2.6 to 55.7 (kept)
60 um, BUFx24       -3.5 to 57.1
==================  =====================

The end pairs 0 and 6 cannot reach 40 ps, because the tree reaches the
corners nearly as fast as a buffered wire, so they take the best tap and hold
repair pads the rest.

==================  ===========================
hold margin          hold cells after the tree
==================  ===========================
10 ps                1,806
5 ps                 1,287
0 ps                 918 (kept), 1,319 without the HB delay cells
==================  ===========================

Shift needs its own hold repair: there the ring registers take ``clk_core``
through the clock mux, and 31 ring-to-core endpoints and the scan ports
missed hold by up to 42 ps, which the functional constraints do not see.
The stage repairs shift in the same session after func.
