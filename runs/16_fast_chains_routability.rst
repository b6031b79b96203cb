Run 16: chain starts and routability in the 1.2 GHz grade
=========================================================

Run 15 met 833 ps with 3.2 ps to spare at the scan inputs of chains 1 to 3.
Their first flops belong to the ring node, because the chains are stitched
by location and the ring node sits at the south edge. Outside shift such an
input is a crossing from ``clk_core`` to ``clk_ring``, and its budget is
counted from the reference register's arrival (319 ps) while the capture
clock's latency is ignored. The layout cannot win that back, so the chains
were changed instead.

Chain starts
------------

``flow/scan_chains.py --core-first`` moves the first core flop of each
chain, other than a synchronizer, to its head. The released grade keeps its
chains, because its settings pass no option. In the fast grade the three
inputs now reach ``u_stripe_ctrl.rd_cfg_q[104]``, ``u_window.pairs_left_q[1]``
and ``u_out_fifo.g_entry[6].entry_q[19]``. The chains stay 523 to 524 long.

This layout (commit e813e96 without the placement option, in a build folder
of its own) stopped at global routing with an overflow of two tracks::

    M4              556592        153987           27.67%             1 /  0 /  1
    M6              562576        132526           23.56%             1 /  0 /  1
    Total          3712715        591147           15.92%             2 /  0 /  2
    [INFO GRT-9011] Tightest area (123.1, 63.8) (125.4, 66.1) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

Run 15's layout had routed, but with the same 0.1% of the die above capacity
(104% at (183.5, 23.9)). Tracing each cell in the crowded boxes forward to
its first register found 798 of 865 cells near (185, 25) in the
reconstruction unit and 326 of 328 near (123, 64) in the window. The spots
are dense logic, not a channel or a pin field, and the chain change only
moved them.

Routability
-----------

The fast grade's global placement is now routability driven (commit
e813e96, flow/grade_fast.tcl), which lets the placer swell cells where its
trial routes are crowded. The global route then peaked at 97% of capacity
with no overflow::

    Total          3711122        589846           15.89%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (120.8, 62.7) (123.1, 65.0) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

=============================  ==================  ==================  ==================
figure (flow's timer)          run 15              chains only         chains, routability
=============================  ==================  ==================  ==================
placement setup WNS            +21.3 ps            +25.3 ps            +47.3 ps
placement utilization          57.1%               56.7%               57.6%
global route overflow          0                   2                   0
global route peak              104%                103%                97%
global route setup WNS         n/a                 stopped             +16.8 ps
ECO setup WNS, SS              +3.1 ps             stopped             +23.8 ps
ECO hold WNS, FF               +9.0 ps             stopped             +9.2 ps
ECO hold WNS shift, FF         +7.7 ps             stopped             +5.0 ps
placed cells                   52,405              n/a                 52,584
wire length                    337,786 um          n/a                 336,698 um
=============================  ==================  ==================  ==================

The worst end after the ECO is the estimator's class compare
(``u_direction.bv_q[3][6][8]`` to ``class_h_q[3][5]``, +23.8 ps), then the
window's row phase into the reconstruction unit (+24.9 ps) and ``out_ready``
into the output FIFO (+26.5 ps). The scan inputs left the list of worst ends.

Not checked here
----------------

These two layouts were judged by the flow's timer only. The whole sign-off
of the grade, on the layout of both changes, is run 17. The placement seed
was not varied.
