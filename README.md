# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock, or 1.2 GHz in the fast speed grade. Directional
green reconstruction at six input sites per cycle feeds two bilinear phase
interpolators. Seven line buffers of two `fakeram_256x64` macros each hold
the input rows, with a March C- memory test and sixteen scan chains. The
block is built flat on ASAP7. Since release 1.0 the 1.0625 GHz grade has
gained a white-level clip as an ECO, spare cells, a status bit made from
those spares in metal alone, and clock gates for less power (release 1.6). A
derivative holds each line buffer in one `fakeram_256x128`. Release 1.7
mends the ring node's output valid at a ring reset and the status word at a
core reset in the three delivered designs.

<img src="doc/layout.png" alt="routed layout" width="480">

Release 1.0's routed layout: the seven macro pairs along the north edge,
the logic below them and every pin on the south edge.

## Targets

The delivered designs are release 1.7's, and the figures come from their
recorded sign-offs (run 44, commit 5a4da2b). Runs are listed in
[runs/index.rst](runs/index.rst). Power, IR drop and every path through a
macro rest on the macro's typical-only view, so they are estimates.

| target | 1.0625 GHz (`lpfix`) | derivative (`widefix`) | 1.2 GHz (`fastfix`) |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 941 ps: +44.9 ps func and mbist, +4,725.5 ps shift | 941 ps: +34.0 ps, +4,483.0 ps | 833 ps: +28.5 ps, +4,526.2 ps |
| hold at FF, 10 ps uncertainty | +5.6 ps | +8.3 ps | +10.5 ps |
| macro path setup slack at SS, at least 40 ps | 499.2 ps | 480.8 ps | 365.5 ps |
| throughput | at least 2,100: 2,113.8 Mpixel/s | 2,113.8 | at least 2,372: 2,387.8 |
| MBIST of all macros, at most 12,000 cycles | 5,208 cycles | 5,208 | 5,223 |
| depth from pair address register to `out_data`, at most 15 cycles | 14 | 14 | 14 |
| cells, about 48,000 placed | 46,174 placed, 38,554 synthesized | 55,244, 44,125 | 53,051, 42,649 |
| SLVT share, at most 25% | 3.9% | 1.2% | 1.6% |
| scan: 16 chains, longest within 10% of shortest | 533 to 534 | 567 to 568 | 523 to 524 |
| outline about 2.5:1 at 52%, die area goal | 283.122 x 108.54 um core, die 31,741 um2 | 279.504 x 112.050 um core, die 32,549 of 32,550 um2 | as the 1.0625 GHz design |
| static IR drop per rail, 3% | 0.60% func, 0.82% mbist | 0.42%, 0.46% | 0.67%, 0.87% |
| power at TT, workload and mbist | 88.2 mW, 79.0 mW | 94.1 mW, 84.9 mW | 105.4 mW, 94.4 mW |
| power outside the macros, at most 20.4 mW | 18.3 mW | | |
| signals on M1 to M7, DRC, LVS | no signal above M7, 0 beyond the stock markers, LVS clean | the same | the same |
| coverage, lines and branches | 99.8%, 99.6% | the same | the same |
| mutants caught, all and control, at least 85% and 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The earlier releases' figures and own targets, the spares' reach among them,
are in [doc/releases.rst](doc/releases.rst).

## Status

* **Release 1.7, commit bf109ab, tagged `v1.7`**, holds the three delivered
  designs, each signed off with `SIGNOFF PASS` and the release bars from
  clean checkouts (release run 45, figures from run 44): the 1.0625
  GHz design (`GRADE=lpfix`, replacing release 1.6, commit 01b6450), the
  derivative (`GRADE=widefix`, replacing release 1.5, commit 0718e8b) and
  the 1.2 GHz design (`GRADE=fastfix`, replacing release 1.1, commit
  efa331d). Every own check, the views checks and the planted faults of
  the new tests passed.
* Releases 1.0 to 1.6 keep two faults that release 1.7 mends: the byte taken
  at the second ring edge after `rst_ring_n` falls leaves without its valid,
  and a core reset can change the status word while the ring node copies it
  (doc/releases.rst, Release 1.7).
* Releases 1.0, 1.1, 1.5 and 1.6 still build at the tag with their digests
  (run 45). The ECO, spare and metal stages of releases 1.2 to 1.4 stand
  outside the build and CI and run at commit 01b6450 (tag `v1.6`).
* `signoff/pending` holds one row, `metal-tap-timing`, release 1.4's first
  item below.

## Open items

* Release 1.4's taps cost released paths up to 8.8 ps at SS on the clip paths (94.0 ps left) and 74.5 ps elsewhere (at least 271 ps left), against the plan's few picoseconds (run 27).
* Release 1.7's 1.0625 GHz design draws 0.8 mW more outside the macros than release 1.6 (18.3 against 17.5 mW, limit 20.4 mW), with 36.2 ps more setup slack; the cause was not looked into (run 44).
* The status check of release 1.7 is an assertion in the ring node's RTL, which netlist runs leave out, because sign-off's bench may not reach inside the design (run 44).
* The chip's flow must keep the unused `spare_*` cells and their tie nets (and release 1.3's `link_hold_*` cells), and pattern generation must read the views' chain file (doc/integration.rst).
* The derivative is a new block for the chip: its outline, pins, macros and BIST_FAIL map differ from the 1.0625 GHz design's (doc/integration.rst, Release 1.5).
* The timing models' clock-to-output arcs need the block's 5% derate at the level above (run 14). mbist has no model, and no top has read the views.
* Capture with `test_mode` high and `scan_en` low is not a timed mode, and no test patterns are generated here.
* A later metal-only fix can take a spare only on a path with 65 to 165 ps of setup slack at SS (doc/plan.rst, Spare delays).
* Whether a CLEAR or a clipped beat wins in one cycle reaches the netlist through equivalence alone, since the bench cannot tell (run 28).

The other open items, with every release's known weaknesses, are in
[doc/releases.rst](doc/releases.rst), and the review's findings in
[doc/design_review.rst](doc/design_review.rst).

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence
tools, listed with their versions and the step each one runs in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is
required: only its `SIGNOFF PASS` signs the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the benches with coverage and mutants, the model's tests, the
layouts through global placement with equivalence and the early sign-off,
the digest checks, the case files (`make check-cases`), and the project's
own checks with their planted faults, in three lanes side by side.

| target | what it does |
|---|---|
| `make signoff` | synthesis, the layout to GDS, the whole sign-off and the own checks, with `SIGNOFF_FLAGS=--record` to record the figures or `--release` for the release bars |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, stand-alone SDCs) after `make signoff` |
| `make check-views` | holds the views to the pin plan, the netlist and the release's LEF |
| `make eq` | proves the final netlist equal to the RTL |

Each grade has its own sign-off configuration and build folder, and its
own targets are in doc/releases.rst.

| grade | builds | into |
|---|---|---|
| none | release 1.0's design, 1.0625 GHz | `build/` |
| `GRADE=fast` | the 1.2 GHz grade, release 1.1 | `build/fast/` |
| `GRADE=wide` | release 1.5, the derivative with seven 256x128 line-buffer macros | `build/wide/` |
| `GRADE=lp` | release 1.6, release 1.4 rebuilt with clock gates | `build/lp/` |
| `GRADE=lpfix` | release 1.7's 1.0625 GHz design, release 1.6 mended | `build/lpfix/` |
| `GRADE=widefix` | release 1.7's derivative, release 1.5 mended | `build/widefix/` |
| `GRADE=fastfix` | release 1.7's 1.2 GHz design, release 1.1 mended | `build/fastfix/` |

`build/` holds every result and is never committed. The chip's integrator
starts from [doc/integration.rst](doc/integration.rst). `make GRADE=lpfix
views`, `GRADE=widefix` and `GRADE=fastfix` build the delivered designs'
views. Releases 1.2 to 1.4 (`GRADE=eco`, `spare` and `metal`) build at
commit 01b6450.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, interface, constraints, review, integration notes and releases |
| `rtl/` | SystemVerilog, one module per file, top `rze` |
| `tb/` | the self-checking testbench and its macro model |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `eco/` | release 1.2's RTL and bench patches, which still make release 1.4's sources, and the scripts of its layout ECO, which run at 01b6450 |
| `spare/` | release 1.3's spare stage (at 01b6450), and the cluster plan and clock leaf script that later layouts use |
| `metal/` | release 1.4's patches and `sources.mk`, which make its RTL and bench, and its metal-only stage (at 01b6450) |
| `wide/` | release 1.5's changed RTL, bench patch, macro model, layout and checks |
| `lp/` | release 1.6's RTL, bench patch, layout stages, settings and checks |
| `fix/` | release 1.7's RTL and bench patches, spare maps and build rules |
| `views/` | the view scripts shared by releases 1.5 and 1.6 |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `constraints_fast/`, `constraints_wide/` | the 1.2 GHz grade's and the derivative's SDCs, written by `scripts/grade_files.py` |
| `flow/` | the layout stages, pin plan, floorplan check and hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |
