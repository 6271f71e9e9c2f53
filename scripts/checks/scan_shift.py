#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a level, simulated in Verilator from netlists written out of
its databases. Every clock of the shift constraints runs on one 10 ns clock. A chain passes when its output repeats
the pattern after a whole number of cycles, in either polarity, and the chain lengths must add up to the scan flops of
the hierarchy.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit import CannotRun, write_models  # noqa: E402
import kit  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_[A-Z]+$")
MODULE = re.compile(r"^module (\S+) \(", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.)", re.M)
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)
MATCH_WINDOW = 256

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--database", action="append", required=True, help="the level's own first, then its blocks'")
parser.add_argument("--sdc", required=True, help="the level's shift-mode constraints")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def run(command, log, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout or args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout or args.timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if status != 0:
        raise CannotRun(f"{command[0]} failed with status {status}, see {log}")


def netlists(out):
    written = []
    for database in args.database:
        if not pathlib.Path(database).is_file():
            raise CannotRun(f"no database {database}")
        source = pathlib.Path(database)
        netlist = out / f"{source.parent.name if source.suffix == '.odb' else source.stem}.v"
        env = dict(os.environ, CHECK_DATABASE=database, CHECK_NETLIST=str(netlist))
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
             str(pathlib.Path(__file__).parent / "write_netlist.tcl")], out / f"{netlist.stem}.netlist.log", env)
        written.append(netlist)
    return written


def survey(files):
    modules = {}
    for path in files:
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            modules[name] = {
                "instances": [(master, inst.strip(), first) for master, inst, first in INSTANCE.findall(body)
                              if master not in ("input", "output", "inout", "wire", "assign", "module")],
                "ports": {name: (direction, int(high) - int(low) + 1 if high else 1)
                          for direction, high, low, name in PORT.findall(body)},
            }
    return modules


def scan_flops(modules, name):
    count = 0
    for master, _, _ in modules[name]["instances"]:
        if SCAN_FLOP.match(master):
            count += 1
        elif master in modules:
            count += scan_flops(modules, master)
    return count


def shift_mode(sdc):
    text = pathlib.Path(sdc).read_text()
    held = {port: value for value, port in
            re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    clocks = re.findall(r"create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text)
    if not clocks:
        raise CannotRun(f"{sdc} creates no clock on a port")
    return held, clocks


def bench(ports, held, clocks, cycles):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             "  reg [63:0] state = 64'h9e3779b97f4a7c15;", "  integer cycle;"]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{bits - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        else:
            connections.append(f".{name}({bits}'d{held.get(name, '0')})")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")
    lines += [
        "  always #5 clock = ~clock;",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 7);",
        "      state = state ^ (state << 17);",
        f"      $display(\"shift %0d %b %b\", cycle, scan_out, state[{width - 1}:0]);",
        f"      scan_in = state[{width - 1}:0];",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_length(sent, seen, cycles):
    """The lag after which seen repeats sent, and whether it comes back inverted, or None."""
    tail = seen[cycles - MATCH_WINDOW:]
    for inverted in (False, True):
        wanted = tail.translate(str.maketrans("01", "10")) if inverted else tail
        start = sent.find(wanted)
        if start < 0 or sent.find(wanted, start + 1) >= 0:
            continue
        lag = cycles - MATCH_WINDOW - start
        expected = sent[:cycles - lag]
        got = seen[lag:]
        if inverted:
            expected = expected.translate(str.maketrans("01", "10"))
        if got == expected:
            return lag, inverted
    return None


def main():
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = netlists(out)
    modules = survey(files)
    if args.top not in modules:
        raise CannotRun(f"{files[0]} defines no module {args.top}")
    ports = modules[args.top]["ports"]
    if ports.get("scan_in", ("", 0))[1] != args.chains or ports.get("scan_out", ("", 0))[1] != args.chains:
        raise CannotRun(f"{args.top} has scan_in {ports.get('scan_in')} and scan_out {ports.get('scan_out')}, "
                        f"not {args.chains} chains")
    flops = scan_flops(modules, args.top)
    if flops == 0:
        raise CannotRun(f"{args.top} has no scan flops")

    # cell models
    # cells with no pins (taps, fill) get an empty module
    masters = {master for module in modules.values() for master, _, _ in module["instances"]} - modules.keys()
    models = [pathlib.Path(path) for path in args.models]
    for path in models:
        masters -= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    missing = write_models(out / "cells.v", out / "cells.log", masters)
    pinless = {master for module in modules.values() for master, _, first in module["instances"] if first == ")"}
    if missing - pinless:
        raise CannotRun(f"no simulation model for {sorted(missing - pinless)[:5]}")
    with open(out / "cells.v", "a") as stream:
        for master in sorted(missing):
            stream.write(f"module {master} ();\nendmodule\n")

    held, clocks = shift_mode(args.sdc)
    longest = 2 * -(-flops // args.chains)
    cycles = longest + MATCH_WINDOW + 16
    (out / "scan_shift_bench.sv").write_text(bench(ports, held, clocks, cycles))
    print(f"scan_shift: {args.top}, {flops} scan flops, {args.chains} chains, {cycles} shift cycles, "
          f"held {held}, clocks {clocks}")

    # each block is verilated once for all its copies, because the flat top took over 13 minutes in verilator alone
    build = out / "obj"
    blocks = sorted({master for master, _, _ in modules[args.top]["instances"] if master in modules})
    hierarchy = []
    if blocks:
        (out / "blocks.vlt").write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n'
                                                                         for name in blocks))
        hierarchy = ["--hierarchical", str(out / "blocks.vlt")]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_bench", "-O1", "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(args.threads), "--Mdir", str(build), "-o", "bench", *hierarchy, *map(str, models), str(out / "cells.v"), *map(str, files),
         str(out / "scan_shift_bench.sv")], out / "build.log")
    run([str(build / "bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], out / "shift.log")

    # two cells that drive one net make a two-state simulation pick one of them, so the chain through it is not judged
    warnings = re.finditer(r"^%Warning-MULTIDRIVEN: (\S+?):\d+:\d+: (.*?)(?: have multiple.*)?$",
                           (out / "build.log").read_text(), re.M)
    shorts = sorted({(pathlib.Path(match.group(1)).name, match.group(2)) for match in warnings
                     if pathlib.Path(match.group(1)) in files}, key=lambda short: (short[0], len(short[1]), short[1]))

    sent = [""] * args.chains
    seen = [""] * args.chains
    done = False
    for line in (out / "shift.log").read_text().splitlines():
        match = re.match(r"^shift (\d+) ([01]+) ([01]+)$", line)
        if match:
            for chain in range(args.chains):
                seen[chain] += match.group(2)[args.chains - 1 - chain]
                sent[chain] += match.group(3)[args.chains - 1 - chain]
        elif line == "shift done":
            done = True
        elif line.startswith("shift"):
            raise CannotRun(f"unparsed line in {out / 'shift.log'}: {line}")
    if not done or len(seen[0]) != cycles:
        raise CannotRun(f"the simulation stopped after {len(seen[0])} of {cycles} cycles, see {out / 'shift.log'}")

    failures = 0
    total = 0
    for chain in range(args.chains):
        found = chain_length(sent[chain], seen[chain], cycles)
        if found is None:
            print(f"FAIL chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}] within {longest} cycles")
            failures += 1
            continue
        lag, inverted = found
        total += lag
        print(f"ok   chain {chain}: {lag} flops, {'inverting' if inverted else 'not inverting'}")
    if failures == 0 and total != flops:
        print(f"FAIL chains hold {total} flops, the netlist has {flops} scan flops")
        failures += 1
    for netlist, short in shorts:
        print(f"FAIL several drivers: {short} in {netlist}")
        failures += 1
    if failures:
        print(f"scan_shift: {args.top}: {failures} failures")
        return 1
    print(f"scan_shift: {args.top}: every chain shifts, {total} flops on {args.chains} chains")
    return 0


if __name__ == "__main__":
    kit.run(main)
