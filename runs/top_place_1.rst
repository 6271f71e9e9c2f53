Top placement run 1
===================

``djembe_ha`` on its L outline with the eight slices from slice placement run 2 as hardened blocks (their LEF and SS
Liberty written from the placed slice), placed and then globally routed on M2 to M7.

::

   [INFO FLW-0131] 4888 clk_core and 86 pclk flops replaced by scan flops
   worst slack max -310.1
   tns max -5242.9
   [INFO FLW-0136] u_slice2 cycle 2 mesh -92.5 d2d 12.5, cycle 7 mesh 84.0 d2d 19.7 ps
   [INFO FLW-0136] u_slice6 cycle 2 mesh -74.1 d2d -22.7, cycle 7 mesh 119.7 d2d 115.0 ps
   [INFO FLW-0137] synthesized instances 32861, placed cells 44858

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1684346       1086169           64.49%            11 /  2 / 456029
   M3             2083640       1322649           63.48%             2 / 16 / 625714
   M4             1661304        622009           37.44%             8 /  2 / 158947
   M5             1562284        369772           23.67%             1 / 10 / 83796
   M6             1129770        146806           12.99%             6 /  1 / 47252
   M7             1050836        137121           13.05%             1 /  6 / 12088
   Total          9172180       3684526           40.17%            29 / 37 / 1383826

The run fails DR-13's test. Overall use is only 40%, so the routes fall in the wrong places rather than exceeding the
capacity. Nearly all overflow lies over the slices and in channel 1. The global placer sees distance only, and it left
the south band nearly empty, so die-to-die traffic for the west channel was placed to cross slices 1 and 3, where the
top has no horizontal layer (M7 over a slice runs vertically). Synthesis also merged the two ports' equal hash-mask
registers into one copy, which the placer pulled to the hub, so the mesh request path zig-zags between the north band
and the hub.

Timing follows from the same placement. The worst path, -310 ps, is the mesh transmit arbiter loop (slice count to
eligible, round-robin and back to the priority mask), with about 600 ps of wire across the L. The crossbar's cycle-2
hop fails at the farthest slices by up to -92.5 ps, while every cycle-7 hop passes. About 25,000 of the 44,858 placed
cells are repeaters on band and channel wires, which doubles the top's estimate of 23,000.

The next attempt keeps the outline's pairs and channels and adds what the congestion map asks for: horizontal capacity
between the arms from channel 1 to the hub, regions that keep each port's logic in its own band, and the transmit
arbiters at the channel mouths. Not run here: clock tree, hold, detailed routing and IR drop.
