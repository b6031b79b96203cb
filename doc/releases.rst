Richmond-RZE releases
=====================

A release is a tagged commit whose whole sign-off printed ``SIGNOFF PASS``
with the release bars, from clean checkouts with empty build folders at 4
threads. The 1.0625 GHz grade went from release 1.0 through an ECO of its
routed layout (1.2), spare cells in its base layers (1.3) and a fix in metal
alone (1.4), each built on the database of the one before, whose sources stay
frozen. The 1.2 GHz grade is release 1.1 and has none of these changes.
Release 1.5 is a derivative with one 256x128 macro for each line buffer,
built from RTL with release 1.4's function and a layout of its own. Release
1.6 rebuilds release 1.4 from RTL with clock gates, in release 1.0's outline
and pins, with less power in its logic. Release 1.7 mends the ring node's
output valid and the status handshake in the three designs that are
delivered, release 1.6, the derivative and the 1.2 GHz grade, and builds
each again from RTL.

=======  ========  ====  ===============================  ===============  ===========
release  commit    tag   grade, build                     figures          release run
=======  ========  ====  ===============================  ===============  ===========
1.7      bf109ab   v1.7  1.0625 GHz, ``GRADE=lpfix``      run 44, 5a4da2b  run 45
                         derivative, ``GRADE=widefix``
                         1.2 GHz, ``GRADE=fastfix``
1.6      01b6450   v1.6  1.0625 GHz, ``GRADE=lp``         run 42, 85b62e1  run 43
1.5      0718e8b   v1.5  derivative, ``GRADE=wide``       run 35, 83e38e7  run 36
1.4      53ed209   v1.4  1.0625 GHz, ``GRADE=metal``      run 28, 5c63f4e  run 29
1.3      e5705cf   v1.3  1.0625 GHz, ``GRADE=spare``      run 25, a50f278  run 26
1.2      d249fc9   v1.2  1.0625 GHz, ``GRADE=eco``        run 22, 5779fe4  run 23
1.1      efa331d   v1.1  1.2 GHz, ``GRADE=fast``          run 18, 869ecbb  runs 19, 20
1.0      9530a60   v1.0  1.0625 GHz, plain ``make``       run 13, 9530a60  run 14
=======  ========  ====  ===============================  ===============  ===========

Setup is given at SS and hold at FF, with 5% OCV and the SDC's uncertainty
(30 ps setup, 10 ps hold). The runs are listed in runs/index.rst. Power, IR
drop and every path through a macro rest on the macro's typical-only view and
the locked power per macro, so they are estimates.

Release 1.7
-----------

Release 1.7 is commit bf109ab, tagged ``v1.7``. It holds three designs, each a delivered
design with two faults of the shared RTL mended and built again from RTL by
its base's flow, with its base's ports, outline, pins, modes and limits:

===========  =================  ==========================================
design       build              base
===========  =================  ==========================================
1.0625 GHz   ``GRADE=lpfix``    release 1.6, the power recovery level
derivative   ``GRADE=widefix``  release 1.5, seven 256x128 line buffers
1.2 GHz      ``GRADE=fastfix``  release 1.1
===========  =================  ==========================================

The faults, present in releases 1.0 to 1.6:

* The ring node masked ``ring_out_valid`` with its synchronized reset, so the
  byte taken at the second ``clk_ring`` edge after ``rst_ring_n`` fell left
  with its data and sop but no valid. Release 1.7 drives the valid from its
  register, which the reset clears from the third edge.
* A core reset cleared the status word and its acknowledge on one core edge,
  while the ring node could still see the acknowledge high and copy the word,
  so a STATUS read after a core reset could show a mix of old and cleared
  bits, for example BIST_DONE without BIST_PASS. Release 1.7 resets the
  core side of the status handshake with the ring reset in the core domain,
  loads the word only as the acknowledge rises and gives it no reset.

Release 1.6's gate enable check (``check-gate-slack``) also could not fail:
it reported enables under 40 ps but left with success. It fails now, and a
planted case shows it in CI. Release 1.6's recorded enables met the bound
(83.7 ps).

Build
~~~~~

Each design's RTL and bench are copies of its base's with
``fix/rtl_BASE.patch`` and ``fix/tb_BASE.patch`` applied (fix/fix.mk), and
the base's flow builds it into ``build/lpfix``, ``build/widefix`` or
``build/fastfix``. The 1.2 GHz design adds one placement setting
(fix/grade_fast.tcl). The level and the derivative have their own spare maps
(``fix/spare_map_lp.csv``, ``fix/spare_map_wide.csv``).

=============================================  ==================================================
target                                         what it does
=============================================  ==================================================
``make GRADE=lpfix``                           the design's layout to GDS, and likewise
                                               ``widefix`` and ``fastfix``
``make GRADE=lpfix signoff``                   its whole sign-off, the mbist power run and the
                                               own checks
``make GRADE=lpfix views check-views``         the hand-off views and their check
``make GRADE=lpfix fix-tests-fault``           the new tests on the base's RTL, where they must
                                               fail
=============================================  ==================================================

The released grades still build, with their own digests. The layout stages of
releases 1.2 to 1.4 (eco/, spare/ and metal/) are no longer needed by the
delivered designs. They stand outside the build and CI and run at commit
01b6450 (tag ``v1.6``), whose release run rebuilt their digests. Their
patches still make release 1.4's RTL and bench (metal/sources.mk).

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-offs of run 44, from clean clones of
commit 5a4da2b. The bases' figures are in their sections.

=====================================  ===================  ===================  ===================
target                                 lpfix                widefix              fastfix
=====================================  ===================  ===================  ===================
setup at SS, func and mbist            +44.9 ps             +34.0 ps             +28.5 ps
setup at SS, shift                     +4,725.5 ps          +4,483.0 ps          +4,526.2 ps
hold at FF                             +5.6 ps              +8.3 ps              +10.5 ps
macro path slack, at least 40 ps       499.2 ps             480.8 ps             365.5 ps
throughput                             2,113.8 Mpixel/s     2,113.8 Mpixel/s     2,387.8 Mpixel/s
MBIST, at most 12,000 cycles           5,208                5,208                5,223
cells, synthesized and placed          38,554, 46,174       44,125, 55,244       42,649, 53,051
SLVT share, at most 25%                3.9%                 1.2%                 1.6%
scan, 16 chains within 10%             533 to 534           567 to 568           523 to 524
static IR drop, func and mbist         0.60%, 0.82%         0.42%, 0.46%         0.67%, 0.87%
power, workload and mbist              88.2 mW, 79.0 mW     94.1 mW, 84.9 mW     105.4 mW, 94.4 mW
power outside the macros               18.310 mW, limit     24.122 mW            26.075 mW
                                       20.4 mW
coverage, lines and branches           99.8%, 99.6%         99.8%, 99.6%         99.8%, 99.6%
mutants, all and control               29 of 30, 18 of 20   29 of 30, 18 of 20   30 of 30, 18 of 20
DRC, LVS                               0 beyond the stock,  the same             the same
                                       clean
=====================================  ===================  ===================  ===================

Release run
~~~~~~~~~~~

Run 45 ran from clean checkouts of commit bf109ab with empty build folders.
``make GRADE=lpfix|widefix|fastfix signoff SIGNOFF_FLAGS=--release`` printed
``SIGNOFF PASS`` for each with the release bars (28 passed, record 18 of 18
for lpfix and 17 of 17 for the others), and every own check passed. The
views check and the planted faults of the new tests passed for each. The
netlists and final DEFs are run 44's. In two more clean clones of the tag,
releases 1.0, 1.1, 1.5 and 1.6 kept their digests.

The commits after bf109ab add the release record and these notes' commit.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The status test's whole-word check cannot fail in a zero-delay simulation.
  The ring node's assertion, which netlists leave out, is what catches a word
  that changes while the node sees the acknowledge.
* The status word has no reset, so it is unknown until the first handshake
  after power-up. The node's copy reads zero until then.
* The level's logic draws 0.841 mW more than release 1.6's, with 36.2 ps
  more setup slack. The cause was not looked into.
* The level's power breakdowns, zoom 2.0 case, tap offsets and worst paths
  were not run on the new layout, and no view's port slacks were compared
  with its base's.

Release 1.6
-----------

Release 1.6 is commit 01b6450, tagged ``v1.6``. It is release 1.4's
function, ports, clocks, modes and targets, rebuilt from RTL as the level
``rze_lp`` in release 1.0's outline, pins, floorplan, grid and macro taps,
with clock gates on the pair input registers, the window's staging slots,
the stripe queue and 45 enable registers. It replaces release 1.4 in place
on new base layers. The plan is doc/plan.rst (Power recovery, release 1.6),
the integrator's changes are in doc/integration.rst (Release 1.6), and the
review rows are L1 to L6 of doc/design_review.rst. The RTL was frozen after
the first placement, and the stripe queue's gate followed the first full
pass (run 39).

Build
~~~~~

``make GRADE=lp`` builds the level into build/lp from lp/rtl, which holds
its RTL whole, with tools/synth_lp.tcl, release 1.0's layout stages by
path and the level's own stages and settings in lp/. The bench is release
1.4's patched bench with lp/tb.patch applied.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make GRADE=lp``                        the level's layout to GDS
``make GRADE=lp signoff``                its whole sign-off, the mbist power run and the
                                         own checks, the spare and gate enable checks among
                                         them
``make GRADE=lp views``                  the hand-off views in build/lp/views
``make GRADE=lp check-views``            holds them to release 1.0's LEF and pin plan
``make GRADE=lp lp-gate-faults``         every new gate held open or shut must fail the
                                         bench with its group's line
``make GRADE=lp power-breakdown``        the workload's power by class and register group,
                                         after ``power-run`` and ``register-activity``
``make GRADE=lp power-run-zoom``         the same power run on the zoom 2.0 case
``make GRADE=lp tap-offsets``            each pair's macro clock lead at FF and SS
``make GRADE=lp gate-slack``             setup into the new gates' enables
``make GRADE=lp hold-cells``             the hold cells by class
``make GRADE=lp layout-image``           draws doc/layout_lp.png
=======================================  ==================================================

.. image:: layout_lp.png
   :alt: release 1.6's layout with its gated groups

The picture shows the final layout of run 42 (DEF ``cae01b46...``) without
wires, fill and taps. The flops of each new gated group are marked: the
pair input registers in the channels in red, the window's staging slots in
green, the stripe queue in yellow and the inferred groups in pink, with
their gates as larger marks.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 42, ``make GRADE=lp
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 85b62e1. The
first full pass is run 39, the bench checks run 38, and the steps runs 40
and 41.

=================================================  ==================================================
target                                             release 1.6
=================================================  ==================================================
setup at SS                                        +8.7 ps func and mbist, +4,722.3 ps shift
hold at FF                                         +9.1 ps in every mode
macro path setup slack, at least 40 ps             480.2 ps (estimate), new gates' enables 83.7 ps
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s
MBIST, at most 12,000 cycles                       5,208 cycles
cells, about 48,000 placed                         38,453 synthesized, 45,978 placed
SLVT share, at most 25%                            3.1% final
scan, 16 chains within 10%                         533 to 534, shifted through
die, at most 31,741 um2                            285.336 x 111.24 um, release 1.0's
static IR drop per rail, 3%                        0.48% func, 0.87% mbist (estimates)
logic power, at most 20.4 mW                       17.469 mW outside the macros, 87.373 mW in all
power at zoom 2.0 and in mbist                     21.800 mW outside the macros, 91.672 mW in all;
                                                   78.815 mW mbist (estimates)
coverage, mutants                                  100% and 99.8%; 29 of 30 and 18 of 20
spares                                             40 clusters, reach 29.1 um, 35.7 um in channels
=================================================  ==================================================

Release run
~~~~~~~~~~~

Run 43 ran from clean checkouts of commit 01b6450 with empty build folders,
at 4 threads for the sign-off and 8 for the layout:

* ``make GRADE=lp signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF
  PASS`` for ``rze_lp`` with the release bars (28 passed, goals 4 of 4,
  record 18 of 18), and every own check passed, the spare, gate enable and
  mbist power checks among them. The final DEF is run 42's
  (``cae01b46...``).
* ``make GRADE=lp views check-views check-views-fault`` passed at release
  1.0's LEF and pin plan digests, with each of the seven planted view
  faults failing the check.
* In a second clean clone, every released build kept its digests, release
  1.5's and the 1.2 GHz grade's among them.

The commits after 01b6450 add the release records and the README's and
these notes' figures.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS is +8.7 ps against release 1.4's +37.2 ps, because the power
  recovery spends the slack of every path that has it down to 5 ps.
* The window's staging slots have no check of their own. A slot gate held
  open fails the bench's output checks, and the inferred gates rest on
  equivalence with the RTL (run 38).
* ``u_window.meta_q`` and ``u_recon.layout_q`` still clock while they
  rarely change (0.27 mW together), because synthesis found no enable.
* A step's saving under about 0.2 mW rests on one pair of builds, because
  the layout's logic and repair move by a few tenths of a milliwatt between
  builds of nearly the same netlist (runs 39 and 42).
* The port slacks of the views were not compared with release 1.4's.
* The zoom 2.0 case had no IR drop run, and ``check-views-fault`` needs a
  layout, so CI does not run it.

Release 1.5
-----------

Release 1.5 is commit 0718e8b, tagged ``v1.5``. It is a second product:
release 1.4's function, ports, clocks, modes and targets at 1.0625 GHz, with
each of the seven line buffers held in one ``fakeram_256x128`` instead of a
pair of ``fakeram_256x64``. The white level and STATUS.CLIPPED are
synthesized from RTL. The plan is doc/plan.rst (Derivative with 256x128 line
buffers, release 1.5), the interface's differences are in doc/interface.rst
(the BIST_FAIL map), the integrator's changes against release 1.4 are in
doc/integration.rst (Release 1.5), and the review rows are W1 to W9 of
doc/design_review.rst. The RTL was frozen at 52e38f0, and the layout then
took the chain ends, the kept port buffers and the spares (run 34).

Build
~~~~~

``make GRADE=wide`` builds the derivative into build/wide. The changed
modules (package, macro wrapper, line buffer, writer, stripe controller,
BIST and top) stand whole in wide/rtl, and the others are release 1.4's
patched copies, which the metal grade's source rules write. The bench is
release 1.4's with wide/tb.patch applied after release 1.4's patches, and
the macro model is wide/tb/fakeram_256x128.sv. The constraints in
constraints_wide are the released ones with the derate on the new macro,
written by scripts/grade_files.py. The layout runs the released stages where
they name no macro, and the derivative's own floorplan, global placement
with its chain cut and spares, clock tree and GDS stream from wide/. Every
released build keeps its sources, and wide/rtl is in the frozen-source
digest.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make GRADE=wide``                      the derivative's layout to GDS
``make GRADE=wide signoff``              its whole sign-off, the mbist power run and the
                                         own checks, the spare check among them
``make GRADE=wide views``                the hand-off views in build/wide/views
``make GRADE=wide check-views``          holds them to the derivative's pin plan, outline,
                                         final netlist and DEF, and ``check-views-fault``
                                         must see nine planted faults fail
``make GRADE=wide check-spares``         the spare checks on the final DEF and the map
``make GRADE=wide spare-map``            writes wide/spare_map.csv from the final database
``make GRADE=wide worst-paths``          the 20 worst paths of each mode, by class
``make GRADE=wide ir-regions``           the sign-off's drop over macros, channels, logic
``make GRADE=wide congestion``           a trial global route with each channel mouth's
                                         nets and overflow
``make GRADE=wide layout-image``         draws doc/layout_wide.png
``make wide-bench``                      the derivative's bench, coverage and mutants
``make wide-bench-fault``                a writer that takes four beats before the grant
                                         must fail the row-start run
``make wide-spares-fault``               the spare check on its small case and faults
``make wide-place``                      the layout through global placement, equivalence,
                                         the early sign-off and the floorplan check with
                                         its faults, as CI runs them
=======================================  ==================================================

.. image:: layout_wide.png
   :alt: the derivative's layout with its spares

The picture shows the final layout of run 35 (DEF ``bb79ac50...``) over the
whole die without wires, fill and taps: the seven macros along the north
edge as three facing pairs and a single macro, the placed cells in grey, the
pins on the south edge, and the 584 spare cells as green marks, drawn at
least 1.6 um wide so that they show.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 35, ``make GRADE=wide
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 83e38e7. The
synthesis, the channel trials and the RTL freeze are in run 30, the first
full pass in run 32, and the closure trials and spares in run 34.

=================================================  ==================================================  ==================
target                                             release 1.5                                         source
=================================================  ==================================================  ==================
setup at SS                                        941 ps: +47.3 ps in func and mbist, +4,630.7 ps     sign-off
                                                   in shift
hold at FF                                         +8.6 ps in func and mbist, +7.3 ps in shift         sign-off
macro path setup slack at SS, at least 40 ps       534.0 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s                                    bench ``test=workload``
MBIST of all seven macros, at most 12,000 cycles   5,208 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         43,590 synthesized, 54,494 placed (584 spares)      sign-off
SLVT share, at most 25%                            12.8% synthesized, 1.1% final                       synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 567 to 568, shifted through            ``check-scan``
outline 2.5:1 at 52%, die at most 32,550 um2       core 279.504 x 112.050 um (2.49:1), 52.0%, die      sign-off goals,
                                                   281.664 x 115.560 um (32,549 um2)                   ``check-floorplan``
static IR drop per rail, 3%                        0.43% func, 0.43% mbist (estimates)                 sign-off,
                                                                                                       ``power-mbist``
power at TT                                        94.2 mW workload, 85.2 mW mbist (estimates)         sign-off
signals on M1 to M7                                no signal above M7                                  sign-off
DRC, LVS                                           0 beyond the stock markers, LVS clean               sign-off
bench coverage                                     100% of lines, 99.8% of branches                    sign-off
mutants, all and control, at least 85% and 70%     29 of 30, 18 of 20 (default draw); draws 11 and     sign-off
                                                   23 in run 33
spares                                             40 clusters of 13 and 64 flops, reach 22.2 um in    ``check-spares``
                                                   the logic and 36.1 um in the channels
=================================================  ==================================================  ==================

Against run 32, setup rose from +22.3 to +47.3 ps in func and mbist, and hold
at FF fell from +8.9 to +8.6 ps there and to +7.3 ps in shift, on scan links
that the spares and the chain cut moved (run 35). The worst setup path is
release 1.4's, in the direction estimator. The drop peaks in the channels
between the macros, at the clock trees' root buffers, 3.0 mV against 1.9 mV
over the logic (run 35).

Release run
~~~~~~~~~~~

Run 36 ran from clean checkouts of commit 0718e8b with empty build folders,
at 4 threads:

* ``make GRADE=wide signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF
  PASS`` for ``rze_wide`` with the release bars (28 passed, goals 3 of 3,
  record 17 of 17), and every own check passed, the spare checks among them.
  The final DEF is run 35's (``bb79ac50...``).
* ``make GRADE=wide views check-views check-views-fault`` passed, with each
  of the nine planted view faults failing the check.
* In a second clean clone, every released build kept its digests, the 1.2
  GHz grade's final DEF among them.

The commits after 0718e8b add the release records, the README's figures and
the record of the views' digests (tests/cases/views_release_wide.txt), which
``make GRADE=wide check-views`` now holds later layouts to.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Four of the 40 spare clusters stand inside the channels, one half way up
  each, and the other 36 keep out of the channels and the macro halos. A
  channel is 84 um tall, so a cluster at its foot would reach only its lower
  part within the 50 um that release 1.3's rule gives channel cells, and
  release 1.3's rule lets a channel with free sites take a cluster of its own.
* Hold at FF in shift is 1.6 ps below run 32's, on the scan link from
  ``u_ring.out_data_q[5]`` into buffer 6's input registers at the foot of
  channel 3. The ECO mends hold to 5 ps, as released.
* The macro clock tap of channel 0 reaches its macros 10.5 ps ahead of their
  input registers at FF, against 23.0 ps in run 30 (review row W9). Hold
  into the macros is met.
* ``out_ready`` into the output FIFO lost 17 ps against release 1.4 to the
  FIFO's place, 70 um above its pins. A region that held the FIFO by its
  pins cost the direction estimator more, and was not kept (run 34).
* The channels are 9.882 um, sized from the strap loss averaged over its
  pitch. The plan's count at the worst alignment of straps and tracks asks
  for 10.5 um. The global route found no overflow at the mouths, and the
  routed layout has no router violation.
* The strip below macros 0 to 2 in the south-west is left nearly empty by
  the placer (the picture above).
* The mutant survivors 90 and 16 (rows W5 and W6) are argued and backed by
  shadow runs through the twelve bench runs, not proved (run 33).
* The bench cannot see the zeros above a partial last word, or bits 127:112
  outside the memory test, at any port.
* ``check-views-fault`` needs a layout, so CI does not run it. No top has
  read the views, and ``views-compare`` was not run.
* The derivative's view scripts were copies of the released ones with the
  macro's name changed. Since release 1.6 it takes the shared scripts in
  views/ with its macro as a parameter, and its views rebuilt from run 35's
  layout equal release 1.5's but for the SDCs' generator line, the SPEF date
  and the GDS time stamps.

Release 1.4
-----------

Release 1.4 is commit 53ed209, tagged ``v1.4``. It is release 1.3 with
STATUS.CLIPPED (bit 7 of 0x21, doc/interface.rst), a read-only status bit
made from 22 of release 1.3's spares in M1 to M5 and V1 to V4. The plan is
doc/plan.rst (Metal-only fix, release 1.4), and the review rows are M1 to M5
of doc/design_review.rst. The 1.2 GHz grade does not have the bit.

Build
~~~~~

``make GRADE=metal`` builds release 1.4 into build/metal. It starts from
release 1.3's final DEF, which ``make GRADE=spare`` builds first, and makes
the bit from its spares with the change list metal/changes.txt and the
scripts in metal/. Every net that the fix does not change is held while the
changed nets are routed, a tapped net keeps its released wiring and gains a
branch, and no cell is added, removed, moved or resized. rtl/, tb/,
constraints/, flow/, the synthesis script, eco/ and spare/ stay as they are.
The RTL and bench changes are patches in metal/, applied after release 1.2's
to copies in build/metal/src. The fix has its own design description
(design_metal.json) and sign-off configuration (signoff/rze_metal.toml) with
the released limits.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make GRADE=metal``                     the fix's layout on release 1.3's final DEF
``make GRADE=metal taps``                proves the tapped nets of metal/taps.csv equal to
                                         their RTL signals on release 1.3's netlist,
                                         and ``taps-fault`` must see a swapped net fail
``make GRADE=metal tap-timing-after``    the setup slack at SS through every released sink
                                         of each tapped net, before and after the fix
``make GRADE=metal tap-table``           writes that table for func and mbist to
                                         metal/tap_table.csv
``make GRADE=metal endpoints``           release 1.3's setup endpoints below each spare's
                                         needed slack, by group, unit and register
``make GRADE=metal spare-map``           writes release 1.4's spare map, with each spare's
                                         net and use, to metal/spare_map.csv
``make GRADE=metal metal-image``         draws doc/layout_metal.png
``make metal-bench``                     release 1.4's bench, coverage and mutants on its
                                         patched RTL and bench
=======================================  ==================================================

.. image:: layout_metal.png
   :alt: release 1.4's new wiring on the whole die

The picture shows the whole die of release 1.4 with its outline, the macro
row along the north edge, the pins on the south edge and the placed cells in
grey, without fill and taps. The wires that the fix routed are drawn on top
in the colours of their layers, around the stripe controller, the ring node
and the output units. So that they show at the scale of the die, they are
drawn 0.5 um wide, far wider than they are. ``make GRADE=metal
metal-image`` draws it from the fix's routed scratch layout
(build/metal/pnr/3_route.def).

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 28, ``make GRADE=metal
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 5c63f4e. The
first builds, the tap proof, the routing method and the three change lists
are in run 27.

=================================================  ==================================================  ==================
target                                             release 1.4                                         source
=================================================  ==================================================  ==================
setup at SS                                        941 ps: +37.2 ps in func and mbist, +4,727.9 ps     sign-off
                                                   in shift
hold at FF                                         +4.6 ps in every mode                               sign-off
macro path setup slack at SS, at least 40 ps       496.1 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s                                    bench ``test=workload``
MBIST, at most 12,000 cycles                       5,208 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         41,752 synthesized, 52,377 placed (22 spares        sign-off
                                                   connected, no cell added)
SLVT share, at most 25%                            12.5% synthesized, 1.5% final                       synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 533, shifted through                   ``check-scan``
outline                                            release 1.0's outline and pin plan                  ``check-floorplan``
static IR drop per rail, 3%                        0.56% func, 0.74% mbist (estimates)                 sign-off,
                                                                                                       ``power-mbist``
power at TT                                        92.6 mW workload, 83.3 mW mbist (estimates)         sign-off
signals on M1 to M7                                no signal above M7, the fix changes M1 to M5 and    sign-off
                                                   V1 to V4
DRC, LVS                                           0 beyond the stock markers, LVS clean               sign-off
bench coverage                                     100% of lines, 99.8% of branches                    sign-off
mutants, all and control, at least 85% and 70%     29 of 30, 18 of 20 (default draw)                   sign-off
=================================================  ==================================================  ==================

Its own targets are those of a fix in metal: no cell added, removed, moved
or resized, and at most the change list's 40 nets rerouted. Run 28's frozen
check gave 0, 0, 0, 0 and 40. V5 to V9, M6 to M9 and Pad equal release
1.3's, and the tapped nets (metal/taps.csv) were proved equal to their RTL
signals before the change list was written (run 27). The tap proof and the
spare map check (22 spares used, 482 free) passed among the own checks.

Release run
~~~~~~~~~~~

Run 29 ran from clean checkouts of commit 53ed209 with empty build folders,
at 4 threads:

* ``make GRADE=metal signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF
  PASS`` for ``rze_metal`` with the release bars (29 passed, record 17 of
  17), and every own check passed, the tap proof and the spare map check
  among them. In the same checkout releases 1.0, 1.2 and 1.3 kept their
  final DEF digests, and release 1.4's final DEF was run 28's.
* ``make GRADE=metal views check-views`` passed. The LEF and pin plan equal
  release 1.0's. The views carry release 1.3's chain file and a spare map
  that marks the 22 used spares, and the masks differ from release 1.3's in
  M1 to M5 and V1 to V4 alone (doc/integration.rst, Release 1.4).
* ``.ci/run`` passed 31 of 31 steps with an empty HOME.

In a clean clone of d0f4c8c, whose build files equal the release's, the 1.2
GHz grade's final DEF kept run 18's digest. The commits after 53ed209 add
the release record and the committed tap table (metal/tap_table.csv),
update the README and start the work on release 1.5.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The plan's aim that no released path loses more than a few picoseconds is
  not met, and the miss stands in signoff/pending. The tap table gives the
  clip paths, the only tapped paths below 165 ps, 8.7 and 8.8 ps lost (94.0
  ps left at SS), the status word's enable 17.4 ps (271.3 ps left),
  err_clear 28.8 ps and pair_valid 16.4 ps (over 400 ps left), the ring
  node's nets up to 74.5 ps (4.88 ns left) and the used spare flops' own
  scan links up to 73.2 ps in func. The loss comes from the branch wire and
  the new pins, which load drivers that were sized for their released loads,
  and three change lists were built to reduce it (run 27). Sign-off's worst
  setup and hold are release 1.3's in every mode.
* The bench cannot tell from the pins whether a CLEAR or a clipped beat wins
  when they meet in one cycle. The test makes them meet, but a design in
  which the beat wins passed it on a scratch copy, so the RTL's priority
  (CLEAR wins) reaches the netlist through equivalence alone. The mutant
  draw put one mutant in the new logic, which was caught. Six hand-made
  mutations on scratch copies were run, and five failed the test (run 28).
* The first STATUS read after a core reset alone shows the ring node's old
  copy, CLIPPED included, until the next refresh, as for every copied bit.
  The bench requires zero only from the refresh on.
* The layout's own rule check covers every changed net's box with 2 um
  around it, as the router checks. Sign-off's deck runs on a draw of the
  die's windows and is not steered to the changed area. The change list
  avoids five branch pins where a branch met released wiring in an
  end-of-line fault, and takes c15's second inverter because freeing the
  first would leave an M6 stub on its tie net.
* ``make GRADE=metal eq`` proves the final netlist only on a copy in which
  the four used spare flops carry their registers' names. Without it the
  checker found no relation between the registers. Sign-off's equiv and rtl
  pair them unaided.
* Views: ``ring_out_valid`` is 6.0 ps later at SS through the tapped ring
  reset, and in func and mbist another ``clk_core`` reference register moves
  the stream and scan ports' slacks by -18.4 to +31.1 ps through
  reconvergence credit (doc/integration.rst, Release 1.4).
* The mutant draws 11 and 23 and sign-off's DRC with other window draws were
  not run on release 1.4.

Release 1.3
-----------

Release 1.3 is commit e5705cf, tagged ``v1.3``. It is release 1.2 with
spare gates, ties and spare scan flops in its base layers, so that a later
fix can be made in metal and vias alone (doc/plan.rst, Spare cells, release
1.3). The 1.2 GHz grade has no spares.

Build
~~~~~

``make GRADE=spare`` builds release 1.3 into build/spare. It starts from
release 1.2's final database, which ``make GRADE=eco`` builds first, and
adds 40 clusters of spare gates and ties and 64 spare scan flops in free
sites with the scripts in spare/. No released cell moves. rtl/, tb/,
constraints/, flow/, the synthesis script and eco/ stay as they are, so
``make GRADE=eco`` still rebuilds release 1.2. The spare grade takes release
1.2's design description and patched sources, and has its own sign-off
configuration (signoff/rze_spare.toml) with the released limits. The spare
map (spare/spare_map.csv) lists every spare for a later fix.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make GRADE=spare``                     the spare layout on release 1.2's final database
``make GRADE=spare check-spares``        the spare checks (reach and mix, ties, spare flop
                                         clocks, chains, the spare map) on the spare
                                         layout, and ``make check-spares-fault`` runs their
                                         planted faults on a small case
``make GRADE=spare spare-map``           writes the spare map of the spare layout to
                                         spare/spare_map.csv
``make GRADE=spare clock-report``        clock skew and the slew of every leaf that took a
                                         spare flop, before and after the spare stage
``make spare-picture``                   draws doc/layout_spare.png
=======================================  ==================================================

.. image:: layout_spare.png
   :alt: release 1.3's spare cells in green over its placed cells

The picture shows the whole die of release 1.3 with its outline, the macro
row along the north edge, the pins on the south edge and the placed cells as
grey outlines, without fill and taps. The 606 cells that the spare stage
added are marked in green on top. These are the 520 cells of the 40 spare
clusters, the 64 spare flops and the 22 hold cells of their scan links. The
clusters form a grid of three rows below the macro row, with points moved
beside the ring node, the stripe controller and the output units and into
narrow chain strips, and one cluster stands in each of the seven macro
channels. Each mark is at least 1.6 um square, so that a single cell shows
at the scale of the die. ``make spare-picture`` draws it from release 1.3's
final DEF (build/spare/pnr/final.def) and marks every ``spare_*`` and
``link_hold_*`` instance.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 25, ``make GRADE=spare
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit a50f278. The
first builds and the choices they led to are in run 24.

=================================================  ==================================================  ==================
target                                             release 1.3                                         source
=================================================  ==================================================  ==================
setup at SS                                        941 ps: +37.2 ps in func and mbist, +4,728.9 ps     sign-off
                                                   in shift
hold at FF                                         +4.6 ps in every mode                               sign-off
macro path setup slack at SS, at least 40 ps       496.1 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s                                    bench ``test=workload``
MBIST, at most 12,000 cycles                       5,208 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         42,363 synthesized (release 1.2's netlist), 52,377  sign-off
                                                   placed (584 spares and 22 link hold cells added)
SLVT share, at most 25%                            14.2% synthesized, 1.5% final                       synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 533, shifted through                   ``check-scan``
outline                                            release 1.0's outline and pin plan                  ``check-floorplan``
static IR drop per rail, 3%                        0.56% func, 0.74% mbist (estimates)                 sign-off,
                                                                                                       ``power-mbist``
power at TT                                        92.6 mW workload, 83.3 mW mbist (estimates)         sign-off
signals on M1 to M7                                no signal above M7                                  sign-off
DRC, LVS                                           0 beyond the stock markers, LVS clean               sign-off
bench coverage                                     100% of lines, 99.8% of branches                    sign-off
mutants, all and control, at least 85% and 70%     29 of 30, 18 of 20 (default draw)                   sign-off
=================================================  ==================================================  ==================

Its own targets, from its first build (run 24), are met in run 25: 606
cells added (at most 630), none removed, moved or resized, and 371 nets
rerouted (at most 400). The spare checks in run 25 found 40 clusters of 13
cells, every cell below the macro row within 26.8 um of a cluster (limit 30)
and every channel cell within 33.8 um (limit 50), and 80 ties of at most 13
pins with no floating input. The 64 spare flops are on 37 leaves (31 on
ungated core leaves, 2 on the ring node's, at most 2 a leaf), with 4 in each
chain's strip. The timer's clock skew moved by at most 1.0 ps, and
sign-off's clock skew figure went from 16.5 to 16.4 ps.

Release run
~~~~~~~~~~~

Run 26 ran from clean checkouts of commit e5705cf with empty build folders,
at 4 threads:

* ``make GRADE=spare signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF
  PASS`` for ``rze_spare`` with the release bars (29 passed, record 17 of
  17), and every own check passed on the spare layout, the spare checks
  among them. In the same checkout release 1.0's and release 1.2's netlists
  and final DEFs kept their digests, and the spare build's final DEF was run
  25's.
* ``make GRADE=spare views check-views`` passed. The LEF and pin plan equal
  release 1.0's. The views add the chain file, with 16 chains of 533, and
  the spare map, and the chip's flow must keep the ``spare_*`` cells, their
  ties and the ``link_hold_*`` cells (doc/integration.rst, Release 1.3).
* The 1.2 GHz grade's final DEF kept run 18's digest.
* ``.ci/run`` passed 29 of 29 steps with an empty HOME.

The commits after e5705cf and before the work on release 1.4 add only the
release record and the README.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A spare at full reach needs 65 ps (INVx3) to 165 ps (a spare flop) of
  setup slack at SS, so the worst released path (+37.7 ps) can take none.
  That holds for few paths. On release 1.3's database the timer finds 175 of
  18,110 setup endpoints in func and mbist below 65 ps and 1,530 below
  165 ps, all in ``clk_core`` and most in the direction estimator and the
  reconstruction. Every other endpoint can take at least an INVx3 (run 27,
  doc/plan.rst, Spare delays).
* Release 1.3 has 40 clusters against the plan's 37. Three gate-only
  clusters restore the reach where grid points moved into narrow chain
  strips. The ring node's cluster stands about 16 um (Manhattan) from the
  ring's median cell, where chain 1's strip had room for its four flops.
* The four spare flops of chain 0 stand up to 27.5 um from the registers
  whose leaves they take, in the west where registers are few, and raised
  the slew of ``clknet_leaf_32_clk_core`` from 35.4 to 43.4 ps (limit 60).
  Setup lost 0.5 ps (+37.2 ps) on a path whose leaf took two spares, and
  hold at FF is +4.6 ps on release 1.2's own link. The views' port slacks
  moved by up to 25 ps against release 1.2's, mostly by the choice of the
  reference register (doc/integration.rst, Release 1.3).
* The spare checks define a chain's strip as the span of its release 1.0
  flops (8.6 to 47.5 um wide, overlapping), a cluster in a channel by its
  first cell's place, and a flop's cluster as the nearest. They do not check
  that a spare's scan enable branch is near, the number of clusters, or the
  leaves' slew. Sign-off's clock slew check and the clock report of run 24
  cover the slew. The incremental route of this base-layer stage moved 371
  nets, so released wires are not held there. Release 1.4's stage holds
  them.
* The mutant draws 11 and 23 and the four-state bench's and the other
  checks' faults were not rerun on the spare layout, since its RTL and bench
  are release 1.2's and those checks' inputs are unchanged.

Release 1.2
-----------

Release 1.2 is commit d249fc9, tagged ``v1.2``. It is release 1.1 with a
per-stripe white level (WHITE_LEVEL at 0x16 and 0x17, doc/interface.rst),
which clips every output pixel, added to the 1.0625 GHz grade as an ECO of
release 1.0's routed layout (doc/plan.rst, White-level clip, release 1.2).
The 1.2 GHz grade lacks the white level.

Build
~~~~~

``make GRADE=eco`` builds release 1.2 into build/eco. The ECO works on
release 1.0's routed database, whose outline, pins, macro row, placement and
clock tree stay. rtl/, tb/, constraints/, flow/ and the synthesis script
stay as released, and ``make`` still rebuilds release 1.0's layout. eco/
holds the RTL and bench patches, which make applies to copies in
build/eco/src, and the ECO's own layout scripts. The ECO has its own design
description (design_eco.json) and sign-off configuration
(signoff/rze_eco.toml), with the released limits.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make GRADE=eco``                       any target for release 1.2, in build/eco
``make GRADE=eco eco-layout``            the white-level ECO on release 1.0's routed
                                         database
``make eco-bench``                       release 1.2's bench, coverage and mutants on the
                                         patched RTL and bench
``make eco-picture``                     draws doc/layout_eco.png
=======================================  ==================================================

.. image:: layout_eco.png
   :alt: the cells that release 1.2's ECO added, in green over its placed cells

The picture shows the whole die of release 1.2 with its outline, the macro
row along the north edge, the pins on the south edge and the placed cells as
grey outlines, without fill and taps. The 652 cells that the ECO added are
marked in green on top. These are 84 registers, 509 logic cells, 36 scan
link buffers and 23 hold buffers. The new registers of the ring node,
stripe controller, window and reconstructor stand with their cones left of
centre, the interpolators' clip logic to their right, and single scan link
buffers along the chains. Each mark is at least 1.6 um square, so that a
single cell shows at the scale of the die. ``make eco-picture`` draws it
from release 1.2's final DEF (build/eco/pnr/final.def) and marks every
standard cell that release 1.0's final DEF (build/pnr/final.def) lacks,
fill and taps aside.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 22, ``make GRADE=eco
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 5779fe4. The
trial patch of run 21 set the ECO's own targets.

=================================================  ==================================================  ==================
target                                             release 1.2                                         source
=================================================  ==================================================  ==================
setup at SS                                        941 ps: +37.7 ps in func and mbist, +4,729.3 ps     sign-off
                                                   in shift
hold at FF                                         +4.8 ps in every mode                               sign-off
macro path setup slack at SS, at least 40 ps       496.1 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s                                    bench ``test=workload``
MBIST, at most 12,000 cycles                       5,208 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         42,363 synthesized, 51,771 placed                   sign-off
SLVT share, at most 25%                            14.2% synthesized, 1.5% final                       synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 529, shifted through                   ``check-scan``
outline                                            release 1.0's outline and pin plan                  ``check-floorplan``
static IR drop per rail, 3%                        0.56% func, 0.74% mbist (estimates)                 sign-off,
                                                                                                       ``power-mbist``
power at TT                                        92.5 mW workload, 83.3 mW mbist (estimates)         sign-off
signals on M1 to M7                                no signal above M7                                  sign-off
DRC, LVS                                           0 beyond the stock markers, LVS clean               sign-off
bench coverage                                     100% of lines, 99.8% of branches                    sign-off
mutants, all and control, at least 85% and 70%     29 of 30, 18 of 20. Draw 11 caught 27 of 30 and     sign-off, runs 22
                                                   19 of 20 (run 22), then 28 of 30 and 19 of 20       and 23
                                                   with the tie test (run 23). Draw 23 caught 30 of
                                                   30 and 20 of 20.
=================================================  ==================================================  ==================

Its own targets, from the trial patch of run 21, are met in run 22: 652
cells added (at most 700), 58 removed (at most 60), none moved or resized,
and 1,041 nets rerouted (at most 1,100).

Release run
~~~~~~~~~~~

Run 23 ran from clean checkouts of commit d249fc9 with empty build folders,
at 4 threads:

* ``make GRADE=eco signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF
  PASS`` for ``rze_eco`` with the release bars, and every own check passed
  on the ECO's layout. In the same checkout the released grade's synthesized
  netlist and final DEF kept release 1.0's digests.
* ``make GRADE=eco views check-views`` passed. The ECO's LEF and pin plan
  equal release 1.0's.
* The 1.2 GHz grade's final DEF kept run 18's digest.
* ``.ci/run`` passed 28 of 28 steps with an empty HOME.

The commits after d249fc9 and before the work on release 1.3 add only the
run record, the README, the picture of the added cells, and a fix that lets
the four-state bench's planted fault of the output FIFO run on the ECO
grade's patched sources as well.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivor 19 of the default mutant draw is the reset value of the
  reconstructor's stripe bit in the round stage, which only a cycle without
  a valid pair sees, so no port shows it (run 22). Six hand-made mutants
  that move the stripe bit one pipeline stage or change its reset value were
  not caught either. The stripe controller hands out no line of a stripe
  before every line of the one before is done, and stripes came no closer
  than about 14 cycles in the bench, so two held levels and a one-cycle
  shift of the bit show at no port. That rests on reasoning and the bench's
  shortest stripes, not on a proof.
* The white-level tests share the run ``test=frameend,white_level`` with
  the released frameend test, because the bench allows twelve runs.
* Release 1.2 adds 652 cells against the plan's estimate of 250, because
  each enabled flop comes with a select and the copied cones repeat some
  released enable logic (51 cells repeat the window's reload enable). Hold
  at FF is +4.8 ps against release 1.0's +9.4 ps, on a new scan link. The
  ring node's clock arrival moved with the 14 pending flops on its leaf, so
  the ring port arcs of the views differ by up to 33 ps from release 1.0's
  (doc/integration.rst, Release 1.2).

Release 1.1
-----------

Release 1.1 is commit efa331d, tagged ``v1.1``. It adds the 1.2 GHz speed
grade to release 1.0's design. Both grades are built from the same RTL, pins,
outline and macro row. The 1.0625 GHz grade of release 1.1 is release 1.0's,
and its synthesized netlist and final DEF keep release 1.0's digests (run
19). The grade's plan and budgets are in doc/plan.rst (Speed grade 1.2
GHz).

Build
~~~~~

``make GRADE=fast`` builds the 1.2 GHz grade into build/fast, with its own
design description (design_fast.json), constraints (constraints_fast/),
sign-off configuration (signoff/rze_fast.toml) and layout settings
(flow/grade_fast.tcl). ``make grade-files`` writes the grade's design
description, constraints and sign-off configuration from the released ones.
The grade synthesizes for its own period, starts each scan chain on a core
flop and places for routability (runs 15 and 16).

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 18, ``make GRADE=fast
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 869ecbb,
unless the row names another run.

=================================================  ==================================================  ==================
target                                             1.2 GHz grade                                       source
=================================================  ==================================================  ==================
setup at SS                                        833 ps: +23.5 ps in func and mbist, +4,749.1 ps     sign-off
                                                   in shift
hold at FF                                         +10.3 ps in every mode                              sign-off
macro path setup slack at SS, at least 40 ps       392.0 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,372 Mpixel/s                2,387.8 Mpixel/s                                    bench ``test=workload``
MBIST, at most 12,000 cycles                       5,223 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         42,462 synthesized, 53,637 placed                   sign-off
SLVT share, at most 25%                            12.6% synthesized (run 15), 1.5% final              synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 523 to 524, shifted through            ``check-scan``
outline                                            release 1.0's outline and pin plan                  ``check-floorplan``
static IR drop per rail, 3%                        0.64% func, 0.84% mbist, at 2.3 mW per macro        sign-off,
                                                   (estimates)                                         ``power-mbist``
power at TT                                        105.5 mW workload, 94.6 mW mbist (estimates)        sign-off
signals on M1 to M7                                no signal above M7                                  sign-off
DRC, LVS                                           0 beyond the stock markers, also with seeds 11      sign-off
                                                   and 23 (run 20), LVS clean
bench coverage                                     100% of lines, 99.8% of branches (run 17)           sign-off
mutants, all and control, at least 85% and 70%     30 of 30, 18 of 20. Draw 11 caught 28 of 30 and     sign-off, run 20
                                                   19 of 20, draw 23 30 of 30 and 20 of 20 (run 20).
=================================================  ==================================================  ==================

Release run
~~~~~~~~~~~

Run 19 ran two clean clones of commit efa331d side by side, with empty build
folders at 4 threads. ``make signoff SIGNOFF_FLAGS=--release`` and ``make
GRADE=fast signoff SIGNOFF_FLAGS=--release`` printed ``SIGNOFF PASS`` for
``rze`` and ``rze_fast`` with the release bars (29 passed, record 17 of 17),
every own check passed in both, and ``make views check-views`` passed for
both grades. Every figure equals that of the grade's recorded run. Run 20
repeated the 1.2 GHz grade from a clean clone of ab2aa76, which differs from
efa331d only in the README and the run records, with the same final DEF
digest, and ran its mutant draws 11 and 23 and DRC with seeds 11 and 23.
``.ci/run`` passed 23 of 23 steps there.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grade's draws 11 and 23 give the same figures and survivors as the
  1.0625 GHz grade's (run 20).
* Sign-off ``rtl`` leaves 1,010 of 26,233 compare points to 20,000 random
  cycles, because the estimator's class registers stand under
  ``[[retimed]]``. The equivalence checker proves the final netlist equal
  to the RTL as a whole (``make GRADE=fast eq``).
* The worst setup path is the estimator's class compare (+23.5 ps). The
  grade uses no SLVT cells in repair, no useful skew and no RTL change for
  margin. Hold is mended to 8 ps at the flow's own timer.
* The grade's crossings and resets are checked by the bench at 833 ps with a
  ring clock of 12.005 core periods, which gives few relative phases. Their
  phase coverage comes from the 941 ps runs (review row G7).
* The fast func SS model's clock to ``in_ready`` is 9.9 ps later than the
  block's worst path, because the model holds the later of two registers'
  arrivals (traced in run 20). The fast func models ask up to 5.2 ps more
  hold at ``in_valid`` than the block needs. That cause is not found, and it
  lies on the safe side.

Release 1.0
-----------

Release 1.0 is commit 9530a60, tagged ``v1.0``, the 1.0625 GHz grade as
first signed off. ``make`` builds it into build/ from rtl/, constraints/,
flow/ and the synthesis script. Later releases of the grade keep its
outline, pin plan and macro row, and its LEF is the one that ``make
check-views`` holds every grade to.

=======================================  ==================================================
target                                   what it does
=======================================  ==================================================
``make eco``                             the layout through the ECO rounds, with each
                                         mode's timing
``make check-release-netlist``           holds the synthesized netlist to release 1.0's
                                         digest
``make layout-image``                    draws doc/layout.png, the README's picture, with
                                         ``LAYOUT_DEF=build/pnr/final.def``
=======================================  ==================================================

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the recorded sign-off of run 13, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 9530a60, unless the
row names another run.

=================================================  ==================================================  ==================
target                                             release 1.0                                         source
=================================================  ==================================================  ==================
setup at SS                                        941 ps: +37.7 ps in func and mbist, +4,736.8 ps     sign-off
                                                   in shift
hold at FF                                         +9.4 ps in every mode                               sign-off
macro path setup slack at SS, at least 40 ps       496.1 ps (estimate)                                 ``check-macro-slack``
throughput, at least 2,100 Mpixel/s                2,113.8 Mpixel/s                                    bench ``test=workload``
MBIST, at most 12,000 cycles                       5,208 cycles                                        bench ``test=mbist``
depth to ``out_data``, at most 15 cycles           14                                                  ``check-depth``
cells, about 48,000 placed                         41,152 synthesized, 51,177 placed                   sign-off
SLVT share, at most 25%                            13.5% synthesized (run 15), 1.4% final              synthesis,
                                                                                                       ``check-vt``
scan, 16 chains within 10%                         16 chains of 523 to 524, shifted through            ``check-scan``
outline: 2.5:1, 52%, die at most 31,741 um2        core 283.122 x 108.54 um (2.61:1), 52.0% (run 1),   ``check-floorplan``,
                                                   die 31,741 um2                                      sign-off goals
static IR drop per rail, 3%                        0.56% func, 0.74% mbist, at 2.0 mW per macro        sign-off,
                                                   (estimates)                                         ``power-mbist``
power at TT                                        92.3 mW workload, 83.1 mW mbist (estimates)         sign-off
signals on M1 to M7                                no signal above M7                                  sign-off
DRC, LVS                                           0 beyond the stock markers, also with seeds 11      sign-off
                                                   and 23 (run 14), LVS clean
bench coverage                                     100% of lines, 99.8% of branches                    sign-off
mutants, all and control, at least 85% and 70%     30 of 30, 18 of 20. Draw 11 caught 28 of 30 and     sign-off, run 12
                                                   19 of 20, draw 23 30 of 30 and 20 of 20 (run 12).
=================================================  ==================================================  ==================

Release run
~~~~~~~~~~~

Run 14 ran in the clone of run 13, on its final layout. ``signoff run
signoff/rze.toml --release`` printed ``SIGNOFF PASS`` for ``rze`` with the
release bars (29 passed, record 17 of 17), ``make views check-views``
passed, and sign-off's DRC with seeds 11 and 23 passed.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutants that survive and are listed, because no port can show them: 95
  and 100 of the default draw (review rows S9 and S10), and 17, 27 and 98 of
  draw 11 (rows S16, S17 and S20). Each has its reason in the review table
  and in runs 08 and 12.
* Sign-off ``rtl`` leaves 998 of 26,233 compare points to 20,000 random
  cycles, because the estimator's class registers stand under
  ``[[retimed]]``. The equivalence checker proves the final netlist equal to
  the RTL as a whole (``make eq``).
* The worst setup path is in the direction estimator, the balance weight at
  +37.7 ps. The grade uses no SLVT cells in repair, no useful skew and no RTL
  change for margin, and run 13 lists the next steps for margin. Hold is
  mended to 5 ps at the flow's own timer.
* The released grade's netlist is held to release 1.0's by its digest. A new
  synthesis tool version changes the digest, and an equivalence proof
  against release 1.0's RTL then has to stand in. That proof is not built.
* Capture with ``test_mode`` high and ``scan_en`` low is not a timed mode,
  and no test patterns are generated here. Scan data inverts at each stage.
* Hand-off views: the abstract obstructs M8 as well as M1 to M7, because the
  block's own supply straps run there. The timing models' clock-to-output
  arcs need the block's 5% derate at the level above. The shift SS model's
  clock to ``in_ready`` is 8.1 ps later than the block's worst path, because
  the model holds the later of two registers' arrivals and reconvergence
  credit makes the other path the worst in slack (traced in run 20). mbist
  has no model of its own. The stand-alone SDCs name the reference
  registers that a session of the slow and fast corners picks, and sign-off
  may pick another register next to the mean at each corner (flow/views.rst).
  No top has read the views.
* A stripe boundary costs about one line for a Y_START below 1 and about
  four for Y_START 2.0 (doc/plan.rst, The phase loop).
* The RTL elaborates for six sites alone. Four sites exist in the model.
* The outline is 2.61:1 rather than 2.5:1, to keep the 7 um macro channels.
