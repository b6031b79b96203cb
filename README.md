# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock, or 1.2 GHz in the fast speed grade. Directional
green reconstruction at six input sites per cycle feeds two bilinear phase
interpolators. Seven line buffers of two `fakeram_256x64` macros each hold
the input rows, with a March C- memory test and sixteen scan chains. The
block is built flat on ASAP7. Since release 1.0 the 1.0625 GHz grade has
gained a white-level clip as an ECO, spare cells, and a status bit made from
those spares in metal alone. A derivative holds each line buffer in one
`fakeram_256x128`, and release 1.6 rebuilds release 1.4 with clock gates for
less power.

<img src="doc/layout.png" alt="routed layout" width="480">

Release 1.0's routed layout: the seven macro pairs along the north edge,
the logic below them and every pin on the south edge.

## Targets

The figures come from the recorded sign-offs of release 1.4 (run 28, commit
5c63f4e), 1.6 (run 42, 85b62e1), 1.5 (run 35, 83e38e7) and 1.1 (run 18,
869ecbb), unless the entry names another run. Runs are listed in
[runs/index.rst](runs/index.rst). Power, IR drop and every path through a
macro rest on the macro's typical-only view, so they are estimates.

| target | 1.0625 GHz, release 1.4 | release 1.6 | derivative, release 1.5 | 1.2 GHz, release 1.1 |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 941 ps: +37.2 ps func and mbist, +4,727.9 ps shift | +8.7 ps, +4,722.3 ps | 941 ps: +47.3 ps, +4,630.7 ps | 833 ps: +23.5 ps, +4,749.1 ps |
| hold at FF, 10 ps uncertainty | +4.6 ps in every mode | +9.1 ps | +8.6 ps, +7.3 ps shift | +10.3 ps |
| macro path setup slack at SS, at least 40 ps | 496.1 ps | 480.2 ps, gate enables 83.7 ps | 534.0 ps | 392.0 ps |
| throughput | at least 2,100: 2,113.8 Mpixel/s | 2,113.8 | 2,113.8 Mpixel/s | at least 2,372: 2,387.8 |
| MBIST of all macros, at most 12,000 cycles | 5,208 cycles | 5,208 | 5,208 | 5,223 |
| depth from pair address register to `out_data`, at most 15 cycles | 14 | 14 | 14 | 14 |
| cells, about 48,000 placed | 52,377 placed, 41,752 synthesized | 45,978, 38,453 | 54,494, 43,590 | 53,637, 42,462 |
| SLVT share, at most 25% | 1.5% of the final cells | 3.1% | 1.1% | 1.5% |
| scan: 16 chains, longest within 10% of shortest | 16 chains of 533 | 533 to 534 | 567 to 568 | 523 to 524 |
| outline about 2.5:1 at 52%, die area goal | 283.122 x 108.54 um core, die 31,741 um2 | as release 1.4 | 279.504 x 112.050 um core, die 32,549 of 32,550 um2 | as release 1.4 |
| static IR drop per rail, 3% | 0.56% func, 0.74% mbist | 0.48%, 0.87% | 0.43%, 0.43% | 0.64%, 0.84% |
| power at TT, workload and mbist | 92.6 mW, 83.3 mW | 87.4 mW, 78.8 mW | 94.2 mW, 85.2 mW | 105.5 mW, 94.6 mW |
| power outside the macros, release 1.6 at most 20.4 mW | 22.7 mW (run 37) | 17.5 mW; 21.8 mW at zoom 2.0 | | |
| signals on M1 to M7, DRC, LVS | no signal above M7, 0 beyond the stock markers, LVS clean | the same | the same | the same |
| coverage, lines and branches | 100%, 99.8% | the same | 100%, 99.8% | 100%, 99.8% (run 17) |
| mutants caught, all and control, at least 85% and 70% | 29 of 30, 18 of 20 | the same | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The other releases' figures and own targets, the spares' reach among them,
are in [doc/releases.rst](doc/releases.rst).

## Status

* The 1.0625 GHz grade's latest release is **1.6, commit 01b6450, tagged
  `v1.6`** (release run 43), a drop-in replacement for **1.4, commit
  53ed209, tagged `v1.4`** (release run 29).
* The derivative with seven 256x128 line-buffer macros (`GRADE=wide`) is
  **release 1.5, commit 0718e8b, tagged `v1.5`** (release run 36).
* The 1.2 GHz grade's latest release is **1.1, commit efa331d, tagged
  `v1.1`** (release run 19). Every released final DEF kept its digest in
  run 43.
* Each release run printed `SIGNOFF PASS` with the release bars from clean
  checkouts, with every own check and the views check passing.
* `signoff/pending` holds one row, `metal-tap-timing`, the first item below.

## Open items

* Release 1.4's taps cost released paths up to 8.8 ps at SS on the clip paths (94.0 ps left) and 74.5 ps elsewhere (at least 271 ps left), against the plan's few picoseconds (run 27).
* Release 1.6 keeps +8.7 ps of setup at SS against release 1.4's +37.2 ps, since repair's power recovery sizes cells down to a 5 ps margin (run 42).
* The chip's flow must keep the unused `spare_*` cells and their tie nets (and release 1.3's `link_hold_*` cells), and pattern generation must read the views' chain file (doc/integration.rst).
* Release 1.5 is a new block for the chip: its outline, pins, macros and BIST_FAIL map differ from release 1.4's (doc/integration.rst, Release 1.5).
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
own checks with their planted faults, in three lanes side by side (about
13 minutes).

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
| `GRADE=eco` | release 1.2, an ECO on release 1.0's routed database | `build/eco/` |
| `GRADE=spare` | release 1.3, spares added to release 1.2's database | `build/spare/` |
| `GRADE=metal` | release 1.4, a metal-only fix on release 1.3's final DEF | `build/metal/` |
| `GRADE=wide` | release 1.5, the derivative with seven 256x128 line-buffer macros | `build/wide/` |
| `GRADE=lp` | release 1.6, release 1.4 rebuilt with clock gates | `build/lp/` |

`build/` holds every result and is never committed. The chip's integrator
starts from [doc/integration.rst](doc/integration.rst). `make
GRADE=metal views`, `GRADE=wide` and `GRADE=lp` build each release's views.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, interface, constraints, review, integration notes and releases |
| `rtl/` | SystemVerilog, one module per file, top `rze` |
| `tb/` | the self-checking testbench and its macro model |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `eco/` | release 1.2's RTL and bench patches and the scripts of its layout ECO |
| `spare/` | release 1.3's spare stage and spare map |
| `metal/` | release 1.4's patches, change list, tap table and metal-only stage |
| `wide/` | release 1.5's changed RTL, bench patch, macro model, layout and checks |
| `lp/` | release 1.6's RTL, bench patch, layout stages, settings and checks |
| `views/` | the view scripts shared by releases 1.5 and 1.6 |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `constraints_fast/`, `constraints_wide/` | the 1.2 GHz grade's and the derivative's SDCs, written by `scripts/grade_files.py` |
| `flow/` | the layout stages, pin plan, floorplan check and hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |
