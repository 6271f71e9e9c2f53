Slice placement run 4
=====================

The slice's signal pins moved from the east long edge to its two short ends, for the top's third floorplan
(top placement run 3). The mesh port, with configuration, status, scan, clock and reset at its east end, is on
the north edge, and the die-to-die port on the south edge. Pins use M3 and M5 in slots on every other track of
each layer, clear of the slice's M5 straps, from the memory keep-out to the east margin. The floorplan check now
holds each pin to its short end and to M3 or M5, and still fails its bad case on every target.

::

   [INFO FLW-0103] 1245 pin slots on each short end from x 11.600 to 65.340 um, 824 pins north, 782 south
   worst slack max -2.2
   tns max -26.8
   [INFO FLW-0120] worst mesh_tx_req_grant -> mesh_tx_req_flit[49] slack -2.2 ps depth 7

The run was made twice. Run 4a is commit 85dca62, the RTL of slice placement run 3 with the new pins. Run 4b is
commit e9acf42, with the RTL of the second review's cases (``ReadUnique``, snooped beats counted for each port,
the minimum-sum limit) and the scan stitch that removes the ``scan_out`` tie buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (east-edge pins)
     - run 4a
     - run 4b
   * - WNS at placement
     - +0.2 ps
     - -2.2 ps
     - -67.7 ps
   * - TNS at placement
     - 0
     - -26.8 ps
     - -22,254 ps
   * - hold at SS, ideal clocks
     - +16.1 ps
     - +16.3 ps
     - +17.1 ps
   * - placed instances, taps and ties included
     - 35,663
     - 36,149
     - 36,560
   * - scan flops
     - 7,945
     - 7,945
     - 8,009
   * - SLVT share
     - 12.6%
     - 14.2%
     - 15.0%
   * - cell area
     - 6,956 um2
     - 7,072 um2
     - 7,195 um2

In both runs the worst paths are the transmit feedthroughs from a grant pin to the flit pins (grant at 400 ps,
flits due at 560 ps). In run 4a the request flits miss by 2.2 ps. In run 4b the 287 data-beat bits miss by up
to 67.7 ps, because each gate that ands the registered head with the grant stands away from its output buffer
and a long-wire buffer sits between them. The budget leaves about 200 ps for the grant's fan-out to 287 gates,
the gate and the wire to the pin, so the gates must stand at the pins. This is open for the clock-tree stage.

The scan shift check (``make check-scan-slice CHECKS_STAGE=4_place``) passes on the placed database of commit
697b17a, run 4a's RTL with the new scan stitch: each of the four chains (1,987, 1,987, 1,987 and 1,984 flops)
shifts, and ``scan_out`` has one driver. Before the new stitch it failed on two drivers of every ``scan_out`` bit.

The pictures are `ha_slice_placed.png <ha_slice_placed.png>`_ (run 4a) and
`ha_slice_placed_run2.png <ha_slice_placed_run2.png>`_ (slice placement run 2, east-edge pins).
