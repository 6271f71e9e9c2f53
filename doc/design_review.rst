DJEMBE-HA design review
=======================

The plan was reviewed against the requirements before any design work, by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets. Each finding is a fault shown
by its failing case, and each was fixed in the plan without easing a requirement. The four rows named
after decisions are faults in the requesters' rules that the message model found after the review
(Protocol models, section Decisions). Bench runs are ``+test=NAME`` runs of the top testbench. The Murphi models
``ha_messages`` and ``ha_alloc_pipeline`` run with ``make model``, and each counterexample named below is
a case under ``tests/cases/`` that the reference model's tests replay. Flow runs are the run records
under ``runs/``. DR-13 is met on the fifth floorplan (top placement run 16), DR-14 is not met so far, and
the runs that cover DR-12 and DR-15 have not been made yet.

A second review of the plan worked further cases through the protocol, the registers and the links.
Its rows R2-1 to R2-5 follow the first review's. Where a fix needs a directed testbench run that the
testbench does not have yet, the row says so.

The first whole sign-off run of the top found that the fifth floorplan cannot meet the transition limit
(row SO-1), and the sixth floorplan, which puts all eight slices in one row, was reviewed in the same way
on its first placement (top placement run 21), with the requirements, the specification and that run's
logs. Its rows R3-1 to R3-6 follow.

The top's designed clock trunk (top placement run 24) was reviewed in the same way, on that run's databases and the
routed slice with its own parasitics. Its rows R5-1 to R5-4 follow. The fixes of R5-1 to R5-3 are not made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix
     - test or run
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
     - ``ha_alloc_pipeline`` (``model_payload_port.txt``), ``+test=workload`` (``alloc_per_cycle`` of 1.0
       while snoops complete), ``+test=snoops``
   * - DR-3
     - A ``WriteLine``'s data lands in its buffer words, then a die with the line in its write-back
       buffer answers the ``SnpInvalid`` with ``SnpRespData`` into the same words, and memory gets the
       old line.
     - high
     - ``WriteLine`` always carries a whole line. Snooped data for a write-class owner sets its dirty
       status only.
     - ``ha_messages`` (``model_write_line_snoop_data.txt``), ``+test=snoops``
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
     - ``ha_messages`` (``model_retry_between_requests.txt``), ``+test=conflicts``, ``+test=snoops``
   * - DR-6
     - A request compared in the cycle of its line owner's ``CompAck`` sees the owner live and links
       behind it, and the owner retires without a successor. The request waits forever.
     - high
     - A request linked in the cycle in which its predecessor retires becomes owner at once.
     - ``ha_alloc_pipeline`` (``model_link_at_retire.txt``), ``+test=conflicts`` (request arriving in the
       cycle of the owner's ``CompAck``)
   * - DR-7
     - The die mask on the die-to-die port reaches only remote dies, so a remote ``ReadLine`` to a line
       dirty in a local cache returned memory's stale copy.
     - high
     - The local die is snooped on the mesh port and answers there.
     - ``ha_messages`` (``model_local_die_snoop.txt``), ``+test=snoops``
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
     - ``ha_alloc_pipeline`` (``model_hold_reserved_entry.txt``, ``model_minimum_overflow.txt``),
       ``+test=allocation``
   * - DR-10
     - With the enable clear every request is retried, a pair passes its threshold, and an entry is held
       that no request can take. The slice never reports idle and the reconfiguration cannot finish, or
       the hold outlives the new hash.
     - high
     - While the enable is clear, starvation counters and holds are cleared and retries are not
       counted. An unused hold is released after ``HOLD_TIMEOUT`` cycles.
     - ``ha_alloc_pipeline`` (``model_hold_while_disabled.txt``), ``+test=apb`` (reconfiguration in
       mid-traffic), ``+test=allocation`` (hold time-out)
   * - DR-11
     - Die 2's ``WriteBack X`` is granted before the ``SnpInvalid`` of a ``WriteLine X`` reaches it. Die 2
       sends its data, answers the snoop from its buffer, and the old data is written after the new.
     - high
     - When an owner gets a snoop answer from a die, that die's ``WriteBack`` waiting behind it is
       stale and completes with ``Comp`` without writing memory. The answering dies pass down the
       line's chain.
     - ``ha_messages`` (``model_stale_writeback.txt``), ``+test=snoops``
   * - DR-12
     - With the memories clocked 50 ps after the registers, data must reach a memory input 105 to 110 ps
       after its launching edge, five or six hold buffers an input. On a slice's 398 timed memory
       inputs that is about 2,000 buffers, and with the shift paths' repair it exceeds the 8% cap in
       rev B.
     - high
     - The memories' clock pins hang on the register tree's leaves, on time or early.
     - Slice route run 4. The memories' clock pins are clocked 14.6 to 23.3 ps before the registers'
       mean at SS and 8.7 to 17.5 ps before it at FF, hold passes at FF in sign-off (+3.9 ps, shift
       paths included), and hold buffers take 7.04% of the slice's cell area, under the 8% cap of
       rev A. Rev B's 10 ps hold uncertainty has not been run.
   * - DR-13
     - 3,920 wires had to cross 874 channel tracks west of the hub, and five memories in a row need 162 um
       of edge in a slice 57 um wide.
     - high
     - Tall slices with the memories in a column and every pin on the long edge, facing pairs around
       channels that open on the north band and on a middle band between the arms, return buses merged
       in the channels, traffic beyond a channel's tracks on M7 over the slices, bands sized from their
       cut.
     - Top placement runs 1 to 16. Met in top placement run 16, whose global route has no overflow.
       The third floorplan moves every slice pin to the slice's short ends (R2-6), the fifth puts a
       channel between every two slices, the west arm's returns merge by column, and the global router
       gets all of M7 over the slices, which it had first taken as blocked and then halved for wide vias
       that the top never uses.
   * - DR-14
     - Repeaters bring the top from 17,000 synthesized to about 23,000 placed cells and hold buffers add
       to each slice, so ``ENTRIES`` chosen from synthesized counts overshoots 209,000 once placed.
     - medium
     - ``ENTRIES`` is set from placed counts, and the queues are cut to the shallowest depths that hold
       the rates.
     - Slice placement runs 1 and 2, top placement run 1. Not met so far. At ``ENTRIES`` = 32, the
       lowest accepted value, the placed total is about 314,000 cells (8 x 33,664 + 44,858) against
       209,000.
   * - DR-15
     - At about 1.9 W/mm2, a top whose M9 mesh is fed at one point a bump drops about 3.2% by itself,
       more than the 3% of both levels together.
     - medium
     - 0.5% for the slice and 2.5% for the top (0.75% and 2.25% until the slice was measured), with
       sources on the M9 straps under each bump pad.
     - Half run. The slice drops 0.353% in sign-off (slice route run 4), within its 0.5%. The top's
       sign-off ``ir``, fed at the points on the M9 straps that the top's grid stage writes, waits for
       its routed database.
   * - decision 9
     - Die 1's ``WriteBack X`` is in flight when a ``SnpInvalid`` of a ``WriteLine X`` reaches die 1,
       which answers from its write-back buffer. The ``WriteLine`` retires, and the ``WriteBack``,
       granted on an idle line, writes the old data over the new.
     - high
     - A die answers a snoop of a line whose ``WriteBack`` awaits its ``Grant`` or ``Retry`` only after
       that answer has arrived, so the ``WriteBack`` waits behind the snooping owner and is stale.
     - ``ha_messages`` (``model_writeback_after_snoop.txt``), ``+test=snoops``
   * - decision 9
     - Die 1's ``WriteBack X`` is retried, die 1 answers a ``WriteLine X`` snoop from its write-back
       buffer, and after the ``WriteLine`` retires it sends the ``WriteBack`` again, which writes the old
       data over the new.
     - high
     - A die never sends again a retried ``WriteBack`` that it has answered a snoop from.
     - ``ha_messages`` (``model_retried_writeback_dropped.txt``), ``+test=snoops``
   * - decision 10
     - A write-back buffer that has answered a ``SnpInvalid`` answers a later snoop with its data, which a
       ``WriteLine`` has since overwritten.
     - high
     - After answering a ``SnpInvalid`` of its line, a write-back buffer answers as a miss.
     - Reference model test ``test_write_back_buffer_stops_after_snp_invalid``. No case file under
       ``tests/cases/``, because the message model has no hazard switch for this rule.
   * - decision 11
     - Die 1 sends ``WriteLine X`` behind its own ``WriteBack X``. Until that ``Comp`` arrives its
       write-back buffer still answers a snoop with the older data.
     - high
     - A die sends no ``WriteLine`` to a line while its own ``WriteBack`` of that line awaits ``Comp``.
     - ``ha_messages`` (``model_write_line_behind_writeback.txt``)
   * - R2-1
     - Die 1's ``WriteBack X`` gets ``Retry``. The ``SnpInvalid`` of die 2's ``WriteLine X`` reaches die
       1, which answers with its dirty line, so nothing is marked stale. Die 2's data is written and
       its entry retires, then die 1 sends its ``WriteBack`` again, which is granted on an idle line and
       writes the old line over the new. The same happens when die 1's answer overtakes its
       ``WriteBack`` still on its way to the block.
     - high
     - None in the block. Requester rules 2 and 3 already forbid both orders: a die answers only after
       its ``WriteBack``'s ``Grant`` or ``Retry`` has arrived, also while the ``WriteBack`` is queued,
       and never resends a ``WriteBack`` after answering from its buffer. Both are now also stated as
       what the block sees at its pins.
     - ``ha_messages`` (``model_writeback_after_snoop.txt``, ``model_retried_writeback_dropped.txt``).
       Testbench run ``+test=model_cases`` (a retried ``WriteBack`` at a full slice, and an answer
       given only after the ``WriteBack``'s ``Grant``)
   * - R2-2
     - A ``ReadLine`` given snooped dirty data retires on its ``CompAck`` before the ``MemComp`` of its
       ``MemWrite``, its successor's ``MemRead`` passes the write, and the late ``MemComp`` reaches a
       reused entry. A stale ``WriteBack`` that owns its line before its ``WrData`` arrives completes,
       and the beats land in the next request's buffer words.
     - high
     - The entry engine already waited for ``CompAck`` and ``MemComp`` and for both ``WrData`` beats. It
       counted snooped beats by beat number, though, so with both ports answering dirty it went on after
       one port's beats, and the other port's beats could reach a freed entry. It now counts two beats
       for each port that names a dirty die. The specification states that an entry retires only when
       nothing more is owed to it.
     - ``ha_messages`` (``model_retire_before_memcomp.txt``), reference model tests of the late
       ``MemComp``, the stale ``WriteBack`` and both dirty ports. Testbench run ``+test=model_cases``
       (retirement after ``MemComp``, a stale ``WriteBack`` before its data, two dirty ports)
   * - R2-3
     - Dies 1 and 2 hold clean copies of X from ``ReadLine``, each merges a partial store and sends
       ``WriteLine``. The second ``WriteLine``'s data carries the first die's bytes from before its
       store, and that store is lost.
     - high
     - ``ReadUnique`` (request opcode 6, read class), which snoops with ``SnpInvalid`` and otherwise
       runs as ``ReadLine``. Only its holder modifies the line, answers snoops with it once modified and
       writes it back with ``WriteBack``. The message model then showed that the holder's
       ``WriteBack`` linked behind its own ``ReadUnique`` was stale for an answer that the die gave
       before, so a retiring ``ReadUnique`` no longer passes its own die down the chain.
     - ``ha_messages`` (``model_store_needs_read_unique.txt``,
       ``model_writeback_after_own_read_unique.txt``), reference model tests. Testbench runs
       ``+test=model_cases`` (``ReadUnique`` flows, stores in turn, a holder's ``WriteBack`` behind its
       ``ReadUnique``) and ``+test=random``
   * - R2-4
     - Minimums that sum to ``ENTRIES`` are accepted. No pair can then grow past its minimum, no entry
       frees into the shared pool, no hold starts, and a starving pair with a minimum of 0 is retried
       for ever.
     - high
     - Minimums that sum past ``ENTRIES`` - 1 are refused with ``apb_pslverr``, so one entry is always
       shared.
     - ``ha_alloc_pipeline`` (``model_minimum_shared_entry.txt``), reference model test of the starving
       pair. Testbench runs ``+test=allocation`` and ``+test=model_cases`` (minimums up to ``ENTRIES`` - 1,
       a starving pair served by the shared entry)
   * - R2-5
     - The peer leaves reset first and waits for ``PORT_link_up`` before it raises ``PORT_peer_up``,
       while the block waits to see ``PORT_peer_up`` rise before it raises ``PORT_link_up``. The link
       never comes up.
     - high
     - A port raises ``PORT_link_up`` in the cycle after it has seen ``PORT_peer_up`` low after its
       reset, the peer raises ``PORT_peer_up`` only after it sees ``PORT_link_up`` high, and the port
       transfers and returns its credits once both are high.
     - Testbench runs ``+test=link`` (``PORT_peer_up`` high through the reset, a peer that follows at
       once or later, credits in cycles ``u + 2`` to ``u + 5``) and ``+test=core_reset``
   * - R2-6
     - The slice pins lie on the edge that faces a 12 um channel, which holds about 770 vertical tracks,
       while about 1,000 wires of each port must reach a pair's pins through the channel's mouths. M7
       over a slice cannot turn towards edge pins, because M6 below belongs to the slice and M8 above is
       power.
     - high
     - Every slice pin moved to the slice's short ends, the mesh port's to the north end and the
       die-to-die port's to the south end, on M3 and M5, so each port enters from its band and no bus
       runs along a channel. The M6 strips under the M7 tracks that the case suggests were not taken,
       because the short ends reach the bands directly and keep the pins off the slice's own routing.
       Every channel cut was counted again in the specification, section Floorplan.
     - Slice placement run 4, top placement runs 3 to 6. The overflow fell from 1,295,094 to 88,341 but
       is not zero (DR-13).
   * - SO-1
     - The west arm's slices 2 and 3 take their mesh traffic over slices 0 and 1 and their die-to-die
       traffic over themselves, 2,739 nets of 172 to 244 um that can take no repeater. The router sent
       many of them down the channels on M3 and M5, and they reached up to 0.958 ns of transition against
       150 ps (11,452 pins at SS). On M7 such a net would still take about 170 ps.
     - high
     - The sixth floorplan: the eight slices in one row in the north arm, each taking the mesh port from
       the north band and the die-to-die port from the middle band, and no top signal routed over a slice.
     - Make signoff run 1, top placement runs 21 and 22, top route run 14. At placement 5 pins are over the
       limit on the estimate, none of them on a held net, against 3,691. Routed and signed off, the worst
       transition falls from 0.958 to 0.489 ns, but 13,775 pins are over at SS (top route run 14), against 5
       on the placement estimate. On the RTL freeze, with the estimate from routed wires and the slice pin
       buffers, 819 pins are over at SS, the worst 0.311 ns (top route run 15). Not met.
   * - R3-1
     - The returns of slices 0 to 3 and of slices 4 to 7 are merged apart, so a cut through channel 1 or 5
       carries a group's returns both ways: 1,249 nets cross the north band and 1,384 the middle band there,
       against about 980 in bands of 51.3 um at 19.1 wires a um.
     - high
     - North band 67.5 um and middle band 72.9 um, sized from those cuts.
     - Top placement run 21 overflowed by 631 at global route, 599 on M6. Top placement run 22.
   * - R3-2
     - In the functional mode a slice may take 585 ps from its clock to ``scan_out`` and the top gives the
       chain end another 625 ps, which leaves nothing for the wire to the west edge, 309 um from slice 0 to
       864 um from slice 7. Slice 7's chain ends miss by 118.3 ps at placement.
     - high
     - The scan pins stand level with the north band, where the slices' scan pins are. The tester uses the
       chain ends in the shift mode alone, so in the functional mode setup from and to them is a false path,
       with its reason and proof in the constraints, and only their hold is timed. The shift mode keeps its
       2 ns budget.
     - Top placement run 22; top timing run 1, in which no scan path is timed for setup in the functional
       mode and setup at TT is met (-42.3 ps on a scan input in top route run 14).
   * - R3-3
     - The crossing alignment moves repair buffers after the last transition repair, which leaves nets of
       up to 406 um with no repeater (``net56796``, 430 ps).
     - high
     - Placement and the tree stage repair transitions once more after the alignment and align the new
       buffers.
     - Transition probe of top placement run 22.
   * - R3-4
     - ``scan_mode`` is held by case analysis during repair, so its net of 365 um from the west edge to the
       reset bypass gets no buffer: 715.6 ps.
     - medium
     - The placement stage lets it free for the port buffers and the transition repair.
     - Transition probe of top placement run 22.
   * - R3-5
     - The top's registers spread over 109.2 ps at SS and 122.9 ps at FF after the tree, against the 30 ps
       of the top's trees, and the slices' clock pins over 45.7 ps at FF. About 100 registers in the east
       are clocked 60 to 100 ps late behind buffers that the clock-net repair added after the tree was
       balanced.
     - medium
     - The tree builder buffers its own long wires every 60 um, so that it balances them. A matched trunk
       to the eight slice pins, which the case proposes, is not built.
     - Tree stage of top placement run 22, top route run 14: not met, the spread across the hierarchy
       174.9 ps at SS routed, and sign-off's port skew failing at 100.5 ps. With the designed trunk of top
       placement run 24, top route run 15 reads 65.1 ps at SS across the hierarchy, and port skew passes.
   * - R3-6
     - The specification gave the channels as 11.81 um (they are 11.90) and said that no top signal
       crosses a slice, while 68 connections between channels still go round one.
     - low
     - Corrected in the specification, section Floorplan.
     - Review of the text.
   * - R5-1
     - The slice's views give its register latency (342.2 to 399.9 ps at SS) as scalars, written with an ideal
       edge at ``clk_core`` because the views carry no driver. In the top each north quarter's BUFx16f drives two
       slice pins 39.7 um away, and on the tree stage's estimate the pins see 29.6 to 30.0 ps of transition at SS
       and 20.6 to 20.9 ps at FF. On the routed slice with its own SPEF, the registers' midpoint moves from 373.0 to
       381.2 ps at SS with 30 ps at the pin, and from 226.7 to 231.3 ps at FF with 21 ps. In top placement run 24
       the slices' registers therefore lie 6.6 to 8.7 ps after the top's at SS, not -1.7 to +0.4 ps. At global
       route, with the same pin transition, slice 2 lies 9.5 ps after them, against the target of 10 ps. The flow
       and sign-off read the same views, so both read hold at every slice input about 4.5 ps better at FF than
       flat timing does. The specification's section Slice boundary still says that the clock pin is driven
       within 3 um.
     - medium
     - The slice's views are written with the transition that the top gives ``clk_core`` at each corner (30 ps at
       SS and 21 ps at FF, and the typical corner's figure from the tree stage), so that the tree stage's target
       and every arc of the views include the later registers. The section Slice boundary gives that transition
       in place of the 3 um. Not made yet.
     - Flat timing across the hierarchy on the tree stage's database of the next top placement run. Each slice's
       register mean must lie within 10 ps of the top's at SS and at FF, and agree with the offsets that the tree
       stage reads from the views.
   * - R5-2
     - The hold repair of every top stage sets a hold uncertainty of 9 ps on ``u_slice*/clk_core``, which is rev
       A's 5 ps plus 4 ps for the hold that flat timing loses inside a slice. OpenSTA takes a pin's uncertainty in
       place of its clock's. With the clock at rev B's 10 ps, the hold path into ``u_slice3/cfg_valid`` at FF
       reads 10.0 ps of uncertainty, and 9.0 ps once the pins carry the repair's value. A rev B top ECO that uses
       the same repair therefore leaves each slice input 1 ps over sign-off's check instead of 4 ps. With the
       4.5 ps of R5-1, an input repaired to +2 ps misses by about 3.5 ps in flat timing.
     - medium
     - The constraints give the revision's hold uncertainty as a variable, and the hold repair sets the slice
       pins to that value plus 4 ps rather than to a fixed 9 ps. Not made yet.
     - Rev B top ECO run. The repair must apply 14 ps at the slice pins, and flat timing at FF must show no hold
       miss at a slice input.
   * - R5-3
     - The latency lines and group buffers are trimmed at SS alone. An SLVT BUFx4 line cell falls from 21.6 ps at
       SS to 13.7 ps at FF (a ratio of 0.63), while the tool's LVT tree buffers below it fall by 0.56 to 0.57, so
       each line cell leaves its region about 1.4 ps later at FF. In top placement run 24 the regions with eight or
       nine line cells (``channel_upper``, ``channel_lower``, ``north_3`` and ``middle_3``) lie 4.6 to 6.1 ps after
       the target at FF. Those with four or five (``north_1`` and ``middle_1``) lie 0.2 and 2.0 ps before it. At SS
       every region lies within 2 ps. The specification gives the lines the ratio of the slice's own tree (0.61).
     - low
     - A long line takes LVT BUFx4 (25.9 ps at SS, 15.1 ps at FF) for part of its SLVT cells. Fewer cells then
       give the same delay at SS and less at FF. The group trim ends when every group lies within 3 ps of its
       target at FF as well as at SS. The section Clock tree gives the measured ratios. Not made yet.
     - Tree stage of the next top placement run, with the group means reported at both corners.
   * - R5-4
     - The specification's section Clock tree says that every slice pin lies twelve buffers from the clock pin,
       but its trunk table lists ten on each path, because it leaves out the buffer at the pin
       (``clock_trunk_port``) and the one at the split that both branches share (``clock_trunk_channel``). The band
       table of the section Floorplan puts the APB slave, the register block and the die-to-die registers of the
       notch's west edge in the west arm. The placement of top placement run 22 has no flip-flop there, only pin,
       repair and hold buffers. The APB slave's registers stand at x = 229 to 233 um in the middle band, and the
       section Clock tree says that the west arm holds no ``clk_core`` register.
     - low
     - Corrected in the specification. The trunk table lists the buffer at the pin and the shared buffer at the
       split, and the band table gives the west arm's real contents.
     - Review of the text.
