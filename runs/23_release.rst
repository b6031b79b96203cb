Run 23: release 1.2
===================

Release 1.2 was cut from commit d249fc9, which adds to run 22's commit the
``levelties`` case of the white-level tests, the README and the plan's notes.
Three fresh clones of that commit ran with empty build folders and an empty
HOME, at 4 threads each, side by side.

Release sign-off
----------------

``make GRADE=eco signoff SIGNOFF_FLAGS=--release`` built the released
layout, the patched synthesis and the layout ECO, and ran the whole sign-off
with the release bars, the memory test's power run and the own checks. It
took 2,587 s with exit 0::

    PASS  frozen       7 of 7 items passed, 167 s
    PASS  slack        54 of 54 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every figure lay within the record's 2% of run 22's: setup +37.7 ps at SS,
hold +4.8 ps at FF, 652 cells added, 58 removed, 1,041 nets rerouted,
2,113.8 Mpixel/s, 5,208 MBIST cycles, 92.5 mW and 0.56% drop on the
workload (estimates). The own checks passed: equivalence of the final
netlist with the patched RTL, the floorplan with the released outline and
pin plan, depth 14, SLVT 1.5%, 16 chains of 529 shifted through, macro slack
496.1 ps in func and mbist (estimate), and 10 of 10 four-state runs. The
memory test's power run passed at 83.3 mW and 0.74% drop (estimates).

Digests
-------

In the same clone:

=================================  ====================  =======================
file                               md5                   as
=================================  ====================  =======================
build/synth/rze.v                  ``2ce82cdb...``       release 1.0
build/pnr/final.def                ``5ffdcacd...``       release 1.0 (run 13)
build/eco/pnr/final.def            ``6e41f7dd...``       runs 21 and 22
=================================  ====================  =======================

In the second clone, ``make GRADE=fast build/fast/pnr/final.def`` gave the
1.2 GHz grade's final DEF md5 ``7e031bab...``, that of runs 18, 19 and 20, so
that grade builds as in release 1.1.

Views
-----

``make GRADE=eco views check-views`` in the first clone took 115 s and
passed::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC,
    pin_plan as released (a91c29c42aac9782), lef as released (519539399cd99a2b)

Each stand-alone SDC gave the same 488 port slacks as the mode's SDC with
the sign-off helper. doc/integration.rst (Release 1.2) compares these views
with release 1.0's.

Mutants
-------

The default draw, with the ``levelties`` case in the bench, caught 29 of 30
and 18 of 20: survivor 19 (the stripe bit's reset value in the round stage,
run 22) and the released 95 and 100. The draw with seed 11 caught 28 of 30
and 19 of 20, since the tie-term mutant 9 of run 22 now fails the
white-level run. Its survivors 17, 27 and 98 are the released ones. The
draw with seed 23 caught 30 of 30 and 20 of 20.

CI
--

The third clone ran ``.ci/run`` with an empty HOME: 28 of 28 steps passed in
834 s, among them the case regeneration, the frozen sources' digests and
release 1.2's bench with coverage and mutants.

Not checked
-----------

The released grade's and the 1.2 GHz grade's whole sign-offs were not run
again, since their sources and layouts keep their digests. The views of
release 1.2 have not been read by a top level.
