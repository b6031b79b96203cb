Run 34: the derivative's worst paths at their cause, and its spares
===================================================================

Layout trials of the derivative in working build folders, each from its own
copy of the floorplan stages, at 8 threads, on the synthesized netlist of
run 30 (``72cdbb73...``), which the RTL freeze keeps. Slacks are the layout
tools' own timing after the ECO stage (``9_eco.modes``), extracted as the
sign-off extracts; run 32 showed them within 1 ps of the sign-off's. The
paths were read with ``make GRADE=wide worst-paths``, which times each mode
in a session of its own and sorts the 20 worst paths, one an endpoint, into
port paths, the writer's bus, channel mouths, macro clock taps and release
1.4's units.

Chain ends
----------

In run 32 the worst setup path in func and mbist ran from ``scan_in[2]``
into ``u_ring.out_sop_q``. The chains were vertical strips with both ends at
the foot of their strip, and the sixteen scan pins stand together at x 206.9
to 254.5 um, so the chains of the west strips met their pins over up to
200 um of wire inside the 375 ps port budget. Chain 2, about 160 um from
its pins, began on a ring node flop::

    0.3750    0.6997 ^ input external delay
    0.1009    0.8024 ^ input4211/Y (HB1xp67_ASAP7_75t_L)
    ...
    0.0034    0.8997 ^ u_ring.out_sop_q$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                       0.0223   slack (MET)

wide/scan_chains.py (commit 0fa2bc3) starts and ends each chain on a core
flop of its own next to its pins, with the strip between them, so the long
wire is a link between two flops, timed against the whole period. The ends
lie within 15.2 um of their pins, and the chains keep 563 to 564 flops.

With the chains so cut, the worst paths were these (func, mbist the same):

=====  ================  ===================================================================  ========
check  class             worst path                                                           slack
=====  ================  ===================================================================  ========
setup  port              ``out_ready`` to ``u_out_fifo.empty_q``                              +37.5 ps
setup  release 1.4 unit  ``u_window.g_row[3].window_q[42]`` to ``u_direction.bv_q[2][3][8]``  +44.8 ps
hold   release 1.4 unit  scan link ``u_stripe_ctrl.stat_word_q[22]`` to ``queue_q[0][26]``    +9.0 ps
=====  ================  ===================================================================  ========

Of the 20 worst setup paths one was a port path and 19 lay in release 1.4's
units (the window into the direction estimator). Of the 20 worst hold paths,
18 were release 1.4's scan links and 2 were links between the line buffers'
input registers in a channel, all at 9.0 to 10.0 ps, where the ECO's repair
leaves them. No path of the writer's bus or of a macro clock tap was among
them. In shift every worst setup path was the ring input budget (+4,658 ps).

Port buffers
------------

``out_ready`` had +72.9 ps after routing, against +90.0 ps in release 1.4,
where the output FIFO stood beside the south edge. In the derivative the
placer puts the FIFO 70 um up, between the interpolators and its pins, which
costs the path 17 ps of wire. The ECO's hold repair then took 35 ps more: it
replaced the port's input buffer (BUFx3, 27 ps) with a delay cell (HB1xp67,
53 ps), although every hold path through that buffer had at least 17.7 ps at
FF and 46.2 ps at SS. Repair sizing a port buffer serves all of the port's
paths at once, so wide/cts.tcl now marks the buffers that placement put at
the ports as don't touch (commit a8be950), and hold cells go behind them
where a path needs one.

A region that held the FIFO next to its pins (x 140 to 206 um, y 2 to 40 um)
took ``out_ready`` out of the 20 worst paths, but the direction estimator's
cells were pushed aside and its worst path fell to +34.3 ps, so the region
was not kept.

Spares
------

wide/spares.tcl (commit e22ea01) places 40 clusters and 64 spare flops after
global placement, and the spare trial on commit 2fbf55c is the layout that
doc/plan.rst, Spare cells of the derivative, describes. The clusters in the
direction estimator cost it 5.0 ps, and the worst hold in shift became a
design link, ``u_ring.out_data_q[5]`` into
``u_linebuf.g_buffer[6].data_q[94]``. The tree stage now reaches the macros
of channel 0 10.5 ps ahead of their input registers at FF, against 16.1 ps
with the new chains alone and 23.0 ps in run 30 (review row W9).

Figures
-------

==============================  ========  ========  ============  ===========
figure                          run 32    chains    port buffers  spares
                                          0fa2bc3   a8be950       2fbf55c
==============================  ========  ========  ============  ===========
setup func and mbist, SS        +23.1     +37.5     +44.3         +39.3
hold func and mbist, FF         +9.0      +9.0      +9.0          +8.8
setup shift, SS                 +4,651.9  +4,658.1  +4,658.1      +4,609.2
hold shift, FF                  +9.0      +9.0      +9.0          +6.4
placed cells                    53,719    54,673    54,670        54,494
==============================  ========  ========  ============  ===========

Hold was not traded for setup. The drop of 2.6 ps in shift hold comes from a
design link that the spares moved, and it stays above the ECO's 5 ps.

Not checked
-----------

* The sign-off was not run on these trials. Runs 35 and 36 sign off the
  layout with all three changes.
* The FIFO region was tried once, with one box.
