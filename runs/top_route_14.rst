Top route run 14
================

The global route of top placement run 22 (sixth floorplan, commit 0b7975d) taken through the route stage's 16
rounds on 12 threads, fill, the final stage and GDS, in the same build, then `make signoff-djembe_ha` with
``--record`` on 12 threads and the project's own checks. The slice is that of slice route run 6, signed off.

Route
-----

The detailed route took 10,036 s and left 590 violations after its 16 rounds (656 in make signoff run 1)::

   53187 24549 23994 7134 4621 3928 3382 3137 2646 2147 1645 1305 841 710 643 590

393 of the 590 lie in one box of 40 x 20 um at x = 440 to 480 um, y = 300 to 320 um, in the north band's first rows
over the pin ends of slices 5 and 6, where the mesh port's transmit and receive data registers east of slice 5
stand. Over the whole die the most frequent are end-of-line keep-outs on M2 and M4 (99 each) and shorts on M2
(62).

Sign-off
--------

``SIGNOFF FAIL djembe_ha (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
electrical``. The locked limits were compared.

.. list-table::
   :header-rows: 1

   * - check
     - make signoff run 1 (fifth floorplan)
     - run 14 (sixth floorplan)
   * - setup at SS (endpoints)
     - -264.1 ps (710)
     - -230.2 ps (1,322, 94.8 ns in all), mesh data queue read pointer to ``u_slice0/mesh_rx_dat_tag[0]``
   * - setup at TT
     - -26.1 ps
     - -42.3 ps, a functional-mode scan input
   * - hold at SS, FF
     - -15.0 ps, -11.7 ps
     - -41.6 ps, -33.5 ps (552 endpoints at FF), at the mesh data receive registers and their queue
   * - pins over the 150 ps transition at SS, TT, FF
     - 11,452, 6,849, 5,266, worst 0.958 ns
     - 13,775, 6,929, 5,067, worst 0.489 ns (``output56872/A``)
   * - static IR drop, VDD and VSS (2.25%)
     - 2.975%, 3.558%
     - 3.100%, 3.498%, worst at ``place44373`` (511.8, 300.2) in the north band above slice 6
   * - LVS shorts
     - 72, one of them VDD to VSS
     - 66; the report names five, all between signal nets, and the rest were not read
   * - routing violations read by sign-off
     - 663
     - 591 in 26 of 30 rule items
   * - DRC, judged rules failing in the sampled windows
     - 4
     - 5 (40 M4, 2 M5, 2 M6, 6 V4 and 2 V6 spacing markers), all within 6 um of (445, 302) um
   * - clocks
     - passed
     - port skew 100.5 ps at SS against 62.5 ps, 53 of 1,585 port registers over, the latest
       ``u_port_mesh.tx_dat_data[235]`` at 1.415 ns against a mean of 1.315 ns

The project's own checks on the final databases: hold buffers 9.65% of the top's cell area against 8% (6,050
buffers, 598.1 um2), skew within ``clk_core`` across the hierarchy 174.9 ps at SS, 127.1 ps at TT and 123.0 ps at
FF against 100 ps (the top's own registers), the IR-drop sum 3.453% on VDD and 3.844% on VSS against 3%, and flat
timing in the functional mode -282.1 ps setup at SS, -100.6 ps at TT and -8.7 ps at FF with hold down to -41.6
ps. The scan shift simulation pushes a pattern through all 37 chains and 69,226 flops, the SLVT share is 9.5% at
the top and 11.3% over the hierarchy, and every channel is 11.90 um. The reset-outputs and slice scan checks were
not run again; their inputs did not change.

Diagnosis
---------

The sixth floorplan removed the unbuffered crossings, and the worst transition fell from 0.958 to 0.489 ns, but
the count rose. On the placement estimate only 5 pins were over the limit (top placement run 22). The estimate
takes every long wire at M6, whose resistance is a quarter to two thirds of M2's to M4's, and no stage repairs
transitions after the tree stage. The pins over the limit have not yet been traced to the layers of their nets,
so this cause is the likely one, not a shown one. The clock tree's late branch in the
north band east of slice 5 sets the port skew failure, most of the hold misses and the skew check, and the same
corner of the north band holds the route's violations, the DRC markers and the worst IR drop. The next run needs a
tree with matched branches to each band (top placement run 23 tried a later trim), a transition repair on global
route parasitics, and room at the north ends of slices 5 and 6.
