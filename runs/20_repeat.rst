Run 20: both grades again from commit ab2aa76, other draws, the models' differences traced
=========================================================================================

Fresh clones of commit ab2aa76, each with an empty build folder, at 4
threads. The commit differs from release 1.1 (efa331d) only in the README and
the run records.

CI
--

``.ci/run`` in a fresh clone with an empty HOME: 23 of 23 steps passed in
596 s.

The 1.2 GHz grade
-----------------

``make GRADE=fast signoff`` took 2,536 s and printed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no copy of the locked files
beside it. Setup +23.5 ps at SS, hold +10.3 ps at FF, as in run 18. Every own
check passed, among them the four-state bench (9 of 9) and the memory test's
power run. The final DEF has md5 ``7e031bab...``, that of runs 18 and 19, so
the fast layout repeats from a clean checkout for the third time.

``make GRADE=fast views check-views`` passed::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC, pin_plan as released (a91c29c42aac9782), lef as released (519539399cd99a2b)

The draws that run 19 left out, each by ``signoff run signoff/rze_fast.toml
--only ... --seed N`` with its own output folder:

==========  ==========================  ======================  ===========================
draw        mutants, all                mutants, control        DRC
==========  ==========================  ======================  ===========================
seed 11     28 of 30 (93.3%)            19 of 20 (95%)          pass, 77,341 stock markers
seed 23     30 of 30                    20 of 20                pass, 76,600 stock markers
==========  ==========================  ======================  ===========================

The survivors of draw 11 are 17 and 27 (all) and 98 (control), the same
mutants of the same RTL as in the released grade's draw 11, which review rows
S16, S17 and S20 list. The stock markers lie in the 15 rules that the sign-off
deck does not judge on any block.

The released grade
------------------

``make views`` in a fresh clone built the released layout and views in
291 s. The synthesized netlist has md5 ``2ce82cdb...`` and the final DEF
``5ffdcacd...``, release 1.0's both. ``make views-compare`` gave the figures
of run 14.

The models' clock to ``in_ready``
---------------------------------

``in_ready`` is a NOR of two registers, ``u_writer.in_ready_q`` and the core
reset synchronizer's ``u_core_reset.sync_n_q``. A timer session on each
grade's views, with the view's corner alone, reported the two paths to the
port in the mode and at the corner of each difference:

=====  ===========  ===================================  ========  =========  ========
grade  model        startpoint                           arrival   CRPR       slack
=====  ===========  ===================================  ========  =========  ========
941    shift SS     ``u_writer.in_ready_q``              409.5 ps  29.0 ps    9,352.9
941    shift SS     ``u_core_reset.sync_n_q``            401.7 ps  15.2 ps    9,346.8
833    func SS      ``u_core_reset.sync_n_q``            392.6 ps  23.5 ps    188.1
833    func SS      ``u_writer.in_ready_q``              383.0 ps  13.5 ps    187.7
=====  ===========  ===================================  ========  =========  ========

(fall at the port for 941 ps, rise for 833 ps; slacks in ps.) The output
budget counts from a reference register's clock pin, and the later path of
the two shares more of the tree with that register, so clock reconvergence
pessimism removal gives it back 10 to 14 ps and the earlier path has the
worst slack. The block's port report, and so ``views-compare``, shows the
worst-slack path. The model's late clock-to-output arc holds the latest
arrival (409.5 and 392.6 ps), which is the figure that a top without the
block's reference register needs. So the 8.1 and 9.9 ps are the difference
between the latest arrival and the worst-slack path, and the models are
right; a top reads ``in_ready`` up to 10 ps later than the block's own worst
path in those two views.

The fast grade's hold at ``in_valid``
-------------------------------------

The fast func models ask 5.2 ps (SS), 3.6 ps (TT) and 2.6 ps (FF) more hold
at ``in_valid`` than the block. In the SS session, all 211 endpoints that a
falling ``in_valid`` reaches were reported: the largest need, capture clock
delay and hold time less the data delay, is 96.9 ps at
``u_writer.rows_left_q[11]``, behind the writer's clock gate, and no path to
it has reconvergence credit. The model's arc gives 102.1 ps. The released
grade's worst endpoint lies behind the same clock gate and its model agrees
within 0.2 ps. The cause was not found. The difference lies on the safe side
(a top keeps more hold margin than the block needs).

Not run
-------

The released grade's whole sign-off was not rerun at this commit (run 19
ran it on efa331d). No top has read either grade's views.
