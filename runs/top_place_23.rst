Top placement run 23
====================

A trial of the tree stage on the placement of top placement run 22, in a build of its own on 3 threads, with the
clock trim aimed at the arrival that 99% of the top's registers reach rather than 90%. It ended in the global route
stage's incremental route and was not taken into the flow.

Cause
-----

After the tree of run 22, 1% of the top's registers, in the north band east of slice 5, arrived more than 90 ps
after the mean at SS on a branch that climbs a channel from the middle band, and the trim, which only delays early
groups, left them there: after the tree the registers spread over 119.5 ps at SS and 107.0 ps at FF.

Change
------

One line of the tree stage: the trim's target is the 99th percentile of the registers' arrivals at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - delay buffers of the trim (two passes)
     - 2,044 and 327
     - 4,844 and 542
   * - after the tree: register spread at SS and FF
     - 119.5 ps, 107.0 ps
     - 33.5 ps, 55.4 ps
   * - after the tree: setup at SS, hold at SS and FF
     - -42.6 ps, -0.8 ps, -41.2 ps
     - -40.4 ps, -35.4 ps, -48.8 ps
   * - hold buffers after the tree
     - 5,766, 9.23% of the cell area
     - 6,273, 9.64%
   * - at global route before its repair: register spread at SS and FF
     - 123.0 ps, 94.6 ps
     - 71.0 ps, 37.8 ps
   * - slices' registers against the top's mean at global route, SS and FF
     - -26.5 to +16.8 ps, -5.5 to +7.9 ps
     - -27.0 to +20.3 ps, -5.8 to +3.1 ps
   * - at global route before its repair: setup at SS, hold at SS and FF
     - -142.4 ps, -30.3 ps, -17.8 ps
     - -152.9 ps, -37.6 ps, -27.1 ps
   * - setup at SS after the global route's setup repair
     - -50.1 ps
     - -83.0 ps, then the incremental route stopped

The trim to 99% brings the spread after the tree to a third at SS and to half at FF, and to 71.0 and 37.8 ps at
global route, but it costs twice the delay buffers and leaves hold and setup no better. The worst hold after
the tree is at the mesh port's ``peer_up`` input (-48.8 ps at FF). The incremental global route after the repair
stopped with ``[ERROR GRT-0183] Net net49367: heap underflow during 3D maze routing``.

In both runs hold buffers take over 9% of the top's cell area after the tree, against the 8% of the specification
(6.44% in make signoff run 1). The tree needs another structure rather than a later trim: a trunk of matched
buffers to the eight slices' clock pins along the north band, and a register tree for each band.
