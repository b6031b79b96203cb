Run 19: release 1.1, both grades
================================

Release 1.1 is commit efa331d. Two fresh clones of it, each with an empty
build folder and 4 threads, ran side by side:

* ``make signoff SIGNOFF_FLAGS=--release`` for the released grade, 4,095 s,
  exit 0.
* ``make GRADE=fast signoff SIGNOFF_FLAGS=--release`` for the 1.2 GHz grade,
  4,228 s, exit 0.

Each then ran ``make views check-views`` for its grade. With the release
bars, nothing may stand open, and the record check holds the main figures
within 2% of runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rze_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed in both clones, each behind its grade guard: the
equivalence proof of the final netlist, the floorplan, depth (14 cycles),
SLVT share, scan shift (16 chains of 523 to 524), macro slack in func and
mbist, the four-state bench (9 of 9) and the memory test's power run.

============================  ======================  ======================
figure                        1.0625 GHz grade        1.2 GHz grade
============================  ======================  ======================
setup WNS, SS                 +37.7 ps                +23.5 ps
hold WNS, FF                  +9.4 ps                 +10.3 ps
cell area                     7,786.3 um2             8,070.9 um2
throughput                    2,113.8 Mpixel/s        2,387.8 Mpixel/s
memory test                   5,208 cycles            5,223 cycles
power, workload and mbist     92.3 and 83.1 mW        105.5 and 94.6 mW
============================  ======================  ======================

Every figure equals that of the grade's recorded run (13 and 18).

The released grade
------------------

The released clone synthesized to md5 ``2ce82cdb...``, release 1.0's
netlist, and its final DEF has md5 ``5ffdcacd...``, the same as release 1.0's
final DEF from run 13. So the layout scripts, changed since release 1.0 to
take a grade's options and constraint folder, still build release 1.0's
layout, and the views that the chip integrated still hold.

Views
-----

``make check-views`` passed for both grades. It read each grade's three
stand-alone SDCs in a timer session without the sign-off helper, found the
same reference pins and 488 port slacks as the grade's own SDCs give with the
helper, and found each grade's LEF and the pin plan equal to release 1.0's::

    views check: PASS, netlist 124 ports, LEF over 53 supply straps, 6 Liberty, 3 SPEF, GDS, 3 SDC, pin_plan as released (a91c29c42aac9782), lef as released (519539399cd99a2b)

The stand-alone SDCs name these reference registers, from which the stream
and scan budgets count. The slacks are those of the views check's own
two-corner session:

=====  =======  ========================================  ==================================  ===========  =========
grade  mode     ``clk_core`` reference                    ``clk_ring`` reference              setup, SS    hold, FF
=====  =======  ========================================  ==================================  ===========  =========
941    func     ``u_writer.rows_left_q[4]``               ``u_ring.right_fits_q``             +37.0 ps     +9.4 ps
941    shift    ``u_window.g_row[3].slot_q[62]``          none                                +4,729.8 ps  +9.4 ps
833    func     ``u_stripe_ctrl.rd_cfg_q[94]``            ``u_ring.addr_q[6]``                +25.1 ps     +10.3 ps
833    shift    ``u_stripe_ctrl.queue_q[1][84]``          none                                +4,749.0 ps  +10.3 ps
=====  =======  ========================================  ==================================  ===========  =========

mbist names the same registers as func in both grades. The fast clone's final
DEF has the md5 of run 18's (``7e031bab...``), so the layout repeats exactly
from a clean checkout at a fixed thread count.

``make views-compare`` in the fast clone then held each timing model
against the block's own paths at the ports. After the 5% derate that the
level above applies, the models agree within 0.6 ps of clock to output,
except in the func SS model, whose clock to ``in_ready`` is 9.9 ps later
than the block's. Every model asks more hold at ``in_valid`` than the block
needs, by 5.2 ps at SS, 3.6 ps at TT and 2.6 ps at FF. Both differences lie
on the safe side, and neither was traced.

Not run
-------

The fast grade's mutant draws with seeds 11 and 23, and DRC with other
seeds, were not run. No top has read either grade's views.
