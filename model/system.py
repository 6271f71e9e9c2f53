from collections import defaultdict

from .package import HA
from .slice import MESH, READ_BEATS, WRITE_BEATS, ProtocolError


class StallError(Exception):
    """The slice did not drain within the cycle limit."""


def memory_value(line, beat):
    return line << 8 | beat


class Environment:
    """Memory, the I/O target and the dies' caches around one slice model."""

    def __init__(self, model, latency=2):
        self.model = model
        self.latency = latency
        self.resend_delay = 3
        self.auto_snoop = True
        self.auto_memory = True
        self.auto_ack = True
        self.auto_write = True
        self.resend = True

        self.memory = {}
        self.io = {}
        self.dirty = {}
        self.unique = set()
        self.buffers = {}
        self.requests = {}
        self.grants = {}
        self.retries = defaultdict(int)
        self.completed = {}
        self.memory_writes = []
        self.dropped = set()

        self._schedule = []
        self._order = 0
        self._read_beats = defaultdict(dict)
        self._writes = {}
        self._retried = {}
        self._in_flight = {}

    @property
    def cycle(self):
        return self.model.cycle

    def line(self, line):
        return self.memory.get(line, [memory_value(line, 0), memory_value(line, 1)])

    # stimulus

    def at(self, delay, function, *args, **kwargs):
        self._schedule.append((self.cycle + delay, self._order, function, args, kwargs))
        self._order += 1

    def register(self, port, opcode, die, txn, line, offset=0, attr=1 << HA.ATTR_SNOOP, data=None):
        if data is None:
            data = [txn << 16 | die << 12 | beat for beat in range(2)]
        self.requests[(die, txn)] = dict(port=port, opcode=opcode, die=die, txn=txn, line=line,
                                         offset=offset, attr=attr, data=data)
        if opcode == HA.REQ_WRITE_BACK:
            self.dirty.pop((die, line), None)
            self.unique.discard((die, line))
            self.buffers[(die, line)] = dict(key=(die, txn), data=data, invalidated=False)

    def send(self, port, opcode, die, txn, line, offset=0, attr=1 << HA.ATTR_SNOOP, data=None, delay=0):
        self.register(port, opcode, die, txn, line, offset, attr, data)
        self.at(delay, self._issue, (die, txn))

    def _issue(self, key):
        request = self.requests[key]
        if request["opcode"] == HA.REQ_WRITE_BACK:
            self._in_flight[(request["die"], request["line"])] = key
        self.model.request(request["port"], request["opcode"], request["die"], request["txn"],
                           request["line"], request["offset"], request["attr"])

    def store(self, die, line, data):
        if (die, line) not in self.unique:
            raise ProtocolError(f"die {die} modifies line 0x{line:x} without holding it from ReadUnique")
        self.dirty[(die, line)] = data

    def write_data(self, die, txn, beats=None):
        request = self.requests[(die, txn)]
        entry = self.grants[(die, txn)]
        for beat in beats if beats is not None else range(WRITE_BEATS[request["opcode"]]):
            self.model.data(request["port"], HA.DAT_WR_DATA, entry, beat, request["data"][beat])

    # clocking

    def step(self):
        due = sorted(item for item in self._schedule if item[0] <= self.cycle)
        self._schedule = [item for item in self._schedule if item[0] > self.cycle]
        for _, _, function, args, kwargs in due:
            function(*args, **kwargs)
        messages = self.model.step()
        for message in messages:
            self._react(message)
        return messages

    def run(self, cycles):
        messages = []
        for _ in range(cycles):
            messages += self.step()
        return messages

    def run_until_idle(self, limit=2000):
        for _ in range(limit):
            self.step()
            if self.model.idle() and not self._schedule:
                return
        raise StallError(f"slice not idle after {limit} cycles: live entries "
                         f"{[e.index for e in self.model.live()]}")

    # responders

    def _react(self, message):
        handler = {
            ("rsp", HA.RSP_GRANT): self._on_grant,
            ("rsp", HA.RSP_RETRY): self._on_retry,
            ("rsp", HA.RSP_COMP): self._on_comp,
            ("dat", HA.DAT_COMP_DATA): self._on_comp_data,
            ("dat", HA.DAT_MEM_WR_DATA): self._on_memory_write_data,
            ("req", HA.REQ_MEM_READ): self._on_memory_read,
            ("req", HA.REQ_IO_READ): self._on_memory_read,
            ("req", HA.REQ_MEM_WRITE): self._on_memory_write,
            ("req", HA.REQ_IO_WRITE): self._on_memory_write,
            ("req", HA.REQ_SNP_SHARED): self._on_snoop,
            ("req", HA.REQ_SNP_INVALID): self._on_snoop,
        }[(message.channel, message.opcode)]
        handler(message)

    def _on_grant(self, message):
        key = (message["die"], message["txn"])
        self.grants[key] = message["entry"]
        request = self.requests[key]
        self._retried.pop((request["die"], request["line"]), None)
        self._in_flight.pop((request["die"], request["line"]), None)
        if self.auto_write and request["opcode"] in WRITE_BEATS:
            self.at(self.latency, self.write_data, *key)

    def _on_retry(self, message):
        key = (message["die"], message["txn"])
        self.retries[key] += 1
        request = self.requests[key]
        self._retried[(request["die"], request["line"])] = key
        self._in_flight.pop((request["die"], request["line"]), None)
        if self.resend:
            self.at(self.resend_delay, self._resend, key)

    def _resend(self, key):
        if key not in self.dropped:
            self._issue(key)

    def _on_comp(self, message):
        key = (message["die"], message["txn"])
        self.completed[key] = "comp"
        request = self.requests[key]
        buffer = self.buffers.get((request["die"], request["line"]))
        if buffer is not None and buffer["key"] == key:
            del self.buffers[(request["die"], request["line"])]

    def _on_comp_data(self, message):
        key = (message["die"], message["txn"])
        beats = self._read_beats[key]
        beats[message["beat"]] = message.data
        request = self.requests[key]
        if len(beats) == READ_BEATS[request["opcode"]]:
            self.completed[key] = [beats[beat] for beat in sorted(beats)]
            if request["opcode"] == HA.REQ_READ_UNIQUE:
                self.unique.add((request["die"], request["line"]))
            if self.auto_ack:
                self.at(self.latency, self.model.response, message.port, HA.RSP_COMP_ACK,
                        message["entry"], message["die"])

    def _on_memory_read(self, message):
        if not self.auto_memory:
            return
        if message.opcode == HA.REQ_IO_READ:
            values = [self.io.get(message["line"], memory_value(message["line"], 0))]
        else:
            values = self.line(message["line"])
        for beat, value in enumerate(values):
            self.at(self.latency, self.model.data, MESH, HA.DAT_MEM_DATA, message["entry"], beat, value)

    def _on_memory_write(self, message):
        self._writes[message["entry"]] = dict(message=message, beats={})
        self._finish_write(message["entry"])

    def _on_memory_write_data(self, message):
        self._writes[message["entry"]]["beats"][message["beat"]] = message.data
        self._finish_write(message["entry"])

    def _finish_write(self, entry):
        write = self._writes[entry]
        request = write["message"]
        beats = 1 if request.opcode == HA.REQ_IO_WRITE else 2
        if len(write["beats"]) < beats:
            return
        del self._writes[entry]
        values = [write["beats"][beat] for beat in range(beats)]
        if request.opcode == HA.REQ_IO_WRITE:
            self.io[request["line"]] = values[0]
        else:
            self.memory[request["line"]] = values
        self.memory_writes.append((request["line"], request["die"], request["txn"], values))
        if self.auto_memory:
            self.at(self.latency, self.model.response, MESH, HA.RSP_MEM_COMP, entry)

    def _on_snoop(self, message):
        if self.auto_snoop:
            self.at(self.latency, self._answer_snoop, message)

    def _answer_snoop(self, message):
        line = message["line"]
        dies = [die for die in range(HA.DIES) if message["die_mask"] >> die & 1]

        # a die whose WriteBack of the line is in flight answers only after its Grant or Retry
        if any((die, line) in self._in_flight for die in dies):
            self.at(1, self._answer_snoop, message)
            return

        values = {}
        for die in dies:
            buffer = self.buffers.get((die, line))
            if buffer is not None and not buffer["invalidated"]:
                values[die] = buffer["data"]
                buffer["invalidated"] = message.opcode == HA.REQ_SNP_INVALID
            elif (die, line) in self.dirty:
                values[die] = self.dirty.pop((die, line))
            self.unique.discard((die, line))
        dirty_mask = sum(1 << die for die in values)
        self.model.response(message.port, HA.RSP_SNP_RESP, message["entry"], message["die"],
                            message["die_mask"], dirty_mask)
        if values:
            supplied = values[min(values)]
            for beat in range(2):
                self.model.data(message.port, HA.DAT_SNP_RESP_DATA, message["entry"], beat, supplied[beat])

        # a retried WriteBack whose die has answered is never sent again
        for die in dies:
            retried = self._retried.get((die, line))
            if retried is not None and self.requests[retried]["opcode"] == HA.REQ_WRITE_BACK:
                del self._retried[(die, line)]
                self.dropped.add(retried)
                if self.buffers.get((die, line), {}).get("key") == retried:
                    del self.buffers[(die, line)]
