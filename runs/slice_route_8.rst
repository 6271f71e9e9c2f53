Slice route run 8
=================

``ha_slice`` built from an empty build folder with ``make slice-abstract`` (6 threads), from synthesis through the
tree, global route, detailed route, ECO, slew, fill and final stages to the three timing views, with the scripts of
commit 0e1694e. The tree stage ran before three of its comments were reworded for commit bbfea77, and its output
stands for that commit's script. The slew stage ran twice: first with a halfway buffer for every clock input over
the limit, then, after the first run's result below, with the register moved to a leaf of its own clock. Synthesis,
floorplan and placement repeat slice route run 7, whose RTL and scripts they share.

Cause
-----

The constraints limit the clock path to 70 ps (``set_max_transition -clock_path 70``). The timer applies that limit
only while the clock is ideal; with the propagated clock of every stage after the tree it holds the clock pins to the
150 ps data limit, so the flow's transition counts and sign-off's electrical check both read the slice of slice
route run 7 as clean. A check outside sign-off found 14 clock pins over 70 ps at SS, 2 at TT and 1 at FF, in both
modes, on the routed slice of commit c34e088, the worst the root's input ``clkbuf_0_clk_core/A`` (86.1 ps at SS) and
the input of the leaf buffer of register file ``u_data_buf.g_bank[3]`` (85.4 ps). On the same placement the tree
stage of that commit gives, on its estimates and measured with this run's report::

   [INFO FLW-0241] clock transitions: 2 of 10944 clock network pins over 70 ps, worst 72.7 ps at clkbuf_memory_u_data_buf_g_bank__0___u_bank_u_ram/A

Two wires are long: the 113 um from the port's buffer at the north edge to the root near the middle, and the
branches that hang the register files' leaf buffers, at the west edge, on the first level of the tree, up to 70 um
from its driver, which also loads those nets.

Fixes
-----

* The stages measure the clock network themselves: every pin on the nets from the clock port through buffers,
  inverters and clock gates to the registers and register files, against 70 ps (``report_clock_slews``, FLW-0241).
* Tree stage: a second BUFx16f halfway between the port's buffer and the root; each register file's leaf buffer fed
  through a tap buffer kept halfway between the tap's driver and the leaf buffer, the tap moving up the tree in place
  of the leaf buffer (the trim never bypasses it); and any clock buffer whose net has a pin over 52 ps on the
  estimates grown one size a round.
* ECO stage: clock buffers grown for pins over 64 ps on the routed extraction.
* Slew stage: clock buffers grown for pins over 68 ps; a register clock pin still over 68 ps moved to the nearest leaf
  net of its own clock; any other clock input that far split by a BUFx12 halfway along its wire; hold repaired to
  5 ps at FF on the extraction, and every new or resized cell placed and its nets routed again.

Results
-------

The tree stage, on estimates::

   [INFO FLW-0243] clock input repeater halfway between clkbuf_port_clk_core12443 and clkbuf_0_clk_core, 112.7 um apart
   [INFO FLW-0244] 7 clock buffers grown for transitions
   [INFO FLW-0241] clock transitions: 0 of 11030 clock network pins over 70 ps, worst 48.9 ps at clkbuf_leaf_95_clk_core_regs/A

The register files are clocked -10.4 to +6.2 ps from the registers' mean at the end of the tree stage, against -14.7
to -2.1 ps from the tree stage of commit c34e088 on the same placement: the tap buffer's delay leaves the highest tree net that keeps them within 30 ps of
the mean a little late. The first detailed route read the clock again on its extraction, before the ECO::

   [INFO FLW-0241] clock transitions: 6 of 11030 clock network pins over 70 ps, worst 99.2 ps at clkbuf_0_clk_core/A
   [INFO FLW-0242] clock pin u_sched.u_data_pool.g_slot[0].value[268]$_DFF_P_/CLK 89.8 ps

The root's input there is 57 um from the repeater, on a net that also feeds ``delaybuf_22_clk_core`` 37 um the other
way (31 fF of wire; 30.6 ps at the repeater, 99.2 ps at the root), and ``value[268]`` lies 74 um from the leaf buffer
that the tree builder gave it. The ECO grew the repeater and ``clkbuf_1_0_0_clk_core_regs`` to BUFx24, and its
second detailed route, which lays the clock nets again, left the root's input under 64 ps::

   [INFO FLW-0187] after the ECO, extracted
   [INFO FLW-0130] slow setup worst slack 9.5 ps
   [INFO FLW-0130] fast hold worst slack -15.5 ps
   [INFO FLW-0241] clock transitions: 1 of 11030 clock network pins over 70 ps, worst 92.9 ps at u_sched.u_data_pool.g_slot[0].value[268]$_DFF_P_/CLK

The ECO repairs hold before that route; the clock arrivals the route left put a scan path from a gated subtree into
the free-running tree at -15.5 ps at FF. The first slew stage split ``value[268]``'s wire with a BUFx12, which met
its transition but clocked it at 476.5 ps at SS, 65 ps after the registers' mean of 411.7 ps (register spread 85.8 ps).
The second moved the register to a leaf net of its own clock::

   [INFO FLW-0227] u_sched.u_data_pool.g_slot[0].value[268]$_DFF_P_/CLK moved from clknet_leaf_28_u_sched.u_data_pool.g_slot\[0\].slot_clock to clknet_leaf_22_u_sched.u_data_pool.g_slot\[0\].slot_clock, 4.8 um from its driver
   [INFO FLW-0226] hold at FF before the repair -15.5 ps
   [INFO FLW-0226] hold at FF after the repair 5.0 ps, 135 cells added in this stage
   [INFO FLW-0196] 273 nets routed again
   [INFO FLW-0197] after the slew stage, extracted
   [INFO FLW-0130] slow setup worst slack 9.6 ps
   [INFO FLW-0130] fast hold worst slack 5.0 ps
   [INFO FLW-0123] max slew violations 0, max capacitance violations 0, max fanout violations 0
   [INFO FLW-0121] standard cells 43589, 6492.4 um2 without taps and fill
   [INFO FLW-0122] SLVT cells 5033 (11.5%)
   [INFO FLW-0124] hold buffers 7020, 511.8 um2 (7.88% of cell area)
   [INFO FLW-0241] clock transitions: 0 of 11030 clock network pins over 70 ps, worst 63.6 ps at clkbuf_4_3_0_clk_core_regs/A
   [INFO FLW-0146] slow register clock arrival 390.4 to 437.0 ps, mean 411.6 ps, spread 46.6 ps
   [INFO FLW-0146] fast register clock arrival 234.9 to 273.5 ps, mean 252.2 ps, spread 38.5 ps

Its detailed route passed through 409, 44, 34, 5, 4, 4 and 0 violations. ``make slice-clock-slews`` read the final
slice's own extraction once for each mode and corner, each corner's libraries alone::

   func ss: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 63.6 ps at clkbuf_4_3_0_clk_core_regs/A
   func tt: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 58.5 ps at clkbuf_4_3_0_clk_core_regs/A
   func ff: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 57.5 ps at clkbuf_4_3_0_clk_core_regs/A
   shift ss: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 63.6 ps at clkbuf_4_3_0_clk_core_regs/A
   shift tt: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 58.5 ps at clkbuf_4_3_0_clk_core_regs/A
   shift ff: clock transitions: 0 of 11030 clock network pins over 70 ps, worst 57.5 ps at clkbuf_4_3_0_clk_core_regs/A

What it cost
------------

* The clock reaches the registers later: at the end of the tree stage their mean is 366.8 ps at SS on estimates,
  against 355.9 ps for the tree of commit c34e088 on the same placement, and 411.6 ps on the final slice's
  extraction. The final figure of slice route run 7 was not kept, so the change at the slice's views is not
  measured. Top route run 15 was built on the views of slice route run 7, and the top's tree must be trimmed again
  to the new ones.
* The register spread is 46.6 ps at SS (38.5 ps at FF), against 39.0 ps in slice route run 7.
* Hold buffers are 7.88% of the cell area (7.04%), under the 8% target by 0.12 points, and the slice has 43,589
  standard cells (42,732).
* The hold margin at FF is 5.0 ps on the flow's extraction.

Stage times on 6 threads, beside slice rev B and sign-off runs for the last ones: tree 499 s, global route 1,205 s,
detailed route 2,570 s, ECO 2,567 s, slew 951 s, fill 15 s, final 76 s, views 123 s.

Sign-off
--------

A whole sign-off run with ``--record`` on 8 cores, beside slice rev B::

   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  clocks       10 of 10 items passed, 794 s
   PASS  bench        15 of 15 items passed, 675 s
   PASS  gatesim      24 of 24 items passed, 770 s
   SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup_slack_func_SS_ns=0.009561 hold_slack_func_FF_ns=0.004993 clock_skew_ns=0.046597 port_skew_ns=0.0243
   clock_latency_ns=0.4116 clock_slew_ps=33.671 ir_drop_pct=0.346 placed_cells=43589 power_mw=33.443

runs/signoff.csv takes the slice's new figures. The clock pins' transitions above are this run's own report, since
sign-off's electrical check holds a propagated clock to the 150 ps data limit, as the flow's counts do.
