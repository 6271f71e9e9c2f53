# DJEMBE-HA

DJEMBE-HA is the home-node tracker and conflict arbiter of one compute die in a four-die server processor. It takes
requests for the lines homed on its die from the local mesh and from the three remote dies, serializes requests to
one line, snoops the other dies and returns responses and data. It is built on ASAP7 at 800 MHz in two levels: the
slice `ha_slice`, a 32-entry tracker placed eight times, and the top `djembe_ha` with the mesh and die-to-die ports,
the crossbars and the APB register block.

<img src="runs/djembe_ha_routed_run15.png" width="400" alt="djembe_ha routed, top route run 15">

The top as routed in top route run 15.

**The design is not signed off.** The slice ends in SIGNOFF PASS (slice route run 8, commit 0e1694e, whose tree holds
the clock path to the constraints' 70 ps), the top in SIGNOFF FAIL (top route run 15, on the RTL freeze efcd712, built
on the slice of slice route run 7), and the slice's rev B in SIGNOFF PASS on the slice of slice route run 7 (slice rev
B run 9, commit dcdf2ee) and in SIGNOFF FAIL on the slice of run 8 (slice rev B run 10, 14 data pins over its 100 ps
transition). The top's rev B stage does not exist yet.
The top's sign-off figures are those of top route run 15, with its final stage and sign-off entries of commit 75cf471
for structure, crossings, grid and IR drop; the slice's are those of slice route run 8, and rev B's those of slice rev
B run 9. Each run is given with the commit it was built from.

## Targets

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup, hold, slice | 1.25 ns at SS with OCV, hold at FF | +9.6 ps at SS, +5.0 ps at FF | slice route run 8 (0e1694e) | met |
| setup, hold, top | 1.25 ns at SS with OCV, hold at FF | setup -100.5 ps at SS (306 endpoints), +152.4 ps at TT in flat timing; hold -11.5 ps at SS, -18.9 ps at TT, -25.1 ps at FF (387 endpoints) | top route run 15 (efcd712) | open |
| `pclk` paths | 10 ns, crossings bounded to 1.25 ns | setup +956.0 ps at SS, hold +16.8 ps at FF on the routed top of run 14; not measured apart on run 15 | top timing run 1 (0b7975d) | met on run 14 |
| placed cells | about 209,000 (estimate) | 417,708 (8 x 43,589 + 68,996) | slice route run 8, top route run 15 | missed |
| top global route | no overflow | none | top placement run 29 (a56cad6) | met |
| top detailed route | no violation | 257, 246 of them on the clock trunk's double-width nets | top route run 15 | open |
| SLVT share | at most 28% of cells | slice 11.5%, top 9.1%, hierarchy 11.1% | slice route run 8; top route run 15 with slice route run 7 | met |
| maximum transition | 150 ps data, 70 ps clock; sign-off's clock pins 60 ps at TT | slice: no data pin over, clock pins at most 63.6 ps at SS (58.5 ps at TT, 57.5 ps at FF); top 819 data pins at SS, worst 0.311 ns, and 10 clock pins at TT, worst 82.7 ps | slice route run 8, top route run 15 | open at the top |
| skew within `clk_core` | 100 ps | slice 46.6 ps; hierarchy 65.1 ps at SS, 49.1 ps at TT, 45.6 ps at FF with the slice of run 7; port skew passes sign-off | slice route run 8, top route run 15 | met |
| hold buffers | under 8% of cell area a level | slice 7.88%, top 1.77% | slice route run 8, top route run 15 | met |
| static IR drop | 3% (slice 0.5%, top 2.5%) | slice 0.346%; top 1.136% VDD, 1.228% VSS; sum 1.489%, 1.574% with the slice of run 7 | slice route run 8, top route run 15 (final stage of 75cf471) | met |
| throughput | 25.6 GB/s a port direction, 1 allocation a cycle at one slice | 25.6 GB/s, 1.00; the transmit data queue of one slice holding only `CompData` beats drains 0.75 beats a cycle, its sizing figure | bench `workload` (894f868; queue 739ef8e) | met in RTL simulation |
| request to Grant or Retry | at most 8 cycles | met on every uncontended probe | bench (894f868) | met in RTL simulation |
| mutants, coverage | 85% and 70% caught; 90% of lines and branches | top 93.3% and 100%, slice 93.3% and 100%; 100% at both levels | sign-off (3f20cff) | met |
| sign-off | SIGNOFF PASS at both levels and revisions | slice PASS, slice rev B PASS on the slice of run 7 and FAIL on that of run 8 (14 data pins over 100 ps, slice rev B run 10), top FAIL (19 checks passed, and structure, crossings, grid and IR drop after commit 75cf471), top rev B not built | slice route run 8, slice rev B run 9 (dcdf2ee), top route run 15 | open |

## Closed

The documents in `doc/`, the Murphi models, the Python reference model, the RTL of both levels (frozen at commit
efcd712) with its testbench, and the constraints by level and mode. Commit efcd712 changed only the top's RTL from the
freeze at commit 580bf9d: the slices' reset flops are cleared by the top's reset, so a core reset of 2 cycles no longer
leaves the top's credit and event counters wrong, and APB address bits 1:0 are no longer decoded. The slice's flow to
GDS with its hand-off views, signed off with the clock path held to 70 ps (slice route run 8), and the slice's rev
B, signed off on the slice of slice route run 7 (slice rev B run 9). The top of the RTL
freeze, routed to GDS (top route run 15): its skew, hold buffers, slice boundary, channels, SLVT share, IR drop (with
the sum over the hierarchy), structure, crossings and grid pass, the last four after the final stage and sign-off
entries of commit 75cf471. The project's own checks, each seen to fail on its bad input. Every scan chain of the routed
top shifts (37 chains, 69,222 flops, top route run 15). The scan pins' functional-mode setup is a false path with its
reason (top timing run 1).

## Open

The top is not signed off (top route run 15, SIGNOFF FAIL):

- Setup misses by 100.5 ps at SS on 306 endpoints, the 256-bit receive data broadcast from the mesh queue's head to
  the far slices, which global route had met at +0.1 ps, and hold by up to 25.1 ps at FF on 387 endpoints at the
  ports' receive data registers. 819 data pins exceed the 150 ps transition at SS, and 10 clock pins the 60 ps of
  sign-off at TT. No stage after the detailed route repairs them. The ECO stage, which took the routed top of run
  14 from 13,775 transition pins to 176 on its own estimates, is not yet in the chain, because its detailed route
  did not end on 6 threads (top ECO run 2). Flat timing across the hierarchy reads -126.8 ps of setup at SS.
- Routing, DRC and LVS: 257 violations after the route's 16 rounds, 246 of them on the clock trunk's nets, whose
  rule of double width breaks the deck's rule that a width is no even multiple of the minimum and leaves Rect Only
  and bend markers at their jogs. The trunk needs a rule of wider spacing at the default width, set by the tree
  stage, so the tree, global route and route stages run again. LVS finds 4 shorts, at the route's signal markers.
- The review of the designed trunk (rows R5-1 to R5-3) found the slices' registers 6.6 to 8.7 ps later than their
  views say, a fixed hold uncertainty at the slice pins, and latency lines trimmed at SS alone, none fixed yet. A
  register stage on the receive data broadcast and the data return has been tried in the RTL and is not in it,
  because with it the workload's port rate fell to 25.54 GB/s in its measuring window and its review found the
  return's register in the wrong place.
- The top was built on the views of slice route run 7. The slice of run 8 clocks its registers later (mean 411.6 ps
  at SS in its sign-off), so the top's tree must be trimmed to the new views before its next route.
- Rev B of the top: its stage does not exist yet. The slice's rev B is signed off with +5.9 ps of setup at SS and
  +2.0 ps of hold at FF on the slice of slice route run 7 (slice rev B run 9), a small hold margin against the 4 to
  6 ps by which flat timing reads hold worse at a top. On the slice of run 8 rev B fails sign-off (slice rev B run
  10): 14 data pins stay over its 100 ps transition at SS, up to 115.5 ps, which the threshold stage did not mend;
  setup and hold keep +1.4 ps, and hold buffers are 7.99% of the cell area.
- Four mutants survive, two at each level, each with its reason in the verification reference.

Each miss is a row of `signoff/pending`, and the history is in `runs/`.

## Known issues

Misses that checks outside the sign-off command found and its own checks do not show, by the name that such a check
gives them, each with its figure.

The constraints limit the clock path to 70 ps (`set_max_transition -clock_path 70`), and the timer applies that limit
only to an ideal clock, so neither the flow's transition counts nor sign-off's electrical check hold a propagated
clock's pins to it. The slice's stages measure the clock network against it themselves (FLW-0241), and
`make slice-clock-slews` reads the final slice in each mode at each corner. On the slice of slice route run 8 the
items `ha_slice:electrical:slew/func/SS`, `/TT`, `/FF` and `ha_slice:electrical:slew/shift/SS`, `/TT`, `/FF` are
met: no clock pin is over 70 ps, the worst 63.6 ps at SS, 58.5 ps at TT and 57.5 ps at FF in both modes. Rev B on
that slice (slice rev B run 10) has none over either, the worst 63.8 ps at SS.

| item | figure | run (commit) |
|---|---|---|
| `ha_slice_revb`, clock pins over 70 ps, rev B on the slice of slice route run 7 | not measured; rev B keeps the clock tree of the slice that it is built on, and the slice of slice route run 7, whose scripts commit c34e088 keeps, had at that commit 14 clock pins over 70 ps at SS (worst 86.1 ps at `clkbuf_0_clk_core/A`), 2 at TT and 1 at FF | slice rev B run 9 (dcdf2ee) |
| `djembe_ha`, clock pins over 70 ps | not measured against 70 ps; sign-off's clock item reads 82.7 ps at TT on 10 clock pins, so the top misses 70 ps as well | top route run 15 (efcd712) |

## Testing

The test command is

    make ci

which runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` at
both levels, the slice flow through placement, the top's synthesis, the floorplan check with its bad cases and each own check
on its bad input. CI calls it through `.ci/run`, which installs what it uses, and took 867 s with an empty HOME
for commit 0e1694e, beside a layout run and a sign-off run.

`make -j2 signoff` builds every level to GDS from a clean checkout, then runs the sign-off command and the own checks
(`make checks`). `make model` runs the protocol models outside CI, and the flow's stages are in `mk/`.

Three targets in `mk/flow_top.mk` are outside the chain to GDS and outside CI, and stay for the records that they
made. `make top-extract top-eco` ran on the routed top of top route run 14 (commit 0b7975d) at commit c1d85d8 (top
ECO run 2). `make top-correlation` and `make top-correlation-trial` ran on the same databases with the scripts of
top correlation run 1, and `make top-slew-probe` reads a placed or routed top and judges nothing. `make
slice-clock-slews` reports the final slice's clock pins against 70 ps in each mode at each corner (with
`CLOCK_SLEW_BUILD=build/ha_slice_revb` for rev B) and judges nothing either.

## Tools

The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. The flow needs
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform at `$FLOW_HOME`, OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.
