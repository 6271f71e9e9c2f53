Slice rev B run 9
=================

``make slice-revb-abstract`` on the final slice of slice route run 7, on 4 threads, at commit dcdf2ee, whose rev B
stage adds the threshold stage (``flow/ha_slice/revb_swap.tcl``) after the stage of runs 6 to 8, then a whole
sign-off run of ``signoff/ha_slice_revb.toml`` with ``--record`` on 8 threads. The top's runs went beside it
(top route run 15's sign-off and final stage).

Threshold stage
---------------

The rev B stage repeated run 8 to the figure: the same 3,475 cells added, 287 resized and 164 moved, and an
extraction at -28.2 ps of setup at SS, +2.0 ps of hold at FF and 4 pins over 100 ps. The threshold stage then
read the route's extraction in a session of its own::

   [INFO FLW-0216] rev B as routed, extracted
   [INFO FLW-0130] slow setup worst slack -28.2 ps
   [INFO FLW-0217] setup round 1: 1 paths, 7 cells swapped to SLVT, setup at SS 5.9 ps
   [INFO FLW-0218] transition round 1: 2 drivers swapped to SLVT, 2 pins over
   [INFO FLW-0221] 9 cells swapped to SLVT, 0 left for hold
   [INFO FLW-0222] _48751_: AND5x1_ASAP7_75t_SL to AND5x2_ASAP7_75t_SL

The seven setup swaps lie on the one failing path, from ``u_sched.d2d_answer_room`` to the read enable of data
buffer bank 3: five buffers, among them ``wire22182`` of the repair round, an AO21 and a NOR3. The two transition
swaps are the drivers ``_48035_`` (AND5x2) and ``_34781_`` (INVx3). ``_48751_``, an AND5x1 of the tracker's match,
was already SLVT and drove ``_48790_/B`` at 106.0 ps through a wire that the route led about 12 um aside, so it was
grown to AND5x2; its 6 nets were routed again around the kept wires and the slice extracted once more.

The slice after the threshold stage, on its new extraction::

   [INFO FLW-0224] rev B, final
   [INFO FLW-0130] slow setup worst slack 5.9 ps
   [INFO FLW-0130] fast hold worst slack 2.0 ps
   [INFO FLW-0123] max slew violations 0, max capacitance violations 0, max fanout violations 0
   [INFO FLW-0122] SLVT cells 5334 (11.5%)
   [INFO FLW-0124] hold buffers 6667, 486.0 um2 (7.15% of cell area)

The stage and its GDS took 7,873 s and the views 194 s.

The same stage, run beforehand in a scratch build on the database of run 8, gave the same swaps and the same
final figures.

Sign-off
--------

``SIGNOFF PASS ha_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in 16.5
minutes, and 16 figures were written to ``runs/signoff.csv``, the first rows of ``ha_slice_revb`` there.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 8
     - run 9
   * - setup at SS
     - 0 ps or more
     - -28.2 ps (bank 3 read enable)
     - +5.9 ps, ``u_in.u_d2d_request.head[5]`` to ``u_tracker.match[16]``
   * - hold at FF, 10 ps uncertainty
     - 0 ps or more
     - +2.0 ps
     - +2.0 ps, ``u_engine.g_entry[17].need_d2d`` to the scan input of ``u_engine.g_entry[17].dirty``
   * - data pins over 100 ps
     - none
     - 4 (106.0 ps)
     - none, the worst ``hold14723/A`` at 99.7 ps at SS
   * - static IR drop
     - 0.5%
     - 0.348% VDD, 0.346% VSS
     - 0.348% VDD, 0.346% VSS
   * - cells added, resized, moved against rev A
     - fewer than 854 moved
     - 3,475, 287, 164
     - 3,475 added, 287 resized and 164 moved by the rev B stage, then 9 swapped to SLVT and 1 grown and
       placed again by the threshold stage

Grid, LVS, routing, DRC in its 36 sampled windows, frozen (ports, pins, pin order, outline, clock tree and logic),
gate-level simulation, the bench, coverage and mutants pass too. The two surviving mutants are those of rev A, in
the slice's receive queue and allocator.

What it closes
--------------

Slice rev B is signed off. Runs 6 to 8 each met setup on their repair round's estimate and missed after its route;
judging the last repairs on the route's own extraction, with cells that change no wire, closes both setup and the
transition limit. The margin is small: +5.9 ps of setup at SS and +2.0 ps of hold at FF inside the slice, against
the 4 to 6 ps by which flat timing reads hold worse at a top, so the top's rev B, which does not exist yet, is
where rev B's hold is judged in full.
