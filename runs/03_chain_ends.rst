Run 3: scan chains ending on ring flops
=======================================

An early trial of the flow, before it was committed, taken through global
placement with the chains stitched, then judged by sign-off's crossings check
on the stitched netlist. The synthesized netlist had passed 11 of 11 items.

::

    crossings    7 of 9 items passed
    chains 1 and 2 end on u_ring.out_data_q[5] and u_ring.out_sop_q

Outside shift the scan outputs are timed on ``clk_core``, because their
budget is the stream's. A chain whose last flop is a ring node flop
(``clk_ring``) therefore drives ``scan_out`` across the clock boundary, with
no synchronizer, and the check lists it as an unlisted crossing.

The stitcher now orders each chain so that its last flop is a ``clk_core``
flop: it moves the last core flop of the snake to the end. Chain lengths stay
523 to 524. The crossings check runs on the final netlist alone, so the fix
is confirmed only by the whole sign-off run, which is still to come.
