# Richmond-RZE

Richmond-RZE is the raw-domain edge-directed zoom engine of the ISP. It takes
a Bayer stripe of up to 2,048 pixels per line and resamples it by a zoom
factor from 1.0 to 2.0 into a new Bayer mosaic, at two output pixels per cycle
of a 1.0625 GHz core clock. Directional green reconstruction at six input sites
per cycle feeds two bilinear phase interpolators. Seven line buffers of two
`fakeram_256x64` macros each hold the input rows, with a March C- memory test
and sixteen scan chains. The block is built flat on ASAP7.

<img src="doc/layout.png" alt="placed layout" width="640">

The picture shows the placed design: the seven macro pairs along the north
edge, the logic below them and every pin on the south edge.

## Status

The RTL is complete at full size and bit exact against the model, and the
testbench passes every run. The layout is taken through detailed placement
with timing repair. Clock tree, routing, GDS and the whole sign-off are not
done yet, so the design is **not signed off**: `signoff/pending` lists every
open check. The RTL is not frozen.

## Targets

Figures come from the runs named in `runs/index.rst`, on commit `a165e39`
unless stated.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 941 ps | +62.5 ps setup slack at placement, func and mbist (estimate, ideal clocks) | run 2 |
| hold at FF, 10 ps uncertainty | 0 ps | -13.6 ps at placement, before the clock tree | run 2 |
| throughput | at least 2,100 Mpixel/s | 2,113.8 Mpixel/s | bench, `test=workload` |
| MBIST cycles, all fourteen macros | at most 12,000 | 5,208 | bench, `test=mbist` |
| depth from pair address register to `out_data` | at most 15 cycles | 14 | `scripts/check_depth.py`, synthesized netlist |
| cells | about 48,000 placed | 41,189 synthesized, 49,247 placed | runs 1 and 2 |
| SLVT share | at most 25% | 13.1% synthesized, 1.5% placed | `scripts/check_vt.py` |
| scan chains | 16, longest within 10% of shortest | 16 of 523 to 524 flops | `flow/check_floorplan.py` |
| outline | about 2.5:1, 52% utilization, long edge south | 283.1 x 108.5 um core (2.61:1), 52.0% | run 1 |
| static IR drop per rail | 3% | 1.84% VDD, 1.72% VSS (estimate, default activity, placement) | run 2 |
| macro path setup slack at SS | at least 40 ps | not measured yet | |
| signals on M1 to M7, M8 and M9 power only | | set in the flow, not routed yet | |

## Using the repository

The tools are the machine's synthesis, layout, simulation and equivalence
tools, listed with their versions in [tools/README.rst](tools/README.rst),
and the `signoff` command, which is required: only its `SIGNOFF PASS` signs
the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench with coverage and mutants, the model's tests, the layout
through global placement, equivalence of that netlist with the RTL, the early
sign-off on the placed DEF, the floorplan and scan check, the depth check and
the SLVT check, and the planted faults of the project's own checks. `make
place` continues to detailed placement, `make signoff` will run the whole
sign-off once the layout reaches GDS.

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the constraints and the review table |
| `rtl/` | SystemVerilog, one module per file, top `rze` |
| `tb/` | the self-checking testbench and its macro model |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `flow/` | the layout stages, the pin plan and the floorplan check |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names a tool |

## Hand-off

The pin plan is `flow/pin_plan.csv`, and the map of macros to BIST ring bits
is in `doc/interface.rst`. GDS, LEF, Liberty, netlist and SPEF views are not
built yet.
