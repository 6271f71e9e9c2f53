Slice placement run 2
=====================

``ha_slice`` at ENTRIES = 32 after the queue cuts (commit 048375d), placed on the designed floorplan: the five register
files in one column on the west edge, mirrored so their pins face the logic, and the 1,606 signal pins on the east edge.

::

   [INFO FLW-0100] cells 4539.3 um2, register files 1357.7 um2, core 64.21 x 170.10 um, utilization 54.0%
   [INFO FLW-0111] 7913 flops replaced by scan flops
   [INFO FLW-0112] scan chain 0: 1979 flops
   [INFO FLW-0119] worst slack before timing repair -1516.5 ps
   worst slack max 0.1
   worst slack min 16.4
   [INFO FLW-0120] worst d2d_tx_dat_grant -> d2d_tx_dat_data[167] slack 0.1 ps depth 6
   [INFO FLW-0120] registers u_sched.d2d_answer_room$_SDFF_PN1_/QN -> u_data_buf.g_bank[0].u_bank.u_ram/ren_in slack 121.6 ps depth 20
   [INFO FLW-0123] max slew violations 0, max capacitance violations 0, max fanout violations 0
   Design area 6917 um^2 63% utilization.
   [INFO FLW-0121] instances at the start 32021, placed 35563, taps and tie cells included
   [INFO FLW-0122] SLVT cells 3717 (10.5%)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (ENTRIES 48)
     - run 2 (ENTRIES 32)
   * - flops
     - 11,044
     - 7,913
   * - placed instances
     - 51,131
     - 35,563
   * - worst slack
     - -13.1 ps
     - +0.1 ps
   * - worst register-to-register slack
     - +23.2 ps
     - +121.6 ps
   * - SLVT share
     - 6.1%
     - 10.5%

Setup is met at placement. The grant-to-flit feedthrough uses all of its 250 ps inside the slice (input buffer, three
buffer levels for the grant's fanout, the AND gate and the output buffer), so it limits the slice and will likely go
negative with routed parasitics. The cheapest fix is on the top's side: register the grant beside each slice and give
the slice's grant input a smaller delay than 400 ps. Placed cells are still 40% over the estimate of 24,000 at the
lowest accepted ENTRIES. Not checked in this run: clock tree, hold at the FF corner, routing and IR drop.
