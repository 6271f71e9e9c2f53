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
     - cells, estimate
     - cells, placed
     - macros
   * - slice
     - ``ha_slice``
     - 8
     - 24,000
     - 33,664 at ``ENTRIES`` = 32 (slice placement run 2)
     - one ``fakeregfile_64x64``, four ``fakeregfile_128x64``
   * - top
     - ``djembe_ha``
     - 1
     - 17,000 own, about 23,000 placed
     - 44,858 (top placement run 1)
     - the eight slices
   * - total
     -
     -
     - 209,000
     - about 314,000
     - 40

The placed total is 50% over the estimate. The cause and the choice of ``ENTRIES`` are given under
Sizing. Ports, flit formats and registers are given in DJEMBE-HA ports and registers. The connection
of a slice to the top, the constraints and the hand-off views are given in DJEMBE-HA integration notes.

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
line-address bits. Every slice is a tracker of ``ENTRIES`` entries. The accepted range is 32 to 56,
and the design is built at 32 (``ha_pkg``). A slice allocates one request a cycle, back to back, and
each port moves one request and one beat a cycle in each direction (25.6 GB/s of data a direction at
800 MHz).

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
     - in: ``ReadLine``, ``ReadUnique``, ``WriteLine``, ``WriteBack``, ``IoRead``, ``IoWrite``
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

The opcode of a request sets its class: ``ReadLine`` and ``ReadUnique`` are read (class 0),
``WriteLine`` write (1), ``WriteBack`` write-back (2), and ``IoRead`` and ``IoWrite`` uncached I/O (3). The flit's ``die`` field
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

Requests to one line complete in the order of their grants, and this grant order is the order of
the protocol (DR-5). It holds because every die keeps the requester rules given below.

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
   * - ``ReadUnique``
     - ``SnpInvalid``
     - As ``ReadLine``. The requester then holds the only copy of the line.
     - ``CompAck``, and ``MemComp`` when a ``MemWrite`` was sent
   * - ``WriteLine``
     - ``SnpInvalid``
     - Two ``WrData`` beats into the buffer. Snooped data is taken and dropped (DR-3). Once both
       beats, every ``SnpResp`` and every ``SnpRespData`` beat are in, ``MemWrite`` and two
       ``MemWrData`` beats. ``Comp`` on ``MemComp``.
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

An entry retires only when nothing more is owed to it. Every ``CompAck``, ``MemComp``, ``SnpResp``,
``SnpRespData`` beat, ``MemData`` beat and ``WrData`` beat that its flow expects must have arrived, and
the table names the last of them. In particular a ``ReadLine`` that wrote snooped data waits for its
``MemComp`` after the ``CompAck``, and a stale ``WriteBack`` that became owner before its data waits for
both beats. Its successor becomes owner only then, so no message reaches a free or reused entry and a
line has at most one memory request outstanding.

The entry engine retires one finished entry a cycle. Its retire arbiter is a round robin over the
finished entries, so a finished entry waits at most ``ENTRIES`` - 1 cycles (31), and the tracker and the
allocator see the retirement in the cycle after the arbiter picks it. The engine takes a response two
cycles after it is valid at the block's pins, and a read's entry is finished three cycles after that, so
a read retires at most 37 cycles after its last owed message is at the pins. A write's entry is finished
in the cycle after it issues its ``Comp``, which is at the pins four cycles after the issue at the
earliest, so a write retires at most 29 cycles after its ``Comp`` is at the pins, and often before.
Until it retires the entry stays in its line's chain.

``WriteLine`` always carries a whole line. Memory and I/O requests go to the mesh port. Responses to
the requester go to the port that its request came in on. The slice holds an entry's ``Comp`` and
``CompData`` until the entry's ``Grant`` has left its transmit queue, so the requester gets the
``Grant`` first, although the data channel can overtake the response channel. Snoops and memory
requests of the entry may leave before its ``Grant`` reaches the requester's pins. The two beats of one
``CompData`` leave beat 0 first. Order among the messages of different entries is free.

Snoops
~~~~~~

A ``ReadLine``, ``ReadUnique`` or ``WriteLine`` snoops only when bit 0 (``ATTR_SNOOP``) of its attributes
is set, and never the requester's own die. The other classes never snoop and ignore the bit. The local die is snooped on the mesh port with ``die_mask = 1 << local_die`` (DR-7). The
remote dies other than the requester are snooped on the die-to-die port as one message whose die mask
names them, and the adapter gathers their answers into one ``SnpResp`` with each die's status (DR-4).
Either message is left out when it would snoop no die. A snoop thus costs at most one ``SnpResp`` on
each port. A port whose ``SnpResp`` has a nonzero ``snoop_dirty`` also sends the line as two
``SnpRespData`` beats, in any order relative to the ``SnpResp``, and the owner counts the beats owed by
each port.

Snooped data for a read-class owner is written into its buffer words and later to memory. Snooped data
for a write-class owner sets its dirty status only and is not written into the buffer (DR-3).

Stale write-backs
~~~~~~~~~~~~~~~~~

A die that answers a snoop of a line no longer owns that line, and a ``WriteBack`` of the line that
it sent earlier must not reach memory after the newer data (DR-11). Each entry keeps the dies named in
every ``SnpResp`` that it takes as owner, clean or dirty (``answered_dies``), and the dies passed down
to it (``inherited_dies``). When an entry retires, its successor's ``inherited_dies`` takes the union of
both sets of the retiring entry, less the retiring entry's own die when it is a ``ReadUnique``, so the
sets pass down the whole chain of the line. A ``WriteBack``
whose requester's die is in ``inherited_dies`` when it becomes owner is stale. It still takes its two
``WrData`` beats, then completes with ``Comp`` without writing memory.

A die can hold a line dirty again only after a ``ReadUnique`` of it has completed, and that is where
the die leaves the sets. Its earlier answers concern data older than the copy it now holds, and a
``WriteBack`` of the new data must reach memory. A line read with ``ReadLine`` stays clean in the
requesting die, and a ``WriteLine`` writes through the home and leaves the writer without a copy, so
neither makes a die dirty.

Requester rules
~~~~~~~~~~~~~~~

Every requester, the adapter's dies and the mesh alike, keeps these rules. The message model found
rules 2 to 5 (Protocol models, section Decisions).

#. A die sends no request to a line while an earlier request of its own to that line is ungranted
   (DR-5).
#. A die that has sent a ``WriteBack`` of a line and has not yet received its ``Grant`` or ``Retry``
   answers a snoop of that line only after that ``Grant`` or ``Retry`` has arrived. This holds while
   the ``WriteBack`` is still queued on its way to the block, so the answer never overtakes it. It
   answers from its write-back buffer, dirty with data. After a ``Grant`` the answer reaches the owner while the
   ``WriteBack`` waits behind it, and the ``WriteBack`` is then stale. Allocation never waits for a
   snoop answer, so this rule cannot deadlock.
#. A die that has answered a snoop of a line from its write-back buffer after a ``Retry`` never sends
   that ``WriteBack`` again.
#. A write-back buffer answers snoops with its data until its ``WriteBack`` completes or until it has
   answered a ``SnpInvalid`` of the line. After that it answers as a miss, because a ``WriteLine`` may
   since have written newer data.
#. A die sends no ``WriteLine`` or ``ReadUnique`` to a line while its own ``WriteBack`` of that line
   awaits ``Comp``, because until then its write-back buffer still answers snoops with the older data.
#. A die modifies a line only while it holds it from a ``ReadUnique``. A ``ReadLine`` copy is read-only,
   and a store into part of a line needs a ``ReadUnique`` first. A ``WriteLine`` carries a whole line
   that the die writes without holding a copy.
#. The holder of a line from ``ReadUnique`` keeps it until a snoop takes it or it evicts it. Once it has
   modified the line, it answers a ``SnpShared`` dirty with the line and keeps a read-only copy, and
   answers a ``SnpInvalid`` dirty with the line and keeps none. It writes a modified line back with
   ``WriteBack`` when it evicts it, under rules 2 to 5. An unmodified copy answers either snoop as
   shared, becomes read-only after a ``SnpShared`` and is dropped after a ``SnpInvalid``. It may also
   be dropped without a message.

Model checking
~~~~~~~~~~~~~~

The protocol is checked in two Murphi models, which ``make model`` runs with the ``rumur`` package.
``ha_messages`` holds the messages of one line among the requesters, the block, memory and the
adapter. ``ha_alloc_pipeline`` steps the allocation-grant stage, the line compare, the owner links and
retirement cycle by cycle. Their sizes, properties, results, what they leave out and the rules they
fixed are given in Protocol models. Each counterexample is kept as a case under
``tests/cases/`` and replayed by the reference model's tests.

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
#. ``occupancy[p] < min[p]``. It takes the lowest-numbered free entry that is not held.
#. ``shared_free > 0``. It takes the lowest-numbered free entry that is not held.

Otherwise it gets a ``Retry``. Either way it leaves its queue. A ``Grant`` clears the pair's 8-bit
starvation counter, and a ``Retry`` adds one to it, saturating, while the enable is set. A pair is
starving when its counter exceeds its threshold. While no hold is active and some pair is starving,
the next entry that frees into the shared pool is held for the lowest-numbered starving pair. An entry
of pair ``q`` frees into the shared pool when ``occupancy[q] > min[q]`` before its retirement. A hold
thus never takes an entry owed to a reservation (DR-9). A slice holds at most one entry. The hold ends when
a request of its pair takes it, or after ``HOLD_TIMEOUT`` cycles, when the entry returns to the pool and
the pair's starvation counter is cleared.

Minimums that sum past ``ENTRIES`` - 1 are refused at the APB, and the registered sums are reloaded
when a minimum is written. At least one entry thus stays outside every reservation. With minimums
summing to ``ENTRIES`` no pair could grow past its minimum, no entry would ever free into the shared
pool, no hold could start, and a starving pair with a minimum of 0 would never be granted. While the enable is clear, every request gets a ``Retry``, these retries are not
counted, and starvation counters and the hold are cleared (DR-10). The outcomes where these rules meet
in one cycle are listed in DJEMBE-HA ports and registers, section Where requests meet.

Pipeline
~~~~~~~~

The allocation-grant stage is one cycle and a loop. It reads the registered free vector, occupancy
counters, sums, starvation counters and hold state. It takes the heads of the two request queues,
finds each head's pair and its state, picks one by die arbitration (a starving pair first, otherwise
round-robin over dies, and the mesh head first when both heads are of one die), decides grant or
retry, selects the held entry or the lowest-numbered free entry that is not held, and updates the
counters and vectors. The picked line is compared with every live entry's line in the same cycle, and
the result sets the new entry's owner flag and predecessor link.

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
given under Timing budgets.

Queues
~~~~~~

Every queue between the levels is kept by credits at its sender, and no ready signal crosses between
the levels. A depth is the shallowest that holds the rate. A receive credit loop takes three cycles.
The top sends a flit with a credit in cycle ``t``, the slice takes it in ``t + 1`` and registers the
credit pulse, the top's counter rises in ``t + 2``, and the credit is used again in ``t + 3``. The
transmit side runs the same loop through the registered count and the top's registered grant.

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - reason
   * - receive request, one for each port
     - 3 (``SLICE_REQ_DEPTH``)
     - three credits sustain one flit a cycle over the three-cycle loop
   * - receive response, one for each port
     - one register, 3 credits (``SLICE_RSP_DEPTH``)
     - the entry engine takes every response in the cycle after it arrives, so the credits cover only
       the loop
   * - receive data, one for each port
     - a 4-slot ring (``SLICE_DAT_DEPTH``)
     - both rings are read through one shared select into the data buffer's single write port, so
       beats of both ports to one slice take turns (DR-1). With 3 slots a port loses up to 0.55% of its
       rate to these collisions, and 4 hold 25.6 GB/s
   * - transmit response (``Grant``, ``Retry``, ``Comp``), one for each port
     - 4
     - the three-cycle loop, and one more for a ``Comp`` decided in the same cycle as a ``Grant`` or
       ``Retry``
   * - transmit request and transmit data
     - one pool of 3 flits for each channel, shared by both ports
     - each port's head is a register of its own, so the grant reaches the flit through one gate. A flit
       is counted against the pool from the entry engine's decision until the top's grant pops it, three
       cycles later at the earliest, so a slot takes a new flit at most every fourth cycle and the pool
       drains at most 0.75 flits a cycle

Each top receive channel advertises 4 credits, held in the receive register at the pin and a 3-entry
queue, which covers the round trip to the neighbour at one flit a cycle.

The throughput requirements are the port rate of 25.6 GB/s and one allocation a cycle. The figure of
0.75 flits a cycle sizes the transmit pools inside the slice, and a slice reaches it only while it holds
nothing but ``CompData`` beats to send. The entry engine's issue arbiter sends one outbound message a
cycle, and a read that memory answers needs three (``MemRead`` and two ``CompData`` beats), so a slice
that serves such reads sends at most two thirds of a beat a cycle. Either rate gives each port one beat a
cycle across the eight slices under uniform hashing.

Memories
--------

Both memories are two-clock 1R1W register files with ``clk_core`` on both clock pins. Each is written
at most once and read at most once a cycle. Read data appears in the cycle after the read enable,
from the macro's output register. A read of a word that is written in the same cycle returns the old
contents. The write mask is tied to all ones in the wrappers.

The data buffer is four ``ha_rf_128x64`` wrappers that share address and enables and form a 256-bit,
128-word buffer. Macro ``k`` holds bits ``64k + 63`` to ``64k`` of a beat. Beat ``b`` of entry ``e`` is at
word ``2e + b``. 32 entries use words 0 to 63, and 56, the largest accepted size, would use words 0 to
111.

The payload store is one ``ha_rf_64x64`` wrapper, one word an entry, written once at allocation and read
as the entry's flow needs it (DR-2). The opcode, the requester's die, the arrival port and the dies to
snoop are held in the entry engine's flops, which decide the flow, and snoop answers are collected
there too. An outbound request takes the line's low 38 bits from the payload and its high 8 bits from
the tracker, which holds every entry's whole line for the line compare, so the tracker's read select
is only 8 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - transaction ID
   * - 19:12
     - attributes, bit 12 being the snoop attribute
   * - 25:20
     - offset
   * - 63:26
     - line address bits 37:0 (``PAYLOAD_LINE_W``)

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
``core_rst_n`` is synchronized by two flops in ``clk_core``, and two more stages carry it to the
slices' ``rst_n``. The synchronized reset clears those two stages at once, so the slices enter reset one
cycle after the top's own flops and leave it two cycles after them. ``presetn`` is synchronized by two
flops in ``pclk``. In ``shift`` (``scan_mode`` = 1) the synchronized core reset is bypassed by
``core_rst_n``.

A core reset alone is a link reset. Within two cycles of ``core_rst_n`` falling both ports drop
``PORT_link_up``, discard what arrives and return no credits, and the slices follow one cycle later.
Every entry, queue, counter and register of the core returns to its reset value. The APB slave keeps
running on ``pclk``, and until the core is out of reset it completes every transfer that the core has
not executed with ``apb_pslverr`` = 1, writing nothing. After the reset a port raises ``PORT_link_up`` as
soon as it has seen ``PORT_peer_up`` low. The peer, which lowers ``PORT_peer_up`` when it sees
``PORT_link_up`` fall and raises it only after ``PORT_link_up`` is high again, has then abandoned its
transactions with the block, and no stale response can reach a reused entry (DR-8). Whichever side
leaves reset first, the block raises its side first and the peer follows, so the link comes up. The port
transfers once both are high.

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
invert.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - run
   * - slice
     - 0 to 3
     - 1,979, 1,979, 1,979 and 1,976 (7,913 in all)
     - slice placement run 2
   * - top
     - 32 to 35 (``clk_core``)
     - 1,222 each
     - top placement run 1
   * - top
     - 36 (``pclk``)
     - 86
     - top placement run 1

Floorplan
---------

Slice
~~~~~

The slice is a tall rectangle with its five memories in a column along the west edge and its signal
pins on its two short ends. The outline is set by the flow from the first synthesis at 54% starting
utilization, counted as standard-cell and macro area over core area. The core height is fixed by the
memory column, and the width follows from the synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 67.45 x 172.26 um
   * - core
     - 65.29 x 170.10 um (630 rows), 1.08 um from the die edge
   * - area at the start
     - 4,635 um2 of standard cells and 1,358 um2 of memories, 54.0% of the core
   * - memories
     - one 8.36 x 28.0 um and four 8.36 x 33.6 um, 162.4 um in one column at x = 1.08 um
   * - memory keep-outs
     - 2.16 um on the pin side, 1.08 um at the column's ends
   * - signal pins
     - 824 on the north end, 782 on the south end, on M3 and M5

The column is centred on the core's height and its memories abut. The payload store sits in the
middle, beside the allocator, with two data-buffer macros above it and two below. Each macro is placed
mirrored (``MY``) so that its pin edge, which holds all its pins on M4, faces east into the logic, and
each origin lies on the M4 pitch so that the pins fall on M4 tracks.

Each port's pins lie on one short end, the mesh port's on the north end and the die-to-die port's on
the south end, so that the top reaches them from its bands, or on M7 over the slices, and no bus runs
along a channel. The configuration bus, status, ``slice_id``, reset, ``clk_core`` and scan join the
mesh port at the east end of the north edge. Pins use the vertical layers M3 and M5, in slots on every
other M3 track (0.072 um) and every other M5 track (0.096 um) clear of the M5 supply straps, from the
memory keep-out to the east margin, 1,266 slots an end from x = 11.60 to 66.37 um. The pins of an end
take slots spread evenly along it, data buses nearest the memory column and request flits at the east.
The slice is placed unmirrored at the top on a 0.144 um grid, the least common multiple of the two
pitches, so that every pin stays on the top's tracks. The supply pins are the slice's M6 straps. The
outline and pins are fixed at RTL freeze.

The RTL is frozen at commit efcd712, whose ``rtl/`` is that of every later run, and the slice's outline of
67.45 x 172.26 um (11,618 um2) and its pins with it. That commit changed only the top's RTL from the
earlier freeze at commit 580bf9d, so the slice's layout stands. Any later RTL change answers a failing
check and is recorded with it.

Top
~~~

The top is an L with the notch at the south-east, where the neighbour's die-to-die adapter sits. The
eight slices stand in one row in the north arm, slices 0 to 7 from the west, with a vertical channel of
11.90 um between every two neighbours. Every slice is unmirrored, with its mesh pins on its north end and
its die-to-die pins on its south end, and its origin lies on a 0.144 um grid, the least common multiple
of the M3 and M5 pitches, so that its pins stay on the top's tracks.

No top signal is routed over a slice. Over a slice the top has only M7, which is vertical, because the
slices route up to M6, and a wire there can take no repeater. Every slice takes the mesh port from the north
band and the die-to-die port from the middle band, straight into its pins, so no port's traffic runs
along a channel. The channels carry the rest of the traffic between the north and middle bands, such as
the configuration bus, with its repeaters. The global route takes M6 and M7 over the slices away
(section Routing at placement).

The first floorplans stood slices 2 and 3 in a west arm below slices 0 and 1. Their mesh traffic crossed
slices 0 and 1 and their die-to-die traffic crossed themselves, 2,739 nets of about 172 to 244 um with no
repeater. The router took many of them down the channels on M3 and M5, at about 30 ohm/um in the sign-off
extraction, and they reached 0.96 ns of transition against the 150 ps limit (make signoff run 1). A
single row has no such net. A connection between two channels still goes round a slice through a band,
and the placement and tree stages move the repair buffers on such connections into the bands.

The top's logic lies in bands. The middle band runs the width of the die under the row, along the
notch's north edge, and carries the die-to-die port both ways from the die's centre line, west to slices
0 to 3 and east to slices 4 to 7. The west arm lies under the middle band from the west edge to the
middle of the first channel.

.. list-table::
   :header-rows: 1

   * - band
     - place
     - size
     - contents
   * - north
     - along the north edge
     - 67.39 um tall
     - mesh port, its credit counters and transmit arbiters, the hash-mask registers
   * - middle
     - under the row of slices, along the notch's north edge
     - 73.01 um tall
     - die-to-die port, its transmit arbiters, the crossbar hub, the core reset synchronizer
   * - west arm
     - under the middle band, west of the notch
     - 84.38 x 54.00 um
     - the pin and repair buffers of the notch's west edge, with no register (the APB slave and the
       register block stand in the middle band)
   * - west
     - along the west edge of the north arm
     - 10.94 um wide
     - the west edge's traffic into the north band, the scan pins' into the north band
   * - east margin
     - along the east edge
     - 5.4 um wide
     -

Each port's transmit arbiters, the priority registers, the last grant's index and the logic that feeds
them, are held in a box about 11 um square through global placement. Left free, the placer pulls
them toward the slices and stretches the loop from one grant to the next along the row. The one-hot
grant registers that drive the slice pins are not held, so that they can stand near their slices. Each
port's box lies in its band where the farthest of its grant pins is nearest, which is the die's centre
line. Each port keeps its own copy of the hash-mask registers, which synthesis would otherwise merge into
one, so that each port's four hashes (about 1,100 gates) stay in its own band. The mesh port's copy is
held in the north band beside the mesh request pins. The core reset synchronizer is held in the middle
band on the die's centre line, because its output is the synchronous reset of about 5,000 flops across
the die.

The bands are sized from their cut, the wires that cross them. East to west a band has M4 and M6,
36.5 tracks a um (20.8 on M4, 15.6 on M6), since M2 holds the rails and the cells' own wiring. The
router keeps 75% of the tracks and a band is planned to 70% of that, 19.1 wires a um. One port's traffic
to four slices is 827 wires: the broadcast fields (365), the merged return (402), and 6 valids and credits
and 9 counts and grants for each slice. The returns of slices 0 to 3 and of slices 4 to 7 are merged
apart, an OR4 for each group and a gate that joins them, so a cut through channel 1 or channel 5 carries
a group's returns both ways. The cells of the ports (about 2,200 um2) and the register block (about
300 um2) fill under 10% of any band, so the cut sets every band. The counts below are the nets with band
pins on both sides of each cut on the placement of top placement run 21, whose bands of 51.3 um overflowed
the global route by 631, 599 of it on M6.

.. list-table::
   :header-rows: 1

   * - band
     - worst cut
     - wires
     - needed
     - built
   * - north
     - channel 1 (1,056 at the centre line)
     - 1,249
     - 65.4 um
     - 67.39 um
   * - middle
     - channel 1 (1,108 at the centre line)
     - 1,384
     - 72.5 um
     - 73.01 um

The outline follows. Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 639.29 x 366.66 um
   * - notch
     - x from 84.38 to 639.29, y from 0 to 54.00 (554.90 x 54.00 um)
   * - area
     - 204,437 um2, of which 92,950 um2 slices
   * - north arm
     - y from 54.00 to 366.66 (312.66 um): the middle band, the row of slices from y = 127.008, the north
       band
   * - channels
     - 11.90 um wide, east of each slice but the last
   * - core margin
     - 1.08 um

Slice ``n`` has its origin at x = 10.944 + 79.344 ``n`` um, y = 127.008 um.

Pins on a horizontal edge use M5 and M7, and on a vertical edge M4 and M6, alternately. Within each
link port the request channel and the link pins lie in the middle of the port's span and the response
and data channels on both sides, with receive and transmit bits alternating, so that every register
lies beside its pin and each band's cut carries one broadcast and one merged return for each channel.

.. list-table::
   :header-rows: 1

   * - top edge
     - pins
     - layers
     - placement
   * - north
     - 974, the mesh port
     - M5, M7
     - evenly from the centre line of the channel east of slice 0 to that of the channel west of slice 7
       (x = 84.34 to 560.40)
   * - notch, west edge
     - 84 of the die-to-die port
     - M4, M6
     - evenly from the notch's south end up to the inner corner
   * - notch, north edge
     - 890 of the die-to-die port
     - M5, M7
     - from the inner corner east, at the same step. The request channel lies about the die's centre
       line (x = 238.77 to 400.78)
   * - west
     - 161 (APB 81, clocks and resets 4, scan 76)
     - M4, M6
     - every 0.384 um: clocks, resets, APB and ``scan_mode`` from y = 125.74 down to 93.10, ``clk_core``
       at the middle band's north edge; ``scan_en`` and the chain ends from y = 300.54 up to 328.96, level
       with the north band, where the slices' scan pins are
   * - east, south and the other edges
     - none
     -
     -

Routing layers
~~~~~~~~~~~~~~

Slices route signals on M2 to M6 and the top on M2 to M7, over M1 for the cells' pins and rails. M8
and M9 carry power only.

Routing at placement
~~~~~~~~~~~~~~~~~~~~

The top's global route removes a share of each layer's tracks, 0.4 on M2, 0.3 on M3, 0.05 on M4, 0.15 on
M5 and none on M6 and M7, so that M2 and M3 keep room for the rails and pin access and the long buses move to
M4 to M7. A gcell edge holds a whole number of tracks, so M2 keeps 8 of 14, M4 all 11 and M6 all 8.
The global router takes the top routing layer over a block as blocked when the block's obstructions reach
the layer under it, so the stage names M8 as the top layer with no capacity, which leaves M8 to the power
mesh. The floorplan stage reads the slice's abstract without its M6 obstruction, so that the router does
not halve M7 for wide vias up to M8, and the global route stage takes M6 and M7 over each slice away by
region adjustments, so that no signal crosses a slice. The detailed route stage blocks M6 over each slice
again. The worst 30% of nets by slack go first through the router's rounds and take their layers by
resistance. The global route stage follows the clock tree, and it reports an overflow and leaves it to
the detailed router.

Placement and the tree stage estimate signal wires at 30 ohm and 0.29 fF a um. These are the values at
which the nets of the worst paths of the routed top extracted at 1.03 times their estimated delay at the
median (top correlation run 1). The earlier estimate at M6 (11.9 ohm and 0.18 fF a um) read +0.4 ps and
3 pins over the transition limit where sign-off read -230.2 ps and 13,775 pins, because routed nets are a
third longer than their estimate, and a fifth of their length in the bands lies on M2 and M3. Repair
spaces repeaters from the estimate, so at M6 it left them 172 um apart, where the routed layers allow
about 120 um on M4 and M6 and 190 um on M5 and M7 for a BUFx4 at 80% of the 150 ps limit. The global
route stage repairs transitions, setup and hold again on its own parasitics, which read between the two
(-83.3 ps and 6,698 pins on the same database).

Repair buffers a long net along its straight line, and the
legalizer pushes each buffer that lands over a slice into the nearer channel, so a chain can hop from one
channel to the next across a slice, where the top has no horizontal layer. Each stage that repairs then
moves every buffer at either end of such a connection to the edge of the nearer band in its own column,
so that a chain along the row keeps its spacing and runs in the band, repairs the transitions of the moved
buffers' nets once more and aligns the new buffers. The west pins lie level with the bands for the same
reason: level with slice 0 they drew the APB logic into channel 0. The placement stage lets ``scan_mode``
free of its case analysis for the port buffers and the transition repair, since both pass over a held
input, and its net of 365 um to the reset bypass had no buffer (top placement run 21).

The first five floorplans stood slices 2 and 3 in the west arm below slices 0 and 1, and laid each
crossing of the west pair as one straight net from a buffer at one band's edge to a buffer or a merge
gate at the other's, which repair left alone. The sixth puts every slice in the north arm (section Top),
and has no such nets.

.. list-table::
   :header-rows: 1

   * - floorplan
     - change
     - overflow
     - run
   * - first
     - pins on the long edge, a band under the west arm
     - 1,383,826
     - top placement run 1
   * - second
     - a middle band between the arms
     - 1,295,094
     - top placement run 2
   * - third
     - pins on the slices' short ends, every slice unmirrored
     - 284,466
     - top placement run 3a
   * - third
     - M7 keeps every track
     - 257,664
     - top placement run 4
   * - third
     - long wires estimated at M6, mesh broadcast forked above slice 2
     - 164,554
     - top placement run 5
   * - third
     - straight crossings over the west pair
     - 88,341
     - top placement run 6
   * - fourth
     - middle band 68.04 um and south band 16.2 um, sized from their cuts
     - 32,182
     - top placement run 7
   * - fifth
     - a channel between every two neighbouring slices
     - 489
     - top placement run 8
   * - fifth
     - run 8 again on a new machine
     - 812
     - top placement run 9
   * - fifth
     - M7 over the slices given to the top
     - 1,110
     - top placement run 9b
   * - fifth
     - west pins level with the middle band
     - 587
     - top placement run 10
   * - fifth
     - repair buffers moved into their driver's column
     - 595
     - top placement run 11
   * - fifth
     - whole tracks on M2, M4 and M6, the ideal clock left out, alignment in two rounds
     - 126
     - top placement run 12
   * - fifth
     - a third alignment round, at the nearer band's edge
     - 98
     - top placement run 13
   * - fifth
     - mesh crossing buffers 20 rows into the north band
     - 32
     - top placement run 14
   * - fifth
     - routed slice's views, returns merged by column, broadcast split over slices 0 and 1
     - 136
     - top placement run 15
   * - fifth
     - the slice read without its M6 obstruction, so that M7 over a slice keeps all its tracks
     - 0
     - top placement run 16
   * - sixth
     - the eight slices in one row, no signal over a slice, buffers of crossings at the nearer band's edge,
       bands of 51.3 um
     - 631
     - top placement run 21
   * - sixth
     - bands of 67.5 and 72.9 um, sized from the cuts through channels 1 and 5
     - 0
     - top placement run 22

DR-13 is met in top placement run 16: its global route has no overflow on any layer. The worst slack at
global route, with ideal clocks, is -73.0 ps, on a mesh broadcast field into slice 2 (cycle 2), and
-49.6 ps on a scan chain end in the functional mode. The worst placed path, -54.3 ps, is that scan chain
end (``scan_out[20]`` from slice 5), within 5% of the period.

Routed ECO
~~~~~~~~~~

An ECO stage repairs the routed top on its extracted parasitics, transitions first, then setup, then hold. The
clock tree's cells stay in place, its nets and buffers are left alone, and flops and clock gates keep their cells.
Only new and grown cells are placed, and only the nets whose pins changed, or that touch a new, moved or reshaped
cell, lose their wires. A threshold voltage twin keeps its footprint and pin shapes, so its nets keep their wires.
The global router routes exactly those nets around the kept wires, with no layer adjustment and with M7 over the
slices and M8 closed as at global route, and the detailed router finishes them. On the routed top of top route
run 14 the repairs took the pins over the transition limit at SS from 13,775 to 176 on the stage's own estimates,
and the global route of the 19,519 changed nets took 5 minutes. The stage is not yet between the route stage and
fill, because the detailed router's first round visits the whole die whatever it has to route, and on 6 threads it
did not end (top ECO run 2).

Power grid
----------

The slice grid has M1 and M2 rails on the rows, M5 straps 0.12 um wide and M6 straps 0.288 um wide, each
net every 5.4 um. The M5 straps cross the memory column and join the macros' M4 supply rails. The M6
straps are the slice's supply pins. Each memory gets three more M5 straps of each net between the core
grid's two, joined to its M4 rails and to the M6 straps. With the core grid alone the memory current
crosses up to 5 um of narrow M5 between an M6 strap and the macro, and the payload store, which meets
only five M6 straps, dropped 0.772% on ``VDD`` against the slice's share, then 0.75% (slice route run 2b). The straps
are added by the ECO stage on the routed slice, so that placement and the clock tree stay as they were.
With them the slice drops 0.354% on ``VDD`` and 0.346% on ``VSS`` in sign-off (slice route run 3).

.. list-table::
   :header-rows: 1

   * - top layer
     - use
   * - M1, M2
     - rails on the rows in the bands and channels, joined by stacked vias to the M7 straps at a cut pitch
       of 0.078 um
   * - M7
     - straps 0.544 um wide, a VDD and VSS pair every 9.92 um, one pair in the middle of each channel
       and the rest over the slices and bands
   * - M8, M9
     - a mesh of straps 1.6 um wide, each net every 10.8 um, carrying power only
   * - M6 to M7
     - vias onto the slices' M6 straps wherever an M7 strap crosses them, at a cut pitch of 0.078 um
   * - M8 to M9
     - vias at a cut pitch of 0.114 um

The top has no M5 or M6 straps, so that the bands and channels keep those layers for signals. The M7
pitch is the multiple of the M7 track pitch nearest an eighth of the slice step (a slice and its
channel), which repeats the same strap pattern at every channel. Its derivation is given below. The three
cut pitches are set because the tool's default cut spacing breaks the V6 and V8 rules of the technology. The
stack from the rails had none at first, and its V6 cuts, 34 nm apart against 45 nm, broke the rule 44,097 times in
the DRC sample of top route run 6.

The bumps are assumed to be 16 um pads with each net's bumps 50 um apart in both directions, the two
nets offset by half that, and only pads wholly inside the L counted. That gives 80 ``VDD`` and 73
``VSS`` bumps on the sixth floorplan's outline. The supply sources of the IR analysis are three
points on each M9 strap under each pad, 333 for ``VDD`` and 273 for ``VSS``, rather than one point a bump, because M9 is thin and a single point
concentrates the current (DR-15).

The static IR-drop limit of 3% of the supply is split into 0.5% for the slice and 2.5% for the top,
because the drops of the two levels add. The split was first 0.75% and 2.25%. It moved once the routed
slice measured 0.353% on ``VDD`` (slice route run 4), which leaves the slice about 0.15% of margin and
gives the top, whose drop spreads over the whole L, the rest. The memories are counted at 1.0 mW for each
``fakeregfile_128x64`` and 0.6 mW for each ``fakeregfile_64x64``, 4.6 mW a slice and 36.8 mW in all. The
standard cells are counted with the activity of the testbench's workload run. The slice's figures are
given under Power grid.

The top's first routed layout dropped 2.91% on ``VDD`` and 2.96% on ``VSS`` (top route run 3). The
worst drop, 20.4 mV, lay on the west pair's mesh crossing buffers, which stood packed in one block of rows
over the pin span of slices 0 and 1, against about 13 mV elsewhere in the north band. Spread a row in
turn, about 30 buffers to a row, they read about 4% on a drop probe at placement, against 9 to 13% packed
(top placement run 17, a comparison at an activity far above the workload's, not sign-off's figure). The
sixth floorplan has no such buffers.

On the sixth floorplan the worst drop lies in the first rows of the bands beside the slices' pin ends. There the
port registers and the placement stage's repair buffers draw 1.75 W/mm2 over the north band's first 5 um, eight
times the band's mean of 0.22 W/mm2. The slices' own current adds only 2.9 mV on ``VDD`` at the worst cell, through
the mesh that both use. The parts of the worst drop were found by making the resistance of the layers negligible in
turn from the bumps down, on copies of sign-off's own IR scripts (top IR run 1, sign-off's database of top route run
14, with M7 straps every 19.84 um):

.. list-table:: worst drop of the top by part at an M7 pitch of 19.84 um (mV)
   :header-rows: 1

   * - part
     - ``VDD``
     - ``VSS``
   * - bumps, M9 and M8 mesh, V8
     - 3.65
     - 2.39
   * - V7 and M7 straps
     - 0.03
     - 0.56
   * - stacks, V2 to V6
     - 7.23
     - 8.32
   * - rails, M1, M2 and V1
     - 10.79
     - 13.21
   * - total
     - 21.70 (3.10%)
     - 24.48 (3.50%)

The band's rails are fed only where an M7 strap of their net crosses them. A rail fed at both ends with a load
of λ a um drops λrL²/8 at its middle, where L is the M7 pitch and r is 27.9 ohm/um for the M1 and M2 rails in
parallel, and each stack carries λL through 66.2 ohm of single cuts from V2 to V6. The rail part therefore
scales as L² and the stack part as L. Halving the pitch to 9.92 um takes the parts above to 10.0 mV (1.43%) on
``VDD`` and 10.4 mV (1.49%) on ``VSS``. A sixth of the step (13.25 um) would give 2.06% on ``VSS``, and its 0.44%
to the limit is less than the 0.53% that the routed top read above its own placement (top route run 14 against
top placement run 22). An eighth also repeats at every channel to 16 nm a slice. The added straps cross the bands
and the slices, and each channel keeps its one pair in the middle.

.. list-table:: worst static drop of the placed top (top IR run 1, placement of top placement run 22)
   :header-rows: 1

   * - M7 pitch
     - ``VDD``
     - ``VSS``
     - worse net with the slice's 0.353%
   * - 19.84 um
     - 3.01%
     - 2.97%
     - 3.37%
   * - 9.92 um
     - 1.54%
     - 1.53%
     - 1.90%

At 9.92 um the stacks are the largest part (4.6 mV on ``VDD``, 5.2 mV on ``VSS``), then the mesh. The routed top
adds the tree and the later repairs' cells to the same rows, so its figure will read above the placed one.

Clock tree
----------

``clk_core`` enters the top on the west edge at the middle band's north edge. Each slice's ``clk_core`` pin
stands on its north end, 1.7 um from its east edge, so the eight pins lie in one line along the north edge of the
row, 79.344 um apart. Clock nets keep a transition of 70 ps or less at all corners (60 ps at the registers' clock
pins at the typical corner).

Any two registers of the hierarchy must lie within 100 ps of each other. The slice's views of slice route run 6
place its registers between 342.2 and 399.9 ps behind its clock pin at SS and between 206.7 and 247.2 ps at FF, a
span of 57.8 ps and 40.6 ps that includes the on-chip variation of the slice's own tree. The slice of slice route
run 8, whose tree holds the clock path to 70 ps with a repeater on the wire from the clock pin to the root, clocks
its registers later (from 390.4 to 437.0 ps at SS on the flow's extraction, a spread of 46.6 ps), and the targets
below were set for the views of run 6, which slice route run 7 repeated. The top's tree is held to the targets
below.
With them the slices' registers span 68 ps at SS and 51 ps at FF, the top's registers lie inside that span, and
about 30 ps of the 100 ps are left for the parasitics of the global and detailed routes. The spread of the top's
registers also keeps the port registers well inside sign-off's window of 62.5 ps about their mean.

.. list-table:: targets of the top's tree
   :header-rows: 1

   * - item
     - target
   * - arrival window of the eight slice clock pins, every corner
     - 10 ps
   * - spread of the top's registers at SS
     - 30 ps
   * - mean of the slices' registers (pin arrival plus the view's latency) against the mean of the top's
       registers, every corner
     - within 10 ps
   * - latency of the top's registers
     - the slices' mean pin arrival plus the view's latency, 371.1 ps at SS and 226.9 ps at FF (the midpoint of
       its shortest and longest clock tree path)

Inside each level the memories' clock pins hang on the register tree's leaves, so that they are
clocked on time or up to 30 ps early and never late, since a late memory clock adds to the 50 ps hold of
its inputs (DR-12).

The slice's tree is built by the tool from a BUFx12 root with LVT BUFx4 to BUFx12 buffers, its wires
estimated at M5, and it is routed on M5 and M6. Of the slice's 8,009 registers, 2,116 run free and the
rest sit behind the 65 clock gates. The tool takes the gates as macro sinks and balances their subtrees
against the free-running registers only through chains of its own delay buffers, which left the gated
subtrees' mean arrivals 55 ps apart at SS and the registers 69.5 ps apart. The clock tree stage therefore
trims the tree before its repairs. Each gate's registers, the free-running registers below the register
tree's root, and then the registers of each leaf form a group. Every group that is more than 6 ps (a
leaf 7 ps) earlier than the arrival that 90% of the registers reach gets a BUFx2 in front of its clock
input, in the threshold voltage whose delay comes nearest (about 14, 18 and 25 ps at SS for SLVT, LVT and
RVT). A late group loses one of the tool's delay buffers where that buffer drives it alone. Other
buffers are never bypassed, since the new branch would load a trunk net and delay every group on it.

.. list-table:: register clock arrivals at SS
   :header-rows: 1

   * - stage
     - spread
     - mean
     - run
   * - clock tree, without the trim
     - 69.5 ps
     - 337.6 ps
     - slice route run 2a
   * - clock tree, trimmed, before repair
     - 33.6 ps
     - 355.9 ps
     - slice route run 2b
   * - global route, after repair
     - 51.7 ps
     - 384.4 ps
     - slice route run 2b
   * - routed, extracted
     - 54.8 ps
     - 387.0 ps
     - slice route run 2b
   * - routed, ECO trim by threshold voltage
     - 41.0 ps
     - 387.5 ps
     - slice route run 3
   * - routed again after the ECO, extracted
     - 39.0 ps
     - 383.7 ps
     - slice route run 3

Global-route parasitics move the registers against the placement estimate that the trim works on, by
17 to 83 ps and 19 ps more on the gated side than on the free-running side (slice route run 2a), so the
spread grows again at global route. The ECO stage on the routed slice trims the tree a second time on
extracted parasitics, by swapping leaf buffers to their RVT twins (about 10 ps later at SS) where all of a
leaf's registers are early, and to SLVT (about 5 ps earlier) where all are late. The twins share the
footprint, so the clock wires stay as routed, and the spread meets the slice's 40 ps (slice route run 3).

The top's tree is a trunk that the clock tree stage lays out itself, from the clock pin to the eight slice pins
and to ten taps, with a tree built by the tool below each tap. The stage finds the slices as block instances and
their pins as ``clk_core`` terminals, takes the band edges from the slices' boxes, and places every point of the
trunk from them.

The trunk leaves the pin along the middle band's north edge, six rows below the slices, to the channel between
slices 3 and 4, which is the channel nearest the middle of the eight pins. It climbs to the middle of that channel
and splits there into two branches of equal length, one up to the north band and one down to the middle band,
each with a buffer at the channel's end. Each branch ends at its band's root, which stands at x = 354.2 um,
midway between the first and the last slice pin. In each band a binary tree runs along the edge next to the
slices. The root drives two midway points, each midway point a half point, and each half two quarter points, every
step 79.3 um long, so that each quarter point lies midway between two neighbouring slice pins. Each north quarter
drives the pins of its two slices, 39.7 um on either side, and every slice pin lies the same wire length and
twelve buffers from the clock pin. Every quarter of both bands also drives one tap buffer. All trunk buffers are
BUFx16f (LVT).

.. list-table:: trunk of ``clk_core``
   :header-rows: 1

   * - segment
     - length
     - buffers at its end
   * - clock pin
     - none
     - one at the pin
   * - clock pin to the trunk's channel, along the middle band
     - 321.4 um in four steps of 80.4 um
     - one at each step
   * - up the channel to the split
     - 87.8 um
     - one shared by both branches, then two, one for each band
   * - split to the channel's end
     - 87.8 um
     - one for each band
   * - channel's end to the band's root
     - 31.8 um
     - one for each band
   * - root to midway point, midway to half, half to quarter
     - 79.3 um each
     - one at each point
   * - north quarter to slice pin
     - 39.7 um and the pin's row
     - the slice

No segment is longer than 88 um. The global route takes clock nets on M4 to M7 and picks the layer itself, so the
pitch is set for the thinnest of them. On the tree stage's wire estimate a BUFx16f segment of up to 88 um reaches
60 ps at the next buffer at SS on single-width M4, 55 ps on M5, 47 ps on M6 and 41 ps on M7, against the 70 ps of
clock nets. At a pitch of 110 um the same estimate read 65 to 76 ps on M5. On M6 and M7 a longer pitch would serve,
but the layer is not the tree stage's to choose.

The trunk's nets carry a non-default rule of double width and spacing on M4 to M7 (``clock_trunk``), which halves
their resistance and their coupling to neighbours, from the clock pin to the quarters. The north quarters' nets to
the slice pins keep the default rule, because they run in the rows over the slices' pin ends, where the router
took the rule off all four of them, each after a round of ten iterations (top placement run 24). The global
route stage keeps the trunk's rule and takes the tree builder's own rules off.

Each tap serves one region: the registers of its band nearest its quarter point, or, for the two channel taps,
the registers in the lower and the upper half of the trunk's channel, where 196 registers stand, 162 of them
the register block's. The channel taps hang on the quarters nearest the channel, beside those quarters' own taps, so that their
lines are as long as the other regions' lines. Registers in other channels join the nearer band. The west arm
holds no ``clk_core`` register and has no tap. A region buffer at the middle of the region's registers drives
the region's clock gates and a root buffer for its free-running registers. Every clock gate stands at the middle
of its registers, and a gate whose registers lie in more than one region is cloned, one gate for each region,
because the gates of the receive data queues drive registers along a whole band. The 18 gates have 18 clones. The
tool builds a tree for each region's free-running registers and for each gate's registers, from LVT BUFx4 to
BUFx12 with leaf clusters of at most 30 um, and leaves the trunk, the taps and the lines as they are. The tool
may copy a gate for a far cluster of its registers and hang the copy, with no tree below it, on the gate's own
clock input. Each copy is then a group of its own, because its registers would otherwise come about 160 ps early
(top placement run 28).

The slices' pins are reached at 484 ps at SS and 331 ps at FF, so the top's registers are to be clocked at 855 ps
at SS and 558 ps at FF. The taps are reached at about 480 ps at SS and the trees below the region buffers take
about 150 ps, so each tap drives its region buffer through a latency line of 100 to 200 ps. The stage sizes the
lines and the buffers after them from the arrivals. A group of registers is a gate's registers or a region's
free-running registers. Each region's line stops 30 ps short of what its earliest group needs, so that every
group takes buffers of its own in front of its root: the combination of BUFx2 and BUFx4 whose delay comes nearest
its need, after which one of them at a time is swapped between SLVT and LVT, about 4 ps a step, until the group
lies within 2.5 ps of its arrival. One buffer is no finer than 15 ps, and with whole buffers alone the groups'
means lay 11 to 18 ps apart. The lines are SLVT BUFx4, whose delay falls from SS to FF in about the ratio of the
slice's own tree (0.61). With LVT lines, whose delay falls further, the top's registers came 20 ps before the
slices' registers at FF.

``pclk`` has a tree of its own, built by the tool, and three BUFx16f from its pin to the tree's root.

.. list-table:: the top's tree at the tree stage, on the placement of top placement run 22
   :header-rows: 1

   * - figure
     - tool's H-tree and trim (top placement run 22)
     - trunk (top placement run 24)
   * - slice pin arrival, SS and FF
     - 938.4 to 956.2 ps, 570.3 to 614.6 ps
     - 482.4 to 484.5 ps, 329.7 to 331.5 ps
   * - top's registers, spread at SS and FF
     - 119.5 ps, 107.0 ps
     - 24.0 ps, 19.8 ps
   * - top's registers, mean at SS and FF
     - 1,315.5 ps, 815.4 ps
     - 855.1 ps, 558.0 ps
   * - slices' registers against the top's mean, SS and FF
     - -6.1 to +11.8 ps, -18.2 to +26.2 ps
     - -1.7 to +0.4 ps, -1.4 to +0.4 ps
   * - clock cells added by the stage besides the tool's trees
     - 2,371 delay buffers of the trim
     - 58 trunk, tap and region buffers, 70 line and 179 group buffers
   * - hold buffers after the stage's repair
     - 5,766, 9.23% of cell area
     - 1,921, 3.26% of cell area

On the parasitics of the global route the same tree is 75 to 80 ps earlier at SS and keeps its shape: the top's
registers spread over 25.1 ps at SS and 19.0 ps at FF, the slice pins lie within 5.2 ps, and the slices' registers
within 4.0 ps of the top's at both corners, with hold buffers at 3.51% of the cell area after the stage's repair
(top placement run 24).

From the 1st to the 99th percentile the top's registers span 17.2 ps at SS, and the spread is set by a few of
them. The latest are five credit registers of the die-to-die data channel at the west end of the middle band's
third quarter, which the tool hangs on a leaf buffer 80 um away.

Until top placement run 23 the tool built the top's tree as an H-tree over the whole L and delayed early groups of
registers afterwards, which left the top's registers 119.5 ps apart and put a chain of delay buffers ahead of the
register tree to wait for the slices' own latency (top placement runs 22 and 23).

Timing budgets
--------------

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
   * - ``scan_in``, ``scan_out`` in ``func``
     - 0 on the chain's clock, for hold only
     - setup not timed
   * - any port in ``shift``
     - 2 ns, minimum 0
     -

Port delays count from the mean clock arrival at the port registers. Every port signal but scan is
registered at the pin on both sides, and each such port path is one flop and the pin buffer.

The scan pins have no setup budget in ``func``. The tester drives and reads them only in ``shift``, and
they have no meaning in operation. With ``scan_en`` and ``scan_mode`` at 0 a scan input reaches only
the unselected scan input of a flop, and the equivalence proof of sign-off, made with both at 0, shows
that no register of the top or the slice has a next state that depends on a scan input. Setup from the
scan inputs and to the scan outputs is therefore a false path in ``func``. Each chain end keeps a delay
of 0 on its chain's clock (``clk_core`` for chains 0 to 35, ``pclk`` for chain 36), so its hold check
stays, and ``shift`` times the pins in full. The budget of 625 ps that the chain ends had before left
slice 7, 864 um from the west edge, no time for the wire (design review row R3-2). On the routed top of
top route run 14 it cost setup at SS on 23 scan inputs (worst -179.2 ps) and 12 scan outputs (worst
-156.6 ps), and the worst setup at TT (-42.3 ps). Timed again with the false paths (top timing run 1),
setup at TT is met (+89.4 ps), and setup at SS still misses by 230.2 ps on crossbar paths that the false
paths do not touch.

Crossbar hops
~~~~~~~~~~~~~

Cycles 2 and 7 of the request path each run between a port's registers and the farthest slice with no
register between. Cycle 2 ends at a slice's receive pins, after the queue head, the hash and the
broadcast. Cycle 7 runs from the registered grant through the slice to its flit pins and along the OR
tree to the port's transmit register. Each hop is budgeted at 200 ps of repeated wire at SS, about
360 um at 0.5 ps a um, plus margin.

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
     - 750 ps (60% of the period), 0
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

Slice boundary
~~~~~~~~~~~~~~

The slice is closed with a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, with no
wire. The top keeps those conditions true by standing a buffer of its own at every slice pin but the
clock, 7 um out from the slice's pin end in the pin's column, with the net between buffer and pin held
against repair. The largest distance is 14 um, at which the wire (0.29 fF a um) and a buffer's input
stay within 4 fF and the transition at a slice input stays near 30 ps. The clock pin is driven by the
clock tree's own buffer within 3 um. On the routed top of top route run 14, which had no such buffers,
slice inputs saw 157 ps of transition at the median and up to 429 ps, 2,584 receive inputs shared a net
with the next slice's pin over 112 to 232 um, and 3,059 of 6,648 outputs drove more than 4 fF (top
correlation run 1).

The slice port delays above were derived for the fifth floorplan at 0.5 ps a um of repeated wire. The
sixth floorplan's hops are as long, a port in the middle of the row and the farthest slice pin about 310
um away. At the 0.85 ps a um that the routed top measured east-west (top correlation run 1), a 360 um hop
takes about 306 ps rather than 181, so cycle 2 reaches the slice pin at about 750 ps, at the slice's
input delay, and the data broadcast, whose queue head select adds about 480 ps of fan-out and logic,
missed by 230 ps in top route run 14. The slice keeps its delays and is not closed again, so its RTL,
outline and pins stay as they are. The top's timing uses the slice's views rather than these delays, so
a hop longer than its budget shows as a miss in the top's sign-off, not inside the slice.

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
   * - entry select (held entry, or lowest-numbered free not held, from registered vectors in parallel)
     - 2
   * - occupancy, sums, starvation counters, free vector, hold
     - 8
   * - register enables
     - 1
   * - total
     - 28

The line compare runs beside the loop. The picked line fans out to 32 comparators (3 levels), each a
46-bit equality (5 levels) qualified by the live and youngest flags (1 level), and the link and conflict
update follows (3 levels). Started after the pick (level 16), it ends at level 28. Comparing both queue
heads from the start and selecting after the pick ends it at level 19.

Memory pins
~~~~~~~~~~~

Each memory input needs 50 ps of hold at all corners. With the memory clock on time, a path from a
flop (24 ps from clock to output at FF for LVT, 23 ps after the early derate) needs about 32 ps more
in rev A and 37 ps in rev B, two or three hold buffers. A slice has 398 timed memory inputs (the write
masks are tied), which take about 1,000 buffers and 60 um2, 1.3% of its 4,539 um2 of cells, within the
8% allowance that also covers the shift paths. Setup at the memories allows the clock to be up to 30 ps
early. Read data is valid 240 ps after the memory clock with the 10% derate, which leaves 945 ps to
the capturing flop. These figures are estimates from the typical-only macro views. With the tree built
and routed, the slice's hold buffers take 441.9 um2, 6.90% of its cell area (slice route run 2b), and
452.6 um2, 7.04%, after the ECO stage (slice route run 3).

At the top, most hold buffers sit on scan paths and on paths from one register straight to the next, mainly in the
receive queues. Such a path has no logic, so any hold margin beyond the 5 ps uncertainty costs one buffer on nearly
every such path. The top repairs hold to 2 ps on its own paths and to 6 ps at the slices' inputs, because flat
timing reads hold inside a slice 4 to 6 ps worse than the slice alone, and the views' checks at the inputs stand
for those paths. The repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the flow's dont-use list
otherwise bars with every ``*xp*`` cell; HB4xp67 gives about 35 ps at FF in 0.102 um2, against 14 ps in 0.073 um2
for BUFx2. Hold buffers then take 415.5 um2, 6.92% of the top's cell area, after the tree, against 856.6 um2,
13.13%, before (top route runs 5 and 2).

Results at placement
~~~~~~~~~~~~~~~~~~~~

Both levels are timed at SS with on-chip variation and uncertainty from the constraints, with ideal
clocks. From top placement run 5 on, the top's placement estimates long wires at M6 (section Routing
at placement), which reads better than the earlier runs for the same paths.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
     - run
   * - slice setup at placement
     - +1.6 ps
     - ``d2d_tx_dat_grant`` to ``d2d_tx_dat_data``, the grant-to-flit path, with the flit gates fenced at
       the pins (-67.7 ps in slice placement run 4b without the fence)
     - slice placement run 5
   * - slice setup at global route
     - -6.9 ps (TNS -7.7 ps)
     - a beat counter of the input stage to a data-buffer bank, with the flit gates fenced at the pins
     - slice route run 1
   * - slice hold at global route, FF
     - -22.5 ps
     - ``retire_dies`` to ``snoop_beats`` in the entry engine
     - slice route run 1
   * - slice setup at global route, trimmed clock tree
     - -13.1 ps (TNS -46.7 ps)
     - ``mesh_tx_req_grant`` to ``mesh_tx_req_flit``, the grant-to-flit path
     - slice route run 2b
   * - slice setup, routed and extracted
     - -43.9 ps (82 endpoints)
     - a die-to-die request head through the line compare to ``u_tracker.match``
     - slice route run 2b, sign-off run
   * - slice hold, routed and extracted, FF
     - -3.5 ps (9 endpoints)
     - ``u_tracker.match`` to an entry's scan input
     - slice route run 2b, sign-off run
   * - slice setup after the ECO stage, extracted
     - +8.3 ps
     - ``mesh_rx_dat_valid`` to the clock gate of a receive ring slot
     - slice route run 3, sign-off run
   * - slice hold after the ECO stage, extracted, FF
     - +3.9 ps
     - a receive ring slot register to the scan input of the die-to-die data credit
     - slice route run 3, sign-off run
   * - top setup at placement
     - -54.3 ps (TNS -194.9 ps)
     - a scan chain end, ``scan_out[20]`` from slice 5, in the functional mode
     - top placement run 16
   * - top setup at global route, ideal clocks
     - -73.0 ps (TNS -1,622.1 ps)
     - a mesh broadcast field into slice 2 (cycle 2)
     - top placement run 16
   * - top setup after the clock tree
     - -73.0 ps
     - the functional-mode scan input ``scan_in[25]`` to slice 6
     - top route run 2

The crossbar hops are reported at each slice's pins. A cycle-2 slack is the worst of the slice's
receive pins, and a cycle-7 slack the worst path through its grant pins, which includes the flit's
way back through the slice and the OR tree. Since the hash moved ahead of the head multiplexer and the
one-hot grant registers stand apart from the arbiter loop, every hop has at least 54 ps at placement.

.. list-table:: crossbar hop slack in ps (top placement run 8)
   :header-rows: 1

   * - slice
     - cycle 2, mesh
     - cycle 2, die-to-die
     - cycle 7, mesh
     - cycle 7, die-to-die
   * - 0
     - +199.8
     - +179.1
     - +432.3
     - +331.8
   * - 1
     - +212.5
     - +184.7
     - +497.7
     - +405.3
   * - 2
     - +54.9
     - +86.8
     - +135.0
     - +112.8
   * - 3
     - +79.5
     - +66.3
     - +122.8
     - +190.3
   * - 4
     - +281.4
     - +183.1
     - +458.1
     - +424.3
   * - 5
     - +230.6
     - +196.8
     - +460.0
     - +378.1
   * - 6
     - +200.4
     - +151.0
     - +353.1
     - +301.4
   * - 7
     - +135.6
     - +65.5
     - +221.4
     - +199.7

Sizing
------

``ENTRIES`` is set once, within the accepted 32 to 56, so that the placed cells of eight slices and the
top together come nearest the estimate of 209,000 (DR-14). The first slice placement, at 48 entries,
gave 51,131 placed instances a slice, which put the total far above the estimate. The queues were then
cut to the shallowest depths that hold the rates (section Queues) and ``ENTRIES`` set to 32. At 32 the
eight slices and the top come to about 314,000 placed cells, 50% over the estimate. 32 is the lowest
accepted value and so the nearest, and the estimate is missed.

The miss has two causes. The slice is heavy in flops, which its queues and the tracker's and entry
engine's state need, and in ASAP7 every flop bit is a cell of its own. A slice at 32 entries has 7,913
flops, 23.5% of its placed cells, and timing repair adds another 5,786 buffers. In the top about 25,000 of the 44,858
placed cells are repeaters on the long wires of the crossbars across the L.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - slice at 48 entries, instances synthesized by the flow
     - 45,561 (11,044 flops)
     - slice placement run 1
   * - slice at 48 entries, placed instances
     - 51,131
     - slice placement run 1
   * - slice at 32 entries, instances synthesized by the flow
     - 29,787 (7,913 flops, 65 clock gates, 5 memories)
     - slice placement run 2
   * - slice at 32 entries, placed instances
     - 35,563
     - slice placement run 2
   * - slice at 32 entries, placed standard cells without taps
     - 33,664 (7,913 scan flops, 5,786 repair buffers, 342 tie cells)
     - slice placement run 2
   * - top, placed cells without taps
     - 44,858, about 25,000 of them repeaters
     - top placement run 1
   * - eight slices and the top at 32 entries
     - about 314,000 (8 x 33,664 + 44,858), against 209,000
     - slice placement run 2, top placement run 1
   * - eight slices and the top, routed
     - 388,122 (8 x 42,732 + 46,266)
     - slice route run 4, top route run 13
   * - eight slices and the top, routed on the sixth floorplan
     - 390,094 (8 x 42,732 + 48,238), 87% over the estimate
     - slice route run 6, top route run 14
   * - eight slices and the top, routed on the RTL freeze, with pin buffers and the designed trunk
     - 410,852 (8 x 42,732 + 68,996), 97% over the estimate
     - slice route run 6, top route run 15

The sign-off limits set the planned size ``cells`` at 48,000 for the slice and 34,000 for the top, twice
the estimates of 24,000 and 17,000. The size check bounds only the synthesized netlist from above, at 1.5
times that figure, so it does not bind here, and the sizing above follows the estimate.
