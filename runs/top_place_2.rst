Top placement run 2
===================

The second floorplan of ``djembe_ha``, built from what top placement run 1's congestion map and paths showed. The
slice views are those of run 1.

Changes from run 1:

- A 43.47 um middle band between the two arms replaces the band under the west arm. It lines up with the notch's north
  edge, so one horizontal band runs from the west edge to the hub and carries the die-to-die port's 827 wires at 19.1
  wires a micron. The west arm moves to the bottom, and the die keeps its size (450.04 x 437.94 um).
- Each port's transmit arbiters (the grant and priority registers and the logic feeding them, about 295 cells) are
  held in a 10 um box during global placement: the mesh one in the north band nearest every grant pin, the die-to-die
  one east of the west channel's mouth.
- The merged hash-mask registers are held in the north band beside the mesh request pins. Left free, they settled in
  the middle band and pulled the mesh request queue with them.
- Global-route layer adjustments follow run 1's usage (M2 0.5, M3 0.3, M4 and M5 0.15, M6 and M7 0.1).

::

   [INFO FLW-0139] mesh arbiters: 295 cells, 38.5 um2, held in 10.4 x 10.5 um at 114.9 407.7
   worst slack max -78.3
   tns max -2534.0
   [INFO FLW-0136] u_slice3 cycle 2 mesh -37.3 d2d -2.4, cycle 7 mesh -78.3 d2d -39.5 ps
   [INFO FLW-0136] u_slice6 cycle 2 mesh 98.1 d2d -70.3, cycle 7 mesh 13.1 d2d 61.1 ps

   [INFO GRT-0096] Final congestion report:
   M2             1113080        854834           76.80%            11 /  2 / 327296
   M3             1897374       1355398           71.44%             2 / 18 / 585177
   M4             1840243        943168           51.25%            10 /  1 / 207234
   M5             1728105        510440           29.54%             2 / 13 / 94649
   M6             1466045        236527           16.13%             8 /  1 / 63282
   M7             1369328        209567           15.30%             1 /  8 / 17456

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS at placement
     - -310.1 ps
     - -78.3 ps
   * - TNS at placement
     - -5,243 ps
     - -2,534 ps
   * - transmit arbiter loop
     - -310.1 ps
     - +394 to +673 ps
   * - worst crossbar hop
     - -92.5 ps (cycle 2, slice 2)
     - -78.3 ps (cycle 7, slice 3)
   * - global-route overflow
     - 1,383,826
     - 1,295,094
   * - placed cells
     - 44,858
     - 45,592

Crossbar hop slacks at placement, in ps:

.. list-table::
   :header-rows: 1

   * - slice
     - cycle 2 mesh
     - cycle 2 d2d
     - cycle 7 mesh
     - cycle 7 d2d
   * - 0
     - 72.5
     - 3.3
     - 292.5
     - 204.7
   * - 1
     - 117.5
     - 3.9
     - 294.7
     - 218.0
   * - 2
     - 8.2
     - -25.8
     - -67.3
     - -48.7
   * - 3
     - -37.3
     - -2.4
     - -78.3
     - -39.5
   * - 4
     - 238.7
     - 33.2
     - 286.0
     - 315.7
   * - 5
     - 217.2
     - 32.9
     - 305.9
     - 307.1
   * - 6
     - 98.1
     - -70.3
     - 13.1
     - 61.1
   * - 7
     - 54.4
     - -70.9
     - 13.2
     - 16.7

Timing improved by 232 ps, and the middle band itself overflows by only 30, so the horizontal crossings of run 1 are
gone. The route as a whole still fails. Of the first 20,000 congestion entries, 96% lie on the slices' outer columns
beside the three channels, at the channel mouths and along the pin zones. A 12 um channel gives about 591 vertical
tracks at these adjustments (M3 231, M5 210, M7 about 150), while one port's traffic into one slice pair needs about
800 wires (365 broadcast, 402 merged return and about 30 valids, credits, counts and grants). M7 over a slice cannot
take the rest, because a wire cannot turn off it into the channel beside the pins. So the channel width, not the
placement, limits the route.

This is the second well-founded attempt at DR-13. What is left would change the interface between the levels, so it
goes to the next round: each port's slice pins split between the two short ends of the slice, so that the broadcast
buses enter from the bands and never use the channel, or a transmit grant register copy at each channel mouth for
the west-arm slices' cycle 7, with the slice index computed as a flit enters the receive queue for cycle 2.
Synthesis also still merges the two ports' hash masks, which a keep attribute would stop.

Not run here: clock tree, hold, detailed routing and IR drop. The 12 transmit-register bits fed by constant slice
outputs remain unconstrained in this flow, which reports them as a warning.
