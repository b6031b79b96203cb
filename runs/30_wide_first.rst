Run 30: the derivative's first synthesis, channel trials and RTL freeze
=======================================================================

The first builds of the derivative with seven 256x128 line-buffer macros
(``make GRADE=wide``) in the working build folder, the layout at 8 threads.
The RTL is that of commit 4b90ad4, which stayed unchanged to the RTL freeze
(52e38f0), and the layout scripts are those committed in 0b3ba1f. The runs
decided the outline, the macro arrangement and channel width, the block's
place and the global placement setting, and they froze the RTL.

Synthesis
---------

``make GRADE=wide synth`` with ``tools/synth_wide.tcl``, against release
1.4's synthesis of its patched RTL (run 28):

===================  ================  ================
figure               release 1.4       derivative
===================  ================  ================
standard cells       41,752            43,590
area                 6,197.58 um2      6,454.03 um2
SLVT share           12.5%             12.8%
registers            8,468             9,020
macros               14                7
timing note          met, 0 ps spare   met, 4 ps spare
===================  ================  ================

The 552 new registers are the 128-bit input registers (448) and 56 bits each
in the writer and the controller. The latest path is release 1.4's, from
``u_window.g_row[2].window_q[70]`` into the direction estimator. The netlist
(md5 ``72cdbb73...``) is equal to the RTL (``make GRADE=wide eq
EQ_NETLIST=build/wide/synth/rze.v``, EQUIVALENT).

Outline
-------

``wide/outline.py`` took 6,454.0 um2 of cells and 7 x 16.72 x 84 =
9,831.4 um2 of macros, 16,285.4 um2 in all, which at 52% asks for a core of
31,318 um2. 415 rows come nearest to 2.5:1: a core of 279.504 x 112.050 um
(5,176 sites, 2.49:1, 52.0%) and a die of 281.664 x 115.560 um (32,549 um2),
with the core's top on the M4 grid. The released pin rule put the ring pins
at x 47.1 to 79.4 um, ``in_*`` at 85.5 to 134.7, ``clk_core`` at 140.8,
``out_*`` at 148.5 to 197.7 and the test pins at 203.8 to 254.5 um.

The channel was sized from its mouth: 250 signals of a facing pair against
the vertical tracks of M5 (20.83 a micron less 2.96 for the straps) and M7
(15.63 less 1.85), at the router's 80% share, 25.3 a micron, gave 9.88 um,
rounded to 9.882 um of sites.

Channel trials
--------------

Each trial ran ``make GRADE=wide place congestion`` into a folder of its own
with its arrangement set in a copy of ``wide/settings.tcl``, on the same
netlist, and ``wide/bus_lengths.tcl`` on the placed database. The global
route used the routing stage's adjustment of 0.2.

===============  ===============  ================  =========  ============  =============  ========
trial            channels         block             WNS, SS    overflow,     busiest mouth  buses
                                                               die, mouths
===============  ===============  ================  =========  ============  =============  ========
pairs9           4 of 9.882 um    west, 1.1-157.6   +52.2 ps   0, 0          27%, 174 nets  60.9 mm
pairs7           4 of 7.020 um    west, 1.1-146.2   +57.7 ps   3, 1          35%, 158 nets  77.2 mm
single           7 of 7.020 um    west, 1.1-167.3   +65.5 ps   0, 0          35%, 156 nets  64.5 mm
centre           4 of 9.882 um    centre,           +38.8 ps   0, 0          37%, 233 nets  64.7 mm
                                  62.5-219.1
===============  ===============  ================  =========  ============  =============  ========

A mouth's use is the nets whose guides cross the macro row's south edge
inside the channel, over the M3, M5 and M7 tracks there. The 7 um pairs
overflowed at the mouth of the channel of buffers 4 and 5. The centred block
spread the reconstruction unit from x 66 to 266 um and drew the output FIFO
to x 56 um, away from the ``out_*`` pins, for 3.7% more wire. Facing pairs at
9.882 um in the west were kept: no overflow, the shortest buses
(``u_stripe_ctrl`` to the line buffers 21.6 mm, the line buffers to the
window 19.0 mm) and a block 9.6 um narrower than seven channels.

Global placement
----------------

The first build of the kept floorplan placed at +52.2 ps and built its tree
at +24.7 ps with +5.1 ps of hold, and the routing stage then stopped at its
overflow check: one track of overflow on M4 at (86.6, 26.2) to
(88.9, 28.5) um, with the tightest edge at 109% of its capacity. The spot lies just below macros 3 and 4, where the write and read buses turn
east and west into the channel mouths. Global placement was made
routability-driven, as the fast grade's, which leaves room for wires where
the placer's trial routes are crowded. It placed at +33.5 ps and routed with
no overflow, and it is the setting in ``wide/settings.tcl``.

=====================  ========  =====  =======  ===========  ========  =======  =====
stage                  WNS, SS   TNS    hold,    overflow     router    cells    util
                                        FF                    DRC
=====================  ========  =====  =======  ===========  ========  =======  =====
6_place, first build   +52.2     0      -17.4    0 (trial)    n/a       50,617   57.1%
7_cts, first build     +24.7     0      +5.1     1 (route)    n/a       53,520   57.9%
6_place                +33.5     0      -17.5    0 (trial)    n/a       49,241   56.6%
7_cts                  +29.1     0      +3.5     n/a          n/a       52,246   57.6%
8_route                +38.0     0      -0.8     0            0         52,485   57.7%
9_eco, two rounds      +23.1     0      +9.0     n/a          0         53,719   57.9%
=====================  ========  =====  =======  ===========  ========  =======  =====

Hold is negative before the tree at the macro inputs, which the tree stage
mends as released (1,176 hold cells, 158 of them at macro inputs). The macro
taps stood 23.0, 54.2, 41.5 and 40.4 ps ahead of their channels' input
registers at FF. The ECO's first round changed 1,249 cells and the second
found nothing to mend. The worst setup path after it, +23.1 ps, is
``scan_in[2]`` into ``u_ring.out_sop_q``: a chain that begins on a ring flop
makes the scan input a crossing bounded by one period, as in the fast grade
(run 16). The worst datapath path has +37.9 ps, in the direction estimator.
No path of the changed units is among the worst.

RTL freeze
----------

At 941 ps with scan flops, clock gates, 5% OCV and 30 ps uncertainty, the
placed design had +33.5 ps at SS in ``func`` and ``mbist`` and no negative
slack, within the 5% of the period that the freeze asked for, and the worst
paths were in release 1.4's units. The RTL froze in 52e38f0, whose digest
file holds wide/rtl, with the outline above.

First look at sign-off
----------------------

``signoff run signoff/rze_wide.toml --only timing,placement,macros,grid,routing``
on this build's final layout (14 min) passed all twelve groups it ran:

* setup +22.3 ps at SS in ``func`` and ``mbist`` (+180.9 TT, +269.5 FF), and
  +4,666.3 ps in ``shift``;
* hold +8.9 ps at FF, +15.9 TT, +26.7 SS;
* clock latency 298 ps, skew 20.0 ps, port skew 14.1 ps, clock slew 40.3 ps;
* cell area 8,183.8 um2 and 345,230 um of wire.

By hand, ``check_vt.py`` read 704 SLVT cells of 53,719 (1.3%), and the macro
slack check read 516.1 ps in ``func`` and ``mbist`` (limit 40), on 966 macro
inputs and 896 outputs.

Not run here: DRC, LVS, antennas, power and IR drop, equivalence of the final
netlist, the crossings and the bench on the netlist, which run 31 covers.
The flow's own drop estimate at placement read 2.81% on VDD, near the 3%
limit.
