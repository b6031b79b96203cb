Run 32: the derivative's first recorded sign-off
=================================================

``make GRADE=wide signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit c2b0937, with an empty build folder, at 4 threads for the sign-off
and 8 for the layout, in 2,410 s. It repeats run 31 with the bench built
before the sign-off and the depth check given the derivative's macro. The
synthesized netlist (``72cdbb73...``) and the final DEF (``fa984a0c...``)
have run 31's digests, so the layout is run 30's first full pass, not closed
or tuned after it.

Verdict
-------

The command printed ``SIGNOFF PASS rze_wide: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``, and it wrote the
run's 15 figures to runs/signoff.csv. ``lock`` has nothing to compare in a
clone outside the project's working tree. The excerpt is
runs/signoff_excerpt_wide.txt. Every own check passed:

=======================  ====================================================
check                    result
=======================  ====================================================
``power-mbist``          ``power`` and ``ir`` passed, 84.9 mW, 0.45% (estimates)
``eq``                   final netlist EQUIVALENT to the derivative's RTL
``check-floorplan``      PASS, 16 chains of 563 to 564
``check-depth``          PASS, 14 cycles (limit 15)
``check-vt``             PASS, 704 SLVT cells of 53,719 (1.3%)
``check-scan``           PASS, 9,020 flops in 16 chains shifted, 0 faults
``check-macro-slack``    PASS, 516.1 ps in ``func`` and ``mbist`` (limit 40)
``bench4``               11 of 11 runs passed
=======================  ====================================================

Figures
-------

=============================  ===========================================
figure                         run 32
=============================  ===========================================
setup at SS, func and mbist    +22.3 ps (TT +180.9, FF +269.5)
setup at SS, shift             +4,666.3 ps
hold at FF, every mode         +8.9 ps (TT +15.9, SS +26.7)
clock latency, skew            298 ps, 20.0 ps; port skew 14.1 ps
clock slew                     40.3 ps
cells                          43,590 synthesized, 53,719 placed
area                           8,183.8 um2 of cells, 9,831.4 um2 of macros,
                               57.9% of the core
die, core                      281.664 x 115.560 um, 279.504 x 112.050 um
wire                           345,229 um, 517,116 vias, none above M7
DRC                            0 beyond 82,658 stock markers in 15 rules,
                               on 70 of 348 windows
power at TT, workload          94.2 mW, 70.0 mW of it in the macros
IR drop, workload and mbist    0.42% and 0.45% (2.9 and 3.1 mV)
throughput                     2,113.8 Mpixel/s
MBIST                          5,208 cycles
coverage                       100% of lines, 99.8% of branches
mutants, all and control       29 of 30, 18 of 20 (default draw)
=============================  ===========================================

Power, IR drop and every path through a macro rest on the typical-only macro
view and the locked 7.0 mW a macro, so they are estimates. The worst setup
path is the scan input ``scan_in[2]`` into ``u_ring.out_sop_q`` (run 30), the
worst hold path lies in the direction estimator, and no path of the changed
units is among the worst.

Against release 1.4 (run 28), setup fell from +37.2 to +22.3 ps and hold rose
from +4.6 to +8.9 ps. The drop with the macros counted at 7.0 mW each is
lower than release 1.4's 0.56% and 0.74%, although the seven macros draw the
same 70 mW as fourteen did and the plan expected the local drop over the
macro block to rise. Where the drop peaks was not traced in this run.

Not checked
-----------

* The mutant draws with seeds 11 and 23 were run on the working build, not
  here. Seed 11 left 28 of 30 (17, 26, 90, 99) and seed 23 one survivor
  (16), each passing the bars. Survivor 90 is new: the writer's even-word
  register loaded on every edge changes no port, because an odd word always
  follows its even word in the next write (doc/releases.rst, Release 1.5).
* No hand-off views were written, and the views check is held to release
  1.0's LEF and pin plan, which the derivative does not keep.
* No ATPG, and capture is not a timed mode, as released.
