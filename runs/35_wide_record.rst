Run 35: the derivative closed, with spares and views, recorded
==============================================================

``make GRADE=wide signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 83e38e7, with an empty build folder, at 4 threads for the sign-off
and 8 for the layout, in 2,557 s. The layout holds the chain ends, the kept
port buffers and the spares of run 34. Then, in the same clone, ``make
GRADE=wide views check-views check-views-fault`` (213 s), ``worst-paths``,
``ir-regions`` and ``layout-image``. The synthesized netlist is run 30's
(``72cdbb73...``), and the final DEF is ``bb79ac50...``, which the working
build gave as well.

Verdict
-------

The command printed ``SIGNOFF PASS rze_wide: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``, with goals 3 of 3
(die area 32,549 um2 against 32,550), and wrote its 15 figures to
runs/signoff.csv. The excerpt is runs/signoff_excerpt_wide.txt. Every own
check passed:

=======================  ====================================================
check                    result
=======================  ====================================================
``power-mbist``          ``power`` and ``ir`` passed, 85.2 mW, 0.43% (estimates)
``eq``                   final netlist EQUIVALENT to the derivative's RTL
``check-floorplan``      PASS
``check-depth``          PASS, 14 cycles (limit 15)
``check-vt``             PASS, 605 SLVT cells of 54,494 (1.1%)
``check-scan``           PASS, 16 chains of 567 to 568 stages shifted, 0 faults
``check-macro-slack``    PASS, 534.0 ps in ``func`` and ``mbist`` (limit 40)
``bench4``               11 of 11 runs passed
``check-spares``         reach, ties, clocks, chains and map: 5 of 5 PASS
``check-views``          PASS, and each of the 9 planted view faults failed it
=======================  ====================================================

The spare check read 40 clusters of 13 cells (36 in the logic, 4 in the
channels) with a worst reach of 22.2 um in the logic and 36.1 um in the
channels, 80 ties of at most 12 pins, and 64 spare flops on 37 leaves, 38 on
ungated core leaves and 2 in the ring domain, four in every chain. The map
has 584 rows equal to the DEF. The views check read::

    views check: PASS, netlist 124 ports, LEF over 52 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC, no earlier release of this outline, 7 fakeram_256x128, pin plan, map of 7 macros to BIST_FAIL, 16 chains of 567 to 568 flops traced, 54501 instances as in the final netlist

Before and after
----------------

===========================  ========================  ========================
figure                       run 32 (c2b0937)          run 35 (83e38e7)
===========================  ========================  ========================
setup at SS, func and mbist  +22.3 ps                  +47.3 ps
setup at SS, shift           +4,666.3 ps               +4,630.7 ps
hold at FF, func and mbist   +8.9 ps                   +8.6 ps
hold at FF, shift            +8.9 ps                   +7.3 ps
hold at SS, func / shift     +26.7 ps                  +30.2 / +22.1 ps
setup at TT and FF, func     +180.9, +269.5 ps         +195.7, +271.8 ps
clock latency, skew          298 ps, 20.0 ps           281 ps, 18.1 ps
port skew, clock slew        14.1 ps, 40.3 ps          8.3 ps, 39.8 ps
cells placed                 53,719                    54,494
cell area, utilization       8,183.8 um2, 57.9%        8,250.1 um2, 58.1%
wire                         345,229 um                344,880 um, 521,251 vias
DRC beyond stock markers     0 (82,658)                0 (82,177)
power at TT, workload        94.2 mW                   94.2 mW, 70.0 in macros
power at TT, mbist           84.9 mW                   85.2 mW
IR drop, workload / mbist    0.42% / 0.45%             0.43% / 0.43%
macro slack                  516.1 ps                  534.0 ps
throughput, MBIST            2,113.8, 5,208            2,113.8, 5,208
coverage, mutants            100/99.8%, 29/30 18/20    100/99.8%, 29/30 18/20
===========================  ========================  ========================

Power, IR drop and every path through a macro rest on the typical-only macro
view and the locked 7.0 mW a macro, so they are estimates.

Setup rose by 25.0 ps in func and mbist, to 10.1 ps above release 1.4's
+37.2 ps. Hold at FF fell by 0.3 ps in func and mbist and by 1.6 ps in
shift. Neither loss buys setup: the worst hold paths are scan links that the
spares and the new chain cut moved (below), which the ECO mends to its own
5 ps, and shift hold stays above release 1.4's +4.6 ps.

Worst paths
-----------

``make GRADE=wide worst-paths`` on the final database, 20 paths of each
mode, one an endpoint (layout tools' timing, which reads setup 8 ps lower
than sign-off here):

=====  =====  ====================================================  =======================
mode   check  worst path                                            classes of the 20 worst
=====  =====  ====================================================  =======================
func   setup  ``u_direction.av_q[2][4][1]`` to ``class_v_q[2][3]``  20 release 1.4 unit
shift  setup  ``ring_in_data[1]`` to ``u_ring.acc_q[10]``           20 port (ring budget)
func   hold   ``spare_f42`` to ``u_recon.filters_q[4][2][5]``, SI   6 spare, 14 release 1.4
shift  hold   ``u_ring.out_data_q[5]`` to                           2 channel mouth, 6 spare,
              ``u_linebuf.g_buffer[6].data_q[94]``, SI              12 release 1.4
=====  =====  ====================================================  =======================

mbist equals func. The sign-off's own worst setup path is the estimator's
``u_direction.av_q[3][6][14]`` to ``u_direction.class_v_q[3][5]`` at
+47.3 ps, release 1.4's critical logic. No path of the writer's bus or of a
macro clock tap is among the worst, and no port path outside shift. The two
channel-mouth hold paths are scan links from the ring node into buffer 6's
input registers at the foot of channel 3.

IR drop
-------

``make GRADE=wide ir-regions`` reads the sign-off's static drop of each rail
over the macros, the channels and the logic:

=====  ====  =========================================  =======  =======
run    rail  peak                                       macros   logic
=====  ====  =========================================  =======  =======
func   VDD   3.00 mV, channel 2, ``clkbuf_0__009942_``  2.88 mV  1.87 mV
func   VSS   2.35 mV, macro of buffer 2                 2.35 mV  1.55 mV
mbist  VDD   3.01 mV, channel 3, ``clkbuf_0_clk_core``  2.90 mV  1.39 mV
mbist  VSS   2.47 mV, channel 2                         2.36 mV  1.37 mV
=====  ====  =========================================  =======  =======

The drop does rise over the macro block, as the plan expected: it peaks in
the channels, at the clock trees' root buffers that stand there, and the
macros' own pins come next, 1.0 to 1.5 mV above the worst of the logic. The
sources are the M9 straps over the whole die, so the drop is set by the
local path from M9 down to the rails under a cell that draws much current,
not by the distance to a bump. Release 1.4's peak (run 29's reports, read
the same way) was 3.91 mV in func and 5.20 mV in mbist at a macro clock tap
buffer in the gap between two macros of its row. Each of the derivative's
macros is counted at twice the power of a 256x64 macro, and its peak is
still lower. We take that to come from the 9.882 um channels, which give the
buffers among the macros whole rails and straps, but this was not traced
further.

Not checked
-----------

* The mutant draws with seeds 11 and 23 are run 33's, on the same RTL and
  bench.
* No ATPG, and capture is not a timed mode, as released.
* The views were not read by a top, and ``views-compare`` was not run.
