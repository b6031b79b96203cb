Run 40: the level's scan chains ordered by clock
================================================

In run 39's rebuild with the queue gate, 3,037 of the 8,516 scan links joined
flops of different clock roots (a gate output or the free core clock), and
3,081 of the 4,172 hold cells sat on scan links. The chains were cut by
location only, so a gated flop's scan input mostly came from a flop on
another gate. The skew between two roots needs hold cells in shift and in
func, and a scan-link hold cell toggles with its flop in func although the
link serves only in shift.

We turned on the chain cut's clock order (``--clock-order``, commit 3c33783)
for the level and changed nothing else. The chains are still cut into 16
strips by location with their ends beside their pins, and each strip's
flops are then grouped by clock net, each group on a nearest-neighbour path
and the groups nearest first. The trial's settings file sources the level's
own and adds one line, which turns the step on in the level's settings::

    set scan_chain_options --clock-order

The layout was built with ``make GRADE=lp`` into a folder of its own on the
tree of commit 68e1117, at the level's 8 threads, and judged by sign-off's
power and timing groups in that folder. The reference is run 39's rebuild
(final DEF ``db1e25e6...`` by sha256, commit c571725 with the queue
gate). Its timing and IR drop groups were run for this record in the same
way. A second build of the trial, which the checks below started after the
flow's settings file had gained two options that default off, gave the same
final DEF digest (``0638a257...``).

Every power figure here is an estimate, because the macros' power rests on
their typical-only view and on the locked 2.0 mW that sign-off adds to each
macro.

Scan links and hold cells
-------------------------

``lp/hold_cells.py`` on the two final DEFs::

    scan_links_cross_gate 3037   ->  347
    hold_cells 4172              ->  1042
    hold_cells_scan_link 3081    ->  615
    hold_cells_macro_input 307   ->  4

Each chain now changes clock net once for each clock in its strip, 8 to 38
times. Of the 347 links between roots, 269 still hold a cell. The 307
macro-input cells of the reference sat mostly on pair registers whose output
drives both a macro input and the next scan input, so the cells that the
scan link needed delayed the macro pin as well. At the tree the trial's
macro clocks lead their pair registers by 32.3 to 72.3 ps at FF, against
11.6 to 49.4 ps in the reference, and the tree's hold repair put no cell at
a macro input, against 250.

The links are 6.7% longer on the final DEF (20,397 um against 19,122 um),
because the greedy group order leaves a distant group for the end of some
chains: 28 links between groups are longer than 30 um, 15 of them longer
than 100 um.

Power and timing
----------------

=================================  ===================  ===================
figure                             reference (run 39)   clock order
=================================  ===================  ===================
``logic_power_mw``                 17.897 mW            17.703 mW
``power_mw``                       87.801 mW            87.607 mW
clock tree                         382, 3.455 mW        385, 3.464 mW
flops                              7.443 mW             7.306 mW
hold and delay, scan links         3,083, 0.097 mW      621, 0.025 mW
hold and delay, functional         1,094, 0.061 mW      432, 0.034 mW
repair buffers                     3,736, 1.371 mW      2,887, 1.062 mW
logic                              31,349, 5.283 mW     32,358, 5.627 mW
placed cells                       48,806               45,845
cell area with taps                7,609 um2            7,439 um2
setup at SS, func and mbist        +34.6 ps             +28.5 ps
setup at SS, shift                 +4,839.0 ps          +4,711.6 ps
hold at FF, every mode             +8.1 ps              +8.6 ps
clock skew at SS                   21.8 ps              32.7 ps
router violations                  0                    0
IR drop, VDD and VSS               0.485%, 0.369%       0.485%, 0.364%
=================================  ===================  ===================

The step saves 0.194 mW outside the macros. The hold cells give 0.100 mW of
it and the flops 0.137 mW, most of that in the direction unit (2.186 mW to
2.077 mW), whose outputs no longer drive hold cells on their scan links.
Repair and logic moved against each other by about 0.3 mW with the
placement's repair, which rebuilt 2,948 cones against 1,683, and together
they rose by 0.035 mW. The clock group rose by 0.007 mW. The worst setup
path at SS is in the direction unit in both builds (``ah_q`` and ``av_q`` to
``class_*_q``), so the 6.1 ps are the spread of the placement's repair and
not a scan path. Hold is not given away, and the worst hold end at FF is
still a scan input, now ``u_stripe_ctrl.stat_word_q[26]``.

Checks on the trial's final layout, all passed:

* ``check-scan``: 16 chains of 533 to 534 stages, 0 shift faults, and the
  chain cut's ends within 35.4 um of their pins as before.
* ``check-floorplan`` and ``check-vt`` (SLVT 3.1%).
* ``gate-slack`` at the final stage (``GATE_STAGE=9_eco``): 251.5 ps at the
  pairs' address gates, 273.5 ps at their write data gates, 447.1 ps at the
  slot gates and 82.5 ps at the worst inferred gate, in func and mbist.
* ``check-macro-slack``: 482.0 ps in func and mbist.
* ``check-spares`` with a map written from the trial's own database: reach
  29.1 um outside the channels and 35.7 um in them, ties, clocks, chains
  and map. The committed ``lp/spare_map.csv`` differs from the reference
  build as well (1,344 fields), so the map must be written again from
  whichever layout is kept (``make GRADE=lp spare-map``).

Shorter links between groups, not kept
--------------------------------------

We tried two orders that shorten the links, in further folders of the same
tree. The first straightened each group's path by reversing segments
while that shortened it and then improved the group order by turning runs
of groups round and moving single groups, with each chain's end groups held
in place. The second kept the trial's group paths and improved only the
group order. The number of clock changes stayed 347 in both. On the placed
flops:

=====================  ============  ==================  =================
order                  link length   links over 100 um   global route
=====================  ============  ==================  =================
reference              20,042 um     15                  overflow 0
clock order            20,198 um     20                  overflow 0
shorter paths, order   17,665 um     17                  overflow 1
order only             19,387 um     17                  overflow 2
=====================  ============  ==================  =================

Both stopped in the router's global route, which the flow accepts only
without overflow. The first left one edge one track over, as its congestion
report gives it::

    violation type: Horizontal congestion
    comment: capacity:17 usage:18 congestion:1
    bbox = (138.5100, 67.8300) - (139.0800, 68.4000) on Layer -

The second left two edges at (184.1, 27.9) to (185.3, 28.5) um. Their
first routes overflowed less than the reference's (4,230 and 3,746 tracks
against 4,455), and the reference and the trial also reached 104% in their
tightest gcell. The global route of this floorplan ends at zero only
narrowly, so a layout change of any kind can stop it. Neither order was
kept, and their code was not committed. Hold cells at the tree were 293 and
422, against the trial's 385.

What was not run
----------------

The trial had no whole sign-off: equivalence, the benches, DRC, LVS and
antennas were not run on it, nor the tap offset report on the final layout.
The placement's IR estimate with default activities rose from 1.26% to
2.28% on VDD, while sign-off's IR drop on the workload stayed at 0.485%.
The power breakdown was made without the register activity, so its
register groups are left out.
