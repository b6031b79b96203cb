# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock. Directional green reconstruction at six input sites
per cycle feeds two bilinear phase interpolators. Seven line buffers of two
`fakeram_256x64` macros each hold the input rows, with a March C- memory test
and sixteen scan chains. The block is built flat on ASAP7.

<img src="doc/layout.png" alt="routed layout" width="480">

The picture shows the routed design: the seven macro pairs along the north
edge, the logic below them and every pin on the south edge.

## Status

**Release 1.0 is commit 9530a60**, tagged `v1.0`. From a clean checkout of
that commit with an empty build folder, at 4 threads:

* `make signoff SIGNOFF_FLAGS=--record` printed `SIGNOFF PASS` for `rze` in
  `func`, `mbist` and `shift` at SS, TT and FF, and every own check passed
  on the same final layout (run 13, [runs/13_clean_signoff.rst](runs/13_clean_signoff.rst)).
  `runs/signoff.csv` is recorded from it.
* `signoff run signoff/rze.toml --release` passed (run 14).
* `make views` built every hand-off view and `make check-views` passed
  (run 14).

The commits after 9530a60 add only the records of these runs and the
documents that cite them. `signoff/pending` is empty. The RTL was frozen at
083d12c. Three changes followed it, each named with its failing test in
[doc/design_review.rst](doc/design_review.rst): the output FIFO's and the
window's assertions now arm with the first reset (S7, netlist unchanged), and
the buffer release at the end of a short stripe was fixed (S20).

## Targets

Every figure comes from run 13 (commit 9530a60) unless the source says
otherwise. Runs are listed in [runs/index.rst](runs/index.rst).

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +37.7 ps in func and mbist, +4,736.8 ps in shift | sign-off, run 13 |
| hold at FF, 10 ps uncertainty | 0 ps | +9.4 ps in every mode (+30.9, +17.1 ps at SS, TT in func) | sign-off, run 13 |
| macro path setup slack at SS | at least 40 ps | 496.1 ps in func and mbist (estimate) | `make check-macro-slack`, run 13 |
| throughput | at least 2,100 Mpixel/s | 2,113.8 Mpixel/s | bench `test=workload`, run 13 |
| MBIST, all fourteen macros | at most 12,000 cycles | 5,208 cycles | bench `test=mbist`, run 13 |
| depth from pair address register to `out_data` | at most 15 cycles | 14 | `make check-depth`, run 13 |
| cells | about 48,000 placed | 41,152 synthesized, 51,177 placed | sign-off, run 13 |
| SLVT share | at most 25% | 13.5% synthesized, 1.4% final | synthesis and `make check-vt`, run 13 |
| scan | 16 chains, longest within 10% of shortest | 16 chains of 523 to 524, shifted through | `make check-scan`, run 13 |
| outline | about 2.5:1, 52%, die at most 31,741 um2 | core 283.122 x 108.54 um (2.61:1), 52.0%, die 31,741 um2 | doc/plan.rst, `make check-floorplan` and sign-off goals, run 13 |
| static IR drop per rail, 2.0 mW per macro | 3% | 0.56% in func, 0.74% in mbist (estimates) | sign-off and its mbist power run, run 13 |
| power at TT | | 92.3 mW workload, 83.1 mW mbist (estimates) | sign-off, run 13 |
| signals on M1 to M7, power alone on M8 and M9 | | no signal above M7 | sign-off routing, run 13 |
| DRC, LVS | clean | 0 beyond the stock markers (also with seeds 11 and 23), LVS clean | sign-off, runs 13 and 14 |
| bench coverage | | 100% of lines, 99.8% of branches | sign-off, run 13 |
| mutants caught, all and control | at least 85%, 70% | 30 of 30, 18 of 20; draw 11: 28 of 30, 19 of 20; draw 23: 30 of 30, 20 of 20 | sign-off, runs 12 and 13 |

Power, IR drop and every path through a macro rest on the macro's
typical-only view and the locked 2.0 mW per macro, so they are estimates.

## Open items and known weaknesses

* Mutants that survive and are listed, because no port can show them:
  95 and 100 of the default draw (review rows S9 and S10), and 17, 27 and 98
  of draw 11 (rows S16, S17 and S20). Each has its reason in the review
  table and in runs 08 and 12.
* Sign-off `rtl`: the 24 class registers of the direction estimator stand
  under `[[retimed]]`, so 998 of 26,233 compare points rest on 20,000 random
  cycles. The equivalence checker proves the final netlist equal to the RTL
  as a whole (`make eq`).
* The worst setup path (+37.7 ps) is the estimator's balance weight. The next
  steps for margin are in run 13 (Worst paths). Hold is mended to 5 ps at the
  flow's own timer (row S13).
* Capture with `test_mode` high and `scan_en` low is not a timed mode, and no
  test patterns are generated here. Scan data inverts at each stage.
* Power, IR drop and the macro paths rest on the macro's typical-only view
  and the locked 2.0 mW per macro, so they are estimates.
* Hand-off views: the abstract obstructs M8 as well as M1 to M7, because the
  block's own supply straps run there. The timing models' clock-to-output
  arcs need the block's 5% derate at the level above. The shift SS model
  differs from the block by 8.1 ps at `in_ready`, not traced. mbist has no
  model of its own. No top has read the views (runs 10 and 14).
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

It runs the bench with coverage and mutants, the four-state bench with its
random starts, the model's tests, the layout through global placement,
equivalence of that netlist with the RTL, the early sign-off on the placed
DEF, and the project's own checks with their planted faults.

| target | what it does |
|---|---|
| `make signoff` | synthesis, the layout to GDS, the whole sign-off, the memory test's power run and the own checks on the final layout; `SIGNOFF_FLAGS=--record` records the figures |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist, SPEF of each corner, SDCs) |
| `make check-views` | holds the views to the pin plan and the netlist |
| `make eco` | the layout through the ECO, with each mode's timing |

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
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `flow/` | the layout stages, the pin plan, the floorplan check and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |

## Hand-off

The chip's integrator starts from [doc/integration.rst](doc/integration.rst):
the pin plan (`flow/pin_plan.csv`), clocks and resets, the port budgets of
each mode, the memory test over the ring with the map of macros to fail bits,
scan, power and layers. `make views` builds the views after `make signoff`.
