Run 4: trial placement
======================

Commit 324514b, ``make place congestion`` from a clean checkout. The layout
went through the power grid, the scan swap, global placement with sixteen
chains stitched, detailed placement and repair at the slow and fast corners,
and a trial global route. Clocks are ideal.

==========================  ============  ============
figure                      func          mbist
==========================  ============  ============
setup WNS at SS             +62.5 ps      +62.5 ps
setup TNS at SS             0             0
setup WNS at FF             +289.6 ps     +289.6 ps
hold WNS at FF              -13.6 ps      -13.6 ps
==========================  ============  ============

============================  ===================================
figure                        value
============================  ===================================
placed cells                  49,247 (taps not counted)
utilization                   57.2% (cells, taps, macros)
SLVT share                    1.5%
trial global route            11.2% of the tracks, no overflow
IR drop estimate              1.84% VDD, 1.72% VSS
macro path setup slack        510.4 ps (``check-macro-slack``)
============================  ===================================

Repair started from -80 ps (389 endpoints, all in the direction estimator
and the reconstructor) and reached +62.5 ps by resizing and buffering, for
3.7% more area::

    0 |  ... |    +0.0% |  -80.054 |    -8988.9 |    389 | u_direction.class_h_q[2][2]
    final |  ... |    +3.7% |   55.397 |        0.0 |      0 | u_direction.class_h_q[2][6]

The worst hold endpoints are the macros' ``ce_in`` pins, at -13.6 ps at FF.
Hold at the macro inputs is not repaired before the clock tree, because the
macro clock pins are to be tapped ahead of their pair registers, which
changes the figure (design review R8). The timing repair added 16 hold
buffers elsewhere.

Sites per cycle
---------------

The design is placed with ``SITES`` = 6 at 49,247 cells. Four sites would
remove one of the three green lanes, a fifth of the direction estimates and
a column of the window. By the units' own counts that is about 5,000 cells,
which would place near 44,000. Six is thus the legal value nearest 48,000
placed cells, and it stays. The figure for four is an estimate, because the
RTL is built for six alone.

Not checked: the clock tree, routing and every sign-off check that needs
them.
