#!/usr/bin/env python3
"""Four-state Icarus simulation of a level's RTL: no control output may be unknown or floating once reset has reached
every flop, in reset and for 192 cycles after it.

While the resets are low every input but the clocks and the mode pins of the functional constraints is driven unknown,
so that a flop which takes its value from its inputs, rather than from reset, stays unknown. Afterwards the inputs are
quiet and the link peers come up.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit import CannotRun, clock_gate_model  # noqa: E402
import kit  # noqa: E402

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", re.M)
CLOCK_GATE = re.compile(r"\bICGx\w+_ASAP7_75t_[A-Z]+\b")

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="djembe_ha")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--design", default="designs/djembe_ha.json")
parser.add_argument("--sdc", default="constraints/djembe_ha.func.sdc", help="functional constraints, for the mode pins")
parser.add_argument("--models", nargs="*",
                    default=["tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv"])
parser.add_argument("--control", nargs="*", default=["scan_out"], help="wide outputs judged as control, beside every "
                    "one-bit output")
parser.add_argument("--out", default="build/checks/reset_outputs")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

RESET_CYCLES = 64
CHECK_FROM = 32
PEER_UP = 96
CYCLES = 256


def run(command, log):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {args.timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if status != 0:
        raise CannotRun(f"{command[0]} failed with status {status}, see {log}")


def bench(ports, clocks, resets, held, control):
    lines = ["`timescale 1ps/1ps", "module reset_outputs_bench;", "  integer cycle = 0;"]
    unknown = [name for name, (direction, _) in ports.items() if direction == "input"
               and name not in clocks and name not in resets and name not in held]
    for name, (direction, bits) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{bits - 1}:0] {name};")
        else:
            start = "'x" if name in unknown else f"{bits}'d{held.get(name, '0')}"
            lines.append(f"  reg [{bits - 1}:0] {name} = {start};")
    lines.append(f"  {args.top} dut (.*);")
    lines.append("")

    # the first clock is the one that the checks count; the others run at their own periods, out of phase
    for index, (name, period_ps) in enumerate(clocks.items()):
        half = period_ps // 2
        lines.append(f"  initial begin #{index * 3100}; forever #{half} {name} = ~{name}; end")
    first = next(iter(clocks))
    lines.append("")

    lines.append(f"  always @(negedge {first}) begin")
    lines.append("    cycle = cycle + 1;")
    lines.append(f"    if (cycle == {RESET_CYCLES}) begin")
    for name in resets:
        lines.append(f"      {name} = 1'b1;")
    for name in unknown:
        lines.append(f"      {name} = '0;")
    lines.append("    end")
    peers = [name for name in ports if name.endswith("_peer_up")]
    lines.append(f"    if (cycle == {PEER_UP}) begin")
    for name in peers:
        lines.append(f"      {name} = 1'b1;")
    lines.append("    end")
    lines.append(f"    if (cycle >= {CHECK_FROM}) begin")
    for name in control:
        lines.append(f"      if ((^{name}) === 1'bx && !reported_{name}) begin")
        lines.append(f"        $display(\"unknown %0d {name} %b\", cycle, {name});")
        lines.append(f"        reported_{name} = 1'b1;")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    if (cycle == {CYCLES}) begin")
    for name, (direction, _) in ports.items():
        if direction == "output" and name not in control:
            lines.append(f"      if ((^{name}) === 1'bx) $display(\"data unknown {name}\");")
    lines.append("      $display(\"reset outputs done\");")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    for name in control:
        lines.insert(3, f"  reg reported_{name} = 1'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    if any(reset.get("active", "low") != "low" for reset in [design["reset"], *design.get("more_resets", [])]):
        raise CannotRun("a reset is not active low")

    listing = subprocess.run([sys.executable, "scripts/rtl_files.py", args.top, "--rtl", args.rtl], capture_output=True,
                             text=True)
    if listing.returncode != 0:
        raise CannotRun(f"scripts/rtl_files.py failed: {listing.stderr.strip()}")
    sources = listing.stdout.split()
    top = pathlib.Path(args.rtl) / f"{args.top}.sv"
    header = top.read_text().split(");", 1)[0]
    ports = {name: (direction, int(high) - int(low) + 1 if high else 1)
             for direction, high, low, name in PORT.findall(header)}
    if not ports:
        raise CannotRun(f"no ports read from {top}")
    missing = [name for name in [*clocks, *resets] if ports.get(name, ("", 0))[0] != "input"]
    if missing:
        raise CannotRun(f"{top} has no input {missing}")
    control = [name for name, (direction, bits) in ports.items() if direction == "output"
               and (bits == 1 or name in args.control)]

    gates = sorted({name for path in sources for name in CLOCK_GATE.findall(pathlib.Path(path).read_text())})
    (out / "clock_gates.v").write_text("".join(clock_gate_model(name) for name in gates))
    held = {port: value for value, port in
            re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", pathlib.Path(args.sdc).read_text())}
    (out / "reset_outputs_bench.sv").write_text(bench(ports, clocks, resets, held, control))

    run(["iverilog", "-g2012", "-o", str(out / "bench.vvp"), "-s", "reset_outputs_bench", *sources, *args.models,
         str(out / "clock_gates.v"), str(out / "reset_outputs_bench.sv")], out / "build.log")
    run(["vvp", "-n", str(out / "bench.vvp")], out / "simulation.log")

    unknown = []
    data = []
    done = False
    for line in (out / "simulation.log").read_text().splitlines():
        if match := re.match(r"^unknown (\d+) (\w+) ([01xz]+)$", line):
            unknown.append(match.groups())
        elif match := re.match(r"^data unknown (\w+)$", line):
            data.append(match.group(1))
        elif line == "reset outputs done":
            done = True
        elif re.match(r"^(unknown|data|reset outputs)\b", line):
            raise CannotRun(f"unparsed line in {out / 'simulation.log'}: {line}")
    if not done:
        raise CannotRun(f"the simulation did not reach cycle {CYCLES}, see {out / 'simulation.log'}")

    print(f"reset_outputs: {args.top}, {len(control)} control outputs, resets low and inputs unknown for cycles 0 to "
          f"{RESET_CYCLES - 1}, mode pins {held}, checked from cycle {CHECK_FROM} to {CYCLES}")
    if data:
        print(f"note: data outputs still unknown at cycle {CYCLES}, not judged: {', '.join(data)}")
    for cycle, name, value in unknown:
        print(f"FAIL {name}: {value} at cycle {cycle}")
    if unknown:
        print(f"reset_outputs: {len(unknown)} control outputs unknown after reset")
        return 1
    print("reset_outputs: every control output is known from reset on")
    return 0


if __name__ == "__main__":
    kit.run(main)
