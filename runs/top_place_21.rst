Top placement run 21
====================

The sixth floorplan, the eight slices in one row, placed and taken through the tree and the global route on 4
threads in a build of its own with the slice of slice route run 6. It was stopped after the global route's setup
repair and not routed.

Cause
-----

In make signoff run 1 the top's transitions broke the 150 ps limit on 11,452 pins, the worst at 0.958 ns. The
worst nets were the straight crossings over the west arm, which the placement stage laid from a cell at one band's
edge to a cell at the other's and marked do-not-touch. Read from the routed database of that run:

.. list-table::
   :header-rows: 1

   * - net
     - from, to
     - routed length by layer
     - transition at the far end
   * - ``net1496``
     - die-to-die drop BUFx6f at (105.3, 196.2) to ``u_slice3/d2d_rx_dat_data[25]`` at (104.6, 17.5)
     - M3 204.1 um, M2 16.8, M4 17.6, M5 15.7, M7 2.7
     - 0.823 ns
   * - ``net1249``
     - die-to-die drop BUFx6f to ``u_slice2/d2d_rx_req_flit[57]``
     - M3 225.1 um, M2 14.5, M4 13.2
     - 0.818 ns
   * - ``net861``
     - mesh crossing BUFx6f at (143.6, 438.3) to the mesh fork at (143.2, 199.9)
     - M5 222.4 um, M2 9.4, M3 22.8, M4 26.1
     - 0.800 ns
   * - ``slice_tx_dat_data[884]``
     - ``u_slice3`` output at (129.5, 189.6) to a return pair OR2 at (129.4, 432.4)
     - not read
     - 0.958 ns

The global router had sent these nets down the channels on M3 and M5 rather than over the slices on M7 (the guide
of ``net1496`` runs on M3 from y = 13.7 to 214.9 um in the channel between slices 2 and 3). In the sign-off
extraction the M3 run of ``net1496`` is one segment of 6,267 ohm with 56.4 fF on the net, and on these nets the
transition at the far end came to about twice the product of the wire's resistance and capacitance. On M7, at
12.5 ohm/um and about 0.23 fF/um, a slice's 172 um gives about 2.2 kohm and 40 fF, so about 170 ps: even a crossing
that kept to M7 would miss the limit. The fix is a floorplan in which no slice stands between another slice and its
ports.

Change
------

All eight slices stand in the north arm, 0 to 7 from the west, between the north band (mesh port) and the middle
band (die-to-die port). The west arm, 84.38 um wide and 54 um high, lies under the middle band, and the notch,
554.90 x 54 um, at the south-east. The die-to-die request pins lie about the die's centre line. The placement stage
no longer forks, splits or crosses anything, and both arbiter boxes stand where their farthest grant pin is nearest.
The global route takes M6 and M7 over the slices away. Bands of 51.3 um each, die 639.29 x 328.86 um.

The first placement moved the repair buffers on connections that run round a slice into their driver's column, as
before, and left 566 such connections, with the chain from slice 7's scan output to the west edge stacked in one
channel and nets up to 570 um (worst slack -327.5 ps). The alignment now moves each such buffer to the edge of the
nearer band in its own column, and the figures below are of that placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff run 1 (fifth floorplan)
     - run 21
   * - worst placed slack (TNS)
     - -52.6 ps
     - -118.3 ps (-883.5 ps), all on functional-mode scan outputs of slices 6 and 7
   * - crossbar hops at placement, least slack
     - not recorded
     - +148.5 ps (cycle 2), +185.2 ps (cycle 7)
   * - pins over the transition limit at placement (``make top-slew-probe``)
     - 3,691 on 2,024 nets
     - 65 on 57 nets, none do-not-touch
   * - placed cells
     - 38,878
     - 38,652
   * - after the tree: setup at SS, hold at FF
     - -60.5 ps, +1.3 ps
     - -189.4 ps, -28.5 ps
   * - top register clock spread after the tree, SS
     - not recorded
     - 109.3 ps
   * - global route overflow
     - 0
     - 631, 599 of it on M6
   * - setup at SS at global route, before and after its repair
     - -36.9 ps after
     - -594.8 ps, -388.3 ps (TNS -526.8 ns, 3,505 endpoints)

The transitions are mended: no net is held from repair, and the probe's worst nets are long repair nets that the
alignment had left, and ``scan_mode``, whose held net had no buffer. The global route overflowed in the bands, and
its setup collapsed where the long band runs left M6 for lower layers. A review of this floorplan by the same method
as the plan's found the cause. The returns of slices 0 to 3 and of 4 to 7 are merged apart, so a cut through
channel 1 or 5 carries a group's returns both ways: 1,249 nets cross the north band and 1,384 the middle band there,
against about 980 that bands of 51.3 um carry. The same review found the moved buffers' nets unrepaired (up to
406 um), the functional-mode scan paths with no time left for a wire from slice 7 to the west arm, and about 100
registers in the east clocked 60 to 100 ps late behind buffers that the clock-net repair added after the tree was
balanced.

The run was stopped there. The next run takes bands of 67.5 and 72.9 um, the scan pins level with the north band,
a second transition repair after the alignment, ``scan_mode`` free for the port buffers and that repair, and the
tree builder buffering its own long wires every 60 um (top placement run 22).
