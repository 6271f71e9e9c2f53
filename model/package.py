import re
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "ha_pkg.sv"


class Layout:
    """A packed struct of ha_pkg, first field at the most significant end."""

    def __init__(self, name, fields):
        self.name = name
        self.fields = {}
        position = 0
        for field, width in reversed(fields):
            self.fields[field] = (position, width)
            position += width
        self.width = position

    def pack(self, **values):
        word = 0
        for field, value in values.items():
            if field not in self.fields:
                raise KeyError(f"{self.name} has no field {field}")
            position, width = self.fields[field]
            if value < 0 or value >> width:
                raise ValueError(f"{self.name}.{field} = {value} does not fit {width} bits")
            word |= value << position
        return word

    def unpack(self, word):
        if word < 0 or word >> self.width:
            raise ValueError(f"{self.name} word wider than {self.width} bits")
        return {field: (word >> position) & ((1 << width) - 1)
                for field, (position, width) in self.fields.items()
                if field != "reserved"}


class Package:
    """Parameters, opcodes and flit layouts read from rtl/ha_pkg.sv."""

    def __init__(self, path=PACKAGE_PATH):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.values = {}
        self.layouts = {}

        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
            self.values[name] = int(value)
        for name, radix, digits in re.findall(
                r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'([dhb])([0-9a-fA-F_]+)\s*;", text):
            self.values[name] = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[radix])

        for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
            fields = []
            for msb, lsb, field in re.findall(r"logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*;", body):
                width = 1 if not msb else self._evaluate(msb) - self._evaluate(lsb) + 1
                fields.append((field, width))
            if not fields:
                raise ValueError(f"struct {name} in {path} has no fields the model can read")
            self.layouts[name] = Layout(name, fields)

        for name, struct in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*\$bits\((\w+)\)\s*;", text):
            self.values[name] = self.layouts[struct].width

        for name in ("ENTRIES", "SLICES", "DIES", "PAIRS", "REQ_W", "RSP_W", "TAG_W",
                     "req_flit_t", "rsp_flit_t", "dat_tag_t"):
            if name not in self.values and name not in self.layouts:
                raise ValueError(f"{path} does not define {name}")

    def _evaluate(self, expression):
        names = re.sub(r"[A-Za-z_]\w*", lambda match: str(self.values[match.group(0)]), expression)
        if not re.fullmatch(r"[\d\s+\-*/()]+", names):
            raise ValueError(f"cannot evaluate width {expression}")
        return int(eval(names))

    def __getattr__(self, name):
        try:
            return self.values[name]
        except KeyError:
            raise AttributeError(name) from None


HA = Package()
