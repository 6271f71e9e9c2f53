# DJEMBE-HA

DJEMBE-HA is the home-node tracker and conflict arbiter of one compute die in a four-die server processor. It takes
requests for lines homed on its die from the local mesh and, through the neighbour's die-to-die adapter, from the three
remote dies, serializes requests to one line, snoops the other dies, reads and writes memory on the mesh, and returns
responses and data. It is built on ASAP7 at 800 MHz as two levels: the slice partition `ha_slice` (a tracker of
`ENTRIES` = 32 entries with five register files), hardened once and placed eight times, and the top `djembe_ha` with
the die-to-die and mesh ports, the request and response crossbars and the APB register block.

<img src="runs/djembe_ha_placed.png" width="360" alt="djembe_ha placed, top placement run 2">

The top as placed in top placement run 2: the eight slices in facing pairs on the L outline, a middle band between
the arms, and the notch at the south-east for the die-to-die adapter.

**Status: not signed off.** Both levels are placed at full size. No clock tree, routing, GDS or `signoff` run exists
yet, and the top's global route overflows. The top-level testbench passes all eleven runs on the RTL. Each figure below names its
run; the run table (`runs/index.rst`) gives the commit of each run. Slice placement run 3 repeats run 2 from a clean
clone of commit 74f742d, and top placement run 2 is the flow of commit b2609a7.

## Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| `clk_core`, slice | 1.25 ns at SS with OCV | WNS +0.1 ps at placement | slice placement run 2 | met at placement |
| `clk_core`, top | 1.25 ns at SS with OCV | WNS -78.3 ps, TNS -2,534 ps at placement | top placement run 2 | open |
| `pclk` | 10 ns, asynchronous | timed in the same run, not limiting | top placement run 2 | open until sign-off |
| placed cells, both levels | about 209,000 (estimate) | about 315,000 (8 x 33,664 + 45,592) | slice run 2, top run 2 | missed at the lowest accepted `ENTRIES` |
| top global route | no overflow (DR-13) | total overflow 1,295,094 (1,383,826 in run 1) | top placement run 2 | open after two attempts |
| SLVT share | at most 28% of cells | slice 10.5%, top 7.0% | slice run 2, top run 2 | met at placement |
| maximum transition | 150 ps data, 70 ps clock | no slew violations in the slice | slice placement run 2 | open until routing |
| skew within `clk_core` | 100 ps | no clock tree yet | | open |
| hold buffers | under 8% of cell area a level | no clock tree yet | | open |
| static IR drop | 3% (0.75% slice, 2.25% top) | not run | | open |
| port throughput | 25.6 GB/s a direction | 25.60 GB/s, lowest of the four directions | bench run `+test=workload`, commit b3024b9 | met in RTL simulation |
| allocations a cycle | 1.0 at one slice | 1.00 | bench run `+test=workload`, commit b3024b9 | met in RTL simulation |
| request to Grant or Retry | at most 8 cycles | checked on every uncontended probe | bench runs, commit b3024b9 | met in RTL simulation |
| mutants caught | 85% of 30, 70% of 20 in control | slice 73.3% and 80%, top 63.3% and 50% | `signoff run --only mutants`, commit b3024b9 | open (signoff/pending) |
| sign-off | SIGNOFF PASS at both levels, rev A and rev B | not run | | open |

The planned-size setting `cells` of the locked limits is 48,000 for the slice and 34,000 for the top, twice the
estimates of the hand-off sheet (24,000 and 17,000). The size check only bounds the synthesized netlist from above, so
it does not bind here, and the sizing follows the hand-off sheet's estimate.

## Closed and open

Closed: the specification and interface reference (`doc/`), the Murphi protocol models (`make model`), the Python
reference model with its tests, the RTL of both levels with the top-level testbench passing on it, constraints by level and mode, the slice flow through
placement with scan, and the top's floorplan, grid and placement.

Open, with the next work:

- Coverage has not been measured (it joins CI at RTL freeze). The testbench misses the mutant bars at both levels, and
  each survivor listed in `signoff/pending` needs a directed run.
- The top's placement: the global route overflows after two floorplans, and the farthest slices' crossbar hops miss
  by up to 78 ps. A 12 um channel holds about 591 vertical tracks against about 800 wires of one port's traffic into a
  slice pair, so the next attempt splits each port's slice pins to the slice's short ends (runs, top placement run 2).
- Clock trees, routing, GDS, hand-off views, the `signoff` runs, and the rev B ECO have not started.
- The placed-cell total is 50% over the hand-off sheet's estimate at `ENTRIES` = 32 (DJEMBE-HA specification, section
  Sizing).

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Python 3 with
pytest, and rumur for `make model`.

## Testing

The test command is

    make ci

which runs, on a fresh checkout: the Python model tests, `signoff run --only lock,design,bench,mutants` at both levels,
the slice flow through placement and the top's synthesis, `signoff run --early` on the placed slice and on the top's
netlist, and the floorplan check (`make slice-check`) together with its bad cases (`make slice-check-cases`). CI calls
it through `.ci/run`, which installs what it uses.

Other targets: `make model` (protocol models, outside CI, about four minutes), `make slice-place` and the other
stages in `mk/flow.mk` and `mk/flow_top.mk`, each saving a database under `build/`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `ha_pkg.sv` holds sizes, opcodes and flit layouts |
| `tb/` | top-level testbench and the register-file simulation models |
| `model/` | Python reference model, and the Murphi models under `model/murphi/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | specification, interface reference, integration notes, design review, models, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/` | pytest tests and the cases they read |
