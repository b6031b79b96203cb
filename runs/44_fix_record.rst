Run 44: release 1.7's recorded sign-offs
=========================================

Release 1.7 mends two faults in the RTL that every release shares. The ring
node masked its output valid with the synchronized ring reset, so the byte
taken at the second ``clk_ring`` edge after ``rst_ring_n`` fell never left
the node. A core reset cleared the status word and its acknowledge on the
same core edge, so the word could change while the ring node, which still
saw the acknowledge high, copied it into a register that is no
synchronizer. fix/rtl_BASE.patch drives ``ring_out_valid`` from its register
alone, moves the core side of the status handshake to the ring reset in the
core domain, leaves the word without a reset, and adds an assertion in the
ring node that the word never changes while the node sees the acknowledge.
The three delivered designs were built again from RTL with the patch: the
level of release 1.6 (``GRADE=lpfix``), the derivative of release 1.5
(``GRADE=widefix``) and the 1.2 GHz grade of release 1.1 (``GRADE=fastfix``).

Only taking the word out of the core reset would not have been enough. After
a core reset of the minimum 8 core cycles the core would load a new word at
the first edge after the reset, while the node can still see the old
acknowledge for up to three ring cycles and copy then. With the handshake on
the ring reset, a core reset alone leaves it running.

Each design was signed off from its own clean clone of commit 5a4da2b with an
empty build folder, side by side::

    make GRADE=lpfix signoff SIGNOFF_FLAGS=--record      # 2,875 s with the own checks
    make GRADE=widefix signoff SIGNOFF_FLAGS=--record    # 2,714 s
    make GRADE=fastfix signoff SIGNOFF_FLAGS=--record    # 2,662 s
    make GRADE=... views check-views

All three printed ``SIGNOFF PASS ...: 27 passed``, with goals 4 of 4 on the
level and 3 of 3 on the others. Every own check passed but the spare check of the
level and the derivative, which held the new layouts to the released spare
maps and found 1,414 differing fields. Commit 35e2a18 gives each its own map
from its final database, and ``make check-spares`` then passed in the same
clones with 584 rows equal to the DEF. The excerpts are in
runs/signoff_excerpt_fix.txt.

The first pass
--------------

The working tree's first builds of the fixed RTL showed four things that the
recorded commit mends:

* The 1.2 GHz design's global route ended with one M4 edge one track over,
  near (138, 65) in the window's logic. Its placer had stopped swelling cells
  with the top 1% of its trial routes at 0.984 of capacity.
  fix/grade_fast.tcl aims the swelling at 0.95, and the next route had no
  overflow.
* Sign-off refused the bench with 14 runs, two more than it allows, so the
  new tests joined ``core_reset`` and ``ring_reset``.
* Sign-off refuses a bench that reaches inside the design, and its netlist
  runs could not build one. The status check is therefore the ring node's
  assertion, which the netlists leave out.
* The assertion first armed itself with a flop, as the FIFO's checks do. The
  four-state bench's random start 18 then exited 1 with ``BENCH PASS`` and no
  error line, also with the flop alone and no assertion. It now waits for the
  first rising edge of the node's reset in an initial block, and all four
  random starts pass. One failing run of the same start came from a stale
  simulator cache and passed once the cache was cleared.

Figures
-------

=====================================  ===================  ===================  ===================
figure                                 lpfix (release 1.6)  widefix (1.5)        fastfix (1.1)
=====================================  ===================  ===================  ===================
setup at SS, func and mbist            +44.9 ps (+8.7)      +34.0 ps (+47.3)     +28.5 ps (+23.5)
setup at SS, shift                     +4,725.5 ps          +4,483.0 ps          +4,526.2 ps
hold at FF, func and mbist             +9.2 ps (+9.1)       +8.3 ps (+8.6)       +10.5 ps (+10.3)
hold at FF, shift                      +5.6 ps (+9.1)       +8.3 ps (+7.3)       +10.5 ps (+10.3)
macro path setup slack at SS           499.2 ps (480.2)     480.8 ps (534.0)     365.5 ps (392.0)
throughput                             2,113.8 Mpixel/s     2,113.8 Mpixel/s     2,387.8 Mpixel/s
MBIST                                  5,208 cycles         5,208 cycles         5,223 cycles
synthesized cells                      38,554 (38,453)      44,125 (43,590)      42,649 (42,462)
placed cells                           46,174 (45,978)      55,244 (54,494)      53,051 (53,637)
SLVT share                             3.9% (3.1%)          1.2% (1.1%)          1.6% (1.5%)
scan chains                            16 of 533 to 534     16 of 567 to 568     16 of 523 to 524
static IR drop, func and mbist         0.60%, 0.82%         0.42%, 0.46%         0.67%, 0.87%
power, workload                        88.214 mW (87.373)   94.116 mW (94.2)     105.401 mW (105.5)
power outside the macros               18.310 mW (17.469)   24.122 mW            26.075 mW
power, mbist                           79.031 mW (78.815)   84.905 mW (85.2)     94.417 mW (94.6)
coverage, lines and branches           99.8%, 99.6%         99.8%, 99.6%         99.8%, 99.6%
mutants, all and control               29 of 30, 18 of 20   29 of 30, 18 of 20   30 of 30, 18 of 20
DRC, LVS                               0 beyond the stock,  the same             the same
                                       clean
=====================================  ===================  ===================  ===================

The figures in parentheses are the base's recorded figures (runs 42, 35 and
18). Power, IR drop and the macro paths rest on the macro's typical-only view
and the locked power per macro, so they are estimates. Line coverage fell
from 100% to 99.8% because the coverage runs count the assertion's block:
its initial block and its branch for a word that changes during the node's
reset are never reached (coverage/uncovered.txt, beside the released
``r0_mod`` branch).

On the level, the new gates' enables keep at least 82.8 ps at SS
(``clockgate$_42``, from ``in_valid``), the pair address gates 188.2 ps, the
write data gates 192.2 ps, the window slots 509.6 ps and the stripe queue
629.3 ps. Its logic draws 0.841 mW more than release 1.6's, still under the
limit of 20.4 mW, with 36.2 ps more setup slack. The layout differs from
release 1.6's in every stage after synthesis, and the cause of the
difference was not looked into.

The final files have these digests (md5):

=========  ============  ============  ============
design     netlist       DEF           GDS
=========  ============  ============  ============
lpfix      ``08606f09``  ``decb6122``  ``51f61ce2``
widefix    ``00753237``  ``a4d85871``  ``fd79f143``
fastfix    ``9c7685b5``  ``d8694b42``  ``7e8da838``
=========  ============  ============  ============

Tests
-----

The bench patches fix/tb_BASE.patch add two tests. ``ring_reset_edge``
presents a byte for every ring edge and drops ``rst_ring_n`` at 0.01, 1.3,
2.9, 4.6, 6.2, 7.8, 9.4 and 9.99 ns after an edge E0. The next node must
sample the bytes taken at E1 and E2 with their data and sop, and no valid from
the byte taken at E3 through the reset. ``status_core_reset`` leaves a
finished memory test in STATUS, sets the handshake's phase with a ring reset,
and drops ``rst_core_n`` at eight delays from 0.1 to 27.4 ns after the
acknowledge rises, so that the reset acts on both sides of the node's copy
edge. Every STATUS read after it must give the word before the reset or the
cleared one.

``make GRADE=... fix-tests-fault`` runs both tests on each base's own RTL
with the assertion added to a copy of its ring node. On all three bases the
ring test printed ``BENCH FAIL: ring_reset_edge, 8 errors``, the first being::

    ERROR at 233.700 ns: ring reset 0.01 ns after E0: E3 samples valid 0 data a0 sop 0,
    expected the byte taken at E2, data a0 sop 0

and the status test failed on the assertion::

    ERROR: build/lpfix/fix-faults/rze_ring_node.sv:454: status word changed while
    the ring node sees its acknowledge

The released ``core_reset`` test also fails on the assertion with the base's
RTL (3 times on the level). The whole-word check of the STATUS reads cannot
fail in a zero-delay simulation, since the copy is then always the old or the
cleared word.

The gate enable check
---------------------

``lp/gate_slack.tcl`` now stops with an error when an enable keeps less than
40 ps (commit 3ca5d08). Its planted case gives the net into pair 0's address
gate enable 0.9 ns on a globally placed database. On the first pass's
database of the level that enable fell from +510.4 ps to -434.5 ps, and the
check failed with ``gate slack func: FAIL, some enables under 40 ps``. The
same run without the plant passed. CI runs the planted case after the
level's global placement.

Not run
-------

* The power breakdowns, the zoom 2.0 case, the tap offsets and the worst
  paths of the level were not run on the new layouts.
* The views check passed here with the released spare maps in the views;
  the release run makes the views again with the designs' own maps.
* The port slacks of the new views were not compared with the bases'.
