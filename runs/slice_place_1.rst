Slice placement run 1
=====================

The first full-size placement of ``ha_slice`` at ENTRIES = 48, from the first complete slice RTL (commit 14bd09a), with
scan flops and clock gates in.

::

   [INFO FLW-0111] 11044 flops replaced by scan flops
   [INFO FLW-0119] worst slack before timing repair -1521.2 ps
   [INFO FLW-0120] worst mesh_tx_dat_grant -> mesh_tx_dat_data[179] slack -13.1 ps depth 7
   [INFO FLW-0120] registers clk_core -> u_tracker.match[17]$_DFF_P_/D slack 23.2 ps depth 24
   Design area 9368 um^2 64% utilization.
   [INFO FLW-0121] instances at the start 45561, placed 51131, taps and tie cells included

Timing was close. The allocation-grant loop and the line compare held +23 ps, and the worst path was the grant-to-flit
feedthrough, whose grant input fans out to 284 AND gates. Size was the finding. One slice placed 51,131 instances
against the estimate of 24,000, so eight slices and the top would have come to about 430,000 cells against 209,000.
The flops told why: 11,044 a slice, most of them in the receive and transmit queues (about 6,600) and the tracker's line
addresses.

The fix followed the sizing rule of the specification. ENTRIES was set to 32, the lowest accepted value and so the
one nearest the total, and every queue was cut to the shallowest depth that still holds the stated rates (DJEMBE-HA
specification, section Queues). Run 2 measures the result.
