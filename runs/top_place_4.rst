Top placement runs 4 to 6
=========================

Three attempts on the third floorplan (top placement run 3), each aimed at what the previous global route's
congestion report showed. Every run uses the short-end slice pins and reads the slice views of the RTL that it
synthesizes.

Run 4: M7 keeps every track
---------------------------

Run 3a's overflow lay over slices 0 and 1, where M7 is the top's only layer and the west arm's mesh traffic
crosses between the north and middle bands. Run 4 routed run 3b's placement again with no adjustment on M7, in
place of 10%, since M7 carries only straight runs there.

::

   M2             1147333        630279           54.93%             9 /  2 / 82387
   M3             1949579       1185162           60.79%             2 /  9 / 99425
   M7             1589855        343178           21.59%             0 /  6 / 11149
   Total          9850228       4382839           44.49%            30 / 27 / 257664

The overflow fell by 9%, to 257,664, and still lay over slices 0 and 1. Most of it is on M3 and M5, where a
slice leaves the top no capacity, so the layer assignment found M7 full along those columns.

Run 5: repeaters off the crossings
----------------------------------

Two causes were found in run 4's nets. The flow estimated long wires at the platform's mixed value, about three
times M7's resistance, so repair put two or three repeaters on every wire across a slice, and those could only
stand beside it, in channel 1 or the west band, which forced jogs over the slice. And the mesh broadcast to slices
2 and 3 crossed twice, once over each of slices 0 and 1, as two buffer trees. Run 5 changed three things:

- Long wires are estimated at M6 (11.9 ohm a um in place of 32.3).
- Each of the 365 mesh broadcast fields gets one buffer in the middle band above slice 2's pin, driving both
  west-arm slices, so one wire a field crosses.
- The core reset synchronizer is held in the middle band on the die's centre line (run 3b's worst path).

::

   worst slack max 16.9
   tns max 0.0
   [INFO FLW-0140] 365 mesh broadcast fields forked above u_slice2
   [INFO FLW-0136] u_slice2 cycle 2 mesh 58.8 d2d 63.8, cycle 7 mesh 172.2 d2d 79.3 ps
   [INFO FLW-0136] u_slice3 cycle 2 mesh 32.0 d2d 52.1, cycle 7 mesh 139.9 d2d 125.7 ps
   [INFO FLW-0137] synthesized instances 35980, placed cells 41209

   M2             1155311        600104           51.94%             8 /  1 / 57137
   M3             1970705       1131114           57.40%             4 / 10 / 58279
   M7             1604807        309839           19.31%             0 /  5 / 4791
   Total          9938448       4246789           42.73%            30 / 27 / 164554
   worst slack max -639.4

The overflow fell by another 36%, to 164,554. Placement met timing at the M6 estimate, but global-route
parasitics give -639.4 ps, the detours of the overflowing nets. The nets in the overflow over slices 0 and 1 are
still mostly the flits of slices 2 and 3 on their way to the merge gates in the north band, 804 wires, cut by
repair into two or three pieces each, with the repeaters in channel 1.

Run 6: straight crossings
-------------------------

Every net across the west pair is made one straight net that repair leaves alone: a buffer at the north band's
edge above each mesh fork, a buffer at the middle band's edge above each die-to-die input of slices 2 and 3, and
the slices' own output nets to the merge gates. A BUFx6f drives 215 um of M7 within the transition limit.

::

   [INFO FLW-0140] 365 mesh broadcast fields forked above u_slice2
   [INFO FLW-0141] 1107 crossing buffers, 2745 straight nets over the west pair
   worst slack max -0.7
   tns max -0.7
   [INFO FLW-0137] synthesized instances 35980, placed cells 35331

   M2             1155146        552501           47.83%             7 /  1 / 22813
   M3             1970705       1107396           56.19%             2 /  8 / 10516
   M4             1902500        970438           51.01%             9 /  1 / 14852
   M5             1792903        936769           52.25%             2 /  6 / 17762
   M6             1512222        537528           35.55%             7 /  0 / 7229
   M7             1604807        378290           23.57%             1 /  4 / 15169
   Total          9938283       4482922           45.11%            28 / 20 / 88341
   worst slack max -1143.2

The overflow fell by 46%, to 88,341, the best of the six routes, and it moved. Of the first 20,000 congestion
entries, the middle band's horizontal edges now hold the most (5,411), then jogs over slice 3 (5,267), vertical
runs over slice 4 (5,097) and over slice 1 (3,710), and the south band (1,970). The crossing nets no longer
dominate. What is left is horizontal: the middle band west of the hub carries the die-to-die port to four slices,
the mesh forks' branches to slice 3 and now the drop buffers' feeds, and the 5.4 um south band holds too few
horizontal tracks for the turns onto the die-to-die pins. The slack at global route, -1,143.2 ps, comes from the
detours of the overflowing nets and is not judged further.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3a
     - run 4
     - run 5
     - run 6
   * - global-route overflow
     - 284,466
     - 257,664
     - 164,554
     - 88,341
   * - WNS at placement
     - -97.2 ps
     - as run 3b (-45.4 ps)
     - +16.9 ps
     - -0.7 ps
   * - WNS at global route
     - -682.1 ps
     - -718.5 ps
     - -639.4 ps
     - -1,143.2 ps
   * - placed cells
     - 45,589
     - 47,581
     - 41,209
     - 35,331

DR-13 is not met after six global routes on three floorplans. The west arm's traffic has to pass the west pair of
the north arm, where the top has M7 alone over the slices, and every reduction so far has moved the excess into
the bands beside it. Two changes are left that were judged too large for this round: a taller middle band west of
the hub, sized for the die-to-die port and the west arm's mesh branches together, with a south band sized from
its own cut, and merging the flits of slices 2 and 3 in the middle band before they cross, which needs the
response crossbar's OR tree kept apart by synthesis. The top's clock tree, routing and GDS wait for this.

The placed picture of run 6 is `djembe_ha_placed.png <djembe_ha_placed.png>`_.
