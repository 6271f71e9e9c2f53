Verification
============

The behaviour of DJEMBE-HA is checked against a reference model written in Python from the interface
specification, before and apart from the RTL. The model stands for one slice (allocation, tracker and
every transaction's message flow) and for the top's interleave hash and register block. The testbench
predicts outcomes with it, and its own tests replay each design-review finding and each Murphi
counterexample.

Reference model
---------------

The model is the package ``model/`` and uses only the Python standard library. It reads sizes,
opcodes and flit layouts from ``rtl/ha_pkg.sv`` at import, so a change to the package reaches the
model without an edit.

=====================  ==================================================================
module                 contents
=====================  ==================================================================
``model/package.py``   parser of ``ha_pkg``, flit layouts with ``pack`` and ``unpack``
``model/slice.py``     ``SliceModel``: allocation, line compare, owner links, entry flows
``model/top.py``       ``slice_of`` (interleave hash), ``RegisterBlock``, ``TopModel``
``model/system.py``    ``Environment``: memory, I/O target, die caches and requesters
``model/trace.py``     reader and replay of the protocol-model case files
=====================  ==================================================================

``SliceModel.step()`` is one ``clk_core`` cycle of the allocation-grant stage. A test feeds the
inbound channels and steps the clock. Every outbound message is appended to ``outbox`` as a
``Message`` with its port, channel, cycle, flit fields named as in ``ha_pkg`` and, for a data beat,
its 256-bit value. ``Message.flit()`` packs the full-width flit or tag with reserved bits zero.

========================================  ============================================================
call or attribute                         use
========================================  ============================================================
``request(port, opcode, die, ...)``       request at the tail of the port's receive queue
``response(port, opcode, entry, ...)``    response flit (``CompAck``, ``MemComp``, ``SnpResp``)
``data(port, opcode, entry, beat, v)``    data beat (``WrData``, ``MemData``, ``SnpRespData``)
``request_flit``, ``response_flit``       the same from packed ``slice_*_in_t`` words
``data_flit``                             a data beat from a packed ``slice_tag_in_t`` tag
``configure(address, data)``              configuration bus write (``CFG_*`` addresses)
``step()``                                one cycle, returns the messages built in it
``outbox``                                every outbound message in the order built
``decisions``                             each allocation decision (port, request, entry, link)
``consumed``                              each response and data flit taken from a queue, by cycle
``events``, ``counts``                    ``event_*`` pulses of the last cycle and their totals
``idle()``                                no live entry, no queued flit and no hold
``check()``                               invariants below, run after every step by default
========================================  ============================================================

A flit that the entry's state does not expect raises ``ProtocolError``. So does a message that breaks
one of the requester rules below, checked as the message is handed to the model. A broken allocation
or ownership rule raises ``InvariantError``.

* A die sends no request to a line while an earlier request of its own to that line waits in a
  receive queue or has been retried, except the retried request itself.
* A die sends no ``WriteLine`` to a line while its own granted ``WriteBack`` of that line has not had
  its ``Comp``.
* A die answers a snoop of a line only after its ``WriteBack`` of that line has had its ``Grant`` or
  ``Retry``.
* A retried ``WriteBack`` is never sent again once its die has answered a snoop of the line.
* A die whose granted ``WriteBack`` has answered a ``SnpInvalid`` of the line answers no later snoop
  of that line with data until the ``Comp``.

``Environment`` keeps these rules on the dies' side. A die holds a snoop answer back while its
``WriteBack`` of the line is in flight, answers from its write-back buffer with data until the buffer
has answered a ``SnpInvalid``, drops a retried ``WriteBack`` once it has answered, and frees the buffer
at the ``Comp``.

Cycle order
~~~~~~~~~~~

Within one step the model works in this order, which fixes the outcome where events meet:

#. At most one response and one data flit is taken from each port's queue, responses first and the
   mesh port before the die-to-die port. An entry whose last event arrives retires in this cycle.
#. Each owner entry advances its flow and builds its outbound messages.
#. The allocation-grant stage decides one request from the registered state. Entries retiring in
   this cycle are still live, so a request to their line is linked behind them.
#. The decision, the retirements, the hold and the counters are committed. A retired entry is free
   from the next cycle. Its successor, including one linked in this same cycle, becomes owner and
   acts from the next cycle.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

The model settles these points, where the specification is silent or leaves a choice, as follows,
and the testbench follows the model:

* While the enable is clear, one request a cycle is still arbitrated and retried.
* The round-robin pointer moves past the picked die on every decision, grant or retry. When both
  heads belong to starving pairs, round-robin decides.
* A request-channel flit with another opcode is dropped without taking the cycle's decision.
* A hold starts from the starvation counters and hold state as registered at the start of the cycle,
  so no hold starts in the cycle in which another ends. The model can retire several entries in one
  cycle, where the design retires one a cycle. Among them an entry frees into the shared pool when its
  pair's registered occupancy, less earlier retirements of the same cycle, exceeds the pair's minimum,
  and the lowest-numbered one that qualifies is held, which is one of the design's retirement orders.
* A held entry is kept for ``HOLD_TIMEOUT`` cycles after the cycle in which it freed, and a time-out
  of 0 keeps it for one cycle.
* ``event_conflict`` is raised only for a granted request.
* When both ports return ``SnpRespData`` for one ``ReadLine``, the model keeps the beat that it takes
  later, one of the outcomes that the specification allows.
* ``SnpResp`` must name only snooped dies (``snoop_valid``), and ``snoop_dirty`` only answering dies.
  ``CompAck`` and ``WrData`` must come on the requester's port, ``MemData`` and ``MemComp`` on the mesh.
* A write to a reserved bit is ignored without ``apb_pslverr``, and ``apb_paddr[1:0]`` is not
  decoded. A ``CONTROL`` write that changes the local die is checked against the enable before the
  write.

Invariants
----------

``SliceModel.check()`` runs after every step. Each rule below raises ``InvariantError`` when broken.

=================================================  ==================================================
rule                                               broken by
=================================================  ==================================================
occupancy counters match the live entries          a lost or doubled counter update
minimums sum to at most ``ENTRIES`` - 1            a configuration the register block must refuse
a held entry is free                               a grant of the held entry to another pair
a hold leaves the shared pool at 0 or more         a hold on an entry owed to a reservation (DR-9)
free less unused less held is 0 or more            a grant with no free entry that is not held
no starvation count or hold with the enable clear  a hold that outlives reconfiguration (DR-10)
one owner per line, and it is the oldest entry     a link lost at retirement (DR-6)
each later entry linked behind the next older one  a broken successor chain
=================================================  ==================================================

Testbench checking
------------------

The self-checking testbench is written in SystemVerilog and does not call the model. Its scoreboard
applies the model's rules at the top's ports, and its directed cases are the scenarios of the model
tests, with the outcomes that the model gives for them. Credits, link-up and the latency of the
crossbars are checked by the testbench alone, because the model does not contain them.

Scoreboard rules
~~~~~~~~~~~~~~~~

#. Every request gets exactly one ``Grant`` or ``Retry`` on the port it came in on, with its die and
   transaction ID, and with the slice given by the hash masks in force. A ``Retry`` names entry 0.
#. A ``Grant`` names an entry that no live transaction of that slice holds. An entry is live from its
   ``Grant`` until the last message owed to it has reached the pins (DJEMBE-HA ports and registers,
   section Messages), so a write's entry may be named again before its ``Comp`` has left them.
#. After a ``Grant`` the flow for that opcode, as the model builds it, gives the set of outbound
   messages. Every field is compared (opcode, die, transaction ID, line, offset, die mask, slice,
   entry, attributes, beat), and a missing, extra or unexpected message is an error.
#. Snoops go to the dies other than the requester: the local die on the mesh port with
   ``die_mask = 1 << local_die``, and the other remote dies on the die-to-die port in one message.
#. Data is compared by value. Memory is a reference store updated in grant order per line. A
   ``CompData`` carries the dirty die's line when a snoop supplied one, otherwise memory. A
   ``WriteLine`` writes its own ``WrData``, never snooped data. A stale ``WriteBack`` gets ``Comp``
   with no ``MemWrite``.
#. Per line, a transaction sends its first snoop or memory request only after the previous owner's
   last message. ``CompData`` beat 0 comes before beat 1, and the ``Grant`` before any other message of
   its entry. Order between entries is otherwise free.
#. ``ALLOC_COUNT`` equals the ``Grant`` count and ``RETRY_COUNT`` the ``Retry`` count while enabled,
   read after traffic stops. ``CONFLICT_COUNT`` and ``HOLD_COUNT`` equal the totals that the model
   gives for the directed cases.

Grant and retry outcomes and entry numbers are compared exactly only in the directed cases, where no
retirement is in doubt. In random traffic the cycle in which a response reaches the slice is not
fixed by the specification. There a ``Retry`` is accepted when the allocation rules, with every
retirement not yet certain counted as live, also give a retry, and a ``Grant`` when they give a grant
with those retirements counted as done.

Each cycle
~~~~~~~~~~

* ``valid`` only while the sender holds a credit, and a transmit ``valid`` at least 4 cycles after the
  credit pulse that it uses. At most one credit pulse a cycle, never more than 4 credits out on a receive
  channel, and no transfer while ``PORT_link_up`` or ``PORT_peer_up`` is low.
* ``PORT_link_up`` rises in the cycle after the first cycle out of reset in which ``PORT_peer_up`` is
  low, and falls in the cycle after the peer falls in state up. The 4 receive credits come in cycles
  ``u + 2`` to ``u + 5``, where ``u`` is the first cycle with both high.
* No control output unknown after reset, and no transfer accepted during a reset.
* At most 8 cycles from a request at a pin to its ``Grant`` or ``Retry`` at a pin when uncontended.
* Each APB transfer: ``apb_pslverr`` and read data as ``RegisterBlock`` gives them. ``apb_pready`` and
  ``apb_pslverr`` are 1 only in the completing cycle, and ``apb_prdata`` keeps the last completed value.
  A transfer completes within 12 ``pclk`` cycles of its access phase, counting only cycles in which
  ``clk_core`` runs, and one that starts while ``clk_core`` is stopped does not complete before it runs
  again, since every access crosses into ``clk_core`` and back.

Environment
~~~~~~~~~~~

The testbench's peers follow the rules of DJEMBE-HA ports and registers, section Links. A peer lowers
``PORT_peer_up`` while it sees ``PORT_link_up`` low, raises it after seeing it high (at once or after
a set number of cycles), and advertises its credits from that cycle. Memory answers a ``MemRead`` or
``IoRead`` as soon as it reaches the pins, so its data can wait in the slice for the entry's ``Grant``.
The dies keep the requester rules. Where the specification leaves the timing free, the testbench
varies it: the two beats of a line come in either order and up to 20 cycles apart, snooped data may
come ahead of its ``SnpResp``, and a test may hold back any answer (``CompAck``, ``MemComp``, ``WrData``,
snoop answers) or stop returning the credits of one channel. A core reset abandons every open
transaction, and the lines of those transactions leave the memory check.

Runs
~~~~

The runs are listed in ``designs/djembe_ha.json``, and the slice's configuration uses the same
testbench with every copy of ``ha_slice`` under test.

================  =====================================================================================
run               contents
================  =====================================================================================
``workload``      every class from both ports uncontended, the ports' data rates with 5 transmit credits
                  returned one cycle after each flit (``port_gbps``), one slice whose entries hold
                  nothing but ``CompData`` beats for both ports (``slice_beats_per_cycle``), and one
                  allocation a cycle into one slice while eight entries collect snoop answers
                  (``alloc_per_cycle``)
``conflicts``     chains of six on one line, the same line from both ports in one cycle, a request
                  around its owner's retirement, random chains over a few lines
``allocation``    retry at full occupancy, reservations, starvation and the hold with its time-out, a hold
                  never taken from a reservation, the enable clear, minimum sums, every slice and die
``snoops``        every requester with and without the snoop attribute, dirty local and remote dies,
                  stale and retried ``WriteBack``, random snoop traffic
``io``            ``IoRead`` and ``IoWrite`` from every die, undefined request opcodes, mixed I/O traffic
``apb``           reset values, unmapped addresses, reads and writes with ``apb_paddr[1:0]`` not zero,
                  which must reach the register at the address with those bits cleared, field widths,
                  write refusals, counters, a read and a counter write made while ``clk_core`` is
                  stopped, the read just after a completion, a hold stranded by the enable clear,
                  reconfiguration in mid-traffic
``core_reset``    core reset in mid-traffic with an APB access in flight, flits and credits while the
                  link is down, the enable cleared in every slice by the reset, an APB write in its
                  access phase when a 3-cycle core reset falls, and six core resets of exactly 2
                  ``clk_core`` cycles in heavy traffic. The peers send a flit on every receive channel of
                  both ports in each of the two cycles after the fall, after which the four event
                  counters must read 0 before any request, and a read and a write from each port to each
                  slice must all be answered within 200 cycles and finish within 1,000
``apb_reset``     ``presetn`` during a read and a write and while idle, an access in the first cycle after it,
                  a one-cycle ``presetn`` pulse at each of five cycles of a read, each followed by a read in
                  the first cycle after it
``link``          ``PORT_peer_up`` high through the reset, a peer that follows at once or later, credit
                  pulses ignored before the port is up, each peer falling in mid-traffic with its error bit
                  cleared by writing 1, ``PORT_link_up`` at the third rising edge after the reset, the
                  scan-mode reset bypass
``random``        2,400 cycles of mixed traffic with random minimums, thresholds, hash masks, line bits 45 to
                  32 and credits, then bursts from both ports into one slice at a time under random masks
                  over all 46 line bits and under their complements
``model_cases``   the Murphi counterexamples, and the directed cases of the second protocol review:
                  a retried ``WriteBack`` at a full slice, retirement after ``MemComp``, a stale
                  ``WriteBack`` before its data, two dirty ports, ``ReadUnique`` flows, stores in turn,
                  a holder's ``WriteBack`` behind its ``ReadUnique``, minimums up to ``ENTRIES`` - 1, and a
                  ``ReadUnique`` in every entry of every slice, twice with a ``WriteBack`` of the answering
                  holder behind it (stale) and once with its requester's own ``WriteBack`` behind it
``capacity``      every entry of every slice with seven kinds of flow (dirty snoops, chains compared in
                  the cycle after the owner's grant and from its line register, I/O, writes and
                  write-backs with reversed beats), a retry of every die at full occupancy, every pair's
                  reservation afterwards, die arbitration, data back-pressure in both directions, a
                  ``Grant`` held ahead of its ``CompData``, a retirement and a grant of one pair in one
                  cycle, a hold on a chosen entry, a threshold of 255, a hold for every pair
================  =====================================================================================

The ``ReadUnique`` cases of ``model_cases`` place their owners through the allocator's first-free order.
In one half of each round the owners are granted first and take entries 0 to 15 of every slice. In
the other half, kept requests take entries 0 to 15 first, the owners take entries 16 to 31, and the
kept requests retire before the requests that wait behind the owners arrive. An owner outside its
half fails the case, and at the end every entry of every slice must have held an owner answered by
the local die and one answered by a remote die, and an owner followed by its own die's ``WriteBack``.
The stale case catches the top's ``ReadUnique`` mutant below. No mutant of the default draw lies behind
the own-``WriteBack`` case, so it was run once on a copy of the RTL in which a ``ReadUnique`` passes its
own die down, and it failed there with ``WriteBack ... completes without writing memory``.

Results
~~~~~~~

All twelve runs pass on both configurations (``signoff run signoff/NAME.toml --only bench``, commit
3f20cff). On commit 6e6a9b2 ``apb_reset`` failed on the RTL, and on commit 580bf9d ``apb`` and
``core_reset`` fail with the testbench of commit 3f20cff, as given under RTL faults below. Run times
are Verilator's, from the sign-off command's build of commit 3f20cff at the slice's configuration,
12.8 s for all twelve. With the testbench of that commit the slice's gate-level simulation
(``signoff run signoff/ha_slice.toml --only gatesim``) also passes all twelve runs on the synthesized
and the final netlist of slice route run 2b, from three random starts and from all ones.

The top's gate-level simulation on the netlist of top route run 3's global route passed 23 of its 24 runs. The
``link`` run failed on the final netlist from every start, because its scan-mode reset step raised ``scan_en``
with ``scan_mode``. The ports' registers are scan flops there, which shift while ``scan_en`` is high, and their
reset goes through their data inputs, so ``PORT_link_up`` stayed high. The RTL has no scan flops, so the RTL run
and the synthesized netlist's passed. The step now keeps ``scan_en`` low, and all 24 runs pass on the same two
netlists.

================  ======  ========  ================================================
run               cycles  seconds   figures
================  ======  ========  ================================================
``workload``       3,592     0.43   ``port_gbps`` 25.6, ``alloc_per_cycle`` 1.00,
                                    ``slice_beats_per_cycle`` 0.75
``conflicts``      4,296     0.44
``allocation``     7,752     0.77
``snoops``         6,656     0.87
``io``             3,840     0.49
``apb``           17,332     1.90   fails on 580bf9d with 16 checks, passes from efcd712 on
``core_reset``     9,664     1.03   fails on 580bf9d at all six 2-cycle resets, passes from
                                    efcd712 on
``apb_reset``      2,560     0.36   failed on 6e6a9b2 with 4 checks, passes from 580bf9d on
``link``           2,800     0.30
``random``         8,504     1.18
``model_cases``   16,064     1.89
``capacity``      20,568     3.08
================  ======  ========  ================================================

The transmit data queue of a slice is one pool of three beats that both ports share, which the
specification sizes for 0.75 beats a cycle (DJEMBE-HA specification, section Queues). Under uniform
hashing every port still moves one beat a cycle when a slice sends fewer, so the port rates do not
show the queue's own rate, and under sustained reads the issue arbiter holds a slice below it (same
section). ``workload`` therefore holds back the data credits of both ports while 28 ``ReadLine`` of all
four dies take entries of slice 2 and receive their memory data, then returns the credits. The slice
then has nothing to send but ``CompData`` beats, and their spacing at the pins (the beats less one,
over the cycles from the first beat to the last) must be at least 0.75. It is 0.75 on commits 1644442
and 739ef8e (46 intervals in 61 cycles).

Mutants
~~~~~~~

Mutants are drawn by the sign-off command with its default seed (``signoff run signoff/NAME.toml --only
mutants``). The draw follows the text of each expression, so edits elsewhere seldom move it.

=============  ========  =================  =================  ===================================
level          commit    all (bar 85%)      control (bar 70%)  survivors
=============  ========  =================  =================  ===================================
``djembe_ha``  455bdf9   27 of 30, 90.0%    20 of 20, 100%     three, given below
``djembe_ha``  580bf9d   29 of 30, 96.7%    20 of 20, 100%     issue arbiter pointer of slice 6
``djembe_ha``  739ef8e   29 of 30, 96.7%    20 of 20, 100%     issue arbiter pointer of slice 6
``djembe_ha``  3f20cff   28 of 30, 93.3%    20 of 20, 100%     issue arbiter pointer of slice 6,
                                                               first slice reset flop
``ha_slice``   580bf9d   27 of 30, 90.0%    20 of 20, 100%     transmit data room, mesh response in
                                                               the idle term, reloaded headroom
``ha_slice``   739ef8e   28 of 30, 93.3%    20 of 20, 100%     mesh response in the idle term,
                                                               reloaded headroom
``ha_slice``   3f20cff   28 of 30, 93.3%    20 of 20, 100%     mesh response in the idle term,
                                                               reloaded headroom
=============  ========  =================  =================  ===================================

Commit 017da9c gave the same figures as commit 580bf9d at both levels, and commit 1644442 the same
as commit 739ef8e. The RTL changes after commit 455bdf9 moved the top's draw. With the testbench of
that commit three mutants survived at the top:

==============================================  ============================================  ==========
survivor                                        reached by                                    now
==============================================  ============================================  ==========
a ``ReadUnique`` in one entry of slice 6 drops  a ``WriteBack`` of die 0 behind that entry,    caught by
die 0 from the dies it passes down              while the directed case used only the first   ``model_cases``
                                                entries of each slice
line bit 39 stuck at 0 in the ``HASH_MASK2``    a mesh request with line bit 39 set in the    caught by
term of the mesh port's fourth request-queue    last queue entry, while the bench's lines     ``random``
entry                                           kept bits 32 to 41 nearly constant
issue arbiter pointer bit 8 of slice 6          nothing at the pins                           survives
==============================================  ============================================  ==========

The four survivors of commit 580bf9d, and the one that the reset change of commit efcd712 added, were
each taken back to the specification. One is now caught, and four change nothing that the specification
fixes at the pins, so no test written from it can fail on them:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - result
   * - ``u_slice6.u_engine.u_issue_arbiter.above_last[8]`` stuck at 1 (``ha_rr_arbiter.sv``, line 40),
       top
     - Entry 8 of slice 6 is taken ahead of the entries above the arbiter's pointer whenever it has a
       message. The arbiter still picks exactly one requesting entry a cycle, and an entry asks only
       while it has a message to send, so no entry waits without bound. Only the order of different
       entries' messages changes, which the specification leaves free (DJEMBE-HA specification,
       section Flows).
     - survives, order free
   * - ``data_placed < 3'(POOL_FLITS - 1)`` stuck at 0 in ``data_room`` (``ha_rsp_sched.sv``, line
       292), slice
     - After every data beat that a slice decides, it decides none in the next cycle, so its transmit
       data queue drains at most 0.5 beats a cycle instead of the 0.75 that it is sized for.
     - caught by ``workload`` from commit 1644442 (0.51 beats a cycle)
   * - ``mesh_response_valid`` stuck at 0 in the slice's input ``empty`` term (``ha_slice_in.sv``,
       line 263), slice
     - The slice may report idle while a mesh response sits in its receive register. A response names
       an entry that awaits it (DJEMBE-HA ports and registers, section Messages), and that entry stays
       live until the response has been taken. The live entry already keeps the slice from reporting
       idle in every such cycle, so ``STATUS[0]`` cannot change under traffic that keeps the
       specification's rules.
     - survives, no output changes
   * - ``slice_reset_pipe[0]`` stuck at 1 (``djembe_ha.sv``, line 163), top, from commit efcd712
     - The slices leave reset one cycle after the top's own flops instead of two, and still enter it one
       cycle after them. A slice in reset takes nothing, and the first flit that can reach a slice after a
       core reset arrives later than either release: a port raises ``PORT_link_up`` at the third rising edge
       of ``clk_core`` after ``core_rst_n`` rises, and a flit then passes the port's receive queue and the
       crossbar (DJEMBE-HA ports and registers, section Links). APB configuration reaches the slices only
       once a transfer has crossed into ``clk_core`` through the core handshake, which first waits for the
       core's ready flag to cross to ``pclk``. The slices' outputs in that cycle are their reset values
       either way.
     - survives, no output changes
   * - ``reload_old[5]`` stuck at 0 (``ha_allocator.sv``, line 176), slice
     - Bit 5 of a pair's reservation headroom (its minimum less its occupancy) as it stood before a
       ``RESERVE_MIN`` write. A write is accepted only while every slice is idle, when the headroom
       equals the minimum, and the minimums sum to at most ``ENTRIES`` - 1 (31), so the bit is
       always 0.
     - survives, no output changes

Coverage
~~~~~~~~

The sign-off command counts the lines and branches of the RTL that the twelve runs reach together
(``signoff run signoff/NAME.toml --only coverage``), each module once whatever the number of its
instances, and requires 90% of each. It measures only when every run passes.

=============  ========  ==================  ==================
level          commit    lines               branches
=============  ========  ==================  ==================
``djembe_ha``  455bdf9   815 of 817, 99.8%   367 of 369, 99.5%
``djembe_ha``  5b3f79f   817 of 817, 100%    368 of 369, 99.7%
``djembe_ha``  580bf9d   822 of 822, 100%    373 of 374, 99.7%
``djembe_ha``  739ef8e   822 of 822, 100%    374 of 374, 100%
``djembe_ha``  3f20cff   825 of 825, 100%    376 of 376, 100%
``ha_slice``   455bdf9   495 of 495, 100%    224 of 224, 100%
``ha_slice``   5b3f79f   495 of 495, 100%    224 of 224, 100%
``ha_slice``   580bf9d   495 of 495, 100%    224 of 224, 100%
``ha_slice``   739ef8e   495 of 495, 100%    224 of 224, 100%
``ha_slice``   3f20cff   495 of 495, 100%    224 of 224, 100%
=============  ========  ==================  ==================

On commit 580bf9d the one branch that the top did not reach was the register block's wait for the
acknowledge of the previous access to fall before a new access starts (``ha_apb_regs.sv``, line 148).
With ``clk_core`` running at its period the acknowledge falls within two ``pclk`` cycles of a
completion, before the next access phase can begin, so only a stopped ``clk_core`` reaches the
branch. The specification gives that case a behaviour, because every access crosses into ``clk_core``
and back, and a transfer completes within 12 ``pclk`` cycles of its access phase while ``clk_core``
runs (DJEMBE-HA ports and registers, section APB transfers). From commit 1644442 on, ``apb`` stops
``clk_core`` in the cycle that completes a read and starts a read of ``HOLD_TIMEOUT`` while it is
stopped. That read must not complete before the clock runs again, and must then complete within 12
``pclk`` cycles with the register's value. A counter write made while the clock is stopped must
likewise complete after it and clear the counter. The top has reached every branch since. Coverage
runs in CI at both levels from commit 580bf9d on.

No mutant of the default draw lies in that branch, so the case was run once on a copy of the RTL of
commit 739ef8e in which the slave starts a transfer without waiting for the acknowledge to fall. The
read made while ``clk_core`` is stopped then completes at once with the data of the read before it,
and ``apb`` fails::

   BENCH FAIL [apb cycle 11492] APB  read of 00c completes while clk_core is stopped
   BENCH FAIL [apb cycle 11492] APB read made while clk_core is stopped: pslverr 0 data 48410820
   BENCH FAIL [apb cycle 11527] APB        write of 100 completes with prdata 48410820
   BENCH FAIL [apb cycle 11588] APB read of 100 gives 00000006, expected 00000000

No exclusion is used. On commit 455bdf9 the top missed two points of the register block. One is the
write that clears the mesh peer-down error bit ``STATUS[9]``, which the ``link`` run now makes. The
other is the branch in which an access waits for the acknowledge of an abandoned access to fall in
the ``pclk`` domain. It is reached only when ``presetn`` is low for a single ``pclk`` cycle just after a
read has been handed to the core. ``apb_reset`` drives such pulses from commit 6e6a9b2 on and fails
with them, so the command measures neither coverage nor mutants on these commits until the RTL is
fixed. On a copy of commit 6e6a9b2 whose failing checks in ``apb_reset`` only print, the top reaches
817 of 817 lines and 369 of 369 branches, so the pulses do reach that branch. Since the fix of commit
580bf9d the slave starts no transfer after a reset until the acknowledge has been low for three cycles,
so the pulses no longer reach it, and the stopped ``clk_core`` of ``apb`` does.

RTL faults
~~~~~~~~~~

``apb_reset`` fails on the RTL of commit 6e6a9b2 at both levels (``signoff run --only bench``)::

   BENCH FAIL [apb_reset cycle 1723] apb_pready 1 apb_pslverr 0 during or just after presetn
   BENCH FAIL [apb_reset cycle 1728] APB read after a presetn pulse in cycle 2 of a read: pslverr 0 data 48410820
   BENCH FAIL [apb_reset cycle 1819] apb_pready 1 apb_pslverr 0 during or just after presetn
   BENCH FAIL [apb_reset cycle 1963] apb_pready 1 apb_pslverr 0 during or just after presetn

The APB slave takes ``presetn`` through its two-flop synchronizer when the reset is asserted as well
as when it is released, so it keeps running for two ``pclk`` cycles after ``presetn`` falls. A transfer
whose acknowledge reaches the ``pclk`` side in those cycles completes with ``apb_pready`` at 1 while
``presetn`` is low or within two cycles after it rises, which DJEMBE-HA ports and registers, section
Resets, rules out. After the one-cycle pulse in cycle 2 of a read, this completion falls in the access
phase of the read that starts in the first cycle after ``presetn`` rises. That read returns the data
of the abandoned one (``ID``, 0x4841_0820, where ``HOLD_TIMEOUT`` holds 1234) and is never executed.
The pulses in cycles 3 and 4 give the early ``apb_pready`` alone, and those in cycles 0 and 1 pass.
The earlier ``presetn`` cases of the run did not fall in the two cycles before a completion, which is
why the fault was not seen before.

Commit 580bf9d fixes it in the slave. The ``presetn`` pin resets the slave from its first low cycle and
holds ``apb_pready`` and ``apb_pslverr`` at 0 while it is low, and the synchronized reset still releases
it, so the pin's rising edge is never sampled alone. After a reset the slave starts no transfer until
the acknowledge has been low for three ``pclk`` cycles in a row, so the acknowledge of a request cut by
the reset cannot complete the next transfer. All twelve runs pass on that commit. A first version that
waited for the three quiet cycles after every transfer, and not only after a reset, made
``core_reset`` fail: a write in flight at a short core reset then waited past the reset and completed
without ``apb_pslverr``.

``core_reset`` and ``apb`` fail on the RTL of commit 580bf9d at the top
(``signoff run signoff/djembe_ha.toml --only bench``), from the testbench of commit 3f20cff on::

   [cycle 4056] ALLOC_COUNT reads 2 after 2-cycle core reset 0, before any request
   [cycle 4536] after 2-cycle core reset 0: 10 of 32 requests without Grant or Retry after 200 cycles,
                first on mesh ReadLine#538 (die 1 txn 130) to slice 7, first on d2d ReadLine#527 (die 2 txn 144)
                to slice 4
   BENCH FAIL [apb cycle 3728] APB read of 001: pslverr 1, expected 0
   BENCH FAIL [apb cycle 3952] APB write 00d <= a5a51111 refused

The slices' reset came through two more flops from the top's synchronized reset, which delayed its
assertion as well as its release. With ``core_rst_n`` low for the minimum of 2 cycles, the slices ran on
their old state in both cycles of the top's own reset, and the credit and event pulses that they
registered in the second were counted by the top's counters once the top had left reset. A request or
response credit counter of depth 3 then wrapped to 0, and that port's flits to that slice waited for
ever, and the event counters read 1 or 2 with no request since the reset. Every one of the six resets
failed, and so did 360 of 360 over 60 seeds. The register block also required ``apb_paddr[1:0]`` to be
zero, against DJEMBE-HA ports and registers, section Ports, and the ``apb`` run failed with 16 checks.

Commit efcd712 fixes both. The top's synchronized reset clears the slices' reset flops at once, so the
slices enter reset one cycle after the top's own flops and still leave it two cycles after them, and
nothing that they register in the top's reset reaches its counters. The register window is decoded from
bits 11 to 2 alone. All twelve runs pass on the commit that adds the tests, and ``core_reset`` passes for
60 seeds.

The new checks leave three weaknesses. A data credit counter that reaches 5 is not seen at the pins,
because a slice takes the beat of its fuller data queue first, so no queue held more than its 4 beats
even with both ports sending write data to the slice, and that symptom is caught only through the
request and response counters of the same reset. ``RETRY_COUNT`` and ``HOLD_COUNT`` are read and must
be 0, but no retry or hold is under way at the reset. Under Verilator a local variable of a bench task
kept its value from the previous call, so the new tasks clear theirs explicitly, and other tasks of the
testbench have not been checked for the same hazard.

What the model leaves out
-------------------------

The model has no credits, link state, resets, scan or APB timing, and its queues are unbounded.
It takes one flit a cycle from each inbound queue but sends outbound messages without limit, stamped
with the cycle in which they are built, so transmit arbitration and the latency from the allocation
stage to the pins are not modelled. The memories are not modelled by the cycle, so a read of a word
written in the same cycle is checked by the testbench alone. Counter clears are applied before the
events of the same cycle.

Design-review findings
----------------------

The tests in ``tests/test_model.py`` replay each finding that names the model.

========  ===================================================  =========================================
finding   scenario                                             test
========  ===================================================  =========================================
DR-2      40 ``ReadLine`` back to back with snoop answers       ``test_dr2_allocation_each_cycle_during_snoops``
          arriving, one grant each cycle
DR-3      dirty snoop data for a ``WriteLine``, before and      ``test_dr3_write_line_keeps_its_data``
          after its ``WrData``
DR-5      ``ReadLine`` after a retried ``WriteBack`` of one     ``test_dr5_requester_rule``,
          die, and the legal order, snoop answer ahead of a     ``test_dr5_write_back_requester_rules``,
          ``WriteBack``'s ``Grant``, ``WriteLine`` behind own   ``test_write_back_buffer_stops_after_snp_invalid``
          ``WriteBack``, buffer data after ``SnpInvalid``
DR-6      request linked in the cycle of the owner's            ``test_dr6_link_at_retire_becomes_owner``
          ``CompAck``
DR-7      remote ``ReadLine`` to a line dirty on the local      ``test_dr7_remote_read_snoops_local_die``
          die, and other local dies
DR-9      full slice with a starving pair, retirement from a    ``test_dr9_hold_only_from_shared_pool``,
          reservation and from the shared pool                  ``test_dr9_hold_on_reserved_entry_is_caught``,
                                                                ``test_dr9_minimum_sum_refused``
DR-10     enable cleared with a hold active, reconfiguration,   ``test_dr10_reconfigure_in_mid_traffic``,
          hold time-out                                         ``test_dr10_hold_times_out``
DR-11     ``WriteBack`` granted before the ``SnpInvalid``,      ``test_dr11_stale_write_back``
          directly and behind another entry
========  ===================================================  =========================================

The DR-3, DR-6, DR-9 and DR-11 scenarios are also run on a subclass of the model that behaves as the
design did before the fix, and a die whose write-back buffer keeps answering with data after a
``SnpInvalid`` is run on a subclass of ``Environment``. The tests check that each failure is seen.
Sizes in the tests are taken from ``ENTRIES`` as the package gives it, so a change of the tracker size
needs no edit of the tests.
``test_invariant_checker_rejects_bad_state`` plants a hold on a reserved entry and a minimum sum that
leaves no entry outside the reservations, and expects the invariant checker to refuse both. Further
tests cover retirement only when nothing is owed (a ``ReadLine`` waiting for its ``MemComp`` after its
``CompAck``, a stale ``WriteBack`` waiting for its data, the beats of two dirty ports), the
``ReadUnique`` flow, stores in turn through ``ReadUnique``, a holder's ``WriteBack`` behind its own
``ReadUnique``, the snoop attribute outside the line requests, and a starving pair served by the
shared entry. The ordinary flows, the flit layouts, the
hash, die arbitration and the register block have their own tests, and
``test_random_traffic_drains`` runs 1,500 cycles of mixed requests to 12 lines with reservations,
starvation holds and retries, checking the invariants and the requester rules every cycle and that
every transaction ends with its completion or, for a retried ``WriteBack`` whose die answered a snoop,
is dropped. The generator keeps the requester rules, so a die sends nothing to a line behind its own
ungranted request, and no ``WriteLine`` or second ``WriteBack`` while its ``WriteBack`` of the line
awaits ``Comp``.

Murphi counterexamples
----------------------

Each counterexample of the Murphi models is kept as a case file, ``tests/cases/model_*.txt``, in the
format given in the protocol-model reference (section Case files). ``model/trace.py`` reads a file
with ``parse_case`` and replays it through the model with ``replay_case``, and
``test_counterexample_replay`` runs one test per file. Every error raises ``CaseError`` with the file
name and line number. The reader refuses an unknown keyword, a field given twice, a word after the
fields, message and pipeline lines in one file, and a file that does not begin with its two comments.

A message case is replayed on one slice model with the enable set and local die 0. Lines ``X``,
``Y`` and ``Z`` are fixed line addresses, and data value ``Dn`` is a fixed word for each beat. Each
request gets the next transaction ID, and a request that the model refuses under the requester rules
fails the case. A ``send`` line is driven once every ``expect`` line above it has been matched, and the
model is stepped for at most 64 cycles until a group of consecutive ``expect`` lines is matched in any
order. An ``expect`` line matches an outbound message of its port, channel and opcode that no earlier
line has taken, with equal fields and, for ``MemWrite`` and ``CompData``, both beats with their values.
A ``Grant`` binds its entry name to the entry that the slice picked. At the end the slice must be idle
within 64 cycles and every outbound message must have been matched. A ``result`` line is compared with
memory as the matched ``MemWrite`` lines left it, or with the data that the die last read.

A pipeline case is replayed on a slice model with the case's number of entries. A ``RegisterBlock`` of
the same size sets local die 3, the case's threshold, hold time-out and minimums, and then the enable,
and ``apb`` lines are written to it with their ``apb_pslverr`` compared. One case cycle is one model
cycle for its events. The ``CompAck`` of each retiring entry and the snoop answers are queued, the
arriving heads are requested, and the model steps once. The cycle's decision is compared with its
``grant`` or ``retry`` line, with the entry and link, and ``hold``, ``owner`` and ``starvation`` lines
are compared with the state before the cycle's events.

The slice model needs snoop and memory answers that a pipeline case leaves out. Before a cycle with a
retirement or a snoop answer the replay therefore runs extra cycles, with the request queues set
aside, until each named entry can take its event. The case fails when an entry is not a live owner,
does not retire in its cycle or takes no snoop answer in it, so the same-cycle link and retirement of
DR-6 is replayed as the case gives it. At the end the replay answers every outstanding snoop, memory
read and ``CompAck`` and requires the slice to drain.

The model's invariants are checked on every cycle of both replays.
``test_case_reader_refuses_bad_lines`` edits a case into an unknown event, an incomplete line, a word
after the fields and a file without its comments, and expects each to be refused.
``test_case_replay_catches_a_wrong_outcome`` removes an expected ``Comp``, changes a result value and
changes an ownership, and expects each replay to fail.

Running
-------

The tests run in under a second on one thread::

   PYTHONPYCACHEPREFIX=build/model/pycache python3 -m pytest -q -o cache_dir=build/model/pytest_cache tests/test_model.py

Checks beside the sign-off command
----------------------------------

The sign-off command does not trace scan chains, does not simulate the RTL in four states, and judges
each level alone, so the project checks these points with its own scripts in ``scripts/checks/``.
``make checks`` runs them on the sign-off databases of both levels, and ``make checks
CHECKS_STAGE=4_place`` runs those that apply on the placed databases. A check that cannot run (a
missing tool, file or report section, an unparsed line or a time-out) fails. ``make checks-cases``
runs each check on a bad input of its own in ``tests/cases/`` and requires the failure that the check
exists to find. It takes about a minute and runs in CI.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - passes when
   * - scan shift
     - ``check-scan-slice``, ``check-scan-top``
     - every chain returns a random pattern after a whole number of cycles, in either polarity, the
       chain lengths add up to the scan flops of the hierarchy, and no net of the written netlists
       has two drivers
   * - control outputs after reset
     - ``check-reset-outputs``
     - in Icarus, no one-bit output and no bit of ``scan_out`` of the top's RTL is unknown or
       floating from cycle 32 of reset to 192 cycles after it, while every input but the clocks and
       the mode pins is unknown during reset
   * - SLVT share
     - ``check-vt-mix``
     - at most 28% of the standard cells in the slice, in the top and over the hierarchy
   * - hold buffers
     - ``check-hold-buffers``
     - under 8% of the cell area at each level, after the clock tree
   * - IR drop
     - ``check-ir-sum``
     - the worst drops of the two levels' sign-off reports add to at most 3% on each rail
   * - channels
     - ``check-channels``
     - every two neighbouring slices of a row stand at most 12 um apart
   * - slice boundary
     - ``check-slice-boundary``
     - every slice pin but ``clk_core`` has a pin of a top cell on its net within 14 um, measured
       between pin centres in x plus y. Other slices' pins and the top's ports do not count
   * - skew
     - ``check-skew``
     - the arrivals of ``clk_core`` at every flop of the hierarchy lie within 100 ps at SS, TT and FF
   * - flat timing
     - ``check-flat-timing``
     - setup and hold slack is not negative in ``func`` and ``shift`` at SS, TT and FF, each in a
       session of its own, and every loaded net carries parasitics

The scan simulation runs in Verilator on cell models that ``yosys read_liberty`` makes from the kit's
Liberty, with a clock-gate model of the script's own, because the Liberty gives the gate as a
statetable. A hold buffer is an instance named ``hold`` and a number, the name that
``repair_timing -hold`` gives the buffers it inserts in either mode, so ECO scripts that insert hold
buffers must name them the same way. The skew check adds each slice copy's own latencies, measured
from the slice's clock port, to the top's arrival at that copy's clock pin. Flat timing reads the
slice's parasitics once for each copy with ``read_spef -path``. The starting utilization of the slice
is held to 54% by the floorplan check (``make slice-check``), and the request-to-answer latency is
asserted by the testbench on every uncontended probe.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, slice
     - 4 chains of 2,003, 2,003, 2,003 and 2,000 flops (8,009) shift on the routed slice of slice route
       run 2b, in 2.4 minutes on two threads. On the placed slice of commit 697b17a the chains held
       1,987, 1,987, 1,987 and 1,984 flops. Before the scan stitch removed the tie buffer of each
       ``scan_out``, the check failed on two drivers of every ``scan_out`` bit at both levels
   * - scan shift, top
     - 37 chains, 69,222 flops, shift on the final databases of top route run 15. On top placement run 2's
       database, which still had the two drivers, 37 chains of 68,278 flops shifted
   * - control outputs after reset
     - passes, 17 outputs, on the RTL of commit 580bf9d, unchanged up to commit 739ef8e, on the RTL
       of commit 2254eeb and on that of commit efcd712
   * - SLVT share
     - 11.5% slice, 9.1% top, 11.1% over the hierarchy (slice route run 6, top route run 15)
   * - channels
     - 11.90 um between the slices of every pair (top route run 15)
   * - slice boundary
     - passes on top route run 15, every one of 12,840 slice pins with its first cell within 14 um, the
       worst at 13.13 um. On top route run 14, which had no pin buffers, 6,487 missed, the worst at
       176.42 um
   * - hold buffers, skew
     - pass on top route run 15: hold buffers 7.04% of the slice's cell area and 1.77% of the top's;
       skew within ``clk_core`` 65.1 ps at SS, 49.1 ps at TT and 45.6 ps at FF over 69,136 flops
   * - IR drop, flat timing
     - on top route run 15, the sum over the hierarchy passes (1.489% on VDD, 1.574% on VSS, with the
       final stage of commit 75cf471), and flat timing fails: setup -126.8 ps at SS, hold -11.7 ps at SS,
       -16.4 ps at TT and -22.0 ps at FF
