Run 45: release 1.7
===================

Release 1.7 is commit bf109ab, tagged ``v1.7``. Each design ran from its own
clean clone of the tag with an empty build folder, side by side, at 4 threads
for the sign-off and the layouts' own thread counts::

    make GRADE=lpfix signoff SIGNOFF_FLAGS=--release      # 2,943 s with the own checks
    make GRADE=widefix signoff SIGNOFF_FLAGS=--release    # 2,781 s
    make GRADE=fastfix signoff SIGNOFF_FLAGS=--release    # 2,766 s
    make GRADE=... views check-views fix-tests-fault

==========  =====================================================================
design      result
==========  =====================================================================
lpfix       ``SIGNOFF PASS rze_lpfix: 28 passed``, goals 4 of 4, record 18 of 18
widefix     ``SIGNOFF PASS rze_widefix: 28 passed``, goals 3 of 3, record 17 of 17
fastfix     ``SIGNOFF PASS rze_fastfix: 28 passed``, goals 3 of 3, record 17 of 17
==========  =====================================================================

Every own check passed in each, the spare checks of lpfix and widefix with
their own maps, the gate enable check of lpfix and the mbist power runs
among them. The views were made with each design's own spare map, and
``check-views`` passed. ``fix-tests-fault`` failed both new tests on each
base's RTL, as it must. The synthesized netlists and final DEFs are run 44's
(``08606f09``/``decb6122``, ``00753237``/``a4d85871`` and
``9c7685b5``/``d8694b42``). The GDS files have digests other than run 44's
(``a15f8e00``, ``26bc7289`` and ``9bb751e0``); they were not compared byte by
byte.

In two more clean clones of the tag, the released grades were built to their
final DEFs, at their own thread counts::

    make build/pnr/final.def                        # synthesis 2ce82cdb, DEF 5ffdcacd (release 1.0)
    make GRADE=fast build/fast/pnr/final.def        # 7e031bab (release 1.1)
    make GRADE=wide build/wide/pnr/final.def        # bb79ac50 (release 1.5)
    make GRADE=lp build/lp/pnr/final.def            # cae01b46 (release 1.6)

Each kept its released digest, the derivative's with release 1.4's RTL now
made by metal/sources.mk. Releases 1.2 to 1.4 do not build at the tag. Their
digests were last rebuilt in run 43 at 01b6450.

CI (``.ci/run`` with an empty HOME) passed at 35e2a18 in 902 s, 40 steps of
40; the commits after it change documents and run records only.
