Top placement run 22
====================

The sixth floorplan with the fixes that the review of top placement run 21 called for, placed and taken through the
tree and the global route on 4 threads in a build of its own with the slice of slice route run 6. Its global route
is the one that top route run 14 routes.

Change
------

- North band 67.5 um and middle band 72.9 um, sized from the cuts through channels 1 and 5, where the returns of
  slices 0 to 3 and of 4 to 7 cross both ways (1,249 and 1,384 nets on the placement of run 21). Die 639.29 x
  366.66 um, 204,437 um2.
- ``scan_en`` and the chain ends on the west edge level with the north band, where the slices' scan pins are.
- The placement and tree stages repair transitions once more after the crossing alignment and align the new
  buffers.
- ``scan_mode`` free of its case analysis for the port buffers and the placement's transition repair.
- The tree builder buffers its own long wires every 60 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - worst placed slack (TNS)
     - -118.3 ps (-883.5 ps)
     - -27.9 ps (-27.9 ps), one endpoint, the end of the top's chain 33 in the functional mode
   * - crossbar hops at placement, least slack
     - +148.5 ps
     - +141.8 ps (slice 0, cycle 2, mesh)
   * - pins over the transition limit at placement (``make top-slew-probe``)
     - 65 on 57 nets
     - 5 on 5 nets, none over 250 ps
   * - connections left round a slice after the alignment
     - 68
     - 1 at placement, 0 after the tree
   * - placed cells
     - 38,652
     - 38,366
   * - after the tree, setup at SS (TNS), hold at FF
     - -189.4 ps (-63.8 ns), -28.5 ps
     - -42.6 ps (-0.42 ns), -41.2 ps
   * - top register clock spread after the tree, SS and FF
     - 109.3 ps, 122.3 ps
     - 119.5 ps, 107.0 ps
   * - global route overflow
     - 631
     - 0, after the router's extra rounds
   * - at global route before its repair: setup at SS, hold at SS and FF
     - -594.8 ps, -84.7 ps, -83.6 ps
     - -142.4 ps, -30.3 ps, -17.8 ps
   * - after the global route's repair
     - -388.3 ps setup (stopped there)
     - setup -50.1 ps at SS and +169.1 ps at FF, hold -11.6 ps at SS and -6.2 ps at FF

The worst paths after the global route's repair run from the receive queues at the die's centre line to slice 7
at the east end (-50.1 ps from the mesh data queue's read pointer, -44.1 ps from the die-to-die request count), and
functional-mode scan inputs to slice 7 miss by up to 31.5 ps. Setup at global route is about as far from met as
in make signoff run 1 (-36.9 ps), with no held net left and no transition over the limit at placement.

The tree is the weak part. The top's registers spread over 119.5 ps at SS after the tree and 123.0 ps after the
global route, against the 30 ps of the top's trees. 1% of the registers arrive more than 90 ps after the mean
(1,412 to 1,423 ps at SS against 1,315 ps), all in the north band east of slice 5: the mesh transmit data and
receive data registers behind ``wire57911`` and ``wire57912``. Their branch leaves the tree's fifth level in the
middle band (``clkbuf_5_31_0_clk_core_regs`` at y = 90 um) and climbs the channel between slices 4 and 5 through
five repair buffers to the north band. The trim aligns early groups to the arrival that 90% of the registers reach
and leaves late ones as they are, so that tail stays. The tree builder's own buffering every 60 um did not
change it.

Not run: the hold-buffer share and the skew across the hierarchy, which `make checks` measures on the final
database.
