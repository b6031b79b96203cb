Run 41: repair's power recovery and the macro clock taps
========================================================

Run 39's rebuild with the queue gate spends 1.371 mW in 3,736 repair
buffers, 7.443 mW in flops and 3.455 mW in the clock tree outside the
macros. Two steps were tried on it, each alone: the router's power
recovery, which sizes down cells on paths with slack, and a lighter
structure of the clock tree. Both are options of the flow's settings that
default off. Each trial was built with ``make GRADE=lp`` into a folder of
its own on the tree of commit 68e1117 with the two options added (commits
d72d7fc and 0a6d733), at the level's 8 threads, and judged by sign-off's
power and timing groups in that folder. The reference is run 39's rebuild (final DEF ``db1e25e6...`` by
sha256), whose timing group was run for this record in the same way.

Every power figure here is an estimate, because the macros' power rests on
their typical-only view and on the locked 2.0 mW that sign-off adds to each
macro.

Power recovery
--------------

``repair_timing -recover_power`` gives the slack of the paths that have it
for smaller cells. We tried it at three places:

* After the tree's setup repair, with the repair's own 10 ps margin, it
  sized 3,171 cells down, and the first global route then ended with one
  overflowing edge, at which the route stage stops. With margins of 15 and
  20 ps the recovery was taken back whole and changed nothing.
* On the global routes, after the setup repair there, it changed nothing.
  That repair already sizes every cell for slack and area before detailed
  routing (1,554 down in the reference).
* In the ECO's first round, on extracted wires, with a 5 ps margin, it sized
  2,546 cells down. Hold repair then added 629 cells, and the next two
  rounds mended 8 and 1 cells at setup. The fourth round found nothing, so
  the level's ECO now allows five rounds.

Without a move list the recovery changed nothing after the tree, so the
step gives it ``-sequence sizedown``. It is all or nothing: a pass that leaves
any end under its margin is taken back. On the reference's routed database
the margins of 10, 12, 15 and 20 ps ended 0.1 to 3.1 ps short in total and
were taken back. The step is therefore in the ECO with 5 ps, and one line
turns it on in the level's settings::

    set power_recovery_percent 100

(``power_recovery_margin`` stays 5.) The cells that moved most were scan
flops that repair had sized up:

================  =====  ==========
change            cells  power
================  =====  ==========
SDFHx4 to SDFHx1  319    -0.276 mW
SDFHx4 to SDFHx2  66     -0.053 mW
SDFHx2 to SDFHx1  354    -0.024 mW
BUFx3 to BUFx2    375    -0.019 mW
INVx2 to INVx1    467    -0.006 mW
================  =====  ==========

Of 2,812 cells that changed master, these five kinds give 0.378 mW.

=================================  ===================  ===================
figure                             reference (run 39)   power recovery
=================================  ===================  ===================
``logic_power_mw``                 17.897 mW            17.469 mW
``power_mw``                       87.801 mW            87.372 mW
clock tree                         382, 3.455 mW        382, 3.435 mW
flops                              7.443 mW             7.076 mW
hold and delay, scan links         3,083, 0.097 mW      3,555, 0.104 mW
hold and delay, functional         1,094, 0.061 mW      1,251, 0.062 mW
repair buffers                     3,736, 1.371 mW      3,736, 1.319 mW
logic                              31,349, 5.283 mW     31,349, 5.285 mW
cell area with taps                7,609 um2            7,562 um2
hold cells (``hold_cells.py``)     4,172                4,801
setup at SS, func and mbist        +34.6 ps             +4.6 ps
setup at SS, shift                 +4,839.0 ps          +4,770.3 ps
hold at FF, every mode             +8.1 ps              +8.4 ps
clock skew at SS                   21.8 ps              21.6 ps
router violations                  0                    0
gate enables at SS (worst)         89.7 ps              89.5 ps
macro slack, func and mbist        461.8 ps             473.8 ps
=================================  ===================  ===================

The step saves 0.428 mW outside the macros, 0.367 mW of it in the flops, at
a cost of 30 ps of setup at SS. The worst setup end is in the direction
unit (``window_q`` to ``bv_q``). On the final layout (``e4b07bef...``)
``check-scan`` (16 chains of 533 to 534 stages), ``gate-slack`` at the
final stage in func and mbist, ``check-macro-slack`` and ``check-spares``
with a map written from the trial's own database passed.

Clock tree and macro taps
-------------------------

The reference's tree has 351 buffers for 8,532 sinks, 306 of them at the
leaves, which drive 30 sinks on average and up to 64. Its latency is 233.6
to 262.1 ps and its wire 16.0 mm. By class the leaves take 2.09 mW, the 114
buffers above them 0.84 mW and the 28 ``BUFx16f`` of the macro taps 0.53
mW. We built the tree again on the reference's placement with other
arguments to the tree command, which the new ``clock_tree_options`` adds,
and read the router's own power estimate of the clock group at the tree
stage (its default activity, SS, so only the change counts):

============================  =======  ======  ========  ========  ==========  ===========
tree                          buffers  leaves  clock mW  setup ps  hold cells  macro cells
============================  =======  ======  ========  ========  ==========  ===========
reference                     351      306     4.30      27.5      2456        250
buffers x4 to x12 by load     807      629     4.60      25.0      1851        0
``BUFx8`` only                553      432     4.40      11.8      2787        0
``BUFx16f`` only              553      451     5.30      10.1      3226        127
clusters of 48 sinks          500      426     4.64      27.5      2413        0
clusters of 64 within 60 um   346      297     4.20      6.2       1675        0
clusters within 30 um         612      496     5.11      21.8      1858        84
============================  =======  ======  ========  ========  ==========  ===========

The released tree is already the one of fewest buffers. Every other tree
costs clock power, and the one that saves 0.1 mW costs 21 ps of setup and
leaves a slew of 64.8 ps at a register against the 60 ps limit. The taps
are the part that the tree's arguments leave alone. Their repeaters drive
50 um of wire and the next repeater, for which ``BUFx16f`` is far larger
than needed. With the tree as released, we changed the tap cell
(``macro_clock_buffer``) and spacing (``macro_clock_spacing``):

====================  ========  ========  ==========  ===========  =======================
taps                  clock mW  setup ps  hold cells  macro cells  FF offsets at the tree
====================  ========  ========  ==========  ===========  =======================
``BUFx16f``, 50 um    4.30      27.5      2456        250          11.6 to 49.4 ps
``BUFx12f``, 50 um    4.25      21.5      2400        86           19.8 to 54.4 ps
``BUFx6f``, 50 um     4.15      29.2      2224        131          14.3 to 48.0 ps
``BUFx6f``, 40 um     4.17      31.5      2289        209          7.7 to 47.7 ps
``BUFx6f``, 65 um     4.13      22.9      2097        43           19.9 to 49.5 ps
``BUFx12f``, 80 um    4.19      22.4      3049        0            29.0 to 59.1 ps
====================  ========  ========  ==========  ===========  =======================

With ``BUFx8`` and ``BUFx4f`` taps at 50 um the stage stopped, because pair
0's macro clock came 4.7 and 2.8 ps after its registers at FF. The
smaller tap loads the trunk net less and brings the macro clock of the
end pairs earlier. ``BUFx6f`` at 50 um saves the most of the trees that
keep setup, so it was built through to the final layout. One line turns it on in
the level's settings::

    set macro_clock_buffer BUFx6f_ASAP7_75t_L

=================================  ===================  ===================
figure                             reference (run 39)   ``BUFx6f`` taps
=================================  ===================  ===================
``logic_power_mw``                 17.897 mW            17.848 mW
``power_mw``                       87.801 mW            87.752 mW
clock tree                         382, 3.455 mW        382, 3.289 mW
macro taps                         28, 0.526 mW         28, 0.356 mW
flops                              7.443 mW             7.617 mW
hold and delay, scan links         3,083, 0.097 mW      3,196, 0.100 mW
hold and delay, functional         1,094, 0.061 mW      889, 0.051 mW
repair buffers                     3,736, 1.371 mW      3,284, 1.239 mW
logic                              31,349, 5.283 mW     31,353, 5.364 mW
cell area with taps                7,609 um2            7,600 um2
hold cells (``hold_cells.py``)     4,172                4,078
hold cells at macro inputs         250 tree, 307 final  131 tree, 218 final
FF tap offsets, final              16.7 to 50.1 ps      17.4 to 47.2 ps
SS tap offsets, final              38.8 to 89.7 ps      19.8 to 70.4 ps
setup at SS, func and mbist        +34.6 ps             +42.2 ps
setup at SS, shift                 +4,839.0 ps          +4,809.4 ps
hold at FF, every mode             +8.1 ps              +7.5 ps
clock skew at SS                   21.8 ps              21.4 ps
router violations                  0                    0
gate enables at SS (worst)         89.7 ps              115.3 ps
macro slack, func and mbist        461.8 ps             560.3 ps
=================================  ===================  ===================

The taps save 0.170 mW and the tree class 0.166 mW. The whole saving
outside the macros is only 0.049 mW, because the tree's repair sized 141
more scan flops to ``SDFHx4`` (596 against 455), and flops and logic rose by
0.255 mW against 0.132 mW less in repair buffers. That is the spread of
repair between two trees, not an effect of the taps. The offsets at FF keep
to release 1.0's range and the SS offsets fall by about 20 ps, so the macro
inputs gain that much setup. Setup at SS rose by 7.6 ps with the other
repair. Hold at FF fell by 0.6 ps to +7.5 ps, and its worst end is now a
scan link between two spare flops (``spare_f26`` to ``spare_f24``) instead
of ``u_interp1.fy_q`` to ``u_recon.plane_fy``. On the final layout
(``f5fc7b24...``) ``check-scan``, ``gate-slack`` at the final stage in func
and mbist, ``check-macro-slack`` and ``check-spares`` with the trial's own
map passed.

Both steps together
-------------------

With the ``BUFx6f`` taps the recovery was taken back whole in the ECO's
first round (3.6 ps against its 5 ps margin), and that round changed the
same 1,827 cells as the taps alone. The two savings do not add with the
recovery as it stands, so the two lines should not be turned on together
without a new measurement.

Verdict
-------

* Power recovery: kept. It saves 0.428 mW with every target met, the
  larger of the two steps. It leaves only +4.6 ps of setup at SS, and on
  another layout it can be taken back whole, so its saving must be
  measured again on whichever layout the level keeps.
* ``BUFx6f`` taps: kept. The taps themselves save 0.17 mW, hold cells fall
  by 94 and those at macro inputs by 89, and the measured saving outside
  the macros is 0.049 mW at +42.2 ps setup and +7.5 ps hold.
* Other tree arguments: not kept. Each costs clock power.

With every option at its default a build gave the reference's final DEF
digest again, so the released grades are unchanged. Not checked here:
the bench, equivalence, IR drop and the whole sign-off of either trial, and
the recovery together with run 40's chain order.

Afterwards
----------

Both options first stood in the released layout scripts of flow/, which
the frozen-source check holds to their released content, so CI failed on
them. The recovery now runs from lp/eco.tcl, which sources the released ECO
stage and sizes down at the same point of its first round, and the tree
options were taken out again, since the BUFx6f taps were not kept (run 42).
The level's final DEF with the recovery is the same before and after the
move (``cae01b46...``). The tap trial can be rebuilt from commit 0a6d733.
