Slice rev B run 10
==================

``make slice-revb-abstract`` on the final slice of slice route run 8, on 4 threads, with the scripts of commit
0e1694e: the rev B stage and the threshold stage of slice rev B run 9, whose final report now also measures the
clock network against the constraints' 70 ps. Then ``make slice-clock-slews CLOCK_SLEW_BUILD=build/ha_slice_revb`` and
a whole sign-off run of ``signoff/ha_slice_revb.toml`` on 8 threads, without ``--record``.

Rev B stage
-----------

::

   [INFO FLW-0204] rev B ECO: 3592 cells added, 297 resized, 155 moved (0.36% of 43589 existing cells)
   [INFO FLW-0216] rev B as routed, extracted
   [INFO FLW-0130] slow setup worst slack -29.2 ps
   [INFO FLW-0130] fast hold worst slack 1.5 ps
   [INFO FLW-0123] max slew violations 14, max capacitance violations 0, max fanout violations 0

The threshold stage swapped 7 cells to SLVT, which took setup at SS to +1.5 ps, and one transition driver; it grew
``_49928_`` (AND4x1 to AND4x2) and ``_48751_`` (AND5x1 to AND5x2) and routed their 11 nets again. 14 data pins stay
over rev B's 100 ps::

   [INFO FLW-0224] rev B, final
   [INFO FLW-0130] slow setup worst slack 1.4 ps
   [INFO FLW-0130] fast hold worst slack 1.4 ps
   [INFO FLW-0123] max slew violations 14, max capacitance violations 0, max fanout violations 0
   [INFO FLW-0122] SLVT cells 5464 (11.6%)
   [INFO FLW-0124] hold buffers 7530, 548.9 um2 (7.99% of cell area)
   [INFO FLW-0241] clock transitions: 0 of 11030 clock network pins over 70 ps, worst 63.8 ps at clkbuf_4_3_0_clk_core_regs/A

   wire23296/A                           100.00  115.53  -15.53 (VIOLATED)
   load_slew23297/A                      100.00  115.40  -15.40 (VIOLATED)
   u_in.g_ring[0].g_slot[1].value[194]$_DFF_P_/D  100.00  115.13  -15.13 (VIOLATED)
   u_tracker.g_entry[19].value[17]$_DFF_P_/QN  100.00  114.72  -14.72 (VIOLATED)

The stage took 6,740 s and the views 109 s. The clock network, read once for each mode and corner::

   func ss: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 63.8 ps at clkbuf_4_3_0_clk_core_regs/A
   func tt: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 58.4 ps at clkbuf_4_3_0_clk_core_regs/A
   func ff: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 57.1 ps at clkbuf_4_3_0_clk_core_regs/A
   shift ss, tt, ff: the same figures

Sign-off
--------

Sign-off fails on the data transitions, in both modes::

   fail slew/func/SS: 14 pins over; worst wire23296/A 0.1155 ns (at most 0.1), load_slew23297/A 0.1154 ns (at most 0.1)
   fail slew/func/TT: 4 pins over; worst u_in.g_ring[0].g_slot[1].value[194]$_DFF_P_/D 0.1119 ns (at most 0.1)
   fail slew/func/FF: 4 pins over; worst u_in.g_ring[0].g_slot[1].value[194]$_DFF_P_/D 0.1118 ns (at most 0.1)

and on the record, whose figures are those of slice rev B run 9 on the older slice::

   FAIL  record       17 of 18 items passed
           fail wire_length_um: 3.9493e+05, recorded as 3.8615e+05 (within 7.72e+03)
   SIGNOFF FAIL ha_slice_revb (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

   setup_slack_ns=0.001419 hold_slack_ns=0.001409 cell_area_um2=6871.7 power_mw=33.629

Setup, hold, frozen (the clock tree among them), LVS, routing, DRC, grid, IR drop, gate-level simulation, the bench,
coverage and mutants pass.

Rev B on the slice of slice route run 7 stays signed off (slice rev B run 9), and runs/signoff.csv keeps its
figures. The 14 pins and the record are pending rows (``ha_slice_revb:electrical``, ``ha_slice_revb:record``).
