Runs
====

Each row is one run of the flow from committed files. The commit is that of the RTL and scripts the run used. Slack is
at the SS corner with 5% OCV, 10% on the register files and 40 ps setup uncertainty, with ideal clocks and placement
parasitics unless the stage says otherwise. Hold is at SS with ideal clocks, since no clock tree has been built yet.
DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells placed
   * - `slice placement run 1 <slice_place_1.rst>`_
     - ``ha_slice``, ENTRIES 48
     - 14bd09a
     - placement
     - -13.1
     - not recorded
     - +16.3
     - not run
     - not run
     - 9,368 (64% of the core)
     - 51,131
   * - `slice placement run 2 <slice_place_2.rst>`_
     - ``ha_slice``, ENTRIES 32
     - 048375d
     - placement
     - +0.1
     - 0
     - +16.4
     - not run
     - not run
     - 6,917 (63% of the core)
     - 35,563 (33,664 without taps and ties)
   * - slice placement run 3
     - ``ha_slice``, ENTRIES 32
     - 74f742d
     - placement
     - +0.2
     - 0
     - +16.1
     - not run
     - not run
     - 6,956 (64% of the core)
     - 35,663
   * - `top placement run 1 <top_place_1.rst>`_
     - ``djembe_ha``
     - 048375d
     - global route, failed
     - -310.1 (-758.9 at global route)
     - -5,243
     - not recorded
     - 1,383,826
     - not run
     - 6,007 (11% of the rows)
     - 44,858
   * - `top placement run 2 <top_place_2.rst>`_
     - ``djembe_ha``
     - b2609a7 (flow), with run 1's netlist and slice views
     - global route, failed
     - -78.3 (-873.6 at global route)
     - -2,534
     - not recorded
     - 1,295,094
     - not run
     - not recorded
     - 45,592

Slice placement run 3 is the CI flow on a fresh clone of commit 74f742d, which adds two RTL fixes to run 2's slice.
It repeats run 2 within a few cells and 0.1 ps (7,945 scan flops, SLVT 12.6%), so the flow rebuilds from committed
files alone.

The layout pictures of the placed levels are `ha_slice_placed.png <ha_slice_placed.png>`_ (slice placement run 2),
`djembe_ha_placed_run1.png <djembe_ha_placed_run1.png>`_ (top placement run 1) and
`djembe_ha_placed.png <djembe_ha_placed.png>`_ (top placement run 2).
