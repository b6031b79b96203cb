Run 13: whole sign-off from a clean checkout, recorded
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9530a60,
with an empty build folder, on the RTL with the release fix of review row
S20. Every layout stage runs at 4 threads and the command at ``-j 4``.
Synthesis and the layout to GDS took 6 minutes, the whole sign-off 55, and
the memory test's power run and the own checks followed. The command wrote
runs/signoff.csv, which is committed from this run::

    PASS  slack        54 of 54 items passed, 1783 s
    PASS  rtl          7 of 7 items passed, 2177 s
    PASS  gatesim      24 of 24 items passed, 2775 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  mutants      2 of 2 items passed, 3317 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rze: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then ran on the final DEF and netlist::

    Verdict: EQUIVALENT (exit 0)                       make eq, final netlist against the RTL
    floorplan check: PASS                              core, aspect, pins, 57.7% placed
    depth check: PASS, limit 15                        14 cycles
    vt check: PASS, limit 25%                          SLVT 1.4% of 51,177 cells
    scan shift check: PASS, 16 chains of 523 to 524 stages
    macro slack check func: PASS, limit 40 ps          496.1 ps
    macro slack check mbist: PASS, limit 40 ps         496.1 ps
    make signoff exit 0 after 4530 s

The memory test's power run (``-D power_run=test=mbist``) passed ``power``
and ``ir``: 83.1 mW, with 0.74% drop on VDD and 0.46% on VSS (estimates).

The ECO found 70 ends under its 5 ps hold margin in func and 2 in shift, and
added 1,580 hold cells in one round, which routed with no violation. The
second round found nothing to mend.

Figures
-------

=================================  ===================  ===================
figure                             run 11 (96bfbf0)     run 13 (9530a60)
=================================  ===================  ===================
synthesized cells (sign-off)       41,189               41,152
registers                          8,379                8,380
placed cells                       51,978               51,177
cell area                          7,842.2 um2          7,786.3 um2
setup WNS func and mbist, SS       +30.6 ps             +37.7 ps
setup WNS shift, SS                +4,724.2 ps          +4,736.8 ps
hold WNS, SS/TT/FF                 +25.5/+17.0/+8.6     +29.6/+17.1/+9.4
TNS                                0                    0
clock skew, latency at SS          20.7 ps, 297 ps      14.8 ps, 295 ps
wire length                        323,470 um           319,569 um
power, workload (estimate)         92.5 mW              92.3 mW
IR drop VDD/VSS, workload          0.56%/0.36%          0.56%/0.39%
IR drop VDD/VSS, mbist             0.73%/0.41%          0.74%/0.46%
DRC beyond stock, LVS              0, clean             0, clean
coverage, lines and branches       99.77%, 99.61%       100%, 99.80%
mutants, all and control           30/30, 18/20         30/30, 18/20
=================================  ===================  ===================

Hold at SS is +30.9 ps in func and mbist and +29.6 ps in shift. The RTL
change added one register and changed the synthesized netlist, so the
layout differs from run 11's throughout.

Worst paths
-----------

The three worst setup paths at SS and hold paths at FF of each mode, from
this run's timing reports. func and mbist share every path, because mbist
only holds the BIST select. The hold ends are the same in all three modes.

=====  =========  ====================================  ========================================  ==========  ===================
mode   check      start                                 end                                       slack (ps)  unit
=====  =========  ====================================  ========================================  ==========  ===================
func   setup, SS  ``u_direction.lane_sum_q[0][4]``      ``u_direction.lane_w[3]``                 +37.7       direction estimator
func   setup, SS  ``u_direction.lane_sum_q[0][4]``      ``u_direction.lane_w[2]``                 +37.8       direction estimator
func   setup, SS  ``u_direction.ah_q[1][4][14]``        ``u_direction.class_v_q[1][4]``           +40.0       direction estimator
func   hold, FF   ``u_window.next_x_q[3]``              ``u_window.x_q[4]``, SI                   +9.4        window
func   hold, FF   ``u_window.pair_eof_q``               ``u_window.next_t_blue_q``, SI            +9.4        window
func   hold, FF   ``u_direction.ah_q[3][3][3]``         ``u_direction.bh_q[3][3][0]``, SI         +9.5        direction estimator
mbist  setup, SS  as func                                                                         +37.7
mbist  hold, FF   as func                                                                         +9.4
shift  setup, SS  ``ring_in_valid``                     ``u_ring.multiplier_q[7]``                +4,736.8    ring node
shift  setup, SS  ``ring_in_valid``                     ``u_ring.multiplier_q[6]``                +4,738.0    ring node
shift  setup, SS  ``ring_in_valid``                     ``u_ring.acc_q[30]``                      +4,741.3    ring node
shift  hold, FF   as func                                                                         +9.4
=====  =========  ====================================  ========================================  ==========  ===================

The worst hold ends are scan links, a register's output straight into the
next register's scan input, which the scan flop's timing arcs check in every
mode. The ECO mends hold to 5 ps at its own timer (flow/eco.tcl), and its
hold cells overshoot that margin, so sign-off reads +9.4 ps. The margin is
kept for the chip's flat timing of the port paths, and because the flow's
timer read hold up to 1.4 ps better than sign-off on run 7's layout (run 11,
review row S13).

The worst setup paths end in the estimator's balance weight. In one cycle the
registered sum ``S`` is multiplied by the eight constants ``2k - 9``, each
product is compared with ``8 (DV - DH)``, and the eight results are counted
into ``lane_w``. Synthesis builds the products and compares as full adders
and a chain of majority and and-or cells, 759 ps of the 849 ps from the
register's clock pin. The class compare (``3 DV < DH``, +40.0 ps) is the
next path. Next for setup margin in the estimator:

* Count the compares as a thermometer code. ``(2k - 9) S`` rises with ``k``
  for every ``S`` above zero, so the true compares are those of the lowest
  ``k``, and the weight is the position of the first false one. A priority
  encoder replaces the adder that counts them.
* SLVT cells on these two paths. Repair keeps to LVT today, so that the SLVT
  share stays what synthesis made (1.4% of the final cells against 25%).
* A second stage for the weight. The depth budget allows one more cycle (14
  of 15 from the pair address register to ``out_data``), but it is an RTL
  change after freeze.

Stage stamps
------------

After the run, the bench's entry ``seconds`` in design.json was changed in
the clone and ``make build/pnr/final.def`` was run::

    make: 'build/pnr/final.gds' is up to date.

No stage ran. The stamps of synthesis and global placement kept their times
from the run (18:18), because the bench's entries are in neither.

Not checked
-----------

* The release bars and the hand-off views were judged in run 14.
* Power, IR drop and every path through a macro rest on the macro's
  typical-only view and the locked 2.0 mW per macro, so they are estimates.
* Capture with ``test_mode`` high and ``scan_en`` low is not a timed mode.
