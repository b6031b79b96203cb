Run 36: release 1.5
===================

Release 1.5 is commit 0718e8b, tagged ``v1.5``. From clean clones of it with
empty build folders, at 4 threads for the sign-off and 8 for the layout:

* ``make GRADE=wide signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF PASS
  rze_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults`` with the release bars, goals 3 of 3 and the record 17 of
  17 (run 35's figures), in 2,570 s. Every own check passed: equivalence
  (EQUIVALENT), floorplan, depth (14 cycles), SLVT share, the scan shift
  through 16 chains of 567 to 568, macro slack (534.0 ps, estimate), the
  four-state bench (11 of 11) and the five spare checks (584 rows of the map
  equal to the DEF). The memory test's power run passed. The synthesized
  netlist (``72cdbb73...``) and the final DEF (``bb79ac50...``) are run
  35's, and so are setup (+47.3 ps func and mbist, +4,630.7 ps shift at SS)
  and hold (+8.6 and +7.3 ps at FF).
* ``make GRADE=wide views check-views check-views-fault`` then passed in the
  same clone in 142 s, and each of the nine planted faults failed the
  check::

      views check: PASS, netlist 124 ports, LEF over 52 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC, no earlier release of this outline, 7 fakeram_256x128, pin plan, map of 7 macros to BIST_FAIL, 16 chains of 567 to 568 flops traced, 54501 instances as in the final netlist

  The hand-off LEF (md5 ``8c0bda61...``) equals run 35's. Its content
  digest is ``bb5f00f59a9937ba...`` and the pin plan's ``a06a58c5d19930b1...``,
  which tests/cases/views_release_wide.txt now records for later releases.
* ``worst-paths``, ``ir-regions`` and ``layout-image`` gave run 35's classes,
  drops and picture.
* In a second clean clone of the same commit, ``make GRADE=metal
  build/metal/pnr/final.def`` (494 s) and ``make GRADE=fast
  build/fast/pnr/final.def`` (210 s) rebuilt every released build with its
  digests: release 1.0's synthesized netlist ``2ce82cdb...`` and final DEF
  ``5ffdcacd...``, release 1.2's ``58dcb6bf...`` and ``6e41f7dd...``,
  release 1.3's final DEF ``3a4005e8...``, release 1.4's ``4e2b105b...``
  and the 1.2 GHz grade's ``7e031bab...``, as in run 29.

The GDS files of runs 35 and 36 have the same length and differ in 924
bytes, all in the BGNLIB and BGNSTR records, which hold the time stamps of
the library and its 153 cells.

Not run: sign-off's DRC with other window draws, and the mutant draws 11 and
23, which run 33 ran on the same RTL and bench.
