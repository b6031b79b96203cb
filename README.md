# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock. Directional green reconstruction at six input sites
per cycle feeds two bilinear phase interpolators. Seven line buffers of two
`fakeram_256x64` macros each hold the input rows, with a March C- memory test
and sixteen scan chains. The block is built flat on ASAP7.

<img src="doc/layout.png" alt="routed layout" width="640">

The picture shows the routed design: the seven macro pairs along the north
edge, the logic below them and every pin on the south edge.

## Status

The RTL is frozen at commit 083d12c. The layout reaches a routed GDS, and the
whole sign-off in the modes func, mbist and shift at SS, TT and FF (run 7)
passed every check of the command but two, `rtl` and `record`, which failed
only because the pending list still named them (the comparison with the RTL
passed, and the record was written). Those rows are removed and
`signoff/pending` is empty. No single run has printed `SIGNOFF PASS` yet, so
the design is **not signed off** until the next whole run confirms it. The
project's own checks pass on the final layout.

## Targets

Sign-off figures come from run 7 of `runs/index.rst` (the layout of commit
e8491b9, RTL 083d12c). Placement figures come from run 4.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 941 ps | +30.6 ps in func and mbist, +4,751 ps in shift | sign-off, run 7 |
| hold at FF, 10 ps uncertainty | 0 ps | +1.9 ps in func and mbist, +0.9 ps in shift | sign-off, run 7 |
| macro path setup slack at SS, BIST in place | at least 40 ps | 435.2 ps in func and mbist | `make check-macro-slack`, final layout |
| throughput | at least 2,100 Mpixel/s | 2,113.8 Mpixel/s | bench `test=workload` |
| MBIST, all fourteen macros | at most 12,000 cycles | 5,208 cycles | bench `test=mbist` |
| depth from pair address register to `out_data` | at most 15 cycles | 14 | `make check-depth` |
| cells | about 48,000 placed | 41,189 synthesized, 50,342 placed | sign-off, run 7 |
| SLVT share | at most 25% | 13.1% synthesized, 1.2% final | `make check-vt` |
| scan | 16 chains, longest within 10% of shortest | 16 chains of 523 to 524, shifted through | `make check-scan`, final netlist |
| outline | about 2.5:1, 52%, long edge south | core 283.122 x 108.54 um (2.61:1), 52.0% | `doc/plan.rst`, Frozen outline |
| static IR drop per rail, 2.0 mW per macro | 3% | 0.56% func, 0.73% mbist (estimates) | sign-off, run 7 |
| signals on M1 to M7, power alone on M8 and M9 | | no signal above M7 | sign-off routing |
| DRC, LVS | clean | 0 beyond the stock markers, LVS clean | sign-off, run 7 |

Power and IR drop rest on the macro's typical-only view and the locked
2.0 mW per macro, so they are estimates.

## Open items and known weaknesses

* Sign-off `rtl`: 24 class registers of the direction estimator differ in
  the register-by-register comparison. The equivalence checker proves the
  final netlist equal to the RTL as a whole (`make eq`), and they stand under
  `[[retimed]]` in `signoff/rze.toml`, so 1,008 of 26,230 compare points rest
  on 20,000 random cycles.
* Three mutants survive the bench (the line buffers' low-water row, the
  window's line accept, the reset value of the March element). None was found
  to change a port (runs/08_mutant_survivors.rst).
* An assertion of the output FIFO fires at time 0 in a simulation that
  starts every flop at one, before the reset acts. Sign-off's runs are not
  affected.
* A stripe boundary costs about one line for a Y_START below 1 and about four
  for Y_START 2.0 (doc/plan.rst, The phase loop).
* The RTL elaborates for six sites alone; four sites exist in the model.
* The outline is 2.61:1 rather than 2.5:1, to keep the 7 um macro channels.

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence
tools, listed with their versions in [tools/README.rst](tools/README.rst),
and the `signoff` command, which is required: only its `SIGNOFF PASS` signs
the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench with coverage and mutants, the four-state bench, the
model's tests, the layout through global placement, equivalence of that
netlist with the RTL, the early sign-off on the placed DEF, and the project's
own checks with their planted faults. `make signoff` rebuilds everything to
GDS and runs the whole sign-off, the memory test's power run and the own
checks on the final layout. `make views` writes the hand-off views.

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, power), the interface, the constraints and the review table |
| `rtl/` | SystemVerilog, one module per file, top `rze` |
| `tb/` | the self-checking testbench and its macro model |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `flow/` | the layout stages, the pin plan and the floorplan check |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, the records and short sign-off excerpts |
| `tools/` | everything that names a tool |

## Hand-off

The pin plan is `flow/pin_plan.csv`, and the map of macros to BIST ring bits
is in `doc/interface.rst`. `make views` builds the GDS, LEF, Liberty for each
corner, netlist and SPEF in `build/pnr`, and the SDCs are in `constraints/`.
