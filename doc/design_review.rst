DJEMBE-HA design review
=======================

The plan was reviewed against the requirements before any design work, by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets. Each finding is a fault shown
by its failing case, and each was fixed in the plan without easing a requirement. Bench runs are
``+test=NAME`` runs of the top testbench. The Murphi models ``ha_messages`` and ``ha_alloc_pipeline`` run
with ``make model``. Flow runs are the run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A mesh ``MemData`` and a die-to-die ``WrData`` reach one slice in the same cycle, and its buffer
       has one write port. With the top arbitrating between the ports, each port loses half of the one
       collision in eight of uniform hashing, about 24.0 GB/s instead of 25.6.
     - high
     - A receive queue for each port and channel in every slice, credits kept at the top, no
       arbitration between ports.
     - ``+test=workload`` (``port_gbps`` of 25.6 or more)
   * - DR-2
     - Every ``SnpResp`` needed a read-modify-write of the payload word, while back-to-back allocation
       uses the payload's only write port every cycle, and with one cycle of read latency two updates of
       one word in consecutive cycles lose the first.
     - high
     - Payload written once, at allocation. Snoop answers collected in the entry engine's flops.
     - ``ha_alloc_pipeline``, ``+test=workload`` (``alloc_per_cycle`` of 1.0 while snoops complete),
       ``+test=snoops``
   * - DR-3
     - A ``WriteLine``'s data lands in its buffer words, then a die with the line in its write-back
       buffer answers the ``SnpInvalid`` with ``SnpRespData`` into the same words, and memory gets the
       old line.
     - high
     - ``WriteLine`` always carries a whole line. Snooped data for a write-class owner sets its dirty
       status only.
     - ``ha_messages``, ``+test=snoops``
   * - DR-4
     - A remote ``ReadLine`` drew two remote ``SnpResp`` flits and a ``CompAck`` on the die-to-die
       response channel, three flits a line against two beats, so line reads stopped at one in three
       cycles, two thirds of the data rate.
     - high
     - The adapter gathers the remote dies' answers into one ``SnpResp``, so a snoop costs at most one
       response on each port.
     - ``+test=workload`` (remote ``ReadLine`` with die-to-die data out at 25.6 GB/s)
   * - DR-5
     - Die 1 sends ``WriteBack X`` and then ``ReadLine X``. The write-back is retried, the read is
       granted, snoops every die but die 1, and returns the old line from memory.
     - high
     - A die sends no request to a line while an earlier one of its own to that line is ungranted.
       Order is grant order.
     - ``ha_messages``, ``+test=conflicts``
   * - DR-6
     - A request compared in the cycle of its line owner's ``CompAck`` sees the owner live and links
       behind it, and the owner retires without a successor. The request waits forever.
     - high
     - A request linked in the cycle in which its predecessor retires becomes owner at once.
     - ``ha_alloc_pipeline``, ``+test=conflicts`` (request arriving in the cycle of the owner's
       ``CompAck``)
   * - DR-7
     - The die mask on the die-to-die port reaches only remote dies, so a remote ``ReadLine`` to a line
       dirty in a local cache returned memory's stale copy.
     - high
     - The local die is snooped on the mesh port and answers there.
     - ``ha_messages``, ``+test=snoops``
   * - DR-8
     - The block resets while the adapter returns four credits, which are dropped, and the channel never
       sends again. A ``MemData`` sent before the reset arrives after it and lands in entry 0, reused in
       the first cycle.
     - high
     - A core reset is a link reset. ``PORT_link_up`` and ``PORT_peer_up`` run both ways, credits are
       returned once both are up, and arrivals while down are discarded.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=link``
   * - DR-9
     - At full occupancy an entry of a pair at its minimum retires and is held for a starving pair. Free
       is 1, unused 1 and held 1. The 6-bit shared count wraps to 63 and the next shared request is
       granted with no free entry.
     - high
     - Only an entry that frees into the shared pool is held, every grant needs a free entry that is
       not held, minimums past ``ENTRIES`` are refused, and the sums are reloaded on each write.
     - ``ha_alloc_pipeline``, ``+test=allocation``
   * - DR-10
     - With the enable clear every request is retried, a pair passes its threshold, and an entry is held
       that no request can take. The slice never reports idle and the reconfiguration cannot finish, or
       the hold outlives the new hash.
     - high
     - While the enable is clear, starvation counters and holds are cleared and retries are not
       counted. An unused hold is released after ``HOLD_TIMEOUT`` cycles.
     - ``+test=apb`` (reconfiguration in mid-traffic), ``+test=allocation`` (hold time-out)
   * - DR-11
     - Die 2's ``WriteBack X`` is granted before the ``SnpInvalid`` of a ``WriteLine X`` reaches it. Die 2
       sends its data, answers the snoop from its buffer, and the old data is written after the new.
     - high
     - When an owner gets a snoop answer from a die, that die's ``WriteBack`` waiting behind it is
       stale and completes with ``Comp`` without writing memory.
     - ``ha_messages``, ``+test=snoops``
   * - DR-12
     - With the memories clocked 50 ps after the registers, data must reach a memory input 105 to 110 ps
       after its launching edge, five or six hold buffers an input. On a slice's 398 timed memory
       inputs that is about 2,000 buffers, and with the shift paths' repair it exceeds the 8% cap in
       rev B.
     - high
     - The memories' clock pins hang on the register tree's leaves, on time or early.
     - slice clock tree run record (hold buffers per level, memory-pin hold at FF), sign-off timing at FF
   * - DR-13
     - 3,920 wires had to cross 874 channel tracks west of the hub, and five memories in a row need 162 um
       of edge in a slice 57 um wide.
     - high
     - Tall slices with the memories in a column, facing pairs around channels that run from the north
       band to the south bands, return buses merged in the channels, bands sized from their cut.
     - top global route run record (no overflow), crossbar hop slack at placement
   * - DR-14
     - Repeaters bring the top from 17,000 synthesized to about 23,000 placed cells and hold buffers add
       to each slice, so ``ENTRIES`` chosen from synthesized counts overshoots 209,000 once placed.
     - medium
     - ``ENTRIES`` is set from placed counts, projected with the growth measured at the first placement.
     - placed cell counts of both levels in the run table, sizing run record
   * - DR-15
     - At about 1.9 W/mm2, a top whose M9 mesh is fed at one point a bump drops about 3.2% by itself,
       more than the 3% of both levels together.
     - medium
     - 0.75% for the slice and 2.25% for the top, with sources on the M9 straps under each bump pad.
     - sign-off ``ir`` at both levels and the project's check of their sum
