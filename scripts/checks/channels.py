"""Hold the channel between every pair of facing slices to the specification's 12 um, on the top's floorplan.

Run with `openroad -exit -no_init -no_splash -python scripts/checks/channels.py`. A slice's pin edge is the edge of
its outline nearest the mean of its signal pins. Two slices face each other when their pin edges look at each other
with their spans overlapping, and the channel is the gap between those edges. Every slice must face another.
"""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from database import CannotRun, load  # noqa: E402

CHANNEL_UM = 12.0
FACING = {"east": "west", "west": "east", "north": "south", "south": "north"}

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/djembe_ha/2_floorplan.odb")
parser.add_argument("--block", default="ha_slice")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for a .def")
args = parser.parse_args()


def pin_edge(inst):
    outline = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not pins:
        raise CannotRun(f"{inst.getName()} has no signal pins")
    x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
    distances = {"west": x - outline.xMin(), "east": outline.xMax() - x, "south": y - outline.yMin(),
                 "north": outline.yMax() - y}
    return min(distances, key=distances.get)


def gap(first, second, edge):
    """The channel from first's pin edge to second's, or None where they do not face each other."""
    a = first.getBBox()
    b = second.getBBox()
    if edge in ("east", "west"):
        if min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()):
            return None
        width = b.xMin() - a.xMax() if edge == "east" else a.xMin() - b.xMax()
    else:
        if min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()):
            return None
        width = b.yMin() - a.yMax() if edge == "north" else a.yMin() - b.yMax()
    return width if width >= 0 else None


def main():
    _, block = load(args.floorplan, args.lef)
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.block]
    if len(slices) != args.count:
        raise CannotRun(f"{args.floorplan} holds {len(slices)} {args.block}, not {args.count}")
    unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"unplaced: {unplaced}")
    edges = {inst.getName(): pin_edge(inst) for inst in slices}
    dbu = block.getDbUnitsPerMicron()

    passed = True
    for inst in sorted(slices, key=lambda inst: inst.getName()):
        edge = edges[inst.getName()]
        facing = [(gap(inst, other, edge), other) for other in slices
                  if other is not inst and edges[other.getName()] == FACING[edge]]
        facing = [(width, other) for width, other in facing if width is not None]
        if not facing:
            passed = False
            print(f"FAIL {inst.getName()}: no slice faces its {edge} pin edge")
            continue
        width, other = min(facing, key=lambda entry: entry[0])
        width_um = width / dbu
        ok = width_um <= CHANNEL_UM
        passed &= ok
        print(f"{'ok  ' if ok else 'FAIL'} {inst.getName()}: {width_um:.2f} um to {other.getName()} across its {edge} "
              f"pin edge, at most {CHANNEL_UM:.0f} um")
    if not passed:
        print("channels: a channel misses the limit")
        return 1
    print(f"channels: every one of the {args.count} slices faces another across at most {CHANNEL_UM:.0f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
