DJEMBE-HA specification
=======================

DJEMBE-HA is the home-node tracker and conflict arbiter of one compute die in a four-die package. It
receives requests for lines homed on its die from the local mesh and, through the neighbour's
die-to-die adapter, from the three remote dies. It tracks each transaction from request to
completion, serializes requests to one line, snoops the other dies, reads and writes memory on the
mesh, and returns responses and data to the requester. The block is built on ASAP7 at 800 MHz as two
levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells (estimate)
     - macros
   * - slice
     - ``ha_slice``
     - 8
     - 24,000
     - one ``fakeregfile_64x64``, four ``fakeregfile_128x64``
   * - top
     - ``djembe_ha``
     - 1
     - 17,000 own (about 23,000 placed), 209,000 with the slices
     - the eight slices

Ports, flit formats and registers are given in DJEMBE-HA ports and registers. The connection of a
slice to the top, the constraints and the hand-off views are given in DJEMBE-HA integration notes.

Function
--------

The top has two ports. The die-to-die port (``d2d_``) carries requests of the three remote dies and
the snoops to them. The mesh port (``mesh_``) carries requests of the local die, the snoop to the local
die, and memory and I/O traffic. Each port has a 128-bit request channel, a 256-bit data channel and a
64-bit response channel in each direction, all credit-based valid links. The request crossbar
broadcasts each port's receive flits to the eight slices, and the response crossbar merges the
slices' transmit flits into each port. An APB register block holds the allocation settings, the
interleave hash and the event counters.

A line is 64 bytes and moves as two 256-bit beats. Physical addresses are 52 bits and line addresses
46 bits. The interleave hash picks the slice of a line from three parity bits over masked
line-address bits. Every slice is a tracker of ``ENTRIES`` entries (48 by default, 32 to 56
accepted). A slice allocates one request a cycle, back to back, and each port moves one request and
one beat a cycle in each direction (25.6 GB/s of data a direction at 800 MHz).

Protocol
--------

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - from and to requesters
     - memory and I/O (mesh port)
     - snoops
   * - request
     - in: ``ReadLine``, ``WriteLine``, ``WriteBack``, ``IoRead``, ``IoWrite``
     - out: ``MemRead``, ``MemWrite``, ``IoRead``, ``IoWrite``
     - out: ``SnpShared``, ``SnpInvalid``
   * - response
     - in: ``CompAck``. out: ``Retry``, ``Grant``, ``Comp``
     - in: ``MemComp``
     - in: ``SnpResp``
   * - data
     - in: ``WrData``. out: ``CompData``
     - in: ``MemData``. out: ``MemWrData``
     - in: ``SnpRespData``

The opcode of a request sets its class: ``ReadLine`` is read (class 0), ``WriteLine`` write (1),
``WriteBack`` write-back (2), and ``IoRead`` and ``IoWrite`` uncached I/O (3). The flit's ``die`` field
names the requester's die. Class and die together form the pair ``p = class * 4 + die`` that the
allocator accounts by.

Every request gets a ``Grant``, which names its slice and entry, or a ``Retry``. A retried request is
sent again by its requester later. Write data may follow the ``Grant`` at once, because the buffer
words of an entry belong to it from allocation. Responses and beats that come back to the block carry
the slice and entry that the block put in its ``Grant``, snoops and memory requests.

Ownership and links
~~~~~~~~~~~~~~~~~~~

The first live entry of a line is its owner. Only the owner acts on the line. A later request to the
line is linked behind the youngest live entry of that line, and counts as a conflict. When an owner
retires, its successor becomes owner in the next cycle. A request that is linked in the cycle in
which its predecessor retires becomes owner at once (DR-6).

A die sends no request to a line while an earlier request of its own to that line is ungranted
(the requester rule). Requests to one line therefore complete in the order of their grants, and this
grant order is the order of the protocol (DR-5).

Flows
~~~~~

An entry waits until it owns its line, except that it takes ``WrData`` beats at once. The flows of
an owner are:

.. list-table::
   :header-rows: 1

   * - class
     - snoop
     - steps
     - retires on
   * - ``ReadLine``
     - ``SnpShared``
     - Once every ``SnpResp`` and any ``SnpRespData`` beats are in, ``MemWrite`` and two ``MemWrData``
       beats from the buffer if a snoop supplied the line, otherwise ``MemRead`` and two ``MemData``
       beats into the buffer. Then two ``CompData`` beats, beat 0 first.
     - ``CompAck``, and ``MemComp`` when a ``MemWrite`` was sent
   * - ``WriteLine``
     - ``SnpInvalid``
     - Two ``WrData`` beats into the buffer. Snooped data is taken and dropped (DR-3). Once both
       beats and every snoop answer are in, ``MemWrite`` and two ``MemWrData`` beats. ``Comp`` on
       ``MemComp``.
     - ``Comp`` sent
   * - ``WriteBack``
     - none
     - Two ``WrData`` beats. Once both are in, a stale write-back sends ``Comp``, and any other sends
       ``MemWrite`` and two ``MemWrData`` beats, and ``Comp`` on ``MemComp``.
     - ``Comp`` sent
   * - ``IoRead``
     - none
     - ``IoRead`` on the mesh with line and offset, one ``MemData`` beat (beat 0) into the buffer,
       one ``CompData`` beat (beat 0).
     - ``CompAck``
   * - ``IoWrite``
     - none
     - One ``WrData`` beat (beat 0). Once it is in, ``IoWrite`` and one ``MemWrData`` beat on the
       mesh. ``Comp`` on ``MemComp``.
     - ``Comp`` sent

``WriteLine`` always carries a whole line. Memory and I/O requests go to the mesh port. Responses to
the requester go to the port that its request came in on. The ``Grant`` of an entry reaches the pins
before any other message of that entry. The two beats of one ``CompData`` leave beat 0 first. Order
among the messages of different entries is free.

Snoops
~~~~~~

A request snoops only when bit 0 (``ATTR_SNOOP``) of its attributes is set, and never the requester's
own die. The local die is snooped on the mesh port with ``die_mask = 1 << local_die`` (DR-7). The
remote dies other than the requester are snooped on the die-to-die port as one message whose die mask
names them, and the adapter gathers their answers into one ``SnpResp`` with each die's status (DR-4).
Either message is left out when it would snoop no die. A snoop thus costs at most one ``SnpResp`` on
each port. A port whose ``SnpResp`` has a nonzero ``snoop_dirty`` also sends the line as two
``SnpRespData`` beats, in any order relative to the ``SnpResp``.

Snooped data for a read-class owner is written into its buffer words and later to memory. Snooped data
for a write-class owner sets its dirty status only and is not written into the buffer (DR-3).

Stale write-backs
~~~~~~~~~~~~~~~~~

A die that answers a snoop with its line no longer owns that line, and a ``WriteBack`` of the line that
it sent earlier must not reach memory after the newer data (DR-11). Each entry keeps the dies that
answered its snoops while it owned the line (``answered_dies``) and the dies passed down to it
(``inherited_dies``). When an entry retires, its successor's ``inherited_dies`` takes the union of both
sets of the retiring entry. A ``WriteBack`` whose requester's die is in ``inherited_dies`` when it
becomes owner is stale, and completes with ``Comp`` without writing memory. A die does not send again a
retried ``WriteBack`` after it has answered a snoop for that line with the line's data.

Model checking
~~~~~~~~~~~~~~

The protocol is checked in two Murphi models, which ``make model`` runs with the ``rumur`` package.
``ha_messages`` holds the messages of one line among the requesters, the block, memory and the
adapter, and treats a message that a state does not expect as an error. ``ha_alloc_pipeline`` steps
the allocation-grant stage, the line compare, the owner links and retirement cycle by cycle, with the
tables and only the stalls and bypasses stated here. Both check ownership, data, order and freedom from
deadlock. They run at the smallest size at which requests collide. ``ha_alloc_pipeline`` has three
entries, two dies, two classes, a starvation threshold of 1, a hold time-out of 2 cycles and minimums
of 0 or 1, so it leaves out the full sizes and the counters' widths. Its switches for the promotion of
a link at retirement, the hold from the shared pool, the refusal of minimums past ``ENTRIES``, the
snoop status in flops and the clearing of starvation while disabled can each be turned off to show the
failing case of the design before its review. Each counterexample is kept as a test case and replayed
by the reference model's tests. What a model run finds is recorded with it under ``runs/``.

Allocation
----------

Reservations, pool and holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries are divided among the 16 pairs. Each pair has a programmable reserved minimum, and a shared
pool lies above the reservations. For a slice, ``occupancy[p]`` is the number of live entries of pair
``p``, ``unused`` is the sum over pairs of ``max(0, min[p] - occupancy[p])``, and
``shared_free = free - unused - held``, where ``held`` is 1 while a hold is active.

A picked request of pair ``p`` is granted in these cases, in this order:

#. ``p`` is the held pair and the hold is active. It takes the held entry and the hold ends.
#. ``occupancy[p] < min[p]``. It takes the first free entry that is not held.
#. ``shared_free > 0``. It takes the first free entry that is not held.

Otherwise it gets a ``Retry``. Either way it leaves its queue. A ``Grant`` clears the pair's 8-bit
starvation counter, and a ``Retry`` adds one to it, saturating, while the enable is set. A pair is
starving when its counter exceeds its threshold. While no hold is active and some pair is starving,
the next entry that frees into the shared pool is held for the lowest-numbered starving pair. An entry
of pair ``q`` frees into the shared pool when ``occupancy[q] > min[q]`` before its retirement. A hold
thus never takes an entry owed to a reservation (DR-9). A slice holds at most one entry. The hold ends when
a request of its pair takes it, or after ``HOLD_TIMEOUT`` cycles, when the entry returns to the pool and
the pair's starvation counter is cleared.

Minimums that sum past ``ENTRIES`` are refused at the APB, and the registered sums are reloaded when a
minimum is written. While the enable is clear, every request gets a ``Retry``, these retries are not
counted, and starvation counters and the hold are cleared (DR-10). The outcomes where these rules meet
in one cycle are listed in DJEMBE-HA ports and registers, section Where requests meet.

Pipeline
~~~~~~~~

The allocation-grant stage is one cycle and a loop. It reads the registered free vector, occupancy
counters, sums, starvation counters and hold state. It takes the heads of the two request queues,
finds each head's pair and its state, picks one by die arbitration (a starving pair first, otherwise
round-robin over dies, and the mesh head first when both heads are of one die), decides grant or
retry, selects the held entry or the first free entry that is not held, and updates the counters and
vectors. The picked line is compared with every live entry's line in the same cycle, and the result
sets the new entry's owner flag and predecessor link.

From a request at a top pin to its ``Grant`` or ``Retry`` at a top pin takes at most 8 cycles when
nothing contends, counting the request's own cycle as the first. The crossbars have no extra stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work, registered at the end of the cycle
   * - 1
     - top port
     - request valid at the pins, taken into the receive register
   * - 2
     - request crossbar
     - hash, slice credit check, broadcast into the slice's receive queue
   * - 3
     - slice
     - allocation-grant stage and line compare
   * - 4
     - slice
     - payload write, ``Grant`` or ``Retry`` flit built
   * - 5
     - slice
     - flit into the response transmit queue, count output updated
   * - 6
     - response crossbar
     - round-robin arbitration, grant registered
   * - 7
     - response crossbar
     - flit under its grant along the OR tree into the port's transmit register
   * - 8
     - top port
     - ``Grant`` or ``Retry`` valid at the pins

Cycles 2 and 7 run between a port and the farthest slice with no register between. Their budgets are
given under Timing.

Receive queues
~~~~~~~~~~~~~~

Each slice has a request, a response and a data queue for each port, three entries deep
(``SLICE_REQ_DEPTH``, ``SLICE_RSP_DEPTH``, ``SLICE_DAT_DEPTH``). The top keeps their credits, and no
ready signal crosses between the levels. A credit sent with a flit in cycle ``t`` comes back as follows:
the flit is dequeued in ``t + 1``, the registered credit pulse is at the top in ``t + 2``, and the top
can send again in ``t + 3``. Three credits therefore sustain one flit a cycle on each queue. Data beats
and responses of both ports can reach one slice in the same cycle, and the queues absorb that
(DR-1). Under uniform hashing a slice takes a quarter of a beat a cycle, well below its one buffer
write a cycle.

Each top receive channel advertises 4 credits, held in the receive register at the pin and a 3-entry
queue, which covers the round trip to the neighbour at one flit a cycle.

Memories
--------

Both memories are two-clock 1R1W register files with ``clk_core`` on both clock pins. Each is written
at most once and read at most once a cycle. Read data appears in the cycle after the read enable,
from the macro's output register. A read of a word that is written in the same cycle returns the old
contents. The write mask is tied to all ones in the wrappers.

The data buffer is four ``ha_rf_128x64`` wrappers that share address and enables and form a 256-bit,
128-word buffer. Macro ``k`` holds bits ``64k + 63`` to ``64k`` of a beat. Beat ``b`` of entry ``e`` is at
word ``2e + b``. 48 entries use words 0 to 95, and 56 entries words 0 to 111.

The payload store is one ``ha_rf_64x64`` wrapper, one word an entry, written once at allocation and read
as the entry's flow needs it (DR-2). Snoop answers are collected in the entry engine's flops, not in
the payload.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode of the request
   * - 5:4
     - requester's die
   * - 17:6
     - transaction ID
   * - 18
     - arrival port (0 mesh, 1 die-to-die)
   * - 26:19
     - attributes, bit 19 being the snoop attribute
   * - 32:27
     - offset
   * - 36:33
     - dies to snoop, bit ``33 + d`` for die ``d``
   * - 63:37
     - zero

The macros' timing views are typical only (218 ps from clock to read data, 50 ps setup and 50 ps hold
on each input, at all corners). Figures below that rest on them are estimates.

Clocks, modes and clock gates
-----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``clk_core``
     - 1.25 ns
     - 10 ns
     - slices, ports, crossbars, register store
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and the pclk side of its crossing

``pclk`` is asynchronous to ``clk_core``. The APB slave crosses into ``clk_core`` with a four-phase request
and acknowledge pair, each through a two-flop synchronizer, and holds address and data stable while
the request is up. The register store lives in ``clk_core``.

The mode ``func`` has ``scan_en`` = 0 and ``scan_mode`` = 0. The mode ``shift`` has both at 1 and both
clocks at 10 ns. Clock gates are ASAP7 ICG cells behind ``ha_clock_gate``, with the test enable on
``scan_en``, and gated registers shift like the others.

Resets
------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.
``core_rst_n`` is synchronized by two flops in ``clk_core`` and pipelined by two more stages to the
slices' ``rst_n``. ``presetn`` is synchronized by two flops in ``pclk``. In ``shift`` (``scan_mode`` = 1)
the synchronized core reset is bypassed by ``core_rst_n``.

A core reset alone is a link reset. Within two cycles of ``core_rst_n`` falling both ports drop
``PORT_link_up``, discard what arrives and return no credits, and every entry, queue, counter and
register of the core returns to its reset value. The APB slave keeps running on ``pclk`` and completes
every transfer with ``apb_pslverr`` = 1, writing nothing, until the core is out of reset. After the
reset a port raises ``PORT_link_up`` only after it has seen ``PORT_peer_up`` low. The peer has then
abandoned its transactions with the block and no stale response can reach a reused entry (DR-8).

A reset of ``pclk`` alone resets the APB slave and the pclk side of its crossing. The core keeps its
registers and traffic continues. A transfer cut by ``presetn`` is abandoned, and its write happens
only if it had already reached the register store. The exact port and register behaviour of both
resets is given in DJEMBE-HA ports and registers, section Resets.

Test
----

Scan is full. Each slice has 4 chains and the top 5 of its own (4 in ``clk_core``, 1 in ``pclk``), so the
top has 37 chains at its pins. Slice ``k`` uses ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, and the
top's chains use bits 32 to 36. No chain ends on a synchronizer's first stage. Chains are stitched by
location after placement, and since the ASAP7 scan flop has only an inverting output, a chain may
invert. Their lengths are recorded with the scan stitching run.

Floorplan
---------

Slice
~~~~~

The slice outline is set for 54% starting utilization, counted as standard-cell and macro area over
core area, from 3,700 um2 of cells (estimate) and 1,358 um2 of macros (one 8.36 x 28.0 um and four
8.36 x 33.6 um). That is 9,370 um2 of core. The five memories stand in a column along the west edge of
the core, 28.0 + 4 x 33.6 = 162.4 um tall, with 1.08 um between macros (166.7 um in all). The core is
therefore 630 rows (170.10 um) tall and 1,020 sites (55.08 um) wide, 9,369 um2 at 54.0%. With a core
margin of 1.08 um the outline is 57.24 x 172.26 um.

The column holds from south to north two ``fakeregfile_128x64``, the ``fakeregfile_64x64`` and two more
``fakeregfile_128x64``, 1.69 um from each end of the core. The macros have all their pins on one long
edge on M4, and are placed mirrored (``MY``) so that the pin edges face east into the logic, with a
2.16 um halo on that side and 1.08 um elsewhere. The logic occupies the core east of x = 10.5 um.

The slice has 1,606 pins, the clock included, as counted from its port list. In ``R0`` the long east
edge faces the top's channel and the short edges face the top's bands. The receive channels of each
port (371 pins a port) lie on the short edge toward that port's band, the mesh port's on the north
edge and the die-to-die port's on the south edge, on M3 and M5 over the logic part of the edge
(44.6 um). The other 864 pins lie on the east edge on M4 and M6. Each port's transmit channels take
the 45 um of that edge nearest the port's short edge. Clock, reset, configuration bus, status,
``slice_id`` and scan lie between them, with ``clk_core`` at mid-height. Pins use every second track.
The outline and pins are fixed at RTL freeze, from the cell area of the first synthesis.

.. list-table::
   :header-rows: 1

   * - edge
     - length
     - layers and pitch
     - pin sites at every second track
     - pins
     - use
   * - east
     - 172.26 um
     - M4 0.048 um, M6 0.064 um
     - 1,794 on M4, 1,170 on M6 clear of the straps
     - 864
     - 29%
   * - north
     - 44.6 um
     - M3 0.036 um, M5 0.048 um
     - 619 on M3, 436 on M5 clear of the straps
     - 371
     - 35%
   * - south
     - 44.6 um
     - M3 0.036 um, M5 0.048 um
     - 619 on M3, 436 on M5
     - 371
     - 35%

Pitches are those of the ASAP7 technology LEF and track definitions. The east edge alone could hold
all 1,606 pins (54%), but a channel could not then carry them, as the next section shows.

Top
~~~

The top is an L with the notch at the southeast, where the neighbour's die-to-die adapter sits. Slices
stand in facing pairs, the west slice of a pair in ``R0`` and the east slice mirrored (``MY``), with their
pin edges across a vertical channel of 11.88 um. Three pairs sit side by side in the north arm. The
fourth pair sits in the west arm, below the north arm's west pair and on the same channel line.
Adjacent pairs stand back to back, memory column to memory column, 2.16 um apart.

The top's logic lies in bands that are not between slices:

.. list-table::
   :header-rows: 1

   * - band
     - place
     - size
     - contents
   * - north
     - along the north edge
     - 38.88 um tall
     - mesh port, its credit counters and arbiters
   * - middle
     - under the north arm, above the west arm's pair and the notch
     - 43.20 um tall
     - die-to-die receive side and crossbar hub at the notch's inner corner, clock trunk, configuration
       spine
   * - notch west
     - east of the west arm's pair
     - 38.88 um wide
     - die-to-die transmit side, the west arm pair's die-to-die traffic
   * - south
     - under the west arm
     - 36.72 um tall
     - the west arm pair's die-to-die receive and transmit traffic
   * - west
     - along the west edge
     - 10.80 um wide
     - APB slave and register block, reset synchronizers, clock and scan entry

Each channel runs from the north band or the middle band at one end to the middle band or the south
band at the other. Mesh traffic enters a channel's north end and die-to-die traffic its south end. The
mesh traffic of the west arm's pair runs on M7 over the north arm's west pair and enters at the
middle band.

Over a slice the top has only M7, which is vertical, and a slice pin can be reached only from the
channel or band that it faces. Every net of a pair therefore enters the channel at one of its ends. A
pair has 1,645 nets to the top: per port, the broadcast receive flits (365), the merged transmit
flits (402), and 30 valid, credit, count and grant nets of its two slices, plus 51 configuration,
status, reset and scan nets. With all pins on the long edge at least 823 nets would enter each end of
a channel that holds 763 vertical tracks (330 on M3, 247 on M5, 185 on M7 in 11.88 um). With the
receive channels on the short edges, a channel end takes one port's transmit side (420 nets) and, at
its middle band end, the 51 shared nets, 62% of its tracks at worst. The west arm pair's mesh traffic
(797 nets) uses half of the 1,590 M7 tracks over the two slices that it passes, after the M7 straps.

The bands are sized from the nets that cross them east to west on M4 and M6 (36.5 tracks a um). With
60% of those tracks usable after vias and local wiring, a band carries 21.9 nets a um of height.

.. list-table::
   :header-rows: 1

   * - band
     - worst cut
     - nets
     - needed
     - chosen
   * - north
     - either side of the mesh port, four slices beyond
     - 365 + 402 + 24 + 36 = 827
     - 37.8 um
     - 38.88 um (144 rows)
   * - middle
     - east of the hub, four slices beyond, with the configuration spine
     - 827 + 70 = 897
     - 41.0 um
     - 43.20 um (160 rows), with room for the clock trunk
   * - notch west (north to south)
     - the west arm pair's die-to-die traffic and spine, on M5 and M7
     - 797 + 35 = 832
     - 38.0 um
     - 38.88 um (720 sites)
   * - south
     - east end, the west arm pair's die-to-die traffic
     - 797
     - 36.4 um
     - 36.72 um (136 rows)

The outline follows. Coordinates are in um from the southwest corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 396.36 x 463.32 um
   * - notch
     - x from 176.04 to 396.36, y from 0 to 208.98 (220.32 x 208.98 um)
   * - area
     - 137,600 um2, of which 78,900 um2 slices
   * - north arm pairs
     - west edges at x = 10.80, 139.32, 267.84, y from 252.18 to 424.44
   * - west arm pair
     - west edge at x = 10.80, y from 36.72 to 208.98
   * - channels
     - x from 68.04, 196.56 and 325.08, each 11.88 um wide
   * - east margin
     - 2.16 um

Slices 0 and 1 are the north arm's west pair, 2 and 3 the middle pair, 4 and 5 the east pair, and 6 and
7 the west arm's pair, the even slice of each pair being the west one in ``R0``.

.. list-table::
   :header-rows: 1

   * - top edge
     - length
     - pins
     - layers
     - pin sites at every second track, before straps
     - placement
   * - north
     - 396.36 um
     - 974 (mesh port)
     - M5, M7
     - 7,224
     - centred at x = 138.2, over the gap between the north arm's west and middle pairs
   * - notch, north edge
     - 220.32 um
     - 488 (die-to-die receive channels, ``d2d_link_up``, ``d2d_peer_up``)
     - M5, M7
     - 4,016
     - next to the inner corner
   * - notch, west edge
     - 208.98 um
     - 486 (die-to-die transmit channels)
     - M4, M6
     - 3,810
     - next to the inner corner
   * - west
     - 463.32 um
     - 161 (APB 81, clocks and resets 4, scan 76)
     - M4, M6
     - 8,446
     - ``clk_core`` at y = 230.58, the middle band's centre line
   * - east, south and the other edges
     -
     - none
     -
     -
     -

Routing layers
~~~~~~~~~~~~~~

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The slice grid has M1 and M2 rails on the rows, M5 straps 0.12 um wide and M6 straps 0.288 um wide, each
net every 5.4 um. The M5 straps cross the memory column and join the macros' M4 supply rails. The M6
straps are the slice's supply pins.

The top adds M7 straps 0.544 um wide, each net every 10.8 um, over the slices and the bands, joined to
the slices' M6 pins where they cross. In the bands the top's cells have M1 and M2 rails and M5 straps
and no M6 straps, so that the bands keep their horizontal tracks for signals. Above M7 lies a mesh of
M8 and M9 straps 1.6 um wide, fed at the package bumps. The supply sources of the IR analysis are
points on the M9 straps under each bump pad rather than one point a bump, because M9 is thin and a
single point concentrates the current (DR-15).

The static IR-drop limit of 3% of the supply is split into 0.75% for the slice and 2.25% for the top,
because the drops of the two levels add. The memories are counted at 1.0 mW for each
``fakeregfile_128x64`` and 0.6 mW for each ``fakeregfile_64x64``, 4.6 mW a slice and 36.8 mW in all. The
standard cells are counted with the activity of the testbench's workload run.

Clock tree
----------

``clk_core`` enters on the west edge at the middle band's centre line and runs east along the middle
band as a balanced trunk. It taps at the three channel lines (x = 73.98, 202.50 and 331.02) and
branches along each channel to the slice clock pins, which stand at mid-height on the slices' east
edges. The pins of the north arm's pairs are 107.73 um above the trunk and those of the west arm's pair
107.73 um below it, and the four branches match. The trunk's midpoint is at the middle channel, whose
branch is padded to the delay of the outer two. The port bands and the register store hang on the
trunk with their delay matched to a slice's own insertion delay, as its timing view gives it. The
100 ps allowed between any two registers of the hierarchy is divided into 40 ps within a slice, 30 ps
among the trunk's taps and 30 ps within the top's trees. Clock nets keep a transition of 70 ps or less
at all corners (60 ps at the registers' clock pins at the typical corner).

Inside each level the memories' clock pins hang on the register tree's leaves, so that they are
clocked on time or up to 30 ps early and never late, since a late memory clock adds to the 50 ps hold of
its inputs (DR-12).

Timing
------

Corners, derates and limits are those of the sign-off limits: SS (0.63 V, 100 C) for
setup, FF for hold, TT for power, 5% on-chip variation and 10% on the memories, 40 ps setup
uncertainty, 5 ps hold uncertainty in rev A and 10 ps in rev B, and a data transition of 150 ps in rev A
and 100 ps in rev B. The delay figures below are from the kit's SS Liberty for LVT cells: 50 ps from
clock to output of a flop, about 30 ps a gate level at a fanout of four, and about 0.5 ps a um of
repeated M4 to M7 wire.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - input and output delay
     - left to the block
   * - ``d2d_``
     - 500 ps, minimum 0
     - 710 ps each way
   * - ``mesh_``
     - 625 ps, minimum 0
     - 585 ps each way
   * - ``apb_``
     - 5 ns on ``pclk``, minimum 0
     - 4.96 ns each way
   * - any port in ``shift``
     - 2 ns, minimum 0
     -

Port delays count from the mean clock arrival at the port registers. Every port signal is registered
at the pin on both sides, and each port path is one flop and the pin buffer.

Crossbar hops
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - hop
     - farthest path
     - length
   * - cycle 2, mesh
     - receive register under the north edge to the west arm pair's north edges, over the north arm's
       west pair on M7
     - 362 um
   * - cycle 2, die-to-die
     - hub to the west arm pair's south edges, by the notch west and south bands
     - 346 um
   * - cycle 7, mesh
     - west arm pair's transmit pins to the mesh transmit register, by the channel, the middle band and
       M7
     - 355 um
   * - cycle 7, die-to-die
     - west arm pair's transmit pins to the die-to-die transmit register, by the south and notch west
       bands
     - 336 um

Each hop is budgeted at 200 ps of repeated wire at SS, 360 um at 0.5 ps a um plus margin.

.. list-table::
   :header-rows: 1

   * - cycle 2 (receive valid, worst)
     - ps
   * - clock to output of the receive register
     - 50
   * - mask, hash parity tree, slice decode, credit and valid (9 levels)
     - 270
   * - wire to the farthest slice
     - 181
   * - clock skew between the levels
     - 100
   * - on-chip variation, 5%
     - 25
   * - arrival at the slice pin
     - 626, against the slice's 750 ps input delay

.. list-table::
   :header-rows: 1

   * - cycle 7 (grant to transmit register, worst)
     - ps
   * - clock to output of the grant register
     - 50
   * - grant wire to the farthest slice, skew and variation
     - 292
   * - inside the slice (grant fan-out, AND with the queue head)
     - 140, against 250
   * - flit wire back, three OR levels, setup, skew and variation
     - 410, against 560
   * - total
     - 892, against 1,210

Slice ports
~~~~~~~~~~~

The slice's constraints are derived from the top's hops. Its inputs arrive late in the cycle because
the top's hop drives them. Its outputs are registered, except the transmit flits, which are the
registered queue head AND-ed with the registered grant input and so pass through the slice in the
cycle of the grant.

.. list-table::
   :header-rows: 1

   * - slice ports
     - delay (max, min)
     - derivation
     - left inside the slice
   * - receive valids, flits, data and tags, ``cfg_*``, ``rst_n``, ``slice_id``, ``scan_in``
     - 750 ps, 0
     - cycle 2 arrival of 626 ps plus margin
     - 460 ps to the receive queue
   * - ``*_tx_*_grant``
     - 400 ps, 0
     - grant register (50), 360 um of wire (181), skew (100), variation (12), margin
     - see below
   * - ``*_tx_req_flit``, ``*_tx_rsp_flit``, ``*_tx_dat_data``, ``*_tx_dat_tag``
     - 560 ps, 0
     - wire back (181), OR tree (90), setup (25), skew (100), variation (15), margin
     - 250 ps from grant pin to flit pin
   * - receive credits, transmit counts, ``idle``, ``event_*``, ``scan_out``
     - 625 ps, 0
     - wire (181), arbiter or counter logic (8 levels, 240), setup (25), skew (100), variation (21)
     - 585 ps from clock to pin
   * - every port in ``shift``
     - 2 ns, 0
     - the shift budget of the limits
     -

``slice_id`` is tied at the top and timed like the other inputs. The top registers the event pulses in
its bands before the counters add them.

Allocation-grant loop
~~~~~~~~~~~~~~~~~~~~~

After 40 ps of uncertainty, 50 ps from clock to output, 25 ps of setup, 5% variation and 80 ps of wire
and fan-out inside the allocator, the loop has about 1,000 ps, 33 levels at 30 ps. It is planned at 28.

.. list-table::
   :header-rows: 1

   * - step
     - levels
   * - class and pair of each queue head
     - 2
   * - pair state (minimum compare and starvation flag, 16 to 1 select)
     - 9
   * - die arbitration
     - 4
   * - grant or retry
     - 2
   * - entry select (held entry, or first free not held from registered vectors in parallel)
     - 2
   * - occupancy, sums, starvation counters, free vector, hold
     - 8
   * - register enables
     - 1
   * - total
     - 28

The line compare runs beside the loop. The picked line fans out to 48 comparators (3 levels), each a
46-bit equality (5 levels) qualified by the live and youngest flags (1 level), and the link and conflict
update follows (3 levels). Started after the pick (level 16), it ends at level 28. Comparing both queue
heads from the start and selecting after the pick ends it at level 19.

Memory pins
~~~~~~~~~~~

Each memory input needs 50 ps of hold at all corners. With the memory clock on time, a path from a
flop (24 ps from clock to output at FF for LVT, 23 ps after the early derate) needs about 32 ps more
in rev A and 37 ps in rev B, two or three hold buffers. A slice has 398 timed memory inputs (the write masks are tied), about
1,000 buffers and 60 um2, 1.6% of its cell area, within the 8% allowance that also covers the shift
paths. Setup at the memories allows the clock to be up to 30 ps early. Read data is valid 240 ps after
the memory clock with the 10% derate, which leaves 945 ps to the capturing flop. These figures are
estimates from the typical-only macro views.

Sizing
------

``ENTRIES`` is set once, within 32 to 56, so that the placed cells of eight slices and the top together
come nearest 209,000 (DR-14). The slice is synthesized at 32 and at 48 entries, which gives its cells
and the share that grows with ``ENTRIES``. The first placement of each level gives its growth from
synthesized to placed cells, repeaters and hold buffers included. The projected total for each
``ENTRIES`` is ``8 x slice(ENTRIES) x growth + top placed``, and the value nearest 209,000 is chosen and
confirmed by its own synthesis and placement. The estimates give 8 x 24,000 + 23,000 = 215,000 cells,
3% over, which would call for a few entries fewer than 48 if they hold once placed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run that gives it
   * - slice cells, synthesized at 48 entries
     - to be measured
     - first slice synthesis (run record under ``runs/``)
   * - slice cells per entry
     - to be measured
     - slice synthesis at 32 entries, against the one at 48
   * - slice cells, placed, and growth
     - to be measured
     - first slice placement
   * - top cells, placed
     - to be measured
     - first top placement
   * - chosen ``ENTRIES`` and projected total
     - to be set
     - sizing record under ``runs/``, after both placements
   * - total placed cells at the chosen ``ENTRIES``
     - to be measured
     - slice and top placement at that value

Until these runs exist, the outline and budgets above rest on the estimates in the first table.
