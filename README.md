# DJEMBE-HA

DJEMBE-HA is the home-node tracker and conflict arbiter of one compute die in a four-die server processor. It takes
requests for lines homed on its die from the local mesh and, through the neighbour's die-to-die adapter, from the three
remote dies, serializes requests to one line, snoops the other dies, reads and writes memory on the mesh, and returns
responses and data. It is built on ASAP7 at 800 MHz as two levels: the slice partition `ha_slice` (a tracker of
`ENTRIES` = 32 entries with five register files), hardened once and placed eight times, and the top `djembe_ha` with
the die-to-die and mesh ports, the request and response crossbars and the APB register block.

<img src="runs/djembe_ha_placed.png" width="360" alt="djembe_ha placed, top placement run 6">

The top as placed in top placement run 6: the eight slices in pairs on the L outline, each with its mesh pins on its
north end and its die-to-die pins on its south end, a middle band between the arms, and the notch at the south-east
for the die-to-die adapter.

**Status: not signed off.** Both levels are placed at full size, and the slice flow runs on to GDS in its own stages.
The top's global route still overflows, so the top has no clock tree, routing or GDS, and no `signoff` run of either
level has passed. Each figure below names its run; the run table (`runs/index.rst`) gives the commit of each run.
The figures are those of commit FIGURES_COMMIT unless a row names another.

## Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| `clk_core`, slice | 1.25 ns at SS with OCV | WNS -67.7 ps, TNS -22,254 ps at placement, on the grant-to-flit feedthroughs | slice placement run 4b | open |
| `clk_core`, top | 1.25 ns at SS with OCV | WNS -0.7 ps at placement (long wires at M6), -1,143.2 ps at global route, from the detours of the overflow | top placement run 6 | open |
| `pclk` | 10 ns, asynchronous | timed in the same runs, not limiting | top placement run 6 | open until sign-off |
| placed cells, both levels | about 209,000 (estimate) | about 312,000 (8 x 34,600 + 35,331) | slice run 4b, top run 6 | missed at the lowest accepted `ENTRIES` |
| top global route | no overflow (DR-13) | 88,341 total overflow (1,295,094 in run 2) | top placement run 6 | open after six routes on three floorplans |
| SLVT share | at most 28% of cells | slice 15.0%, top 7.7% | slice run 4b, top run 6 | met at placement |
| maximum transition | 150 ps data, 70 ps clock | no slew violations in the slice | slice placement run 4b | open until routing |
| skew within `clk_core` | 100 ps | no clock tree at the top | | open |
| hold buffers | under 8% of cell area a level | no clock tree at the top | | open |
| static IR drop | 3% (0.75% slice, 2.25% top) | not run | | open |
| port throughput | 25.6 GB/s a direction | BENCH_GBPS | bench run `+test=workload`, commit BENCH_COMMIT | BENCH_STATE |
| allocations a cycle | 1.0 at one slice | BENCH_ALLOC | bench run `+test=workload`, commit BENCH_COMMIT | BENCH_STATE |
| request to Grant or Retry | at most 8 cycles | checked on every uncontended probe | bench runs, commit BENCH_COMMIT | BENCH_STATE |
| mutants caught | 85% of 30, 70% of 20 in control | MUTANTS | `signoff run --only mutants`, commit BENCH_COMMIT | MUTANT_STATE |
| sign-off | SIGNOFF PASS at both levels, rev A and rev B | not passed | | open |

The planned-size setting `cells` of the locked limits is 48,000 for the slice and 34,000 for the top, twice the
estimates of the hand-off sheet (24,000 and 17,000). The size check only bounds the synthesized netlist from above, so
it does not bind here, and the sizing follows the hand-off sheet's estimate.

## Closed and open

Closed: the specification and interface reference (`doc/`), including the second review's cases, the Murphi protocol
models (`make model`), the Python reference model with its tests, the RTL of both levels with the top-level
testbench on it, constraints by level and mode, the slice flow through placement with scan, the top's third floorplan
with the slices' pins on their short ends, and the project's own checks beside the sign-off command (`make checks`),
each seen to fail on its bad input.

Open, with the next work:

OPEN_LIST

## Tools

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform at `$FLOW_HOME`, OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Testing

The test command is

    make ci

which runs, on a fresh checkout: the Python model tests, `signoff run --only lock,design,bench,mutants` at both levels,
the slice flow through placement and the top's synthesis, `signoff run --early` on the placed slice and on the top's
netlist, the floorplan check (`make slice-check`) together with its bad cases (`make slice-check-cases`), and each of
the project's own checks on its bad input (`make checks-cases`). CI calls it through `.ci/run`, which installs what it
uses.

Other targets: `make model` (protocol models, outside CI, about four minutes), `make checks` (the project's own
checks on the final databases of both levels, or `make checks CHECKS_STAGE=4_place` on the placed ones), and
`make slice-place` and the other stages in `mk/flow.mk` and `mk/flow_top.mk`, each saving a database under `build/`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `ha_pkg.sv` holds sizes, opcodes and flit layouts |
| `tb/` | top-level testbench and the register-file simulation models |
| `model/` | Python reference model, and the Murphi models under `model/murphi/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | file lists, the floorplan check, the CI script, and the own checks under `scripts/checks/` |
| `mk/` | make stages of the flow, the models and the own checks |
| `doc/` | specification, interface reference, integration notes, design review, models, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/` | pytest tests and the cases they read |
