Run 29: release 1.4
===================

Release 1.4 is commit 53ed209, tagged ``v1.4``. From clean clones of it with
empty build folders, at 4 threads:

* ``make GRADE=metal signoff SIGNOFF_FLAGS=--release`` printed
  ``SIGNOFF PASS rze_metal: 29 passed`` with the release bars, the record
  among them (17 of 17 figures as run 28 recorded them). Every own check
  passed: equivalence (EQUIVALENT), floorplan, depth (14 cycles), SLVT share,
  the scan shift through 16 chains of 533, macro slack (496.1 ps, estimate),
  the four-state bench (10 of 10, ``frameend,white_level,clipped`` among
  them), the tap proof (EQUIVALENT, 20 s) and the spare map (22 used, 482
  free); the memory test's power run passed. The whole run took 2,852 s.
  ``signoff/pending`` held the row of the tap losses, which the command
  takes as the project's own and does not judge.
* ``make GRADE=metal views check-views`` then passed in the same clone in
  110 s: LEF ``519539399cd99a2b`` and pin plan ``a91c29c42aac9782``, release
  1.0's; 488 port slacks in each mode as with the sign-off helper.
* Digests in the same clone: release 1.0's synthesized netlist
  ``2ce82cdb...`` and final DEF ``5ffdcacd...``, release 1.2's
  ``58dcb6bf...`` and ``6e41f7dd...``, release 1.3's final DEF
  ``3a4005e8...``, and release 1.4's final DEF ``4e2b105b...``, run 28's.
* ``make GRADE=fast build/fast/pnr/final.def`` in a clean clone of d0f4c8c,
  whose build files equal the release's (later commits change records and
  documents alone), gave run 18's digest ``7e031bab...`` in 243 s.
* ``.ci/run`` passed 31 of 31 steps with an empty HOME in 1,207 s on the
  release commit.

Not run: the mutant draws 11 and 23, and sign-off's DRC with other window
draws.
