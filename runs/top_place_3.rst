Top placement run 3
===================

The third floorplan of ``djembe_ha``, the third attempt at DR-13. Top placement run 2 showed that a 12 um
channel cannot carry one port's traffic into a slice pair (about 800 wires against 591 tracks), and that M7
over a slice cannot feed edge pins beside it. The level interface changed for this run:

- Every slice pin moved to the slice's short ends, the mesh port's to the north end and the die-to-die
  port's to the south end, on M3 and M5 (slice placement run 4). Configuration, status, scan and clock join
  the mesh port.
- Every slice is unmirrored, on a 0.144 um grid, so that its pins stay on the top's M3 and M5 tracks.
- A 5.4 um south band under the west arm holds the turns from M7 down to the die-to-die pins of slices 2
  and 3, which that traffic reaches on M7 over the two slices from the middle band. The die is now
  450.94 x 443.34 um.

The placement was run twice, on the old RTL (run 3a) and on RTL with two changes that its paths called for
(run 3b):

- Cycle 2 ran from the receive queue's read pointer through the head multiplexer (290 ps of buffered
  select) and the hash (290 ps) to the slice valid. Each receive source, the receive register and the three
  queue entries, now has its own hash, and the head's slice is picked after it.
- Cycle 7 of the west arm's slices ran from a grant register held in the arbiter cluster in the north band,
  350 ps of wire away from slice 3. The arbiter now keeps the last grant as an index, and a separate one-hot
  register drives the slice grant pins, free to stand near its slice.

::

   run 3a
   worst slack max -97.2
   tns max -831.6
   [INFO FLW-0136] u_slice2 cycle 2 mesh 19.7 d2d -97.2, cycle 7 mesh 20.4 d2d 82.3 ps
   [INFO FLW-0136] u_slice3 cycle 2 mesh -60.1 d2d -26.1, cycle 7 mesh -46.2 d2d 75.8 ps

   run 3b
   worst slack max -45.4
   tns max -263.0
   [INFO FLW-0136] u_slice2 cycle 2 mesh -29.6 d2d -3.6, cycle 7 mesh 50.2 d2d 82.3 ps
   [INFO FLW-0136] u_slice3 cycle 2 mesh -19.4 d2d 7.9, cycle 7 mesh -4.1 d2d 57.6 ps
   [INFO FLW-0137] synthesized instances 35784, placed cells 47581

   run 3a global route
   M2             1147515        619319           53.97%             8 /  1 / 90346
   M3             1949579       1168513           59.94%             2 /  9 / 111263
   M4             1887997        936563           49.61%             9 /  1 / 34654
   M5             1775195        839067           47.27%             1 /  6 / 29155
   M6             1500269        442616           29.50%            11 /  3 / 7535
   M7             1407228        316383           22.48%             1 /  6 / 11513
   Total          9667783       4322461           44.71%            32 / 26 / 284466

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3a
     - run 3b
   * - WNS at placement
     - -78.3 ps
     - -97.2 ps
     - -45.4 ps
   * - TNS at placement
     - -2,534 ps
     - -832 ps
     - -263 ps
   * - global-route overflow
     - 1,295,094
     - 284,466
     - see run 4
   * - placed cells
     - 45,592
     - 45,589
     - 47,581
   * - SLVT share
     - 7.0%
     - 6.8%
     - 6.5%

The short-end pins cut the overflow by 78%. Of the first 20,000 congestion entries, 90% lie over slices 0
and 1, half vertical and half horizontal, and most of the rest in channel 1 and the south band. The nets
there are the west arm's mesh traffic: the flits of slices 2 and 3, each 402 wires, which synthesis merges
with those of slices 0 and 1 in four-input OR gates in the north band, and separate buffer trees of the
broadcast to slice 2 and to slice 3. That is about 1,600 wires between the north and middle bands over the
west pair, where M7 keeps about 880 tracks a slice at the run's 10% adjustment. The vertical entries with
no capacity lie under the top's M7 straps, and the horizontal ones are jogs over the slices, where the top
has no horizontal layer.

Run 3b's worst path is the core reset's synchronous tree from the synchronizer beside the reset pin on the
west edge to a die-to-die grant register 450 um away. Then come the scan inputs of slices 5 and 7 in the
functional mode (-44.4 ps), whose budget is half the period and whose pins are at the far end of the north
arm, and the merged hash masks, held beside the mesh request pins, on the way to slice 2 (-29.6 ps).

Not run here: clock tree, hold, detailed routing and IR drop.
