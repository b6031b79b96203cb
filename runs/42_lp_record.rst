Run 42: the level's recorded sign-off
=====================================

The level's final build takes both kept steps: the chains ordered by clock
(run 40) and repair's power recovery in the ECO's first round (run 41). We
first built the two together in a folder of their own and then with the two
lines in lp/settings.tcl (commit 94b55c9). Both gave the final DEF
``cae01b46...`` (md5), so the layout repeats at the level's 8 threads. The
recovery then moved from the frozen flow/ scripts into lp/eco.tcl (commit
85b62e1), and the rebuild gave the same DEF again.

From a clean clone of commit 85b62e1 with an empty build folder::

    make GRADE=lp signoff SIGNOFF_FLAGS=--record     # 1,993 s
    make GRADE=lp views check-views check-views-fault
    make GRADE=lp power-run-zoom register-activity power-breakdown power-breakdown-zoom \
        POWER_RUN_DIR=build/signoff/rze_lp
    make GRADE=lp tap-offsets gate-slack worst-paths check-spares

The sign-off printed::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rze_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the memory test's power run, whose grade check
read the configuration's ``$lp_build`` as a path and stopped before the run.
Commit 478e3b5 expands the variable. Pulled into the same clone, ``make
GRADE=lp power-mbist`` then passed on the unchanged layout (78.815 mW,
0.873% VDD and 0.455% VSS drop). The same check fails with ``-D
lp_build=build/wide``, whose three inputs are missing. The synthesized
netlist has md5 ``bfaa513f...`` and the GDS ``3ba2ac20...``.

Every power figure here is an estimate, because the macros' power rests on
their typical-only view and on the locked 2.0 mW that sign-off adds to each
macro.

Figures
-------

=================================  ===========================  ==============================
figure                             release 1.4 (run 28)         release 1.6
=================================  ===========================  ==============================
setup at SS, func and mbist        +37.2 ps                     +8.7 ps
setup at SS, shift                 +4,727.9 ps                  +4,722.3 ps
hold at FF, func, mbist and shift  +4.6 ps                      +9.1 ps
macro path setup slack at SS       496.1 ps                     480.2 ps (estimate)
new gates' enables at SS           none                         83.7 ps at worst
throughput                         2,113.8 Mpixel/s             2,113.8 Mpixel/s
MBIST                              5,208 cycles                 5,208 cycles
synthesized cells                  41,752                       38,453
placed cells                       52,377                       45,978
cell area                          7,936 um2                    7,272.1 um2
SLVT share                         1.5%                         3.1%
scan chains                        16 of 533                    16 of 533 to 534
static IR drop, func               0.56%                        0.48% VDD, 0.36% VSS
``power_mw``, workload             92.612 mW                    87.373 mW
``macro_power_mw``                 69.927 mW                    69.904 mW
``logic_power_mw``                 22.685 mW (run 37)           17.469 mW
power, mbist                       83.3 mW                      78.815 mW
coverage, lines and branches       100%, 99.8%                  100%, 99.8%
mutants, all and control           29 of 30, 18 of 20           29 of 30, 18 of 20
DRC, LVS                           0 beyond the stock, clean    0 beyond the stock, clean
=================================  ===========================  ==============================

The worst setup path at SS runs from the window's row 3 into the
reconstructor's filters, ``u_window.g_row[3].window_q[98]`` to
``u_recon.filters_q[4][2][14]``, in func and mbist alike. The worst hold at FF is a link inside the window,
``u_window.g_row[1].window_q[76]`` to ``window_q[75]``.

Power
-----

By class, from ``build/signoff/rze_lp/classes.csv``, against release 1.4
(run 37) and the first pass (run 39):

=================  ===============  ===============  ===============  ==============
class              release 1.4      first pass       release 1.6      zoom 2.0
=================  ===============  ===============  ===============  ==============
clock tree         263, 4.086 mW    354, 3.523 mW    385, 3.453 mW    3.832 mW
clock gates        32, 0.027 mW     109, 0.124 mW    110, 0.120 mW    0.108 mW
flops              10.591 mW        7.926 mW         7.098 mW         8.505 mW
hold and delay     2,565, 0.155 mW  4,480, 0.165 mW  1,187, 0.062 mW  0.052 mW
repair buffers     3,262, 1.402 mW  2,751, 1.048 mW  2,886, 1.034 mW  1.787 mW
logic              6.354 mW         6.000 mW         5.637 mW         7.439 mW
spares             0.071 mW         0.067 mW         0.066 mW         0.078 mW
outside macros     22.685 mW        18.853 mW        17.469 mW        21.800 mW
``power_mw``       92.612 mW        88.756 mW        87.373 mW        91.672 mW
=================  ===============  ===============  ===============  ==============

The zoom 2.0 case is run 37's, through the same power run (not signed off,
and without an IR drop run). Release 1.4 drew 27.086 mW outside its macros
and 96.965 mW in all on it.

Steps together
--------------

==================================================  =============  ===========
build                                               outside        setup at SS
==================================================  =============  ===========
with the queue gate (run 39)                        17.897 mW      +34.6 ps
chains by clock (run 40)                            17.703 mW      +28.5 ps
chains by clock and power recovery (this run)       17.469 mW      +8.7 ps
and BUFx6f macro taps                               17.584 mW      not run
==================================================  =============  ===========

The recovery alone had also given 17.469 mW (run 41). Together with the
chain order the flops and repair buffers fell, and logic rose by 0.35 mW as
in run 40, so the two savings did not add. The BUFx6f taps were left off.

Taps and hold cells at the macros
---------------------------------

``make GRADE=lp tap-offsets`` (ps, the macro clock's lead over the pair's
earliest input register)::

    pair  FF release 1.0  FF tree  FF final   SS release 1.0  SS tree  SS final
    0     14.7            32.3     52.0       31.0            80.5     89.9
    1     32.6            48.6     44.5       78.0            85.3     75.7
    2     46.5            61.0     55.9       85.0            105.5    96.9
    3     61.3            42.3     39.5       100.9           76.6     63.3
    4     40.0            72.3     60.6       70.7            118.8    100.1
    5     29.6            52.1     45.3       78.8            88.7     76.3
    6     21.2            40.6     51.2       50.0            98.5     91.1
    Hold cells at macro inputs: 0 at the tree against release 1.0's 75, 4 on the final layout.

Run 39's rebuild had 307 hold cells at macro inputs, mostly on pair
registers whose output also drove a scan link into a flop of another gate
(run 40). With the chains ordered by clock those links are few.

Spares and views
----------------

The spare checks passed: 40 clusters, worst reach 29.1 um outside the
channels and 35.7 um in them, 64 spare flops on 34 leaves, at most two on a
leaf, none on a new gate, and the 584 rows of lp/spare_map.csv equal to the
DEF. The views check passed::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC, pin_plan as released (a91c29c42aac9782), lef as released (519539399cd99a2b), 14 fakeram_256x64, pin plan, 16 chains of 533 to 534 flops traced, 45992 instances as in the final netlist

and each of the seven planted view faults failed it.

What failed or was not run
--------------------------

* The memory test's power run failed its grade check in the sign-off's own
  checks and was run again after the fix, as above.
* The first build of the two steps together stopped in the ECO after its
  third round, with no message in the round's log, and the same make
  command then built the layout to the end with the DEF that the later
  builds repeat. The cause was not found.
* The zoom 2.0 case had no IR drop run. The mutant draw was CI's only.
* Setup at SS is +8.7 ps against release 1.4's +37.2 ps: the recovery
  spends the slack of the paths that have it, down to its 5 ps margin.
