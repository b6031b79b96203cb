Run 1: first synthesis of the complete RTL
==========================================

Commit 324514b, ``make synth``. The netlist holds 41,189 standard cells
(8,379 registers) of 6,139 um2, and the fourteen macros 9,632 um2 by their
Liberty area. The synthesis estimate with wires, tree and port buffers meets
941 ps with 2 ps in hand.

::

    vt            cells     area_um2    share
    L             35812      5443.53    86.9%
    SL             5377       695.77    13.1%
    macro            14      9631.59
    std cells     41189      6139.30
    Note: [FLOW-040] 41203 cells, 8379 of them registers, area 15770.9;
    the clock of 941 ps is met with 2 ps to spare

The latest path runs inside the direction estimator, from a gradient term
register to a class register, which is where the plan puts the most logic
(cycle 5).

The outline was derived by flow/outline.py from the synthesis of the first
complete RTL, shortly before the last unit edits: 41,136 cells of 6,144 um2.
The committed RTL is held at 52.0% by that outline, within the check's
tolerance of 0.5 points, so the outline stays until RTL freeze.

============================  =========================
figure                        value
============================  =========================
cells, synthesized            41,189
registers                     8,379
SLVT share                    13.1% (``scripts/check_vt.py``)
depth to ``out_data``         14 cycles (``scripts/check_depth.py``)
core                          283.122 x 108.54 um, 2.61:1
outline utilization           52.0%
============================  =========================

The units are near the plan's estimates in sum, though not one by one. The
window came out at about 11,400 cells against 5,000, because six rows of
14-bit pixels with a four-cycle read latency need staging slots, and the
controller at about 3,900 against 800, because its three configuration
copies have no enable flops in the kit. The datapath came out near 20,700
against 28,000.

Not checked in this run: timing with a placed layout (run 4).
