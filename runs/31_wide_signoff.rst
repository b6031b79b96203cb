Run 31: the derivative's first whole sign-off
==============================================

``make GRADE=wide signoff`` from a clean clone of commit 85ac41a, with an
empty build folder, at 4 threads for the sign-off and 8 for the layout. The
clone rebuilt release 1.4's sources, synthesis (md5 ``72cdbb73...``, run
30's) and the layout to GDS, whose final DEF has run 30's digest
(``fa984a0c...``). The whole run took 1,485 s.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL rze_wide (not signed off): 18 passed; failed: design, bench,
   coverage, mutants, gatesim, macros, power, ir, goals, record; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults

The failures fall into three classes.

* **Bench sources (design, bench, coverage, mutants, gatesim, macros, power,
  ir, goals).** The configuration names the patched bench in
  build/wide/src/tb, which the make rules built only for ``bench`` and
  ``bench4``. The sign-off ran before them, so every check that reads the
  bench or the macro's model stopped with
  ``there is no file build/wide/src/tb/rze_tb_pkg.sv``, and the goals had no
  throughput or BIST figure to judge. The mbist power run that follows failed
  the same way. The working build had the copies from earlier bench runs,
  which hid this.
* **Record.** runs/signoff.csv had no row for ``rze_wide``, which only a
  recorded run writes.
* **Own checks.** ``check-depth`` stopped with
  ``no Liberty for cell fakeram_256x128``, because the Makefile's recipe did
  not pass the grade's macro to the script. The others passed: equivalence
  of the final netlist with the derivative's RTL (EQUIVALENT), the floorplan
  (16 chains of 563 to 564), the SLVT share, the scan shift through 9,020
  flops, the macro slack (516.1 ps in ``func`` and ``mbist``, limit 40) and
  the four-state bench (11 of 11).

Every layout group passed: placement, grid, equiv, rtl, structure,
crossings, electrical, parasitics, corners, slack, routing, constrained,
exceptions, clocks, sdc, size, DRC (on 70 of 348 windows, 82,658 markers in
the 15 stock rules) and LVS. Its figures: setup +22.3 ps at SS, hold +8.9 ps
at FF, 57,221 timed endpoints, die 32,549 um2, core 31,318 um2, 8,183.8 um2
of cells and 345,230 um of wire.

Fix
---

Commit c2b0937 makes ``signoff`` and ``power-mbist`` of the derivative
build the patched bench first, and 15a3459 passes the grade's macro to the
depth check, which then read 14 cycles on the derivative (limit 15). Run 32
repeats the whole sign-off with both.
