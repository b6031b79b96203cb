Runs
====

One row for each run that decided something. Slacks are at SS for setup
and at FF for hold, in ps, with 5% OCV and the SDC's uncertainty. Area is
standard cells and taps in um2, macros not counted. Runs 1 to 14 are of the
1.0625 GHz grade at 941 ps, and the rows from run 15 on name their grade.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - 324514b
     - synthesis, floorplan
     - +2 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,139
     - `01_first_synthesis.rst`
   * - 2
     - before the first commit of the flow
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,144
     - `02_power_grid_pitch.rst`
   * - 3
     - before the first commit of the flow
     - global placement, scan stitched
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,144
     - `03_chain_ends.rst`
   * - 4
     - 324514b
     - detailed placement, trial global route
     - +62.5
     - 0
     - -13.6
     - 0
     - n/a
     - 7,959
     - `04_trial_placement.rst`
   * - 5
     - 324514b
     - clock tree trials
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `05_clock_tree_taps.rst`
   * - 6
     - e8491b9, layout A
     - whole sign-off
     - +43.0
     - 0
     - +5.5
     - 0
     - 0
     - 7,814
     - `06_first_signoff.rst`
   * - 7
     - e8491b9, layout B
     - whole sign-off, recorded
     - +30.6
     - 0
     - +0.9
     - 0
     - 0
     - 7,747
     - `07_recorded_signoff.rst`
   * - 8
     - 083d12c, bench 1f4957e
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `08_mutant_survivors.rst`
   * - 9
     - 2cf22d0 to f1bea90, aedea38
     - bench: start-up checks, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `09_bench_findings.rst`
   * - 10
     - 3a87fec, layout of run 7
     - hand-off views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `10_views.rst`
   * - 11
     - 96bfbf0
     - whole sign-off, SIGNOFF PASS, not recorded
     - +30.6
     - 0
     - +8.6
     - 0
     - 0
     - 7,842
     - `11_hold_margin.rst`
   * - 12
     - aedea38 to 0f26bb2
     - mutant draws 11 and 23
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `12_mutant_draws.rst`
   * - 13
     - 9530a60, clean clone
     - whole sign-off, SIGNOFF PASS, recorded
     - +37.7
     - 0
     - +9.4
     - 0
     - 0
     - 7,786
     - `13_clean_signoff.rst`
   * - 14
     - 9530a60, clean clone
     - release bars, views, DRC draws
     - +37.7
     - 0
     - +9.4
     - 0
     - 0
     - 7,786
     - `14_release.rst`
   * - 15
     - 7c096cf
     - 1.2 GHz: released placement timed at 833 ps; the grade's first
       layout to sign-off timing
     - +3.2
     - 0
     - +8.7
     - 0
     - n/a
     - n/a
     - `15_fast_first_timing.rst`
   * - 16
     - e813e96
     - 1.2 GHz: chain starts and routability, ECO stage (flow's timer)
     - +23.8
     - 0
     - +9.2
     - 0
     - n/a
     - n/a
     - `16_fast_chains_routability.rst`
   * - 17
     - 3933a98, clean clone
     - 1.2 GHz: whole sign-off, SIGNOFF PASS (not committed)
     - +24.3
     - 0
     - +4.2
     - 0
     - 0
     - 8,009
     - `17_fast_signoff.rst`
   * - 18
     - 869ecbb, clean clone
     - 1.2 GHz: whole sign-off, SIGNOFF PASS, recorded
     - +23.5
     - 0
     - +10.3
     - 0
     - 0
     - 8,071
     - `18_fast_record.rst`
   * - 19
     - efa331d, two clean clones
     - both grades: release bars, own checks and views, SIGNOFF PASS
     - +37.7 / +23.5
     - 0
     - +9.4 / +10.3
     - 0
     - 0
     - 7,786 / 8,071
     - `19_release.rst`
   * - 20
     - ab2aa76, clean clones
     - both grades repeated, CI, fast draws 11 and 23, models traced
     - +23.5 (1.2 GHz)
     - 0
     - +10.3 (1.2 GHz)
     - 0
     - 0
     - 8,071
     - `20_repeat.rst`
   * - 21
     - 209f02d
     - white-level ECO: trial patch through the final layout, frozen and slack groups
     - +37.7
     - 0
     - +4.8
     - 0
     - 0
     - n/a
     - `21_eco_trial.rst`
   * - 22
     - 5779fe4, clean clone
     - white-level ECO: whole sign-off, SIGNOFF PASS, recorded
     - +37.7
     - 0
     - +4.8
     - 0
     - 0
     - 7,863
     - `22_eco_signoff.rst`
   * - 23
     - d249fc9, three clean clones
     - release 1.2: release bars, own checks, views, digests, draws 11 and 23, CI
     - +37.7
     - 0
     - +4.8
     - 0
     - 0
     - 7,863
     - `23_release.rst`
   * - 24
     - 198b469, 69b109c, a50f278
     - spare cells: first builds, whole sign-off of the first (frozen and record failed), targets set
     - +37.2
     - 0
     - +4.4, then +4.6
     - 0
     - 0
     - 7,936
     - `24_spare_first.rst`
   * - 25
     - a50f278, clean clone
     - spare cells: whole sign-off, SIGNOFF PASS, recorded
     - +37.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,936
     - `25_spare_signoff.rst`
   * - 26
     - e5705cf, three clean clones
     - release 1.3: release bars, own checks, views, digests, CI
     - +37.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,936
     - `26_release.rst`
   * - 27
     - cdef99b to f0bbc81
     - metal-only fix: tap proof, held-net routing, three change lists, first sign-off groups, targets set
     - +37.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,936
     - `27_metal_first.rst`
   * - 28
     - 5c63f4e, clean clone
     - release 1.4: whole sign-off recorded, SIGNOFF PASS, every own check passed
     - +37.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,936
     - `28_metal_signoff.rst`
   * - 29
     - 53ed209, clean clones
     - release 1.4: release bars, own checks, views, digests, CI
     - +37.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,936
     - `29_release.rst`
   * - 30
     - 4b90ad4 to 52e38f0
     - derivative: synthesis, channel trials, layout to GDS, RTL freeze
     - +22.3
     - 0
     - +8.9
     - 0
     - n/a
     - 8,184
     - `30_wide_first.rst`
   * - 31
     - 85ac41a, clean clone
     - derivative: whole sign-off, SIGNOFF FAIL (bench sources not built, no record row)
     - +22.3
     - 0
     - +8.9
     - 0
     - 0
     - 8,184
     - `31_wide_signoff.rst`
   * - 32
     - c2b0937, clean clone
     - derivative: whole sign-off recorded, SIGNOFF PASS, every own check passed
     - +22.3
     - 0
     - +8.9
     - 0
     - 0
     - 8,184
     - `32_wide_record.rst`
   * - 33
     - 23ed85d, clean clone
     - derivative: mutant draws 11 and 23, survivors argued (rows W5, W6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `33_wide_mutant_draws.rst`
   * - 34
     - 0fa2bc3 to 2fbf55c
     - derivative: chain ends, port buffers, FIFO region (not kept), spares, layout trials
     - +39.3 (layout tools)
     - 0
     - +8.8 (layout tools)
     - 0
     - n/a
     - n/a
     - `34_wide_closure.rst`
   * - 35
     - 83e38e7, clean clone
     - derivative: whole sign-off recorded with spares and views, SIGNOFF PASS, every own check passed
     - +47.3
     - 0
     - +7.3
     - 0
     - 0
     - 8,250
     - `35_wide_record.rst`
   * - 36
     - 0718e8b (v1.5), clean clones
     - release 1.5: --release sign-off, SIGNOFF PASS, views, released digests kept
     - +47.3
     - 0
     - +7.3
     - 0
     - 0
     - 8,250
     - `36_release.rst`
   * - 37
     - 9b29174, release 1.4's final build
     - power run on release 1.4's final build, broken down by class and
       register group, and a zoom 2.0 case (estimates)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,936
     - `37_lp_baseline.rst`
   * - 38
     - c571725 with 5c83ece and f09184b
     - the level's bench with the stripe queue check: bench, coverage and
       mutants (96.7%, 90%), four-state and gate-level runs, 39 planted
       gate faults caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `38_lp_bench.rst`
   * - 39
     - aaa977e, then c571725 with the queue gate
     - the level's first full pass, whole sign-off (28 of 29 groups) and
       power runs with breakdowns
     - +42.7
     - 0
     - +8.0
     - 0
     - 0
     - 7,751
     - `39_lp_first_pass.rst`
   * - 40
     - 68e1117 with the chain cut's --clock-order (3c33783)
     - the level's chains ordered by clock: layout, power, timing and IR
       drop runs, chain, spare, gate and macro checks (kept); two orders
       with shorter links stopped in global routing (not kept)
     - +28.5
     - 0
     - +8.6
     - 0
     - n/a
     - 7,439
     - `40_lp_chain_order.rst`
   * - 41
     - 68e1117 with the power recovery (d72d7fc) and the macro tap cell
       (0a6d733)
     - the level's power recovery in the ECO (kept, figures here) and
       BUFx6f macro taps (saving alone, +42.2 ps setup, +7.5 ps hold,
       7,600 um2, left off with the other steps in run 42):
       layout, power and timing runs, chain, spare, gate and macro checks;
       recovery after the tree and other tree arguments (not kept)
     - +4.6
     - 0
     - +8.4
     - 0
     - n/a
     - 7,562
     - `41_lp_steps.rst`
   * - 42
     - 85b62e1, clean clone
     - the level's recorded sign-off, SIGNOFF PASS with goals 4 of 4,
       17.469 mW outside the macros; views, power breakdowns, zoom 2.0,
       taps and spares
     - +8.7
     - 0
     - +9.1
     - 0
     - 0
     - 7,272
     - `42_lp_record.rst`
   * - 43
     - 01b6450, tagged v1.6
     - release 1.6 from clean clones: SIGNOFF PASS with the release bars,
       views check, released digests
     - +8.7
     - 0
     - +9.1
     - 0
     - 0
     - 7,272
     - `43_release.rst`
   * - 44
     - 5a4da2b, clean clones
     - release 1.7's recorded sign-offs of lpfix, widefix and fastfix, SIGNOFF
       PASS each; views, own checks (the spare maps of lpfix and widefix
       followed in 35e2a18), planted faults of the new tests
     - +44.9, +34.0, +28.5
     - 0
     - +5.6, +8.3, +10.5
     - 0
     - 0
     - 7,389, 8,278, 8,045
     - `44_fix_record.rst`
   * - 45
     - bf109ab, tagged v1.7
     - release 1.7 from clean clones: SIGNOFF PASS with the release bars for
       lpfix, widefix and fastfix, views checks, planted faults of the new
       tests, released digests
     - +44.9, +34.0, +28.5
     - 0
     - +5.6, +8.3, +10.5
     - 0
     - 0
     - 7,389, 8,278, 8,045
     - `45_release.rst`
