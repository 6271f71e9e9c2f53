DJEMBE-HA integration notes
===========================

DJEMBE-HA is delivered as the hardened top ``djembe_ha``, which contains eight placed copies of the
hardened slice ``ha_slice``. Chip integration sees only the top. The slice's interface matters to those
who rebuild or change the top, and is given below for them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk_core``
     - 800 MHz in operation, 100 MHz in scan shift. Enters on the west edge at y = 125.74 um, at the
       middle band's north edge.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk_core``. No phase relation is needed.
   * - ``core_rst_n``
     - Active low, may assert and release at any time. Must stay low for at least 2 ``clk_core`` cycles
       with ``clk_core`` running.
   * - ``presetn``
     - Active low, may assert and release at any time. Must stay low for at least 2 ``pclk`` cycles with
       ``pclk`` running.

Both resets are synchronized inside the block by two flops in their own clock. The core reset then
passes two more pipeline stages to the slices. The top's synchronized reset clears those stages at once,
so the slices enter reset one ``clk_core`` cycle after the top's port logic and leave reset 2
``clk_core`` cycles after it. In ``scan_mode`` the core reset's synchronizer is bypassed and
``core_rst_n`` drives the core's resets directly. The two resets are independent. Their effect at the
ports is given in DJEMBE-HA ports and registers, section Resets.

A core reset is also a link reset. ``PORT_link_up`` of the block drives the peer's "peer up" input, and
the peer's own ready signal drives ``PORT_peer_up``. After its reset the block raises ``PORT_link_up``
once it has seen ``PORT_peer_up`` low, and the port transfers once both are high. The neighbour's adapter
and the mesh interface must hold ``PORT_peer_up`` low while the block's ``PORT_link_up`` is low, abandon
every transaction with the block when it falls, and raise ``PORT_peer_up`` only after they have seen
``PORT_link_up`` high. A peer that keeps its signal high through the block's reset holds the port down
until it lowers it. The cycle-level rule is in DJEMBE-HA ports and registers, section Links.
``PORT_peer_up`` is an ordinary synchronous input with its port's budget.

Pins and edges
--------------

The top is an L in a bounding box of 639.29 x 366.66 um with the notch, 554.90 x 54.00 um, at the
south-east. The neighbour's die-to-die adapter is placed in the notch. The inner corner of the notch is
at x = 84.38, y = 54.00 um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - layers
   * - north, from x = 84.34 to 560.40 um
     - ``mesh_*`` (974)
     - M5, M7
   * - notch, west edge, from its south end to the inner corner
     - 84 of the ``d2d_*`` pins
     - M4, M6
   * - notch, north edge, from the inner corner east
     - the other 890 ``d2d_*`` pins
     - M5, M7
   * - west, level with the middle band, from y = 125.74 down to 93.10 um at a 0.384 um step
     - ``clk_core``, ``core_rst_n``, ``pclk``, ``presetn``, then ``apb_*``, then ``scan_mode`` (86)
     - M4, M6
   * - west, level with the north band, from y = 300.54 up to 328.96 um at the same step
     - ``scan_en``, then ``scan_in``, then ``scan_out`` (75)
     - M4, M6

The mesh port's request channel and link pins lie in the middle of its span, and the die-to-die port's
about the die's centre line on the notch's north edge (x = 238.77 to 400.78 um). Each port's response
and data channels lie on both sides, with receive and transmit bits alternating. Signals route on M2 to
M7. The supplies ``VDD`` and ``VSS`` are an M8 and M9 mesh, joined at the package bumps on the M9 straps.
The bumps are assumed at a 50 um pitch for each net, 80 for ``VDD`` and 73 for ``VSS``. The top's static
drop allowance is 2.5% of the supply, and each slice's 0.5%. The outline and pins are derived in
DJEMBE-HA specification, section Floorplan, and the grid in section Power grid.

Slice interface
---------------

A slice has one clock, ``clk_core``, and one synchronous reset, ``rst_n``. Its 1,606 signal pins are
listed below. The mesh port's pins lie on the north end and the die-to-die port's on the south end, on
M3 and M5. Configuration, status, ``slice_id``, reset, ``clk_core`` and scan join the mesh port at the
east end of the north edge. The supply pins are the slice's M6 straps. The slice is placed unmirrored,
on a 0.144 um grid, so that its pins stay on the top's M3 and M5 tracks (DJEMBE-HA specification, section
Floorplan). ``PORT`` stands for ``mesh`` and ``d2d``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - bits
     - description
   * - ``clk_core``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset from the top's reset pipeline
   * - ``slice_id``
     - in
     - 3
     - tied at the top to the slice's number
   * - ``cfg_valid``, ``cfg_address``, ``cfg_data``
     - in
     - 1, 6, 16
     - configuration bus
   * - ``idle``
     - out
     - 1
     - no live entry, every queue empty, no hold
   * - ``event_alloc``, ``event_retry``, ``event_conflict``, ``event_hold``
     - out
     - 1 each
     - one-cycle pulses of grants, counted retries, conflicts and holds started
   * - ``PORT_rx_req_valid``, ``PORT_rx_req_flit``, ``PORT_rx_req_credit``
     - in, in, out
     - 1, 78, 1
     - receive request queue (``slice_req_in_t``)
   * - ``PORT_rx_rsp_valid``, ``PORT_rx_rsp_flit``, ``PORT_rx_rsp_credit``
     - in, in, out
     - 1, 20, 1
     - receive response queue (``slice_rsp_in_t``)
   * - ``PORT_rx_dat_valid``, ``PORT_rx_dat_data``, ``PORT_rx_dat_tag``, ``PORT_rx_dat_credit``
     - in, in, in, out
     - 1, 256, 11, 1
     - receive data queue (``slice_tag_in_t``)
   * - ``PORT_tx_req_count``, ``PORT_tx_req_grant``, ``PORT_tx_req_flit``
     - out, in, out
     - 2, 1, 91
     - transmit request queue (``slice_req_out_t``)
   * - ``PORT_tx_rsp_count``, ``PORT_tx_rsp_grant``, ``PORT_tx_rsp_flit``
     - out, in, out
     - 2, 1, 27
     - transmit response queue (``slice_rsp_out_t``)
   * - ``PORT_tx_dat_count``, ``PORT_tx_dat_grant``, ``PORT_tx_dat_data``, ``PORT_tx_dat_tag``
     - out, in, out, out
     - 2, 1, 256, 28
     - transmit data queue (``slice_tag_out_t``)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Receive side
~~~~~~~~~~~~

The top keeps a credit counter for each slice, port and channel. It starts at the slice's depth when
the core leaves reset (3 for requests and responses, 4 for data, from ``SLICE_REQ_DEPTH``,
``SLICE_RSP_DEPTH`` and ``SLICE_DAT_DEPTH``), falls when the top sends a flit to that queue, and rises
on the slice's credit pulse. The top asserts a slice's receive valid only with a credit. The slice
returns one registered credit pulse for each flit that leaves the queue, dropped flits included. The
slice drops a request flit whose opcode is not an inbound request (1 to 6), without a decision, and
returns its credit. The flit fields are broadcast to every slice, and only the valid is per slice.

The receive subsets take these bits of the full flits:

.. list-table::
   :header-rows: 1

   * - subset
     - slice bits
     - full flit or tag bits
   * - ``slice_req_in_t``
     - [3:0] ``opcode``, [5:4] ``die``, [17:6] ``txn``, [63:18] ``line``, [69:64] ``offset``, [77:70] ``attr``
     - [69:0] as they are, ``attr`` from [90:83]
   * - ``slice_rsp_in_t``
     - [3:0] ``opcode``, [5:4] ``die``, [11:6] ``entry``, [15:12] ``snoop_valid``, [19:16] ``snoop_dirty``
     - [5:0], ``entry`` from [26:21], ``snoop_valid`` from [30:27], ``snoop_dirty`` from [34:31]
   * - ``slice_tag_in_t``
     - [3:0] ``opcode``, [4] ``beat``, [10:5] ``entry``
     - [4:0], ``entry`` from [27:22]

Transmit side
~~~~~~~~~~~~~

Each transmit queue shows ``PORT_tx_CHAN_count``, a registered, saturating count of its flits (0, 1, or 2
for two or more). For each port and channel the top runs a round-robin arbiter over the eight slices.
It may grant slice ``s`` for the next cycle only if ``count >= 2`` when ``s`` holds this cycle's grant, or
``count >= 1`` otherwise, the port's transmit credit counter less the grants in flight is not zero, and
the link is up. The grant is registered and goes to the slice. In a cycle with its grant the slice
drives its queue head on ``PORT_tx_CHAN_flit`` (or data and tag) and pops it, and drives zeros in every
other cycle. The top ORs the eight slices' outputs into the port's transmit register, whose valid is the
OR of the grants. The transmit credit is used at the grant. The slice subsets are the low bits of the
full formats (``slice_req_out_t`` bits 90:0, ``slice_rsp_out_t`` bits 26:0, ``slice_tag_out_t`` bits 27:0),
zero-extended.

The flit outputs are a combinational path from the grant input, so the top's grant wire and the
return path through its OR tree share one cycle with the slice's AND. The budgets are given in
DJEMBE-HA specification, section Timing budgets.

Configuration bus
~~~~~~~~~~~~~~~~~

The register block writes its allocation registers to all slices with a one-cycle ``cfg_valid`` pulse
and ``cfg_address`` and ``cfg_data`` in ``clk_core``.

.. list-table::
   :header-rows: 1

   * - ``cfg_address``
     - register
     - ``cfg_data``
     - slice reset value
   * - 0x00 + p (``CFG_RESERVE_MIN``)
     - reserved minimum of pair ``p``
     - [5:0]
     - 0
   * - 0x10 + p (``CFG_STARVE_THRESHOLD``)
     - starvation threshold of pair ``p``
     - [7:0]
     - 15
   * - 0x20 (``CFG_HOLD_TIMEOUT``)
     - hold time-out
     - [15:0]
     - 256
   * - 0x21 (``CFG_CONTROL``)
     - enable and local die
     - [0] enable, [2:1] local die
     - 0, 0

Each accepted APB write of one of these registers, and each ``CONTROL`` write, is sent once. The slices'
copies start at the register block's reset values, and no write is needed after a core reset to agree
with it. A slice reloads its registered sums on every minimum write. The hash masks stay in the top.

Status
~~~~~~

``idle`` and the ``event_*`` pulses are registered. ``event_retry`` is not raised for retries given while
the enable is clear. The top ANDs the eight ``idle`` outputs into ``STATUS[0]``, and registers the event
pulses once in its bands before the counters add them.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - top pins
     - chain
     - clock
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, k = 0 to 7
     - the four chains of slice ``k``
     - ``clk_core``
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's own chains
     - ``clk_core``
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's own chain
     - ``pclk``

Chains are stitched by location after placement and may invert, since the ASAP7 scan flop has only an
inverting output. No chain ends on a synchronizer's first stage. Shift runs with ``scan_en`` = 1 and
``scan_mode`` = 1 and both clocks at 100 MHz. Clock gates pass the clock while ``scan_en`` is 1.

Constraints by mode
-------------------

``constraints/`` holds one SDC for each level and mode. Times in the SDC are in ps.

.. list-table::
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 1,250 ps
     - 10,000 ps
   * - ``pclk`` (top)
     - 10,000 ps
     - 10,000 ps
   * - setup, hold uncertainty
     - 40 ps, 5 ps (rev B 10 ps)
     - the same
   * - maximum transition
     - data 150 ps (rev B 100 ps), clock 70 ps
     - the same
   * - derates
     - 5% early and late on cells and nets, 10% on the register files
     - the same
   * - case analysis
     - ``scan_en`` = 0, and ``scan_mode`` = 0 at the top
     - ``scan_en`` = 1, and ``scan_mode`` = 1 at the top
   * - top ``d2d_*``
     - 500 ps input and output, minimum 0
     - 2,000 ps
   * - top ``mesh_*``
     - 625 ps, minimum 0
     - 2,000 ps
   * - top ``apb_*``
     - 5,000 ps on ``pclk``, minimum 0
     - 2,000 ps
   * - top ``scan_in``, ``scan_out``
     - 0 on the chain's clock, setup a false path
     - 2,000 ps
   * - slice ports
     - as in DJEMBE-HA specification, section Slice ports
     - 2,000 ps
   * - drivers and loads
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - the same

Port delays are given from the mean clock arrival at the port registers. Paths between ``pclk`` and
``clk_core`` registers in the APB crossing are bounded by ``set_max_delay 1250 -ignore_clock_latency``
with their hold check removed. The crossing's address, data and read data are held stable while its
request or acknowledge is up, so a bound of one ``clk_core`` period is safe. In ``func`` the pin
``core_rst_n`` reaches only its synchronizer's first stage. ``presetn`` reaches its synchronizer's first
stage and also gates ``apb_pready`` and ``apb_pslverr`` on their way to the pins, and it clears the APB
slave's request, completion, error and read-data flops and its quiet count in every ``pclk`` cycle in
which it is low. A glitch on ``presetn`` therefore ends a transfer in flight, so the pin must be driven
free of glitches. Each reset pin takes the same kind of bound, one period of its own clock. In ``shift``
the reset bypass makes ``core_rst_n`` an ordinary input.
The scan pins are used by the tester in ``shift`` alone. In ``func`` setup from the scan inputs and to
the scan outputs is a false path and only their hold is timed, so a scan output must not be sampled in
operation. Each exception in the SDC carries its reason beside it.

Hand-off views
--------------

Both revisions are handed off at both levels. ``make handoff`` writes the views under ``build/handoff``,
arranged by revision and level. The top's views are those for chip integration. The slice's views are
those the top was built with. The target does not exist yet. So far ``make slice-abstract`` writes the
slice's LEF and its Liberty views at SS, TT and FF from the placed slice, for the top's build.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout, the top's with the slices and register files merged
   * - LEF
     - abstract with signal pins, supply pins and obstructions (slice to M6, top to M9)
   * - Liberty
     - timing model at SS, FF and TT, each written in a session with only that corner loaded and without
       the clock port's driving cell
   * - netlist
     - gate-level Verilog with scan stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the ``func`` and ``shift`` constraints
   * - ECO counts
     - for rev B, the standard cells added and moved at each level

Rev B ECO
---------

Rev B signs off under a hold uncertainty of 10 ps and a data transition limit of 100 ps, with every
other limit as in rev A. It is an ECO on rev A's final databases, and both revisions ship.

* Frozen: RTL, outlines, pins, macro placement, power grid and clock tree. Rev A's RTL and scripts stay
  as they are, so ``make`` rebuilds rev A's databases from them.
* Allowed: buffer insertion and resizing only. No flop is added, and fewer than 2% of each level's
  existing standard cells move. Setup still meets and the SLVT share stays at 28% of cells or less.
* One ECO stage for each level: the slice master first, then the top with the changed slice views. The
  top's stage does not exist yet.
* Each revised level is proved equivalent to the unchanged RTL and signed off again, with its own
  configuration (``signoff/ha_slice_revb.toml``, ``signoff/djembe_ha_revb.toml``), the same limits and a
  ``[frozen]`` table.

The rev B limits are ``constraints/ha_slice.revb.sdc``, which is read after the constraints of either mode
and changes nothing else. ``make slice-revb`` runs ``flow/ha_slice/revb.tcl`` on rev A's final slice and
its extracted parasitics. Flops, latches and clock gates keep their cells, and the clock buffers and clock
nets are not touched. The stage repairs transitions and then hold, with setup repaired only where its slack
falls under 5 ps. Every net that it changes is estimated from placement with the wire capacitance and
resistance raised to what extraction gives rev A's routed nets (1.16 and 1.32 times the platform's values),
and every other net keeps rev A's SPEF. The new and resized cells are placed with every other cell locked,
and the repairs run a second time on the legal placement. A cell that the repairs grew and the legalizer
moved more than 3 um gets rev A's cell and place back first, and the second round buffers its nets instead.
A pin still over the limit at the end of a long two-pin net gets a repeater halfway.

The nets of added, moved or reshaped cells lose their wires, and the global router routes exactly those nets
around the kept wires, with no layer adjustment, because the kept wires already take their tracks. Every other
signal net then loses its wires too and is routed again on rev A's guides, since rev A's M2 wires over former
fill took the new cells' pin access; a clock net keeps its wires unless they cross a changed cell on M1 or M2.
When the extracted slice misses a target, the stage repairs it once more on its own SPEF, places and routes that
round's cells in the same way and extracts again.

A threshold stage, ``flow/ha_slice/revb_swap.tcl``, follows in a session of its own on the routed database and
its extraction, because the repair rounds judge their buffers on placement estimates and the route lays some of
them longer. It swaps the cells of each path under 1 ps of setup slack at SS to their SLVT twin, the stage with
the longest delay first, and takes back any swap that would lower hold at FF below its value before the swaps.
A twin has the same footprint and pins, so no cell moves and no wire changes. The driver of a pin still over the
transition limit, with no faster twin, gets the smallest cell of its function and threshold that brings its net
under 95 ps; it is placed with every other cell locked, its nets are routed again around the kept wires, and the
slice is extracted again. The stage writes the database, netlist and GDS to ``build/ha_slice_revb``, and
``make slice-revb-abstract`` writes its views there under rev A's cell and library names, so that the top's rev
B reads them in place of rev A's. The rev B stage prints the cells it added, resized and moved against rev A,
and the threshold stage each cell that it swaps or grows.

The slice's ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and logic against rev A's
final database, and a goal holds the moved cells to 854, 2% of rev A's 42,732 standard cells. The
register files and the power grid have no item of their own there. The stage never moves a macro or
edits a special net, and sign-off's grid and macro checks cover the grid's connection and the macros'
legality.

The slice's rev B is signed off (slice rev B run 9, SIGNOFF PASS). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slice rev B run 9
   * - setup at SS
     - 0 ps or more
     - +5.9 ps
   * - hold at FF, 10 ps uncertainty
     - 0 ps or more
     - +2.0 ps
   * - data pins over 100 ps at SS
     - none
     - none (worst 99.7 ps)
   * - cells added, resized, moved
     - fewer than 854 moved
     - 3,475, 287, 164 (0.38%) by the rev B stage, then 9 swapped to SLVT and 1 grown
   * - SLVT share
     - 28% or less
     - 11.5%
   * - hold buffers, share of cell area
     - under 8%
     - 7.15%
   * - static IR drop
     - 0.5%
     - 0.348% VDD, 0.346% VSS
