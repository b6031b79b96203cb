# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock, or 1.2 GHz in the fast speed grade. Directional
green reconstruction at six input sites per cycle feeds two bilinear phase
interpolators. Seven line buffers of two
`fakeram_256x64` macros each hold the input rows, with a March C- memory test
and sixteen scan chains. The block is built flat on ASAP7. Release 1.2 adds
a per-stripe white level (WHITE_LEVEL), which clips every output pixel, to the
1.0625 GHz grade as an ECO of its routed layout. Release 1.3 adds spare
gates, ties and spare scan flops to release 1.2's base layers, so that a later
fix can be made in metal and vias alone. Release 1.4 is such a fix: a
read-only status bit, STATUS.CLIPPED, made from 22 of release 1.3's spares in
M1 to M5 and V1 to V4.

<img src="doc/layout.png" alt="routed layout" width="480">

The picture shows the routed design: the seven macro pairs along the north
edge, the logic below them and every pin on the south edge.
[doc/layout_eco.png](doc/layout_eco.png) shows the 652 cells that release
1.2's ECO added, beside the macros (`make GRADE=eco eco-image` draws it):
the new registers of the ring node, stripe controller, window and
reconstructor with their cones left of centre, the interpolators' clip logic
to their right, and single scan link buffers along the chains.
[doc/layout_spare.png](doc/layout_spare.png) shows release 1.3's 40 spare
clusters and the hold cells of their scan links (`make GRADE=spare
spare-image`): a grid of three rows below the macro row, with points moved
beside the ring node, stripe controller and output units and into narrow
chain strips, and one cluster in each macro channel.
[doc/layout_metal.png](doc/layout_metal.png) shows the 22 spares that release
1.4 uses and the wires that it routed, around the stripe controller, the
ring node and the output units (`make GRADE=metal metal-image`).

## Speed grades

The block comes in two speed grades, built from the same RTL, pins, outline
and macro row. `make` builds the 1.0625 GHz grade, release 1.0's design, into
`build/`. `make GRADE=fast` builds the 1.2 GHz grade into `build/fast/`, with
its own design description (`design_fast.json`), constraints
(`constraints_fast/`), sign-off configuration (`signoff/rze_fast.toml`) and
layout settings (`flow/grade_fast.tcl`). The grade's plan and budgets are in
[doc/plan.rst](doc/plan.rst) (Speed grade 1.2 GHz).

`make GRADE=eco` builds release 1.2 into `build/eco/`: the 1.0625 GHz grade
with the white level, made as an ECO on release 1.0's routed database, whose
outline, pins, macro row, placement and clock tree stay. `rtl/`, `tb/`,
`constraints/`, `flow/` and the synthesis script stay as released, and
`make` still rebuilds release 1.0's layout. `eco/` holds the RTL and bench
patches, which make applies to copies in `build/eco/src`, and the ECO's own
layout scripts. The ECO has its own design description (`design_eco.json`)
and sign-off configuration (`signoff/rze_eco.toml`), with the released
limits. The change is planned in [doc/plan.rst](doc/plan.rst) (White-level
clip, release 1.2). The 1.2 GHz grade lacks the white level.

`make GRADE=spare` builds release 1.3 into `build/spare/`: release 1.2's final
database, which `make GRADE=eco` builds first, with 40 clusters of spare gates
and ties and 64 spare scan flops added in free sites by the scripts in
`spare/`. No released cell moves, and `rtl/`, `tb/`, `constraints/`, `flow/`,
the synthesis script and `eco/` stay as they are, so `make GRADE=eco` still
rebuilds release 1.2. The spare grade takes release 1.2's design description
and patched sources, and has its own sign-off configuration
(`signoff/rze_spare.toml`) with the released limits. The spare map
(`spare/spare_map.csv`) lists every spare for a later fix. The change is
planned in [doc/plan.rst](doc/plan.rst) (Spare cells, release 1.3). The 1.2
GHz grade has no spares.

`make GRADE=metal` builds release 1.4 into `build/metal/`: release 1.3's final
DEF, which `make GRADE=spare` builds first, with STATUS.CLIPPED made from its
spares by the change list `metal/changes.txt` and the scripts in `metal/`.
Every net that the fix does not change is held while the changed nets are
routed, a tapped net keeps its released wiring and gains a branch, and no
cell is added, removed, moved or resized. `rtl/`, `tb/`, `constraints/`,
`flow/`, the synthesis script, `eco/` and `spare/` stay as they are. The RTL
and bench changes are patches in `metal/`, applied after release 1.2's to
copies in `build/metal/src`. The fix has its own design description
(`design_metal.json`) and sign-off configuration (`signoff/rze_metal.toml`)
with the released limits. It is planned in [doc/plan.rst](doc/plan.rst)
(Metal-only fix, release 1.4). The 1.2 GHz grade does not have the bit.

## Status

**Release 1.4 is commit 53ed209**, tagged `v1.4`. It is release 1.3 with
STATUS.CLIPPED made in metal and vias from release 1.3's spares. From clean
checkouts of that commit with empty build folders, at 4 threads (run 29,
[runs/29_release.rst](runs/29_release.rst)):

* `make GRADE=metal signoff SIGNOFF_FLAGS=--release` printed `SIGNOFF PASS`
  for `rze_metal` with the release bars (29 passed, record 17 of 17), and
  every own check passed, the tap proof and the spare map check among them.
  In the same checkout releases 1.0, 1.2 and 1.3 kept their final DEF
  digests, and release 1.4's final DEF was run 28's.
* `make GRADE=metal views check-views` passed. The LEF and pin plan equal
  release 1.0's.
* The 1.2 GHz grade's final DEF kept run 18's digest.
* `.ci/run` passed 31 of 31 steps with an empty HOME.

Release 1.4's figures were recorded by its whole sign-off from a clean
checkout of commit 5c63f4e (run 28,
[runs/28_metal_signoff.rst](runs/28_metal_signoff.rst)). The first builds,
the tap proof, the routing method and the three change lists are in run 27
([runs/27_metal_first.rst](runs/27_metal_first.rst)). One item is open and
listed in `signoff/pending`: the tap losses (open items below). The commits
after 53ed209 add the release record, this README and the committed tap
table (`metal/tap_table.csv`).

Release 1.3 is commit e5705cf, tagged `v1.3`. It is release 1.2 with
spare cells in its base layers. From clean checkouts of that commit with
empty build folders, at 4 threads (run 26,
[runs/26_release.rst](runs/26_release.rst)):

* `make GRADE=spare signoff SIGNOFF_FLAGS=--release` printed `SIGNOFF PASS`
  for `rze_spare` with the release bars (29 passed, record 17 of 17), and
  every own check passed on the spare layout, the spare checks among them.
  In the same checkout release 1.0's and release 1.2's netlists and final
  DEFs kept their digests, and the spare build's final DEF was run 25's.
* `make GRADE=spare views check-views` passed. The LEF and pin plan equal
  release 1.0's.
* The 1.2 GHz grade's final DEF kept run 18's digest.
* `.ci/run` passed 29 of 29 steps with an empty HOME.

Release 1.3's figures were recorded by its whole sign-off from a clean
checkout of commit a50f278 (run 25,
[runs/25_spare_signoff.rst](runs/25_spare_signoff.rst)). The first builds and
the choices they led to are in run 24
([runs/24_spare_first.rst](runs/24_spare_first.rst)). The commits after
e5705cf add only the release record and this README.

Release 1.2 is commit d249fc9, tagged `v1.2`. It is release 1.1 with the
white-level ECO of the 1.0625 GHz grade. From clean checkouts of that commit
with empty build folders, at 4 threads (run 23,
[runs/23_release.rst](runs/23_release.rst)):

* `make GRADE=eco signoff SIGNOFF_FLAGS=--release` printed `SIGNOFF PASS` for
  `rze_eco` with the release bars, and every own check passed on the ECO's
  layout. In the same checkout the released grade's synthesized netlist and
  final DEF kept release 1.0's digests.
* `make GRADE=eco views check-views` passed. The ECO's LEF and pin plan
  equal release 1.0's.
* The 1.2 GHz grade's final DEF kept run 18's digest.
* `.ci/run` passed 28 of 28 steps with an empty HOME.

The commits after d249fc9 add only the run record, this README, the picture
of the added cells, and a fix that lets the four-state bench's planted fault
of the output FIFO run on the ECO grade's patched sources as well.

The ECO's figures were recorded by its whole sign-off from a clean checkout
of commit 5779fe4 (run 22, [runs/22_eco_signoff.rst](runs/22_eco_signoff.rst)),
the released grade's by run 13 on release 1.0 (commit 9530a60, tagged `v1.0`)
and the 1.2 GHz grade's by run 18 on commit 869ecbb (release 1.1 is commit
efa331d, tagged `v1.1`). `signoff/pending` holds release 1.4's row alone,
and no bench item is pending.

## Targets

Runs are listed in [runs/index.rst](runs/index.rst). Released grade figures
come from run 13 (commit 9530a60), fast grade figures from run 18 (commit
869ecbb), release 1.2's from run 22 (commit 5779fe4), release 1.3's from
run 25 (commit a50f278) and release 1.4's from run 28 (commit 5c63f4e),
unless the source says otherwise.

| target | 1.0625 GHz grade, release 1.0 | 1.2 GHz grade, release 1.1 | 1.0625 GHz grade with white level, release 1.2 | release 1.2 with spare cells, release 1.3 | release 1.3 with STATUS.CLIPPED in metal, release 1.4 | source |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 941 ps: +37.7 ps in func and mbist, +4,736.8 ps in shift | 833 ps: +23.5 ps in func and mbist, +4,749.1 ps in shift | 941 ps: +37.7 ps in func and mbist, +4,729.3 ps in shift | 941 ps: +37.2 ps in func and mbist, +4,728.9 ps in shift | 941 ps: +37.2 ps in func and mbist, +4,727.9 ps in shift | sign-off |
| hold at FF, 10 ps uncertainty | +9.4 ps in every mode | +10.3 ps in every mode | +4.8 ps in every mode | +4.6 ps in every mode | +4.6 ps in every mode | sign-off |
| macro path setup slack at SS, at least 40 ps | 496.1 ps (estimate) | 392.0 ps (estimate) | 496.1 ps (estimate) | 496.1 ps (estimate) | 496.1 ps (estimate) | `make check-macro-slack` |
| throughput | at least 2,100: 2,113.8 Mpixel/s | at least 2,372: 2,387.8 Mpixel/s | 2,113.8 Mpixel/s | 2,113.8 Mpixel/s | 2,113.8 Mpixel/s | bench `test=workload` |
| MBIST, all fourteen macros, at most 12,000 cycles | 5,208 cycles | 5,223 cycles | 5,208 cycles | 5,208 cycles | 5,208 cycles | bench `test=mbist` |
| depth from pair address register to `out_data`, at most 15 cycles | 14 | 14 | 14 | 14 | 14 | `make check-depth` |
| cells, about 48,000 placed | 41,152 synthesized, 51,177 placed | 42,462 synthesized, 53,637 placed | 42,363 synthesized, 51,771 placed | 42,363 synthesized, 52,377 placed (584 spares and 22 link hold cells added) | 41,752 synthesized, 52,377 placed (22 spares connected, no cell added) | sign-off |
| SLVT share, at most 25% | 13.5% synthesized, 1.4% final | 12.6% synthesized, 1.5% final | 14.2% synthesized, 1.5% final | 14.2% synthesized, 1.5% final | 12.5% synthesized, 1.5% final | synthesis and `make check-vt` |
| scan: 16 chains, longest within 10% of shortest | 16 chains of 523 to 524, shifted through | 16 chains of 523 to 524, shifted through | 16 chains of 529, shifted through | 16 chains of 533, shifted through | 16 chains of 533, shifted through | `make check-scan` |
| outline: about 2.5:1, 52%, die at most 31,741 um2 | core 283.122 x 108.54 um (2.61:1), 52.0%, die 31,741 um2 | the same outline and pin plan | the same outline and pin plan | the same outline and pin plan | the same outline and pin plan | `make check-floorplan` and sign-off goals |
| static IR drop per rail, 3% | 0.56% func, 0.74% mbist, at 2.0 mW per macro (estimates) | 0.64% func, 0.84% mbist, at 2.3 mW per macro (estimates) | 0.56% func, 0.74% mbist (estimates) | 0.56% func, 0.74% mbist (estimates) | 0.56% func, 0.74% mbist (estimates) | sign-off and `make power-mbist` |
| power at TT | 92.3 mW workload, 83.1 mW mbist (estimates) | 105.5 mW workload, 94.6 mW mbist (estimates) | 92.5 mW workload, 83.3 mW mbist (estimates) | 92.6 mW workload, 83.3 mW mbist (estimates) | 92.6 mW workload, 83.3 mW mbist (estimates) | sign-off |
| signals on M1 to M7, power alone on M8 and M9 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7; the fix changes M1 to M5 and V1 to V4 | sign-off routing |
| DRC, LVS | 0 beyond the stock markers (also with seeds 11 and 23), LVS clean | 0 beyond the stock markers (also with seeds 11 and 23, run 20), LVS clean | 0 beyond the stock markers, LVS clean | 0 beyond the stock markers, LVS clean | 0 beyond the stock markers, LVS clean | sign-off |
| bench coverage | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches | sign-off |
| mutants caught, all and control, at least 85% and 70% | 30 of 30, 18 of 20; draw 11: 28 of 30, 19 of 20; draw 23: 30 of 30, 20 of 20 | 30 of 30, 18 of 20; draw 11: 28 of 30, 19 of 20; draw 23: 30 of 30, 20 of 20 | 29 of 30, 18 of 20; draw 11: 27 of 30, 19 of 20 (run 22), then 28 of 30, 19 of 20 with the tie test; draw 23: 30 of 30, 20 of 20 | 29 of 30, 18 of 20; other draws not rerun, since the RTL and bench are release 1.2's | 29 of 30, 18 of 20; other draws not rerun | sign-off, runs 12, 13, 18, 20, 22, 23 and 25 |

Release 1.2's own targets, from the trial patch of run 21, are met in run 22:
652 cells added (at most 700), 58 removed (at most 60), none moved or
resized, and 1,041 nets rerouted (at most 1,100). Release 1.3's own targets,
from its first build (run 24), are met in run 25: 606 cells added (at most
630), none removed, moved or resized, and 371 nets rerouted (at most 400).
Its spare checks, in run 25: 40 clusters of 13 cells, every cell below the
macro row within 26.8 um of a cluster (limit 30) and every channel cell
within 33.8 um (limit 50), 80 ties of at most 13 pins with no floating input,
64 spare flops on 37 leaves (31 on ungated core leaves, 2 on the ring node's,
at most 2 a leaf) and 4 in each chain's strip. The timer's clock skew moved
by at most 1.0 ps, and sign-off's clock skew figure went from 16.5 to
16.4 ps. Release 1.4's own targets, no cell added, removed, moved or resized
and at most the change list's 40 nets rerouted, are met in run 28: 0, 0, 0,
0 and 40. V5 to V9, M6 to M9 and Pad equal release 1.3's, and its tapped
nets (metal/taps.csv) were proved equal to their RTL signals before the
change list was written.

Power, IR drop and every path through a macro rest on the macro's
typical-only view and the locked power per macro, so they are estimates.

## Open items and known weaknesses

* Release 1.4: the plan's aim that no released path loses more than a few
  picoseconds is not met (signoff/pending). The tap table gives the clip
  paths, the only tapped paths below 165 ps, 8.7 and 8.8 ps lost (94.0 ps
  left at SS), the status word's enable 17.4 ps (271.3 ps left), err_clear
  28.8 ps and pair_valid 16.4 ps (over 400 ps left), the ring node's nets up
  to 74.5 ps (4.88 ns left) and the used spare flops' own scan links up to
  73.2 ps in func. The branch wire and pin load drivers sized for their
  released loads; three change lists were built (run 27). Sign-off's worst
  setup and hold are release 1.3's in every mode.
* Release 1.4: the bench cannot tell from the pins whether a CLEAR or a
  clipped beat wins when they meet in one cycle. The test makes them meet,
  but a design in which the beat wins passed it on a scratch copy; the RTL's
  priority (CLEAR wins) reaches the netlist through equivalence alone. The
  mutant draw put one mutant in the new logic (caught); six hand-made
  mutations on scratch copies were run, and five failed the test.
* Release 1.4: the first STATUS read after a core reset alone shows the ring
  node's old copy, CLIPPED included, until the next refresh, as for every
  copied bit. The bench requires zero only from the refresh on.
* Release 1.4: the layout's own rule check covers every changed net's box
  with 2 um around it, as the router checks; sign-off's deck runs on a draw
  of the die's windows and is not steered to the changed area. The change
  list avoids five branch pins where a branch met released wiring in an
  end-of-line fault, and takes c15's second inverter because freeing the
  first would leave an M6 stub on its tie net.
* Release 1.4: `make GRADE=metal eq` proves the final netlist only on a copy
  in which the four used spare flops carry their registers' names; without
  it the checker found no relation between the registers. Sign-off's equiv
  and rtl pair them unaided.
* Release 1.4's views: `ring_out_valid` is 6.0 ps later at SS through the
  tapped ring reset, and in func and mbist another `clk_core` reference
  register moves the stream and scan ports' slacks by -18.4 to +31.1 ps
  through reconvergence credit (doc/integration.rst, Release 1.4).
* Release 1.3: a spare at full reach needs 65 ps (INVx3) to 165 ps (a spare
  flop) of setup slack at SS, so the worst released path (+37.7 ps) can take
  none. That holds for few paths: on release 1.3's database the timer finds
  175 of 18,110 setup endpoints in func and mbist below 65 ps and 1,530 below
  165 ps, all in `clk_core` and most in the direction estimator and the
  reconstruction; every other endpoint can take at least an INVx3 (run 27,
  doc/plan.rst, Spare delays).
* Release 1.3 has 40 clusters against the plan's 37: three gate-only clusters
  restore the reach where grid points moved into narrow chain strips. The
  ring node's cluster stands about 16 um (Manhattan) from the ring's median
  cell, where chain 1's strip had room for its four flops.
* Release 1.3: the four spare flops of chain 0 stand up to 27.5 um from the
  registers whose leaves they take, in the west where registers are few, and
  raised the slew of ``clknet_leaf_32_clk_core`` from 35.4 to 43.4 ps (limit
  60). Setup lost 0.5 ps (+37.2 ps) on a path whose leaf took two spares, and
  hold at FF is +4.6 ps on release 1.2's own link. The views' port slacks
  moved by up to 25 ps against release 1.2's, mostly by the choice of the
  reference register (doc/integration.rst, Release 1.3).
* Release 1.3's spare checks define a chain's strip as the span of its
  release 1.0 flops (8.6 to 47.5 um wide, overlapping), a cluster in a
  channel by its first cell's place, and a flop's cluster as the nearest.
  They do not check that a spare's scan enable branch is near, the number of
  clusters, or the leaves' slew; sign-off's clock slew check and the clock
  report of run 24 cover the slew. The incremental route of this base-layer
  stage moved 371 nets, so released wires are not held there; release 1.4's
  stage holds them.
* Release 1.3: the mutant draws 11 and 23 and the four-state bench's and the
  other checks' faults were not rerun on the spare layout, since its RTL and
  bench are release 1.2's and those checks' inputs are unchanged.

* Release 1.2: survivor 19 of the default mutant draw is the reset value of
  the reconstructor's stripe bit in the round stage, which only a cycle
  without a valid pair sees, so no port shows it (run 22). Six hand-made
  mutants that move the stripe bit one pipeline stage or change its reset
  value were not caught either. The stripe controller hands out no line of a
  stripe before every line of the one before is done, and stripes came no
  closer than about 14 cycles in the bench, so two held levels and a
  one-cycle shift of the bit show at no port. That rests on reasoning and the
  bench's shortest stripes, not on a proof.
* Release 1.2: the white-level tests share the run `test=frameend,white_level`
  with the released frameend test, because the bench allows twelve runs.
* Release 1.2 adds 652 cells against the plan's estimate of 250, because each
  enabled flop comes with a select and the copied cones repeat some released
  enable logic (51 cells repeat the window's reload enable). Hold at FF is
  +4.8 ps against release 1.0's +9.4 ps, on a new scan link. The ring node's
  clock arrival moved with the 14 pending flops on its leaf, so the ring
  port arcs of the views differ by up to 33 ps from release 1.0's
  (doc/integration.rst, Release 1.2).

* Mutants that survive and are listed, because no port can show them:
  95 and 100 of the default draw (review rows S9 and S10), and 17, 27 and 98
  of draw 11 (rows S16, S17 and S20). Each has its reason in the review
  table and in runs 08 and 12. The fast grade's draws 11 and 23 give the
  same figures and survivors as the released grade's (run 20).
* Sign-off `rtl`: the estimator's class registers stand under `[[retimed]]`,
  so 998 of 26,233 compare points (1,010 in the fast grade) rest on 20,000
  random cycles. The equivalence checker proves each grade's final netlist
  equal to the RTL as a whole (`make eq`).
* The worst setup path of both grades is in the direction estimator: the
  balance weight at 941 ps and the class compare at 833 ps. Neither grade uses
  SLVT cells in repair, useful skew or an RTL change for margin. Hold is mended
  to 5 ps (released) and 8 ps (fast) at the flow's own timer.
* The fast grade's crossings and resets are checked by the bench at 833 ps
  with a ring clock of 12.005 core periods, which gives few relative phases.
  Their phase coverage comes from the 941 ps runs (review row G7).
* The released grade's netlist is held to release 1.0's by its digest. A new
  synthesis tool version changes the digest, and an equivalence proof against
  release 1.0's RTL then has to stand in. That proof is not built.
* Capture with `test_mode` high and `scan_en` low is not a timed mode, and no
  test patterns are generated here. Scan data inverts at each stage.
* Hand-off views: the abstract obstructs M8 as well as M1 to M7, because the
  block's own supply straps run there. The timing models' clock-to-output
  arcs need the block's 5% derate at the level above. The released shift SS
  model's clock to `in_ready` is 8.1 ps later than the block's worst path,
  and the fast func SS model's 9.9 ps: the model holds the latest of the two
  registers' arrivals, and reconvergence credit makes the other path the
  worst in slack (traced in run 20). The fast func models ask up to 5.2 ps
  more hold at `in_valid` than the block needs; that cause is not found, and
  it lies on the safe side. mbist has no model of its own. The stand-alone SDCs name the reference registers of a
  two-corner session, within 0.11 ps of the mean arrival of sign-off's own
  choice. No top has read the views.
* A stripe boundary costs about one line for a Y_START below 1 and about four
  for Y_START 2.0 (doc/plan.rst, The phase loop).
* The RTL elaborates for six sites alone; four sites exist in the model.
* The outline is 2.61:1 rather than 2.5:1, to keep the 7 um macro channels.

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence
tools, listed with their versions and the step each one runs in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is
required: only its `SIGNOFF PASS` signs the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It holds the fast grade's generated files to the released ones, runs the
bench with coverage and mutants, the four-state bench with its random starts,
the model's tests, the layout through global placement, equivalence of that
netlist with the RTL, the early sign-off on the placed DEF, the check that
the released grade's netlist is release 1.0's, the check that the frozen
sources (release 1.2's `eco/` and release 1.3's `spare/` among them) keep their digests, the
regeneration of every case file, release 1.2's bench with coverage and
mutants, release 1.4's bench with coverage and mutants, and the project's own
checks with their planted faults, among them each check's refusal of the
other grade's constraints or build, the spare checks' faults on a small
layout and the tie trim's refusal to cut a held layer.

| target | what it does |
|---|---|
| `make signoff` | synthesis, the layout to GDS, the whole sign-off, the memory test's power run and the own checks on the final layout; `SIGNOFF_FLAGS=--record` records the figures |
| `make GRADE=fast ...` | any target for the 1.2 GHz grade, in `build/fast` |
| `make grade-files` | writes the fast grade's design description, constraints and sign-off configuration from the released ones |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist, SPEF of each corner, stand-alone SDCs) |
| `make check-views` | holds the views to the pin plan, the netlist and release 1.0's LEF, and reads the SDCs without the sign-off helper |
| `make eco` | the layout through the ECO rounds, with each mode's timing |
| `make GRADE=eco ...` | any target for release 1.2, in `build/eco`; `eco-layout` runs the white-level ECO on release 1.0's routed database |
| `make eco-bench` | release 1.2's bench, coverage and mutants on the patched RTL and bench |
| `make GRADE=spare ...` | any target for release 1.3, in `build/spare`; plain `make GRADE=spare` builds the spare layout on release 1.2's final database |
| `make GRADE=spare check-spares` | the spare checks (reach and mix, ties, spare flop clocks, chains, the spare map) on the spare layout; `make check-spares-fault` runs their planted faults on a small case |
| `make GRADE=spare spare-map` | writes the spare map of the spare layout to `spare/spare_map.csv` |
| `make GRADE=spare clock-report` | clock skew and the slew of every leaf that took a spare flop, before and after the spare stage |
| `make GRADE=metal ...` | any target for release 1.4, in `build/metal`; plain `make GRADE=metal` builds the fix's layout on release 1.3's final DEF |
| `make GRADE=metal taps` | proves the tapped nets of `metal/taps.csv` equal to their RTL signals on release 1.3's netlist; `taps-fault` must see a swapped net fail |
| `make GRADE=metal tap-timing-after` | the setup slack at SS through every released sink of each tapped net, before and after the fix |
| `make GRADE=metal endpoints` | release 1.3's setup endpoints below each spare's needed slack, by group, unit and register |
| `make GRADE=metal spare-map` | writes release 1.4's spare map, with each spare's net and use, to `metal/spare_map.csv` |
| `make metal-bench` | release 1.4's bench, coverage and mutants on its patched RTL and bench |
| `make check-cases` | regenerates every case file and compares it with the committed one |

`build/` holds every result and is never committed. A stage reruns when the
content of what it reads changes: RTL files, constraints, flow scripts and
settings. The bench's entries in design.json reach no layout stage.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, power), the interface, the constraints, the review table and the integration notes |
| `rtl/` | SystemVerilog, one module per file, top `rze` |
| `tb/` | the self-checking testbench and its macro model |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `eco/` | release 1.2's RTL and bench patches and the scripts of its layout ECO |
| `spare/` | release 1.3's spare stage: the cluster planner, the layout scripts, the splice and the spare map |
| `metal/` | release 1.4's RTL and bench patches, the change list, the tap table, and the scripts of its metal-only stage |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `constraints_fast/` | the 1.2 GHz grade's SDCs, written by `scripts/grade_files.py` |
| `flow/` | the layout stages, the pin plan, the floorplan check and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |

## Hand-off

The chip's integrator starts from [doc/integration.rst](doc/integration.rst):
the pin plan (`flow/pin_plan.csv`), clocks and resets, the port budgets of
each mode, the memory test over the ring with the map of macros to fail bits,
scan, power and layers. `make views` builds the views after `make signoff`.
Release 1.3's views (`make GRADE=spare views`) add the chain file, with 16
chains of 533, and the spare map; the chip's flow must keep the `spare_*`
cells, their ties and the `link_hold_*` cells (doc/integration.rst, Release
1.3). Release 1.4's views (`make GRADE=metal views`) carry the same chain
file and a spare map that marks the 22 used spares; its masks differ from
release 1.3's in M1 to M5 and V1 to V4 alone (doc/integration.rst, Release
1.4).
