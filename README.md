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
those spares in metal alone.

<img src="doc/layout.png" alt="routed layout" width="480">

Release 1.0's routed layout: the seven macro pairs along the north edge,
the logic below them and every pin on the south edge.

## Targets

The 1.0625 GHz grade's figures come from release 1.4's recorded sign-off
(run 28, commit 5c63f4e) and the 1.2 GHz grade's from release 1.1's (run 18,
commit 869ecbb), unless the entry names another run. Runs are listed in
[runs/index.rst](runs/index.rst). Power, IR drop and every path through a
macro rest on the macro's typical-only view, so they are estimates.

| target | 1.0625 GHz grade, release 1.4 | 1.2 GHz grade, release 1.1 | source |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 941 ps: +37.2 ps func and mbist, +4,727.9 ps shift | 833 ps: +23.5 ps func and mbist, +4,749.1 ps shift | sign-off |
| hold at FF, 10 ps uncertainty | +4.6 ps in every mode | +10.3 ps in every mode | sign-off |
| macro path setup slack at SS, at least 40 ps | 496.1 ps (estimate) | 392.0 ps (estimate) | `check-macro-slack` |
| throughput | at least 2,100: 2,113.8 Mpixel/s | at least 2,372: 2,387.8 Mpixel/s | bench `test=workload` |
| MBIST of all fourteen macros, at most 12,000 cycles | 5,208 cycles | 5,223 cycles | bench `test=mbist` |
| depth from pair address register to `out_data`, at most 15 cycles | 14 | 14 | `check-depth` |
| cells, about 48,000 placed | 52,377 placed, 41,752 synthesized | 53,637 placed, 42,462 synthesized | sign-off |
| SLVT share, at most 25% | 1.5% of the final cells | 1.5% of the final cells | `check-vt` |
| scan: 16 chains, longest within 10% of shortest | 16 chains of 533 | 16 chains of 523 to 524 | `check-scan` |
| outline: about 2.5:1, 52%, die at most 31,741 um2 | core 283.122 x 108.54 um (2.61:1), 52.0% (run 1, 324514b), die 31,741 um2 | the same | `check-floorplan` |
| static IR drop per rail, 3% | 0.56% func, 0.74% mbist (estimates) | 0.64% func, 0.84% mbist (estimates) | sign-off, `power-mbist` |
| power at TT | 92.6 mW workload, 83.3 mW mbist (estimates) | 105.5 mW, 94.6 mW (estimates) | sign-off |
| signals on M1 to M7, power alone on M8 and M9 | no signal above M7 | no signal above M7 | sign-off |
| DRC, LVS | 0 beyond the stock markers, LVS clean | the same, also with seeds 11 and 23 (run 20, ab2aa76) | sign-off |
| bench coverage | 100% of lines, 99.8% of branches | the same (run 17, 3933a98) | sign-off |
| mutants caught, all and control, at least 85% and 70% | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off |

The other releases' figures and own targets are in
[doc/releases.rst](doc/releases.rst).

## Status

* The 1.0625 GHz grade's latest release is **1.4, commit 53ed209, tagged
  `v1.4`**. Its release run (run 29) printed `SIGNOFF PASS` for `rze_metal`
  with the release bars from clean checkouts, and every own check, the views
  check and `.ci/run` passed.
* The 1.2 GHz grade's latest release is **1.1, commit efa331d, tagged
  `v1.1`** (release run 19). Its final DEF was rebuilt with run 18's digest
  in run 29.
* `signoff/pending` holds one row, `metal-tap-timing`, the first item below.
* Release 1.5, the derivative with seven 256x128 line-buffer macros
  (`GRADE=wide`), is in progress. Its RTL is frozen (commit 52e38f0) with a
  die of 281.664 x 115.560 um, and its first full pass, not yet closed,
  printed `SIGNOFF PASS` for `rze_wide` with every own check passing (run
  32, commit c2b0937). Its die goal, closure, spares, views and release are
  open (doc/releases.rst, Release 1.5).

## Open items

* Release 1.4's taps cost released paths up to 8.8 ps at SS on the clip paths (94.0 ps left) and 74.5 ps elsewhere (at least 271 ps left), against the plan's few picoseconds (run 27).
* Release 1.4's masks differ from release 1.3's in M1 to M5 and V1 to V4 alone, and its views move the stream and scan ports' slacks by -18.4 to +31.1 ps (doc/integration.rst, Release 1.4).
* The chip's flow must keep the unused `spare_*` cells, their tie nets and the `link_hold_*` cells, and pattern generation must read the views' chain file (doc/integration.rst, Release 1.3).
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
layout through global placement with equivalence and the early sign-off,
the digest checks, the case files (`make check-cases`), and the project's
own checks with their planted faults.

| target | what it does |
|---|---|
| `make signoff` | synthesis, the layout to GDS, the whole sign-off and the own checks, with `SIGNOFF_FLAGS=--record` to record the figures or `--release` for the release bars |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, stand-alone SDCs) after `make signoff` |
| `make check-views` | holds the views to the pin plan, the netlist and release 1.0's LEF |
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
| `GRADE=wide` | release 1.5 in progress, seven 256x128 line-buffer macros | `build/wide/` |

`build/` holds every result and is never committed. The chip's integrator
starts from [doc/integration.rst](doc/integration.rst), and `make
GRADE=metal views` builds release 1.4's views.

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
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `constraints_fast/`, `constraints_wide/` | the 1.2 GHz grade's and the derivative's SDCs, written by `scripts/grade_files.py` |
| `flow/` | the layout stages, pin plan, floorplan check and hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |
