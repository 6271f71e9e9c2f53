Slice route run 1
=================

``ha_slice`` on the short-end pins (commit 85dca62 for the floorplan), taken from placement through the clock tree,
global route and detailed route by the stages ``slice-cts`` to ``slice-final`` in ``mk/flow.mk``. Each stage times
and repairs at the slow and the fast corner together (``CORNERS = slow fast``, with the register files' views in both
lists), on 5 threads.

Clock tree
----------

The first tree put the register files on a macro tree of their own and gave their clock pins no register leaf. Taken
off the clock net before the tree and hung on a leaf buffer of their own beside the nearest register leaf, they were
still 24 to 46 ps late at SS, because the free-running registers' leaves are the late end of the tree. The stage now
moves each register file's leaf buffer up the tree until it is 5 to 30 ps ahead of the registers' mean arrival.

::

   [INFO FLW-0147] clkbuf_memory_u_payload_u_ram_u_ram driven from clknet_1_1_0_clk_core_regs, -13.2 to -7.9 ps from the mean
   [INFO FLW-0147] clkbuf_memory_u_data_buf_g_bank__0___u_bank_u_ram driven from clknet_1_1_0_clk_core_regs, -5.8 to -4.7 ps from the mean
   [INFO FLW-0146] slow register clock arrival 304.4 to 366.2 ps, mean 335.5 ps, spread 61.8 ps
   [INFO FLW-0146] fast register clock arrival 182.4 to 220.2 ps, mean 202.5 ps, spread 37.8 ps

The tree builder takes the 65 clock gates as macro sinks and balances them against the free-running registers with
chains of delay buffers, so the registers' arrivals spread over 62 ps at SS against the 40 ps that the plan gives
the slice. The clock pin was also driven through 85 um of wire by the port's BUFx2 model (167 ps of transition at
the root), so a BUFx16f now stands at the pin.

Transmit gates
--------------

With the pins on the short ends, global route on the unchanged placement read -165.8 ps at SS on the grant-to-flit
feedthrough, because the gates that AND the transmit heads with the grant were placed 117 um from their pins, beside
the heads::

   wire848/Y (BUFx16f_ASAP7_75t_SL)      25.0  1030.0
   output11131/Y (BUFx12f_ASAP7_75t_SL) 204.6  1234.6
   -165.8   slack (VIOLATED)

Placement now fences the flit gates and the grant's fan-out of each port into a band of 9 to 11 rows at the port's
own end during global placement, and lifts the fence after it. A first fence that held the heads too crowded the
pin zones, and global route did not clear its overflow in 50 iterations. The gates alone placed at +8.6 ps and
reached +1.0 ps after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - no fence (first tree)
     - gates fenced
   * - placed WNS
     - -2.2 ps
     - +8.6 ps
   * - WNS at SS after the tree
     - -9.1 ps
     - +1.0 ps
   * - WNS at SS at global route, after repair
     - -165.8 ps (grant to flit)
     - -6.9 ps (``u_in.beat_count`` to a data-buffer bank)
   * - hold at global route, after repair
     - not recorded
     - -22.5 ps at FF (``u_engine.retire_dies`` to ``snoop_beats``)
   * - global-route overflow
     - 0
     - 154 (150 of it on M5), after 10 iterations
   * - hold buffers after the tree
     - 4,717 (5.5% of cell area)
     - 4,103 (4.9%), 5,799 (6.7%) at global route

Global route
------------

With the gates fenced, global route kept overflowing at the pin zones: 50 iterations did not clear it, and the
router then spent round after round lifting the tree's double-spacing rules from clock nets there. The stage now
strips those rules before routing and allows overflow after 10 iterations. It ended at 154 (M5 4 at most in one
tile), which is left to the detailed router::

   M5              273295        180115           65.90%             0 /  4 / 150
   Total          1296524        663691           51.19%             1 /  6 / 154
   [INFO FLW-0151] after repair
   [INFO FLW-0130] slow setup worst slack -6.9 ps
   [INFO FLW-0130] fast hold worst slack -22.5 ps
   [INFO FLW-0146] slow register clock arrival 357.0 to 467.2 ps, mean 402.0 ps, spread 110.3 ps
   [INFO FLW-0124] hold buffers 5799, 422.8 um2 (6.74% of cell area)

The grant-to-flit feedthrough now meets at +1.9 ps. The register clock spread grew from 62 ps to 110 ps at SS once
the clock nets took global-route parasitics, with their spacing rules stripped and detoured in the pin zones, and it
leaves the FF hold miss that repair could not close (RSZ-0064). The register files stay 7 ps early to 2 ps late.

Not run or unchecked
--------------------

Detailed route was started on this global route with 20 rounds at most. Its first round took 13 minutes on 5 threads
and left 20,264 violations::

   [INFO DRT-0199]   Number of violations = 20264.
   [INFO DRT-0267] cpu time = 01:03:26, elapsed time = 00:13:17, memory = 12278.28 (MB), peak = 13077.77 (MB)

Its later rounds, fill, the final GDS, the hand-off views and the ``signoff`` run had not finished when this record
was written, so no routed DRC count, extracted timing, clock slew at TT or IR drop is given here. The overflow and the clock
spread are the next work: a wider gate band or one that leaves the pin rows free, and clock nets kept on M5 and M6
with their spacing rules.
