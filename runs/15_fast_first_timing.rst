Run 15: first timing of the 1.2 GHz grade
=========================================

The speed grade 1.2 GHz (``GRADE=fast``) builds the released RTL with
``clk_core`` at 833 ps and every bound of one core period at 833 ps, in
build/fast, from commit 7c096cf. This run measured where the grade starts.
Every slack is at SS for setup and FF for hold.

Released placement at 833 ps
----------------------------

The released grade's placed database (6_place of release 1.0's flow, made
at 941 ps) was timed in func against the fast grade's constraints with
``make endpoint-units UNITS_SDC_DIR=constraints_fast``. The same database
timed against the released constraints has exactly the same 519 endpoints
under +108 ps, so every slack moves by the 108 ps of the period::

    endpoints with setup slack below 0 ps at the slow corner, func, 6_place: 519
    unit               endpoints    worst_ps
    u_direction              387       -44.8
    u_interp0                  5       -26.9
    u_interp1                 11       -47.5
    u_recon                   91       -41.6
    u_stripe_ctrl             15       -25.9
    u_window                   8       -40.3
    u_writer                   2       -35.4

The worst path runs from the horizontal phase ``u_interp1.fx_q[3]`` to the
row select ``u_interp1.row_q[1][21]`` (-47.5 ps), and the next from the
estimator's ``av_q`` to ``lane_sum_q`` (-44.8 ps). Three quarters of the
failing ends are the direction estimator's. Release 1.0's final layout met
941 ps by +37.7 ps at sign-off, 22.8 ps less than this placement's +60.5 ps,
so the same netlist would end near -70 ps at 833 ps, as the plan expected.

Synthesis and placement at 833 ps
---------------------------------

The fast grade synthesizes for its own period. Synthesis estimated the clock
missed by 14 ps, with 42,462 cells (12.6% SLVT) against the released 41,152
(13.5% SLVT). Its global placement, before any repair, had 479 ends under
zero, 392 of them in the estimator::

    endpoints with setup slack below 0 ps at the slow corner, func, 5_global_place: 479
    u_direction              392      -102.8     lane_balance_q -> lane_w
    u_recon                   73       -74.9     lane_w -> green_q
    u_writer                   7       -52.9
    u_mbist                    2       -52.9
    u_window                   3       -26.3

Timing repair in the placement stage, with LVT cells only as in the released
flow, brought the worst slack to +21.3 ps on 48,527 cells. The stages after
it were run as released.

After the tree
--------------

After the tree the worst three ends were the scan inputs of chains 1 to 3,
whose first flops are the ring node's (``u_ring.out_data_q[0]``,
``out_data_q[4]`` and ``out_sop_q``). Outside shift the scan inputs take the
stream budget on ``clk_core``, so these ends are crossings, bounded by one
core period from an input delay counted from the reference register's clock
arrival. At sign-off the launch starts at 694 ps (319 ps of tree to
``u_window.g_row[4].slot_q[48]`` and 375 ps of budget), which leaves 120 ps
for the pin's buffers and hold cells. The clock domain's own worst end was
+12.5 ps.

==========================  ===========  ==========================================
stage (flow's timer)        setup WNS    worst end
==========================  ===========  ==========================================
global placement            -102.8 ps    ``u_direction.lane_w[7]``
placement, repaired         +21.3 ps     ``u_direction.bv_q[2][3][8]``, from the window
tree                        -64.8 ps     ``u_ring.out_sop_q``, from ``scan_in[3]``
ECO                         +3.1 ps      ``u_ring.out_data_q[0]``, from ``scan_in[1]``
==========================  ===========  ==========================================

Sign-off timing
---------------

The layout was finished to GDS and judged by ``signoff run
signoff/rze_fast.toml -j 4 --only timing`` (860 s). Every timing check
passed::

    PASS  slack        54 of 54 items passed, 860 s

=====  ======  ===========  ===========
mode   corner  setup (ps)   hold (ps)
=====  ======  ===========  ===========
func   SS      +3.2         +29.3
func   TT      +131.9       +16.8
func   FF      +203.7       +8.7
shift  SS      +9,948.9     +16.0
shift  FF      +9,972.7     +8.9
=====  ======  ===========  ===========

mbist reads as func. The three worst ends are the scan inputs into the ring
node (+3.2, +9.1 and +9.9 ps). In ``clk_core`` the worst is
``in_valid`` to ``u_writer.half_q[19]`` (+21.3 ps), then the window into the
estimator's ``bh_q`` (+25.9 ps).

What followed
-------------

The grade met 833 ps on its first layout, with the synthesis for its own
period and the released flow. SLVT in repair, useful skew and RTL changes
were not needed, and none were made. The scan inputs' margin of 3 ps rests on
the chain order, which run 16 changes. The run was not recorded, and the
whole sign-off of the grade is run 17.
