Run 28: release 1.4's recorded sign-off
=======================================

``make GRADE=metal signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 5c63f4e with an empty build folder, at 4 threads. It built release
1.0, 1.2 and 1.3 and the fix from the committed files and took 2,958 s in
all. Two earlier starts of this run, from commits f0bbc81 and 70fbf15, were
stopped early, once own checks run in the working folder showed faults that
only a clean build or the new grade meets: the tap proof read hints that a
clean metal build does not make (fixed in c5d911b), the scan check had no
chain file (70fbf15), the depth check did not read the plain register name
``clip_q$_DFF_P_`` (1026a33), and the spare map check stopped before its
verdict line, so its fault target could not see it (5c63f4e).

Result
------

``SIGNOFF PASS rze_metal: 28 passed``; lock, antenna, rebuilt, levels,
faults and record were not applicable (runs/signoff_excerpt_metal.txt). The
record wrote 15 figures to runs/signoff.csv. Every own check passed:

=======================  ==============================================================
own check                result
=======================  ==============================================================
``eq``                   EQUIVALENT, the final netlist against the fix's patched RTL
``check-floorplan``      PASS
``check-depth``          PASS, 14 cycles (limit 15)
``check-vt``             PASS, SLVT 1.5% of the final netlist
``check-scan``           PASS, 16 chains of 533, shifted through
``check-macro-slack``    PASS, 496.1 ps in func and mbist (estimate)
``bench4``               PASS, every run, ``frameend,white_level,clipped`` among them
``taps``                 EQUIVALENT, 28 tapped nets, 28 s
``check-metal-map``      PASS, 22 spares used, 482 free
``power-mbist``          PASS, 83.3 mW, IR drop 0.74% (estimates)
=======================  ==============================================================

Figures
-------

=========================================  ==========================  ==========================
figure                                     release 1.3 (run 25)        release 1.4 (run 28)
=========================================  ==========================  ==========================
setup at SS, func and mbist                +37.2 ps                    +37.2 ps
setup at SS, shift                         +4,728.9 ps                 +4,727.9 ps
hold at FF, every mode                     +4.6 ps                     +4.6 ps
hold at SS and TT                          +20.3 / +10.7 ps            +20.3 / +10.7 ps
clock skew, port skew, clock slew          16.4 ps, 7.6 ps, 42.4 ps    16.4 ps, 7.6 ps, 42.5 ps
placed cells, cell area, utilization       52,377, 7,936.0 um2, 58.2%  52,377, 7,936.0 um2, 58.2%
cells added, removed, moved, resized       606, 0, 0, 0                0, 0, 0, 0 (targets 0)
nets rerouted                              371 (target 400)            40 (target 40)
wire length                                330,415 um                  330,755 um
power, workload and mbist (estimates)      92.6 / 83.3 mW              92.6 / 83.3 mW
IR drop, func and mbist (estimates)        0.56% / 0.74%               0.56% / 0.74%
coverage, lines and branches               100%, 99.8%                 100%, 99.8%
mutants, all and control                   29 of 30, 18 of 20          29 of 30, 18 of 20
gatesim, the bench on the final netlist    24 of 24                    24 of 24
DRC beyond the stock markers, LVS          0, clean                    0, clean
synthesized cells                          42,363                      41,752
=========================================  ==========================  ==========================

The frozen check passed 16 items: ports, pins, pin order, outline, base
layers and clock tree equal release 1.3's final DEF, and so do V5 to V9, M6
to M9 and Pad. The fix changed M1 to M5 and V1 to V4 on 40 nets. The mutants
and coverage ran on the fix's RTL; the only mutant that the draw placed in
the new logic (``clip_q`` stuck at 0) was caught by the run
``frameend,white_level,clipped``. The survivors 19, 95 and 100 are release
1.2's. The resynthesized netlist has fewer cells than release 1.2's because
synthesis of the patched RTL took other choices; it is only the reference of
the equiv check.

Digests in the same clone: release 1.0's synthesized netlist ``2ce82cdb...``
and final DEF ``5ffdcacd...``, release 1.2's ``58dcb6bf...`` and
``6e41f7dd...``, release 1.3's final DEF ``3a4005e8...``, all as recorded
before; release 1.4's final DEF ``4e2b105b...``, as in the working build of
run 27.

The bench's own demonstrations of the clip test, on scratch copies of the
RTL: CLEAR that does not clear, a pixel equal to the level that sets, a core
reset that does not clear, ``clip_q`` of one lane only, and a set without
``pair_valid`` each failed the test with its own message. A design in which
the clipped beat wins over a CLEAR in the same cycle passed, because the
meeting cycle cannot be placed from the pins (README, open items).

Not run
-------

The release bars (run 29), the views (run 29) and the mutant draws 11 and
23. The tap table and the endpoint counts are not part of sign-off; their
figures are run 27's on the same layout.
