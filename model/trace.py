import re
from dataclasses import dataclass, field

from .package import HA
from .slice import D2D, MESH, PORTS, SliceModel
from .system import Environment, StallError
from .top import RegisterBlock

START = re.compile(r"^Startstate\b.*\bfired\.$")
RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r",\s*(\w+):\s*(\S+?)(?=,|$)")
ASSIGNMENT = re.compile(r"^([\w\[\].]+):(.*)$")

# sizes of the allocation pipeline model that its traces do not print
PIPELINE_THRESHOLD = 1
PIPELINE_HOLD_CYCLES = 2
PIPELINE_OPCODES = (HA.REQ_READ_LINE, HA.REQ_IO_READ)
PIPELINE_LINE_X = 0x40
REPLAY_LOCAL_DIE = 2
PREPARE_LIMIT = 16


class TraceError(Exception):
    """A trace the model cannot read or replay."""


@dataclass
class Step:
    rule: str
    parameters: dict
    state: dict = field(default_factory=dict)


@dataclass
class Trace:
    error: str
    steps: list


def parse_trace(text):
    lines = [line.strip() for line in text.splitlines()]
    try:
        first = lines.index("The following is the error trace for the error:")
    except ValueError:
        raise TraceError("no error trace in the file") from None

    body = [line for line in lines[first + 1:] if line]
    if not body:
        raise TraceError("error trace is empty")
    error = body[0]
    steps = []
    for line in body[1:]:
        if line == "End of the error trace.":
            break
        if line == "----------":
            continue
        if START.match(line):
            steps.append(Step("startstate", {}))
            continue
        match = RULE.match(line)
        if match:
            parameters = {name: _value(value) for name, value in PARAMETER.findall(match.group(2))}
            steps.append(Step(match.group(1), parameters))
            continue
        match = ASSIGNMENT.match(line)
        if match and steps:
            steps[-1].state[match.group(1)] = _value(match.group(2).strip())
            continue
        raise TraceError(f"unreadable trace line: {line}")
    else:
        raise TraceError("error trace has no end line")
    if not steps or steps[0].rule != "startstate":
        raise TraceError("error trace does not begin with a start state")
    return Trace(error, steps)


def _value(text):
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    return {"true": True, "false": False}.get(text, text)


class PipelineReplay:
    """Drives the slice model with the arrivals, snoop answers and retirements of a pipeline trace."""

    def __init__(self, trace):
        self.trace = trace
        start = trace.steps[0].state
        self.size = 1 + max(int(m.group(1)) for m in map(re.compile(r"entry\[(\d+)\]").match, start) if m)
        self.dies = 1 + max(int(m.group(1)) for m in map(re.compile(r"head\[(\d+)\]").match, start) if m)
        if self.dies > len(PORTS):
            raise TraceError(f"trace has {self.dies} arrival queues, the slice has {len(PORTS)}")

        self.model = SliceModel(entries=self.size)
        self.environment = Environment(self.model, latency=1)
        self.environment.auto_snoop = False
        self.environment.auto_ack = False
        self.environment.resend = False
        # the pipeline model writes a minimum with requests still at the queue heads
        self.registers = RegisterBlock(lambda: not self.model.live() and self.model.hold is None,
                                       self.model.configure, self.size)
        self.registers.write(0x004, REPLAY_LOCAL_DIE << 1)
        self.registers.write(0x00C, PIPELINE_HOLD_CYCLES)
        for pair in range(HA.PAIRS):
            self.registers.write(0x080 + 4 * pair, PIPELINE_THRESHOLD)

        self.state = dict(start)
        self.entry_map = {}
        self.last_arrival = {}
        self.fed = set()
        self.transaction = 0
        self.line = PIPELINE_LINE_X
        self.diverged = 0

    def run(self):
        for step in self.trace.steps[1:]:
            handler = {
                "cycle": self._cycle,
                "set enable": lambda step: self._control(True),
                "clear enable": lambda step: self._control(False),
                "write minimum": self._write_minimum,
            }.get(step.rule)
            if handler is None:
                raise TraceError(f"no replay for rule {step.rule!r}")
            self.state.update(step.state)
            handler(step)

        self._control(True)
        for _ in range(PREPARE_LIMIT * self.size):
            if self.model.idle():
                return self
            for entry in self.model.live():
                for port in entry.snoops:
                    self._answer_snoop(entry, port)
                if entry.phase == "ack":
                    self._acknowledge(entry)
            self.environment.step()
        raise StallError(f"replayed slice not idle: live entries {[e.index for e in self.model.live()]}")

    # configuration rules

    def _slice_pair(self, pair):
        kind, die = divmod(pair, self.dies)
        return (HA.CLASS_READ if kind == 0 else HA.CLASS_IO) * HA.DIES + die

    def _control(self, enable):
        self.registers.write(0x004, int(enable) | REPLAY_LOCAL_DIE << 1)

    def _write_minimum(self, step):
        pair = self._slice_pair(step.parameters["pair"])
        self.registers.write(0x040 + 4 * pair, step.parameters["value"])

    # one pipeline cycle

    def _cycle(self, step):
        parameters = step.parameters
        retire = None
        if parameters["retire"] < self.size:
            retire = self._mapped(parameters["retire"])
        answered = None
        if parameters["response"]:
            index, port = divmod(parameters["response"] - 1, 2)
            answered = (self._mapped(index), PORTS[port])

        if retire is not None and self._prepare(retire, lambda entry: entry.phase == "ack"):
            self._acknowledge(self.model.entries[retire])
        if answered is not None and answered[0] is not None:
            if self._prepare(answered[0], lambda entry: entry.phase != "wait"):
                self._answer_snoop(self.model.entries[answered[0]], answered[1])

        first = len(self.model.decisions)
        self.environment.step()
        while any(self.model.request_queue[port] for port in PORTS):
            self.environment.step()
        self._map_grants(step, self.model.decisions[first:])
        self._arrive(MESH, 0, parameters["mesh_in"])
        self._arrive(D2D, 1, parameters["d2d_in"])

    def _mapped(self, index):
        entry = self.entry_map.get(index)
        if entry is None:
            self.diverged += 1
        return entry

    def _prepare(self, index, ready):
        entry = self.model.entries[index]
        if entry is None or not entry.owner:
            self.diverged += 1
            return False
        queues = {port: self.model.request_queue[port] for port in PORTS}
        for port in PORTS:
            self.model.request_queue[port] = type(queues[port])()
        for _ in range(PREPARE_LIMIT):
            if ready(entry):
                break
            self.environment.step()
        else:
            raise TraceError(f"owner entry {index} did not reach the state the trace needs")
        for port in PORTS:
            self.model.request_queue[port] = queues[port]
        return True

    def _answer_snoop(self, entry, port):
        key = (entry.sequence, port)
        if port not in entry.snoops or key in self.fed:
            return
        self.fed.add(key)
        self.model.response(port, HA.RSP_SNP_RESP, entry.index, entry.request.die, entry.snoops[port].mask)

    def _acknowledge(self, entry):
        key = (entry.sequence, "ack")
        if key in self.fed:
            return
        self.fed.add(key)
        self.model.response(entry.port, HA.RSP_COMP_ACK, entry.index, entry.request.die)

    def _map_grants(self, step, decisions):
        for index in range(self.size):
            if step.state.get(f"entry[{index}].live") is False:
                self.entry_map.pop(index, None)
            if step.state.get(f"entry[{index}].live") is not True:
                continue
            die = self.state[f"entry[{index}].pair"] % self.dies
            key = self.last_arrival.get(die)
            granted = [d.entry for d in decisions if d.granted and (d.request.die, d.request.txn) == key]
            if granted:
                self.entry_map[index] = granted[0]
            else:
                self.entry_map.pop(index, None)
                self.diverged += 1

    def _arrive(self, port, die, arrival):
        if not arrival:
            return
        kind, other = divmod(arrival - 1, 2)
        if other:
            self.line += 1
            line = self.line
        else:
            line = PIPELINE_LINE_X

        # the pipeline model has no requester rule, so its arrivals are not held to it
        self.model.pending_resend.clear()
        self.transaction += 1
        self.environment.register(port, PIPELINE_OPCODES[kind], die, self.transaction, line)
        self.model.request(port, PIPELINE_OPCODES[kind], die, self.transaction, line)
        self.last_arrival[die] = (die, self.transaction)


def replay(trace):
    return PipelineReplay(trace).run()
