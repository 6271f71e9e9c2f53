from collections import deque
from dataclasses import dataclass, field

from .package import HA

MESH = "mesh"
D2D = "d2d"
PORTS = (MESH, D2D)
ALL_DIES = (1 << HA.DIES) - 1
STARVE_MAX = 255

CLASS_OF = {
    HA.REQ_READ_LINE: HA.CLASS_READ,
    HA.REQ_READ_UNIQUE: HA.CLASS_READ,
    HA.REQ_WRITE_LINE: HA.CLASS_WRITE,
    HA.REQ_WRITE_BACK: HA.CLASS_WRITEBACK,
    HA.REQ_IO_READ: HA.CLASS_IO,
    HA.REQ_IO_WRITE: HA.CLASS_IO,
}
WRITE_BEATS = {HA.REQ_WRITE_LINE: 2, HA.REQ_WRITE_BACK: 2, HA.REQ_IO_WRITE: 1}
READ_BEATS = {HA.REQ_READ_LINE: 2, HA.REQ_READ_UNIQUE: 2, HA.REQ_IO_READ: 1}
LINE_READS = (HA.REQ_READ_LINE, HA.REQ_READ_UNIQUE)
SNOOP_OPCODE = {HA.REQ_READ_LINE: HA.REQ_SNP_SHARED, HA.REQ_READ_UNIQUE: HA.REQ_SNP_INVALID,
                HA.REQ_WRITE_LINE: HA.REQ_SNP_INVALID}
OUT_LAYOUT = {"req": "req_flit_t", "rsp": "rsp_flit_t", "dat": "dat_tag_t"}


class ProtocolError(Exception):
    """A message arrived that the entry's state does not expect."""


class InvariantError(Exception):
    """The slice state broke one of the allocation or ownership rules."""


def pair_of(opcode, die):
    return CLASS_OF[opcode] * HA.DIES + die


@dataclass
class Request:
    opcode: int
    die: int
    txn: int
    line: int
    offset: int = 0
    attr: int = 1 << HA.ATTR_SNOOP

    @property
    def pair(self):
        return pair_of(self.opcode, self.die)


@dataclass
class Message:
    cycle: int
    port: str
    channel: str
    fields: dict
    data: int = None

    @property
    def opcode(self):
        return self.fields["opcode"]

    def flit(self):
        return HA.layouts[OUT_LAYOUT[self.channel]].pack(**self.fields)

    def __getitem__(self, name):
        return self.fields[name]


@dataclass
class Snoop:
    mask: int
    answered: bool = False
    dirty: int = 0
    beats: set = field(default_factory=set)

    def done(self):
        return self.answered and (self.dirty == 0 or len(self.beats) == 2)


@dataclass
class Entry:
    index: int
    request: Request
    port: str
    sequence: int
    owner: bool = False
    predecessor: int = None
    successor: int = None
    answered_dies: int = 0
    inherited_dies: int = 0
    stale: bool = False
    phase: str = "wait"
    snoops: dict = field(default_factory=dict)
    write_beats: dict = field(default_factory=dict)
    buffer: list = field(default_factory=lambda: [None, None])
    read_beats: set = field(default_factory=set)
    memcomp_expected: bool = False
    memcomp_received: bool = False
    compack_received: bool = False
    retiring: bool = False

    @property
    def pair(self):
        return self.request.pair


@dataclass
class Hold:
    entry: int
    pair: int
    age: int = 0


@dataclass
class Decision:
    port: str
    request: Request
    granted: bool
    entry: int = 0
    took_hold: bool = False
    predecessor: int = None
    counted: bool = True


class SliceModel:
    def __init__(self, index=0, entries=HA.ENTRIES, checking=True):
        self.index = index
        self.size = entries
        self.checking = checking
        self.cycle = 0

        self.minimum = [0] * HA.PAIRS
        self.threshold = [15] * HA.PAIRS
        self.hold_timeout = 256
        self.enable = False
        self.local_die = 0

        self.entries = [None] * entries
        self.occupancy = [0] * HA.PAIRS
        self.starve = [0] * HA.PAIRS
        self.hold = None
        self.pointer = 0
        self.sequence = 0

        self.request_queue = {port: deque() for port in PORTS}
        self.response_queue = {port: deque() for port in PORTS}
        self.data_queue = {port: deque() for port in PORTS}

        self.outbox = []
        self.consumed = []
        self.decisions = []
        self.events = {}
        self.counts = {"alloc": 0, "retry": 0, "conflict": 0, "hold": 0}
        self.pending_resend = {}
        self.abandoned_writebacks = set()
        self.invalidated_buffers = set()

    # configuration bus

    def configure(self, address, data):
        if HA.CFG_RESERVE_MIN <= address < HA.CFG_RESERVE_MIN + HA.PAIRS:
            self.minimum[address - HA.CFG_RESERVE_MIN] = data & 0x3F
        elif HA.CFG_STARVE_THRESHOLD <= address < HA.CFG_STARVE_THRESHOLD + HA.PAIRS:
            self.threshold[address - HA.CFG_STARVE_THRESHOLD] = data & 0xFF
        elif address == HA.CFG_HOLD_TIMEOUT:
            self.hold_timeout = data & 0xFFFF
        elif address == HA.CFG_CONTROL:
            self.enable = bool(data & 1)
            self.local_die = (data >> 1) & 3
            if not self.enable:
                self.starve = [0] * HA.PAIRS
                self.hold = None
        else:
            raise ValueError(f"no configuration register at 0x{address:02x}")

    def set_minimum(self, pair, value):
        self.configure(HA.CFG_RESERVE_MIN + pair, value)

    def set_threshold(self, pair, value):
        self.configure(HA.CFG_STARVE_THRESHOLD + pair, value)

    def set_control(self, enable, local_die=None):
        die = self.local_die if local_die is None else local_die
        self.configure(HA.CFG_CONTROL, int(enable) | die << 1)

    # inbound channels

    def request(self, port, opcode, die, txn, line, offset=0, attr=1 << HA.ATTR_SNOOP):
        request = Request(opcode, die, txn, line, offset, attr)
        self._check_requester_rule(request)
        self.request_queue[port].append(request)
        return request

    def request_flit(self, port, word):
        return self.request(port, **HA.layouts["slice_req_in_t"].unpack(word))

    def response(self, port, opcode, entry, die=0, snoop_valid=0, snoop_dirty=0):
        if opcode == HA.RSP_SNP_RESP and entry < self.size and self.entries[entry] is not None:
            self._snoop_answered(self.entries[entry], snoop_valid, snoop_dirty)
        self.response_queue[port].append(dict(opcode=opcode, entry=entry, die=die,
                                              snoop_valid=snoop_valid, snoop_dirty=snoop_dirty))

    def response_flit(self, port, word):
        self.response(port, **HA.layouts["slice_rsp_in_t"].unpack(word))

    def data(self, port, opcode, entry, beat, value=0):
        self.data_queue[port].append(dict(opcode=opcode, entry=entry, beat=beat, value=value))

    def data_flit(self, port, tag, value):
        self.data(port, value=value, **HA.layouts["slice_tag_in_t"].unpack(tag))

    # observation

    def live(self):
        return [entry for entry in self.entries if entry is not None]

    def free_count(self):
        return self.entries.count(None)

    def unused(self):
        return sum(max(0, self.minimum[p] - self.occupancy[p]) for p in range(HA.PAIRS))

    def shared_free(self):
        return self.free_count() - self.unused() - (1 if self.hold else 0)

    def starving(self, pair):
        return self.starve[pair] > self.threshold[pair]

    def idle(self):
        return (not self.live() and self.hold is None
                and not any(self.request_queue[port] or self.response_queue[port] or self.data_queue[port]
                            for port in PORTS))

    # one clock cycle

    def step(self):
        first = len(self.outbox)
        self.events = {"alloc": False, "retry": False, "conflict": False, "hold": False}

        for port in PORTS:
            if self.response_queue[port]:
                message = self.response_queue[port].popleft()
                self.consumed.append((self.cycle, port, "rsp", message))
                self._response(port, message)
        for port in PORTS:
            if self.data_queue[port]:
                message = self.data_queue[port].popleft()
                self.consumed.append((self.cycle, port, "dat", message))
                self._data(port, message)

        for entry in self.live():
            self._advance(entry)

        decision = self._allocate()
        self._commit(decision)

        for name, value in self.events.items():
            self.counts[name] += value
        self.cycle += 1
        if self.checking:
            self.check()
        return self.outbox[first:]

    def run(self, cycles):
        messages = []
        for _ in range(cycles):
            messages += self.step()
        return messages

    # allocation-grant stage

    def _allocate(self):
        candidates = []
        for port in PORTS:
            queue = self.request_queue[port]
            if queue and queue[0].opcode not in CLASS_OF:
                queue.popleft()
            elif queue:
                candidates.append((port, queue[0]))
        if not candidates:
            return None

        port, request = self._arbitrate(candidates)
        self.request_queue[port].popleft()
        self.pointer = (request.die + 1) % HA.DIES
        pair = request.pair

        if not self.enable:
            return Decision(port, request, granted=False, counted=False)
        if self.hold and self.hold.pair == pair:
            decision = Decision(port, request, granted=True, entry=self.hold.entry, took_hold=True)
        elif self.occupancy[pair] < self.minimum[pair] or self.shared_free() > 0:
            held = self.hold.entry if self.hold else None
            entry = next(i for i, e in enumerate(self.entries) if e is None and i != held)
            decision = Decision(port, request, granted=True, entry=entry)
        else:
            return Decision(port, request, granted=False)

        same_line = [e for e in self.live() if e.request.line == request.line]
        if same_line:
            decision.predecessor = max(same_line, key=lambda e: e.sequence).index
        return decision

    def _arbitrate(self, candidates):
        if len(candidates) == 1:
            return candidates[0]
        starving = [c for c in candidates if self.starving(c[1].pair)]
        if len(starving) == 1:
            return starving[0]
        mesh, d2d = candidates
        if mesh[1].die == d2d[1].die:
            return mesh
        return min(candidates, key=lambda c: (c[1].die - self.pointer) % HA.DIES)

    def _frees_into_shared(self, entry, occupancy):
        return occupancy[entry.pair] > self.minimum[entry.pair]

    def _commit(self, decision):
        starving_pairs = [p for p in range(HA.PAIRS) if self.starving(p)]
        hold_was_active = self.hold is not None
        retiring = [e for e in self.live() if e.retiring]

        # pool each retiring entry frees into
        occupancy = list(self.occupancy)
        new_hold = None
        for entry in retiring:
            into_shared = self._frees_into_shared(entry, occupancy)
            occupancy[entry.pair] -= 1
            if (into_shared and new_hold is None and not hold_was_active
                    and starving_pairs and self.enable):
                new_hold = Hold(entry.index, starving_pairs[0])

        # grant or retry
        if decision is not None:
            self.decisions.append(decision)
            self._answer(decision)
            pair = decision.request.pair
            if decision.granted:
                self._install(decision)
                self.starve[pair] = 0
                self.events["alloc"] = True
                if decision.took_hold:
                    self.hold = None
            elif decision.counted:
                self.starve[pair] = min(STARVE_MAX, self.starve[pair] + 1)
                self.events["retry"] = True

        # retirement and successor promotion
        for entry in retiring:
            self.entries[entry.index] = None
            self.occupancy[entry.pair] -= 1
            if entry.successor is not None:
                self._promote(entry, self.entries[entry.successor])

        # hold time-out
        if hold_was_active and self.hold is not None:
            self.hold.age += 1
            if self.hold.age >= self.hold_timeout:
                self.starve[self.hold.pair] = 0
                self.hold = None
        if new_hold is not None:
            self.hold = new_hold
            self.events["hold"] = True

        if not self.enable:
            self.starve = [0] * HA.PAIRS
            self.hold = None

    def _promote(self, retired, successor):
        successor.owner = True
        successor.predecessor = None
        successor.inherited_dies |= self._passed_dies(retired)

    def _passed_dies(self, retired):
        dies = retired.answered_dies | retired.inherited_dies
        if retired.request.opcode == HA.REQ_READ_UNIQUE:
            dies &= ~(1 << retired.request.die)
        return dies

    def _install(self, decision):
        request = decision.request
        entry = Entry(decision.entry, request, decision.port, self.sequence)
        self.sequence += 1
        self.entries[decision.entry] = entry
        self.occupancy[request.pair] += 1
        if decision.predecessor is None:
            entry.owner = True
        else:
            entry.predecessor = decision.predecessor
            self.entries[decision.predecessor].successor = entry.index
            self.events["conflict"] = True

    def _answer(self, decision):
        request = decision.request
        opcode = HA.RSP_GRANT if decision.granted else HA.RSP_RETRY
        self._send(decision.port, "rsp", opcode=opcode, die=request.die, txn=request.txn,
                   slice=self.index, entry=decision.entry if decision.granted else 0)
        key = (request.die, request.line)
        if decision.granted:
            self.pending_resend.pop(key, None)
        else:
            self.pending_resend[key] = request

    # requester rule

    def _check_requester_rule(self, request):
        key = (request.die, request.line)
        for port in PORTS:
            for queued in self.request_queue[port]:
                if (queued.die, queued.line) == key:
                    raise ProtocolError(f"die {request.die} sent a second request to line "
                                        f"0x{request.line:x} while an earlier one is ungranted")
        retried = self.pending_resend.get(key)
        if retried is not None and retried.opcode != request.opcode:
            raise ProtocolError(f"die {request.die} sent opcode {request.opcode} to line 0x{request.line:x} "
                                f"while its retried opcode {retried.opcode} is ungranted")
        if request.opcode == HA.REQ_WRITE_BACK and (request.die, request.line, request.txn) in self.abandoned_writebacks:
            raise ProtocolError(f"die {request.die} re-sent a retried WriteBack to line 0x{request.line:x} "
                                f"after answering a snoop of the line")
        if request.opcode in (HA.REQ_WRITE_LINE, HA.REQ_READ_UNIQUE) and \
                self._open_writeback(request.die, request.line):
            raise ProtocolError(f"die {request.die} sent opcode {request.opcode} to line 0x{request.line:x} "
                                f"while its own WriteBack of the line awaits Comp")

    def _open_writeback(self, die, line):
        return any(e.request.opcode == HA.REQ_WRITE_BACK and (e.request.die, e.request.line) == (die, line)
                   and not e.retiring for e in self.live())

    def _snoop_answered(self, entry, valid, dirty):
        line = entry.request.line
        for port in PORTS:
            for queued in self.request_queue[port]:
                if queued.opcode == HA.REQ_WRITE_BACK and queued.line == line and valid >> queued.die & 1:
                    raise ProtocolError(f"die {queued.die} answered a snoop of line 0x{line:x} before the "
                                        f"Grant or Retry of its WriteBack")
        for die in range(HA.DIES):
            if dirty >> die & 1 and (die, line) in self.invalidated_buffers:
                raise ProtocolError(f"die {die} answered with data from a write-back buffer of line "
                                    f"0x{line:x} that has answered a SnpInvalid")

        # the die's state changes when it sends the answer, not when the slice takes it
        for die in range(HA.DIES):
            if not valid >> die & 1:
                continue
            key = (die, line)
            retried = self.pending_resend.get(key)
            if retried is not None and retried.opcode == HA.REQ_WRITE_BACK:
                del self.pending_resend[key]
                self.abandoned_writebacks.add((die, retried.line, retried.txn))
            if SNOOP_OPCODE.get(entry.request.opcode) == HA.REQ_SNP_INVALID and self._open_writeback(die, line):
                self.invalidated_buffers.add(key)

    # inbound responses and data

    def _entry_for(self, port, message, channel):
        index = message["entry"]
        entry = self.entries[index] if index < self.size else None
        if entry is None or entry.retiring:
            raise ProtocolError(f"{port} {channel} opcode {message['opcode']} for entry {index}, which is not live")
        return entry

    def _response(self, port, message):
        entry = self._entry_for(port, message, "rsp")
        opcode = message["opcode"]
        request = entry.request

        if opcode == HA.RSP_COMP_ACK:
            if port != entry.port or request.opcode not in READ_BEATS or entry.phase != "ack" \
                    or entry.compack_received:
                raise ProtocolError(f"unexpected CompAck for entry {entry.index} in phase {entry.phase}")
            entry.compack_received = True
        elif opcode == HA.RSP_MEM_COMP:
            if port != MESH or not entry.memcomp_expected or entry.memcomp_received:
                raise ProtocolError(f"unexpected MemComp for entry {entry.index}")
            entry.memcomp_received = True
        elif opcode == HA.RSP_SNP_RESP:
            snoop = entry.snoops.get(port)
            if snoop is None or snoop.answered:
                raise ProtocolError(f"unexpected SnpResp on {port} for entry {entry.index}")
            valid = message["snoop_valid"]
            dirty = message["snoop_dirty"]
            if valid & ~snoop.mask or dirty & ~valid:
                raise ProtocolError(f"SnpResp for entry {entry.index} answers dies 0x{valid:x} "
                                    f"(dirty 0x{dirty:x}) outside the snooped mask 0x{snoop.mask:x}")
            if dirty == 0 and snoop.beats:
                raise ProtocolError(f"SnpRespData on {port} for entry {entry.index} without a dirty die")
            snoop.answered = True
            snoop.dirty = dirty
            entry.answered_dies |= valid
        else:
            raise ProtocolError(f"response opcode {opcode} is not accepted by a slice")

        self._advance(entry)

    def _data(self, port, message):
        entry = self._entry_for(port, message, "dat")
        opcode = message["opcode"]
        beat = message["beat"]
        request = entry.request

        if opcode == HA.DAT_WR_DATA:
            beats = WRITE_BEATS.get(request.opcode, 0)
            if port != entry.port or beat >= beats or beat in entry.write_beats:
                raise ProtocolError(f"unexpected WrData beat {beat} for entry {entry.index}")
            entry.write_beats[beat] = message["value"]
            entry.buffer[beat] = message["value"]
        elif opcode == HA.DAT_MEM_DATA:
            beats = READ_BEATS.get(request.opcode, 0)
            if port != MESH or entry.phase != "memory" or beat >= beats or beat in entry.read_beats:
                raise ProtocolError(f"unexpected MemData beat {beat} for entry {entry.index}")
            entry.read_beats.add(beat)
            entry.buffer[beat] = message["value"]
        elif opcode == HA.DAT_SNP_RESP_DATA:
            snoop = entry.snoops.get(port)
            if snoop is None or beat in snoop.beats or (snoop.answered and snoop.dirty == 0):
                raise ProtocolError(f"unexpected SnpRespData beat {beat} on {port} for entry {entry.index}")
            snoop.beats.add(beat)
            if request.opcode in LINE_READS:
                entry.buffer[beat] = message["value"]
        else:
            raise ProtocolError(f"data opcode {opcode} is not accepted by a slice")

        self._advance(entry)

    # transaction flows

    def _advance(self, entry):
        if entry.retiring or not entry.owner:
            return
        request = entry.request
        opcode = request.opcode

        if entry.phase == "wait":
            entry.stale = opcode == HA.REQ_WRITE_BACK and bool(entry.inherited_dies >> request.die & 1)
            if opcode in SNOOP_OPCODE:
                for port, mask in self.snoop_targets(request).items():
                    entry.snoops[port] = Snoop(mask)
                    self._send_request(entry, port, SNOOP_OPCODE[opcode], die_mask=mask)
                entry.phase = "snoop"
            elif opcode == HA.REQ_IO_READ:
                self._send_request(entry, MESH, HA.REQ_IO_READ)
                entry.phase = "memory"
            else:
                entry.phase = "data"

        if entry.phase == "snoop" and all(s.done() for s in entry.snoops.values()):
            if opcode in LINE_READS:
                if any(s.dirty for s in entry.snoops.values()):
                    self._write_memory(entry, HA.REQ_MEM_WRITE, 2)
                    self._send_comp_data(entry, 2)
                    entry.phase = "ack"
                else:
                    self._send_request(entry, MESH, HA.REQ_MEM_READ)
                    entry.phase = "memory"
            else:
                entry.phase = "data"

        if entry.phase == "memory" and len(entry.read_beats) == READ_BEATS[opcode]:
            self._send_comp_data(entry, READ_BEATS[opcode])
            entry.phase = "ack"

        if entry.phase == "data" and len(entry.write_beats) == WRITE_BEATS[opcode]:
            if entry.stale:
                self._send_comp(entry)
                entry.retiring = True
            else:
                memory_opcode = HA.REQ_IO_WRITE if opcode == HA.REQ_IO_WRITE else HA.REQ_MEM_WRITE
                self._write_memory(entry, memory_opcode, WRITE_BEATS[opcode])
                entry.phase = "memcomp"

        if entry.phase == "memcomp" and entry.memcomp_received:
            self._send_comp(entry)
            entry.retiring = True

        if entry.phase == "ack" and entry.compack_received and \
                (entry.memcomp_received or not entry.memcomp_expected):
            entry.retiring = True

    def snoop_targets(self, request):
        if not request.attr >> HA.ATTR_SNOOP & 1:
            return {}
        targets = {}
        if request.die != self.local_die:
            targets[MESH] = 1 << self.local_die
        remote = ALL_DIES & ~(1 << self.local_die) & ~(1 << request.die)
        if remote:
            targets[D2D] = remote
        return targets

    # outbound messages

    def _send(self, port, channel, data=None, **fields):
        message = Message(self.cycle, port, channel, fields, data)
        self.outbox.append(message)
        return message

    def _send_request(self, entry, port, opcode, die_mask=0):
        request = entry.request
        self._send(port, "req", opcode=opcode, die=request.die, txn=request.txn, line=request.line,
                   offset=request.offset, die_mask=die_mask, slice=self.index, entry=entry.index,
                   attr=request.attr)

    def _send_beat(self, entry, port, opcode, beat):
        request = entry.request
        self._send(port, "dat", data=entry.buffer[beat], opcode=opcode, beat=beat, die=request.die,
                   txn=request.txn, slice=self.index, entry=entry.index)

    def _write_memory(self, entry, opcode, beats):
        self._send_request(entry, MESH, opcode)
        for beat in range(beats):
            self._send_beat(entry, MESH, HA.DAT_MEM_WR_DATA, beat)
        entry.memcomp_expected = True

    def _send_comp_data(self, entry, beats):
        for beat in range(beats):
            self._send_beat(entry, entry.port, HA.DAT_COMP_DATA, beat)

    def _send_comp(self, entry):
        request = entry.request
        if request.opcode == HA.REQ_WRITE_BACK:
            self.invalidated_buffers.discard((request.die, request.line))
        self._send(entry.port, "rsp", opcode=HA.RSP_COMP, die=request.die, txn=request.txn,
                   slice=self.index, entry=entry.index)

    # invariants

    def check(self):
        live = self.live()
        occupancy = [0] * HA.PAIRS
        for entry in live:
            occupancy[entry.pair] += 1
        if occupancy != self.occupancy:
            raise InvariantError(f"occupancy counters {self.occupancy} differ from live entries {occupancy}")
        if sum(self.minimum) > self.size - 1:
            raise InvariantError(f"minimums sum to {sum(self.minimum)}, leaving no shared entry of {self.size}")

        free = self.free_count()
        unused = self.unused()
        if self.hold is not None:
            if self.entries[self.hold.entry] is not None:
                raise InvariantError(f"held entry {self.hold.entry} is live")
            if free - unused < 1:
                raise InvariantError(f"entry {self.hold.entry} is held for pair {self.hold.pair} "
                                     f"but only {free} free entries cover {unused} unused reservations")
        if self.shared_free() < 0:
            raise InvariantError(f"shared pool is {self.shared_free()}: free {free}, unused {unused}")

        if not self.enable and (any(self.starve) or self.hold is not None):
            raise InvariantError("starvation state kept while the enable is clear")

        lines = {}
        for entry in live:
            lines.setdefault(entry.request.line, []).append(entry)
        for line, chain in lines.items():
            chain.sort(key=lambda e: e.sequence)
            owners = [e.index for e in chain if e.owner]
            if owners != [chain[0].index]:
                raise InvariantError(f"line 0x{line:x} has owners {owners}, oldest entry {chain[0].index}")
            for older, younger in zip(chain, chain[1:]):
                if older.successor != younger.index or (not younger.owner and younger.predecessor != older.index):
                    raise InvariantError(f"line 0x{line:x}: entry {younger.index} is not linked behind "
                                         f"entry {older.index}")
            if chain[-1].successor is not None:
                raise InvariantError(f"line 0x{line:x}: youngest entry {chain[-1].index} has a successor")
