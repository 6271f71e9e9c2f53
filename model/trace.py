import re
from dataclasses import dataclass, field

from .package import HA
from .slice import MESH, PORTS, ProtocolError, SliceModel, pair_of
from .top import RegisterBlock

LINES = {"X": 0x40, "Y": 0x41, "Z": 0x42}
CLASSES = {"read": HA.REQ_READ_LINE, "write": HA.REQ_WRITE_LINE, "writeback": HA.REQ_WRITE_BACK,
           "io": HA.REQ_IO_READ}
REQUESTS = {"ReadLine": HA.REQ_READ_LINE, "ReadUnique": HA.REQ_READ_UNIQUE, "WriteLine": HA.REQ_WRITE_LINE,
            "WriteBack": HA.REQ_WRITE_BACK, "IoRead": HA.REQ_IO_READ, "IoWrite": HA.REQ_IO_WRITE}
SNOOPS = {"SnpShared": HA.REQ_SNP_SHARED, "SnpInvalid": HA.REQ_SNP_INVALID}
RESPONSES = {"CompAck": HA.RSP_COMP_ACK, "MemComp": HA.RSP_MEM_COMP, "SnpResp": HA.RSP_SNP_RESP}
DATA = {"WrData": HA.DAT_WR_DATA, "MemData": HA.DAT_MEM_DATA, "SnpRespData": HA.DAT_SNP_RESP_DATA}
ANSWERS = ("miss", "shared", "dirty")
FIELD = re.compile(r"^([a-z-]+)=(\S+)$")
STEP_LIMIT = 64
PIPELINE_LOCAL_DIE = 3


class CaseError(Exception):
    """A case file that cannot be read, or a replay whose outcome differs from the file."""


@dataclass
class Line:
    number: int
    keyword: str
    words: list
    fields: dict
    cycle: int = None


@dataclass
class Case:
    name: str
    kind: str
    lines: list = field(default_factory=list)


def value(name, beat):
    match = re.fullmatch(r"D(\d)", name)
    if not match:
        raise CaseError(f"data value {name} is not D0 to D9")
    return 0xD00 | int(match.group(1)) << 4 | beat


def die_mask(text):
    mask = 0
    for die in text.split(","):
        if not die.isdigit() or int(die) >= HA.DIES:
            raise CaseError(f"die {die} in {text}")
        mask |= 1 << int(die)
    return mask


def parse_case(text, name="case"):
    case = Case(name, None)
    comments = 0
    for number, raw in enumerate(text.splitlines(), 1):
        stripped = raw.strip()
        if not stripped:
            continue
        if stripped.startswith("#"):
            if not case.lines:
                comments += 1
            continue
        words = stripped.split()
        keyword, rest = words[0], words[1:]
        cycle = None
        if keyword in ("cycle", "expect") and rest and rest[0].isdigit():
            cycle = int(rest[0])
            rest = rest[1:]
            kind = "pipeline"
        elif keyword in ("send", "expect", "local", "config"):
            kind = "message"
        elif keyword in ("cycle", "apb"):
            kind = "pipeline"
        elif keyword in ("setup", "result"):
            kind = case.kind
        else:
            raise CaseError(f"{name} line {number}: unknown keyword {keyword!r}")
        if kind is not None:
            if case.kind not in (None, kind):
                raise CaseError(f"{name} line {number}: {kind} line in a {case.kind} case")
            case.kind = kind

        plain, fields = [], {}
        for word in rest:
            match = FIELD.match(word)
            if match:
                if match.group(1) in fields:
                    raise CaseError(f"{name} line {number}: field {match.group(1)} given twice")
                fields[match.group(1)] = match.group(2)
            elif fields:
                raise CaseError(f"{name} line {number}: word {word!r} after the fields")
            else:
                plain.append(word)
        case.lines.append(Line(number, keyword, plain, fields, cycle))

    if comments < 2:
        raise CaseError(f"{name}: the file must begin with two comments, the rule and the failing outcome")
    if case.kind is None:
        raise CaseError(f"{name}: no send, expect or cycle line")
    return case


def replay_case(case):
    replay = MessageReplay(case) if case.kind == "message" else PipelineReplay(case)
    replay.run()
    return replay


def replay_file(path):
    return replay_case(parse_case(path.read_text(), path.name))


class Replay:
    def __init__(self, case):
        self.case = case
        self.entries = {}

    def fail(self, line, text):
        raise CaseError(f"{self.case.name} line {line.number}: {text}")

    def need(self, line, *names, optional=()):
        missing = [name for name in names if name not in line.fields]
        extra = [name for name in line.fields if name not in names and name not in optional]
        if missing or extra:
            self.fail(line, f"fields {sorted(line.fields)} do not match {list(names)} and {list(optional)}")
        return [line.fields[name] for name in names]

    def integer(self, line, name):
        text = line.fields.get(name)
        if text is None or not text.isdigit():
            self.fail(line, f"field {name} must be a number")
        return int(text)

    def line_address(self, line):
        address = LINES.get(line.fields.get("line"))
        if address is None:
            self.fail(line, f"line must be one of {sorted(LINES)}")
        return address

    def entry(self, line, name="entry", bind=None):
        label = line.fields.get(name)
        if label is None or not re.fullmatch(r"E\d+", label):
            self.fail(line, f"field {name} must name an entry E0, E1 and so on")
        if label not in self.entries:
            if bind is None:
                self.fail(line, f"{label} is used before a grant names it")
            self.entries[label] = bind
        return self.entries[label]


class MessageReplay(Replay):
    """Drives the slice with the flits of a message case and matches every flit it sends."""

    def __init__(self, case):
        super().__init__(case)
        self.model = SliceModel()
        self.model.set_control(True, 0)
        self.transactions = {}
        self.matched = set()
        self.since = 0
        self.memory = {}
        self.die_data = {}

    def run(self):
        group = []
        for line in self.case.lines:
            if line.keyword == "expect":
                group.append(line)
                continue
            self._expect(group)
            group = []
            handler = {"setup": self._setup, "send": self._send, "local": self._local,
                       "config": self._config, "result": self._result}[line.keyword]
            handler(line)
        self._expect(group)

        for _ in range(STEP_LIMIT):
            if self.model.idle():
                break
            self.model.step()
        else:
            raise CaseError(f"{self.case.name}: slice not idle at the end, live entries "
                            f"{[e.index for e in self.model.live()]}")
        extra = [m for n, m in enumerate(self.model.outbox) if n not in self.matched]
        if extra:
            raise CaseError(f"{self.case.name}: messages the case does not expect: "
                            + "; ".join(f"{m.port} {m.channel} {m.fields}" for m in extra))
        for line in self.case.lines:
            if line.keyword == "result":
                self._check_result(line)

    # lines driven into the slice

    def _setup(self, line):
        if "die" in line.fields:
            die, _, state, data = self.need(line, "die", "line", "state", "data")
            if state not in ("S", "M"):
                self.fail(line, "a die starts with the line S or M")
            self.die_data[int(die)] = data
        else:
            if line.words != ["memory"]:
                self.fail(line, "setup names memory or a die")
            _, data = self.need(line, "line", "data")
            self.memory[self.line_address(line)] = data

    def _config(self, line):
        (enable,) = self.need(line, "enable")
        self.model.set_control(enable == "1", 0)

    def _local(self, line):
        if line.words == ["stores"]:
            die, _, data = self.need(line, "die", "line", "data")
            value(data, 0)
            self.die_data[int(die)] = data
            return
        self.need(line, "die", "line")
        if line.words not in (["evicts"], ["drops"]):
            self.fail(line, "a die evicts, drops or stores into a line")
        self.die_data.pop(self.integer(line, "die"), None)

    def _send(self, line):
        if len(line.words) != 3 or line.words[0] not in PORTS:
            self.fail(line, "send takes a port, a channel and a message")
        self.since = len(self.model.outbox)
        port, channel, name = line.words
        if channel == "req" and name in REQUESTS:
            self.need(line, "die", "line")
            die = self.integer(line, "die")
            txn = len(self.transactions) + 1
            self.transactions.setdefault((die, name), []).append(txn)
            try:
                self.model.request(port, REQUESTS[name], die, txn, self.line_address(line))
            except ProtocolError as error:
                self.fail(line, f"slice refused the request: {error}")
        elif channel == "rsp" and name in RESPONSES:
            if name == "SnpResp":
                self.need(line, "entry", "status")
                valid, dirty = 0, 0
                for item in line.fields["status"].split(","):
                    die, _, answer = item.partition(":")
                    if answer not in ANSWERS:
                        self.fail(line, f"answer {item} is not one of {ANSWERS}")
                    valid |= die_mask(die)
                    dirty |= die_mask(die) if answer == "dirty" else 0
                self.model.response(port, RESPONSES[name], self.entry(line), 0, valid, dirty)
            else:
                self.need(line, "entry", optional=("die",))
                self.model.response(port, RESPONSES[name], self.entry(line), self.integer(line, "die")
                                    if "die" in line.fields else 0)
        elif channel == "dat" and name in DATA:
            self.need(line, "entry", "data", optional=("die",))
            for beat in range(2):
                self.model.data(port, DATA[name], self.entry(line), beat, value(line.fields["data"], beat))
        else:
            self.fail(line, f"{name} is not sent to the slice on {channel}")

    # lines matched against what the slice sends

    def _expect(self, group):
        waiting = list(group)
        for _ in range(STEP_LIMIT):
            waiting = [line for line in waiting if not self._match(line)]
            if not waiting:
                return
            self.model.step()
        self.fail(waiting[0], f"not sent within {STEP_LIMIT} cycles")

    def _unmatched(self, port, channel, opcode):
        return [(n, m) for n, m in enumerate(self.model.outbox)
                if n >= self.since and n not in self.matched and m.port == port and m.channel == channel
                and m.opcode == opcode]

    def _bound(self, line):
        label = line.fields.get("entry")
        if label is None or not re.fullmatch(r"E\d+", label):
            self.fail(line, "field entry must name an entry E0, E1 and so on")
        return self.entries.get(label)

    def _match(self, line):
        if len(line.words) != 3 or line.words[0] not in PORTS:
            self.fail(line, "expect takes a port, a channel and a message")
        port, channel, name = line.words
        if (channel, name) == ("rsp", "Grant"):
            self.need(line, "die", "entry")
            return self._match_answer(line, HA.RSP_GRANT, "WriteBack ReadLine ReadUnique WriteLine IoRead IoWrite")
        if (channel, name) == ("rsp", "Retry"):
            self.need(line, "die", "op")
            return self._match_answer(line, HA.RSP_RETRY, line.fields["op"])
        if (channel, name) == ("rsp", "Comp"):
            self.need(line, "die", "entry")
            return self._take(self._unmatched(port, "rsp", HA.RSP_COMP), die=self.integer(line, "die"),
                              entry=self._bound(line))
        if channel == "req" and name in SNOOPS:
            self.need(line, "line", "entry", "mask")
            return self._take(self._unmatched(port, "req", SNOOPS[name]), line=self.line_address(line),
                              entry=self._bound(line), die_mask=die_mask(line.fields["mask"]))
        if (channel, name) == ("req", "MemRead"):
            self.need(line, "line", "entry")
            return self._take(self._unmatched(port, "req", HA.REQ_MEM_READ),
                              line=self.line_address(line), entry=self._bound(line))
        if (channel, name) == ("req", "MemWrite"):
            self.need(line, "line", "entry", "data")
            entry = self._bound(line)
            if entry is None:
                return False
            beats = [n for n, m in self._unmatched(port, "dat", HA.DAT_MEM_WR_DATA) if m["entry"] == entry][:2]
            if len(beats) < 2 or not self._take(self._unmatched(port, "req", HA.REQ_MEM_WRITE),
                                                line=self.line_address(line), entry=entry):
                return False
            self._beats(line, beats, line.fields["data"])
            self.memory[self.line_address(line)] = line.fields["data"]
            return True
        if (channel, name) == ("dat", "CompData"):
            self.need(line, "die", "entry", "data")
            die, entry = self.integer(line, "die"), self._bound(line)
            if entry is None:
                return False
            beats = [n for n, m in self._unmatched(port, "dat", HA.DAT_COMP_DATA)
                     if m["entry"] == entry and m["die"] == die][:2]
            if len(beats) < 2:
                return False
            self._beats(line, beats, line.fields["data"])
            self.die_data[die] = line.fields["data"]
            return True
        self.fail(line, f"{name} is not sent by the slice on {channel}")

    def _match_answer(self, line, opcode, names):
        die = self.integer(line, "die")
        transactions = [txn for name in names.split() for txn in self.transactions.get((die, name), [])]
        if not transactions:
            self.fail(line, f"no request of die {die} for this answer")
        for n, message in self._unmatched(line.words[0], "rsp", opcode):
            if message["die"] == die and message["txn"] in transactions:
                self.matched.add(n)
                if opcode == HA.RSP_GRANT:
                    label = line.fields["entry"]
                    if self.entries.setdefault(label, message["entry"]) != message["entry"]:
                        self.fail(line, f"{label} is entry {self.entries[label]}, the Grant names "
                                        f"entry {message['entry']}")
                return True
        return False

    def _take(self, candidates, **fields):
        if None in fields.values():
            return False
        for n, message in candidates:
            if all(message[name] == wanted for name, wanted in fields.items()):
                self.matched.add(n)
                return True
        return False

    def _beats(self, line, beats, data):
        for beat, n in enumerate(beats):
            message = self.model.outbox[n]
            if message["beat"] != beat or message.data != value(data, beat):
                self.fail(line, f"beat {message['beat']} carries 0x{message.data:x}, expected {data}")
            self.matched.add(n)

    def _result(self, line):
        self.need(line, "line", "data", optional=("die",))
        if line.words not in (["memory"], []) or (line.words == []) != ("die" in line.fields):
            self.fail(line, "result names memory or a die")

    def _check_result(self, line):
        address = self.line_address(line)
        found = self.memory.get(address) if "die" not in line.fields else \
            self.die_data.get(self.integer(line, "die"))
        if found != line.fields["data"]:
            self.fail(line, f"holds {found}, the case expects {line.fields['data']}")


class PipelineReplay(Replay):
    """Drives the allocation stage with the arrivals, snoop answers and retirements of a pipeline case.

    A case cycle is one model cycle for the events it names. Before it the replay runs extra cycles,
    with the request queues set aside, until every entry it names can take its event, because the
    slice model needs snoop and memory answers that the case leaves out.
    """

    def __init__(self, case):
        super().__init__(case)
        self.model = None
        self.registers = None
        self.answered = set()
        self.transaction = 0
        self.decision = None

    def run(self):
        setups = [line for line in self.case.lines if line.keyword == "setup"]
        if not setups or self.case.lines[:len(setups)] != setups:
            raise CaseError(f"{self.case.name}: a pipeline case begins with its setup lines")
        self._configure(setups)

        body = self.case.lines[len(setups):]
        cycles = {}
        for line in body:
            if line.keyword in ("cycle", "expect"):
                if line.cycle is None:
                    self.fail(line, "cycle and expect lines of a pipeline case give a cycle number")
                if cycles and line.cycle < max(cycles) and line.cycle not in cycles:
                    self.fail(line, "cycles must not go back")
                cycles.setdefault(line.cycle, []).append(line)

        done = set()
        for line in body:
            if line.keyword == "apb":
                self._apb(line)
            elif line.keyword == "result":
                self._result(line)
            elif line.cycle not in done:
                done.add(line.cycle)
                self._cycle(cycles[line.cycle])
        self.answer_all()

    # setup and registers

    def _configure(self, setups):
        first = setups[0]
        self.need(first, "entries", "enable", optional=("threshold", "hold-timeout"))
        size = self.integer(first, "entries")
        self.model = SliceModel(entries=size)
        self.registers = RegisterBlock(self.model.idle, self.model.configure, size)
        self.registers.write(0x004, PIPELINE_LOCAL_DIE << 1)
        if "hold-timeout" in first.fields:
            self.registers.write(0x00C, self.integer(first, "hold-timeout"))
        if "threshold" in first.fields:
            for pair in range(HA.PAIRS):
                self.registers.write(0x080 + 4 * pair, self.integer(first, "threshold"))

        for line in setups[1:]:
            if line.words != ["minimum"]:
                self.fail(line, "a later setup line writes a minimum")
            self.need(line, "class", "die", "value")
            if self.registers.write(0x040 + 4 * self._pair(line), self.integer(line, "value")):
                self.fail(line, "the register block refused the minimum")
        self.registers.write(0x004, self.integer(first, "enable") | PIPELINE_LOCAL_DIE << 1)

    def _pair(self, line):
        opcode = CLASSES.get(line.fields.get("class"))
        if opcode is None:
            self.fail(line, f"class must be one of {sorted(CLASSES)}")
        return pair_of(opcode, self.integer(line, "die"))

    def _apb(self, line):
        if line.words == ["write", "minimum"]:
            self.need(line, "class", "die", "value", "pslverr")
            address, data = 0x040 + 4 * self._pair(line), self.integer(line, "value")
        elif line.words == ["write", "control"]:
            self.need(line, "enable", "pslverr")
            address, data = 0x004, self.integer(line, "enable") | PIPELINE_LOCAL_DIE << 1
        else:
            self.fail(line, "apb writes a minimum or the control register")
        refused = self.registers.write(address, data)
        if int(refused) != self.integer(line, "pslverr"):
            self.fail(line, f"pslverr is {int(refused)}")

    def _result(self, line):
        if line.words == ["idle"] and not line.fields:
            return
        if line.words == ["minimum"]:
            self.need(line, "class", "die", "value")
            found = self.registers.minimum[self._pair(line)]
            if found != self.integer(line, "value"):
                self.fail(line, f"minimum is {found}")
            return
        self.fail(line, "result is idle or a minimum")

    # one case cycle

    def _cycle(self, lines):
        events = [line for line in lines if line.keyword == "cycle"]
        for line in lines:
            if line.keyword == "expect" and line.words[0] in ("hold", "owner", "starvation"):
                self._state(line)

        retiring = [self.entry(line) for line in events if line.words == ["retire"]]
        snooped = [self.entry(line) for line in events if line.words == ["snoop-response"]]
        for line in events:
            if line.words in (["retire"], ["snoop-response"]):
                self.need(line, "entry")
            elif line.words[:1] != ["head"]:
                self.fail(line, "a cycle line names a head, a retire or a snoop-response")
        self._prepare(lines[0], retiring, snooped)

        for index in retiring:
            entry = self.model.entries[index]
            self.model.response(entry.port, HA.RSP_COMP_ACK, index, entry.request.die)
        for index in snooped:
            self._answer_snoops(self.model.entries[index])
        for line in events:
            if line.words[:1] == ["head"]:
                self._arrive(line)

        first = len(self.model.decisions)
        self.model.step()
        decisions = self.model.decisions[first:]
        self.decision = decisions[0] if decisions else None
        for index in retiring:
            if self.model.entries[index] is not None:
                self.fail(events[0], f"entry {index} did not retire in the case's cycle")
        for index in snooped:
            taken = [m for cycle, _, channel, m in self.model.consumed
                     if cycle == self.model.cycle - 1 and channel == "rsp" and m["entry"] == index]
            if not taken:
                self.fail(events[0], f"entry {index} took no snoop answer in the case's cycle")

        for line in lines:
            if line.keyword == "expect" and line.words[0] in ("grant", "retry"):
                self._decision(line)
            elif line.keyword == "expect" and line.words[0] not in ("hold", "owner", "starvation"):
                self.fail(line, f"nothing to expect called {line.words[0]}")

    def _prepare(self, line, retiring, snooped):
        for index in retiring + snooped:
            if self.model.entries[index] is None or not self.model.entries[index].owner:
                self.fail(line, f"entry {index} is not a live owner")
        queues = {port: self.model.request_queue[port] for port in PORTS}
        for port in PORTS:
            self.model.request_queue[port] = type(queues[port])()
        for _ in range(STEP_LIMIT):
            entries = [self.model.entries[index] for index in retiring + snooped]
            if all(e.phase == "ack" for e in entries[:len(retiring)]) and \
                    all(e.snoops for e in entries[len(retiring):]):
                break
            for entry in entries[:len(retiring)]:
                self._answer_snoops(entry)
            self._serve_memory()
            self.model.step()
        else:
            self.fail(line, "an entry of this cycle did not reach the state that its event needs")
        for port in PORTS:
            self.model.request_queue[port] = queues[port]

    def _answer_snoops(self, entry):
        for port, snoop in entry.snoops.items():
            key = (entry.sequence, port)
            if key not in self.answered:
                self.answered.add(key)
                self.model.response(port, HA.RSP_SNP_RESP, entry.index, entry.request.die, snoop.mask)

    def _serve_memory(self):
        for message in self.model.outbox:
            key = ("memory", message.cycle, message["entry"]) if message.channel == "req" else None
            if key and message.opcode == HA.REQ_MEM_READ and key not in self.answered:
                self.answered.add(key)
                for beat in range(2):
                    self.model.data(MESH, HA.DAT_MEM_DATA, message["entry"], beat, beat)

    def answer_all(self):
        for _ in range(STEP_LIMIT):
            if self.model.idle():
                return
            for entry in self.model.live():
                self._answer_snoops(entry)
                key = (entry.sequence, "ack")
                if entry.phase == "ack" and key not in self.answered:
                    self.answered.add(key)
                    self.model.response(entry.port, HA.RSP_COMP_ACK, entry.index, entry.request.die)
            self._serve_memory()
            self.model.step()
        raise CaseError(f"{self.case.name}: slice not idle at the end")

    def _arrive(self, line):
        if len(line.words) != 3 or line.words[1] not in PORTS or line.words[2] not in REQUESTS:
            self.fail(line, "head takes a port and a request")
        self.need(line, "die", "line")
        self.transaction += 1
        try:
            self.model.request(line.words[1], REQUESTS[line.words[2]], self.integer(line, "die"),
                               self.transaction, self.line_address(line))
        except ProtocolError as error:
            self.fail(line, f"slice refused the request: {error}")

    # expected decisions and state

    def _decision(self, line):
        decision = self.decision
        die = self.integer(line, "die")
        if decision is None or decision.request.die != die:
            self.fail(line, f"the cycle decided {decision}")
        if line.words == ["retry"]:
            self.need(line, "die")
            if decision.granted:
                self.fail(line, f"die {die} was granted entry {decision.entry}")
            return
        if line.words[0] != "grant" or line.words[1:] not in (["owner"], ["waiting"]):
            self.fail(line, "grant ends with owner or waiting")
        self.need(line, "die", "entry", optional=("linked",))
        if not decision.granted:
            self.fail(line, f"die {die} was retried")
        if self.entry(line, bind=decision.entry) != decision.entry:
            self.fail(line, f"the grant names entry {decision.entry}")
        linked = self.entry(line, "linked") if "linked" in line.fields else None
        if decision.predecessor != linked:
            self.fail(line, f"the request is linked behind {decision.predecessor}")
        if self.model.entries[decision.entry].owner != (line.words[1] == "owner"):
            self.fail(line, "the entry's ownership differs")

    def _state(self, line):
        name = line.words[0]
        if name == "hold" and line.words == ["hold", "none"]:
            if self.model.hold is not None:
                self.fail(line, f"entry {self.model.hold.entry} is held")
        elif name == "hold":
            self.need(line, "entry", "class", "die")
            hold = self.model.hold
            if hold is None or hold.entry != self.entry(line) or hold.pair != self._pair(line):
                self.fail(line, f"hold is {hold}")
        elif name == "owner":
            self.need(line, "entry")
            entry = self.model.entries[self.entry(line)]
            if entry is None or not entry.owner:
                self.fail(line, "the entry is not a live owner")
        else:
            self.need(line, "class", "die", "value")
            found = self.model.starve[self._pair(line)]
            if found != self.integer(line, "value"):
                self.fail(line, f"starvation counter is {found}")
