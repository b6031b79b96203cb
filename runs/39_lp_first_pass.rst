Run 39: the power recovery level's first full pass
==================================================

We synthesized the level's RTL (release 1.4's function with the new clock
gates), laid it out in release 1.0's outline, pins, floorplan, grid and
macro taps with ``make GRADE=lp``, and ran the whole sign-off on it in every
mode, then the memory test's power run and the breakdown of run 37. The
pass was built on the tree of commit aaa977e, before the stripe queue gate.
The queue gate (commit 4d7a54e) then went into the RTL, and the level was
rebuilt and its power run repeated on commit c571725. Both are given here,
because the second build is the one that the later steps are judged against.

Every power figure here is an estimate, because the macros' power rests on
their typical-only view and on the locked 2.0 mW that sign-off adds to each
macro.

Synthesis
---------

Synthesis infers clock gates on enable registers of at least 8 bits, at most
64 bits a gate, with ``ICGx1_ASAP7_75t_L``. With the queue gate the netlist
holds 38,467 cells (15,484 um2 with the macros), 8,468 of them flops, and 110
clock gates:

========================================  =====  ==========
gates                                     cells  since
========================================  =====  ==========
pair address and write enable (7)         7      this level
pair write data (7)                       7      this level
window staging slots (6 rows x 3 slots)   18     this level
stripe queue                              1      this level
inferred on enable registers              45     this level
output FIFO entries, pair read data       29     release 1.0
writer, memory test, datapath             3      release 1.0
========================================  =====  ==========

Flops and gates by unit, counted from the netlist's instance names:

=============  =====  =====
unit           flops  gates
=============  =====  =====
window         2,246  18
linebuf        1,442  28
direction      1,340  0
recon          1,225  0
stripe_ctrl    782    1
out_fifo       547    15
ring           272    0
interpolators  396    0
writer         157    0
mbist          54     0
=============  =====  =====

The 45 inferred gates and release 1.0's writer, memory test and datapath
gates stand at the top of the netlist. The first pass, without the queue
gate, had 38,351 cells and 109 gates.

First pass
----------

Placement at 941 ps met +54.9 ps at SS with scan flops, clock gates, OCV and
uncertainty. The whole sign-off of the first pass passed 28 of its 29 groups
with 4 of 4 goals. The one that failed was ``record``, which wants the run's
row in ``runs/signoff.csv`` and was left to the recorded run.

================================  ==============================
figure                            first pass
================================  ==============================
setup at SS, func and mbist       +42.7 ps
setup at SS, shift                +4,737.4 ps
hold at FF, func and mbist        +9.1 ps
hold at FF, shift                 +8.0 ps
placed cells                      50,716
cell area, utilization            7,751.2 um2, 57.6%
IR drop                           0.48% (mbist run 0.95%)
clock skew, latency               29.1 ps, 315 ps
mutant score, all and control     96.7%, 90%
coverage                          100%, 99.8%
DRC                               0 beyond the kit's 81,404
``power_mw``                      88.756 mW (mbist run 79.335)
``macro_power_mw``                69.903 mW
``logic_power_mw``                18.853 mW
================================  ==============================

The mutant draw's survivors were number 19 (the reconstructor's stripe
register reset constant), 95 (the window's accept) and 100 (the memory
test's element register). Equivalence passed on the placed and the final
netlist. The scan check found 16 chains of 533 to 534 flops, check-spares
passed with a worst reach of 28.5 um outside the channels and 35.7 um in
them, and the macro slack check 517.6 ps.

The new gates' enables kept their setup slack at SS on the final layout:
206.6 ps at the pairs' address gates, 198.6 ps at their write data gates,
496.6 ps at the slot gates and 91.9 ps at the worst inferred gate, every one
above the 40 ps of a macro path (``make GRADE=lp gate-slack``).

Tap offsets and hold cells at the macros
----------------------------------------

``make GRADE=lp tap-offsets`` measured each pair's macro clock lead over its
pair registers on the final layout:

========  ========  =========  ==============
pair      FF        SS         release 1.0 FF
========  ========  =========  ==============
0         26.5 ps   53.1 ps    14.7 ps
1         40.2 ps   74.5 ps    32.6 ps
2         42.0 ps   79.1 ps    46.5 ps
3         48.4 ps   82.8 ps    61.3 ps
4         56.7 ps   102.5 ps   40.0 ps
5         40.0 ps   76.1 ps    29.6 ps
6         25.6 ps   53.2 ps    21.2 ps
========  ========  =========  ==============

The macro inputs held 59 hold cells after the tree, against release 1.0's
75, and 123 on the final layout, against 110 that the same count gives on
release 1.0's final layout.

The layout held 4,476 hold cells against release 1.4's 2,480. Of these,
3,577 sat on scan links and 2,905 on links between flops of different clock
roots, because the chains were cut by location only and a gated flop's scan
input comes from a flop on another gate's clock.

Power
-----

Release 1.4 (run 37) against the first pass and the rebuild with the queue
gate, on the workload at TT (``build/lp/power/classes.csv``):

=================  ===============  ===============  ===============
class              release 1.4      first pass       with queue gate
=================  ===============  ===============  ===============
clock tree         263, 4.086 mW    354, 3.523 mW    382, 3.455 mW
clock gates        32, 0.027 mW     109, 0.124 mW    110, 0.122 mW
flops              10.591 mW        7.926 mW         7.443 mW
hold and delay     2,565, 0.155 mW  4,480, 0.165 mW  4,177, 0.158 mW
repair buffers     3,262, 1.402 mW  2,751, 1.048 mW  3,736, 1.371 mW
logic              6.354 mW         6.000 mW         5.283 mW
spares             0.071 mW         0.067 mW         0.066 mW
outside macros     22.685 mW        18.853 mW        17.897 mW
``power_mw``       92.612 mW        88.756 mW        87.801 mW
=================  ===============  ===============  ===============

Release 1.4's hold and delay row counts its 36 scan-link buffers with the
2,529 hold cells. The first pass's hold cells split into 3,579 on scan links
(0.115 mW) and 901 functional (0.050 mW), the rebuild's into 3,083
(0.097 mW) and 1,094 (0.061 mW).

The gates took 2.67 mW off the flops and 0.56 mW off the tree in the first
pass. The pair input registers fell from 0.802 mW to 0.152 mW and the window
staging and control flops from 2.087 mW to 0.698 mW. The queue gate took
another 0.48 mW off the flops. The rebuild moved logic and repair by more
than the gate itself could: logic fell by 0.72 mW and repair rose by 0.32
mW, which is the spread between two layouts of nearly the same netlist that
the plan expected. We therefore judge every step against the build just
before it, on one thread count.

Groups that still spend clock power while they rarely change, in the
rebuild: ``u_window.meta_q`` (72 flops, 0.146 mW, 0.6% of cycles) and
``u_recon.layout_q`` (96 flops, 0.124 mW, 0.3%). Neither was gated by
synthesis, and we left them, since the RTL was frozen after placement and
the goal is met without them.

Zoom 2.0
--------

The rebuild's power run on the zoom 2.0 case of run 37 (``make GRADE=lp
power-run-zoom power-breakdown-zoom``, 226 s) gave 92.235 mW in all and
22.364 mW outside the macros, against release 1.4's 96.965 mW and
27.086 mW. Its classes: clock tree 3.843 mW, gates 0.110 mW, flops 8.959 mW,
hold and delay 0.156 mW, repair 2.241 mW, logic 6.978 mW, spares 0.077 mW.

What was not run
----------------

The rebuild with the queue gate had only its power run and breakdown here.
Its whole sign-off is the recorded run of the final build.
