Run 43: release 1.6
===================

Release 1.6 is commit 01b6450, tagged ``v1.6``. From clean clones of it with
empty build folders, at 4 threads for the sign-off and 8 for the layout:

* ``make GRADE=lp signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF PASS
  rze_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults`` with the release bars, goals 4 of 4 and the record 18 of 18 (run
  42's figures), in 2,426 s. Every own check passed: equivalence
  (EQUIVALENT), floorplan, depth, SLVT share, the scan shift through 16
  chains of 533 to 534, macro slack in func and mbist, the four-state bench
  (10 of 10), the spare checks (584 rows of the map equal to the DEF), the
  new gates' enables at 40 ps or more, and the memory test's power run
  (78.815 mW). The synthesized netlist (``bfaa513f...``) and the final DEF
  (``cae01b46...``) are run 42's, and so are setup (+8.7 ps func and mbist,
  +4,722.3 ps shift at SS), hold (+9.1 ps at FF in every mode) and
  ``logic_power_mw`` (17.469 mW of 87.373 mW).
* ``make GRADE=lp views check-views check-views-fault`` then passed in the
  same clone in 116 s, with the LEF and pin plan at release 1.0's content
  digests (``519539399cd99a2b...`` and ``a91c29c42aac9782...``), and each of
  the seven planted view faults failed the check.
* The power breakdown, the zoom 2.0 case (21.800 mW outside the macros),
  the tap offsets (4 hold cells at macro inputs on the final layout) and the
  spare checks gave run 42's figures.
* In a second clean clone of the same commit, ``make GRADE=metal
  build/metal/pnr/final.def``, ``make GRADE=fast build/fast/pnr/final.def``
  and ``make GRADE=wide build/wide/pnr/final.def`` (706 s in all) rebuilt
  every released build with its digests: release 1.0's synthesized netlist
  ``2ce82cdb...`` and final DEF ``5ffdcacd...``, release 1.2's
  ``58dcb6bf...`` and ``6e41f7dd...``, release 1.3's final DEF
  ``3a4005e8...``, release 1.4's ``4e2b105b...``, the 1.2 GHz grade's
  ``7e031bab...`` and release 1.5's ``bb79ac50...``.

``make ci`` on a clean clone of commit 536881d passed every step in 801 s,
while the release sign-off ran beside it. The level's steps in it took 249 s
(layout through global placement, equivalence, early sign-off and floorplan
check), 259 s (bench, coverage and mutants) and 12 s (planted gates).

The GDS files of runs 42 and 43 have the same length and differ in 882
bytes, all in the BGNLIB and BGNSTR records, which hold the time stamps.

Not run: sign-off's mutant draws other than CI's, an IR drop run of the
zoom 2.0 case, and a comparison of the views' port slacks with release
1.4's.
