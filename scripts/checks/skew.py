#!/usr/bin/env python3
"""Hold the skew of clk_core over every flop of the hierarchy to the specification's 100 ps, at each corner.

Each level is timed in its own openroad session from its clock-tree database, with its extracted parasitics where
given, otherwise with placement estimates. A flop in copy k of the slice arrives at the top's arrival at that copy's
clock pin plus the slice's own latency from its clock port. The slice's latencies are measured with the driver of its
own constraints on the port, not the top's tree, which the top's clock transition limit keeps near.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit import CannotRun, liberty_files, platform, run  # noqa: E402

SKEW_PS = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/ha_slice/final.odb")
parser.add_argument("--top", default="build/djembe_ha/final.odb")
parser.add_argument("--slice-sdc", default="constraints/ha_slice.func.sdc")
parser.add_argument("--top-sdc", default="constraints/djembe_ha.func.sdc")
parser.add_argument("--slice-spef", default="", help="with {corner} for the corner's name")
parser.add_argument("--top-spef", default="", help="with {corner} for the corner's name")
parser.add_argument("--block", default="ha_slice")
parser.add_argument("--block-lib", default="build/ha_slice/views/ha_slice_{corner}.lib")
parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for a .def")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--corners", nargs="*", default=["SS", "TT", "FF"])
parser.add_argument("--out", default="build/checks/skew")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()


def session(label, corner, database, sdc, spef, libraries):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{label}_{corner}.log"
    spef = spef.format(corner=corner) if spef else ""
    if spef and not pathlib.Path(spef).is_file():
        raise CannotRun(f"no parasitics {spef}")
    if not pathlib.Path(database).is_file():
        raise CannotRun(f"no clock-tree database {database}")
    env = dict(os.environ, CHECK_LIBRARIES=" ".join(map(str, libraries)), CHECK_DATABASE=database, CHECK_SPEF=spef,
               CHECK_SDC=sdc, CHECK_CLOCK=args.clock, CHECK_BLOCK=args.block, CHECK_PLATFORM=str(platform()),
               CHECK_LEFS=" ".join(args.lef))
    with open(log, "w") as stream:
        try:
            subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                            str(pathlib.Path(__file__).parent / "skew.tcl")], stdout=stream, stderr=subprocess.STDOUT,
                           env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"openroad timed out after {args.timeout} s, see {log}")
    text = log.read_text()
    if match := re.search(r"^skew cannot run: (.*)$", text, re.M):
        raise CannotRun(match.group(1))
    if not re.search(r"^skew done$", text, re.M):
        raise CannotRun(f"the {label} session stopped, see {log}")
    flops = re.search(r"^skew flops (\d+) (\S+) (\S+)$", text, re.M)
    blocks = {name: float(value) for name, value in re.findall(r"^skew block (\S+) (\S+)$", text, re.M)}
    return int(flops.group(1)), float(flops.group(2)), float(flops.group(3)), blocks


def main():
    passed = True
    for corner in args.corners:
        libraries = liberty_files(corner)
        block_lib = pathlib.Path(args.block_lib.format(corner=corner.lower()))
        if not block_lib.is_file():
            raise CannotRun(f"no timing view {block_lib}")
        slice_count, slice_low, slice_high, _ = session("slice", corner, args.slice, args.slice_sdc, args.slice_spef,
                                                        libraries)
        top_count, top_low, top_high, blocks = session("top", corner, args.top, args.top_sdc, args.top_spef,
                                                       [*libraries, block_lib])
        if not blocks:
            raise CannotRun(f"{args.top} holds no {args.block}")
        low = min(top_low, min(blocks.values()) + slice_low)
        high = max(top_high, max(blocks.values()) + slice_high)
        skew = high - low
        ok = skew <= SKEW_PS
        passed &= ok
        print(f"{'ok  ' if ok else 'FAIL'} {corner}: skew of {args.clock} {skew:.1f} ps over "
              f"{top_count + len(blocks) * slice_count} flops, at most {SKEW_PS:.0f} ps (slice "
              f"{slice_high - slice_low:.1f} ps, top's own {top_high - top_low:.1f} ps, slice pins "
              f"{min(blocks.values()):.1f} to {max(blocks.values()):.1f} ps)")
    if not passed:
        print("skew: over the limit")
        return 1
    print("skew: within the limit at every corner")
    return 0


if __name__ == "__main__":
    run(main)
