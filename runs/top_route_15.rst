Top route run 15
================

The global route of top placement run 29 (the RTL freeze efcd712, the tree stage of commit a56cad6) taken through
the route stage's 16 rounds on 12 threads, fill, the final stage and GDS, in the same build, then
``make signoff-djembe_ha`` with ``--record`` on 8 threads and the project's own checks. The slice is that of slice
route run 7, signed off. The final stage was then run again with the supply connection of commit 75cf471, and the
checks that it and that commit's sign-off entries touch (structure, crossings, grid, IR, LVS) ran again with
``--only``. The layout picture is `djembe_ha_routed_run15.png <djembe_ha_routed_run15.png>`_.

Route
-----

The detailed route took 8,629 s and left 257 violations after its 16 rounds (590 in top route run 14)::

   53224 18508 18504 4802 2928 2056 1620 1459 1280 1120 706 570 409 325 260 257

237 of the 257 are Rect Only markers on M5 (207) and M4 (30), and 9 more are spacing markers on M6 and M5, all on
the clock trunk's nets, which carry the trunk's non-default rule of double width (0.048 um on M4 and M5, 0.064 um on
M6 and M7). The other 11 are shorts, spacing and end-of-line markers on signal nets, 7 of them within 3 um of (441,
309) um in the north band. No antenna violation was found.

Sign-off
--------

``SIGNOFF FAIL djembe_ha (not signed off): 19 passed; failed: structure, crossings, grid; open: routing, ir, drc,
lvs, slack, clocks, electrical``. The locked limits were compared, and 17 figures were written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - top route run 14 (before the freeze)
     - run 15
   * - setup at SS (endpoints)
     - -230.2 ps (1,322)
     - -100.5 ps (306, 8.96 ns in all), mesh data queue read pointer to ``u_slice0/mesh_rx_dat_data[218]``
   * - hold at SS, TT, FF (endpoints at FF)
     - -41.6, not given, -33.5 ps (552)
     - -11.5, -18.9, -25.1 ps (387), the worst ``d2d_rx_dat_data[135]`` into its receive register at FF
   * - pins over the 150 ps transition at SS, TT, FF
     - 13,775, 6,929, 5,067, worst 0.489 ns
     - 819, 321, 281, worst 0.311 ns (``wire128041/A``)
   * - clocks
     - port skew 100.5 ps at SS against 62.5 ps
     - port skew passes; clock transition at TT 82.7 ps against 60 ps on 10 of 5,150 pins, the mesh receive data
       queue's entry registers
   * - routing violations read by sign-off
     - 591 in 26 of 30 rule items
     - 11 of 15 items fail: 237 Rect Only (M4, M5), 10 spacing on M4 to M6, 6 shorts, 4 end-of-line
   * - LVS shorts
     - 66
     - 4: VSS to ``pin_u_slice2_mesh_rx_dat_data_227_net113432`` on M6, and three pairs of signal nets on M2 and
       M4 at (441, 309) um
   * - DRC, judged rules failing in the sampled windows (474 of 2,368)
     - 5
     - 8: width an even multiple of the minimum on M4 (55), M5 (32), M6 (12) and M7 (48), bends on M4 (14) and M5
       (116), and spacing on M4 (2) and M6 (10)
   * - structure
     - passed
     - failed: ``apb_paddr[0]`` and ``apb_paddr[1]`` unread, as the RTL freeze efcd712 made them
   * - crossings
     - passed
     - failed: 32 crossings from ``scan_in`` into the slices' scan inputs, unlisted since commit 2c4feab made setup
       from ``scan_in`` a false path
   * - grid
     - passed
     - failed: 506 supply pins on no net, those of 49 ``clock_line`` and 204 ``clock_trim`` buffers
   * - IR drop
     - 3.100% VDD, 3.498% VSS
     - not computed, since the current of those 253 cells could not be counted

The project's own checks on the final databases (``make check-hold-buffers check-skew check-slice-boundary
check-channels check-vt-mix``) all pass: hold buffers 1.77% of the top's cell area (1,977 buffers, 189.9 um2)
against 8%, skew within ``clk_core`` across the hierarchy 65.1 ps at SS, 49.1 ps at TT and 45.6 ps at FF against 100
ps (the top's own registers 64.4 ps at SS), every slice pin with its first cell within 14 um (worst 13.13 um), every
channel 11.90 um, and SLVT 9.1% at the top and 11.1% over the hierarchy (410,852 cells, 68,996 of them the top's).

Mended after the run
--------------------

Commit 75cf471 mends the three failed checks. The final stage now releases the do-not-touch cells whose supply
pins are on no net, connects them and holds them again, and stops if any supply pin stays open; run on the final
database of this run, its guard stopped with ``[ERROR FLW-0162] 506 supply pins are on no net``. The sign-off
configuration lists ``apb_paddr[1:0]`` as unread inputs with the specification's reason, and the scan inputs into
the slices as a static crossing in the functional mode, whose reason is printed as not verified.

The final stage, run again at commit 75cf471 (286 s with its GDS), connected the 253 cells
(``[INFO FLW-0161] 253 do-not-touch cells connected to the supplies, 0 supply pins left on no net``). Sign-off
with ``--only structure,crossings,grid,ir,lvs`` on 6 threads, in its own folder, then read::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   OPEN  lvs          6 of 7 items passed   (the same 4 shorts)
   FAIL  ir           2 of 3 items passed
           drop/VDD: 1.1356 % (at most 2.5), 7.95 mV at u_slice4 (362.043, 212.685)
           drop/VSS: 1.2281 % (at most 2.5), 8.6 mV at u_slice4 (362.043, 212.301)
           fail pending/*: nothing fails under the pending row djembe_ha:ir: remove the row

The drop passes on both rails, and the pending row of the top's IR drop is removed. ``scripts/checks/ir_sum.py`` on
this report and slice route run 7's reads 1.489% on VDD and 1.574% on VSS against 3%, so that row goes too. ``make
check-flat-timing`` on the final databases and sign-off's parasitics fails: setup -126.8 ps at SS, hold -11.7 ps at
SS, -16.4 ps at TT and -22.0 ps at FF, on the paths of the top's own misses. ``make check-scan-top`` shifts a
pattern through all 37 chains and 69,222 flops of the final databases. The reset-outputs check was not run again;
its input, the RTL, did not change.

Diagnosis
---------

Every figure but the route's markers improved on top route run 14, and hold buffers, skew and the slice boundary
now pass. The routed setup miss is the one that global route had at +0.1 ps: the 256-bit receive data broadcast from
the mesh queue's head to the far slices lost about 100 ps to the routed wires, and 819 pins still exceed the
transition limit. No stage after the route repairs them, so the top's ECO stage (``make top-extract top-eco``),
which took run 14's top from 13,775 pins to 176 on its estimates, belongs in the chain ahead of fill. The trunk's
rule of double width breaks the deck's rule that a wire's width is no even multiple of the minimum, and its wide
wires make the Rect Only and bend markers at their jogs: the trunk needs a rule of wider spacing at the default
width, which the tree stage sets, so that the tree, global route and route stages run again.
