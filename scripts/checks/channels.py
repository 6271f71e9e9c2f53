"""Hold the channel between every two neighbouring slices of a row to the specification's 12 um, on the top's floorplan.

Run with `openroad -exit -no_init -no_splash -python scripts/checks/channels.py`. Two slices are neighbours when their
vertical spans overlap and no slice lies between them, and the channel is the gap between their facing long edges.
Every slice must have a neighbour. The bands between the arms and along the die's edges are not channels.
"""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from database import CannotRun, load, run  # noqa: E402

CHANNEL_UM = 12.0

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/djembe_ha/2_floorplan.odb")
parser.add_argument("--block", default="ha_slice")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for a .def")
args = parser.parse_args()


def east_neighbour(inst, slices):
    """The nearest slice east of inst whose vertical span overlaps it, with the gap, or None."""
    a = inst.getBBox()
    found = None
    for other in slices:
        b = other.getBBox()
        if other is inst or min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()) or b.xMin() < a.xMax():
            continue
        width = b.xMin() - a.xMax()
        if found is None or width < found[0]:
            found = (width, other)
    return found


def main():
    _, block = load(args.floorplan, args.lef)
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.block]
    if len(slices) != args.count:
        raise CannotRun(f"{args.floorplan} holds {len(slices)} {args.block}, not {args.count}")
    unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"unplaced: {unplaced}")
    dbu = block.getDbUnitsPerMicron()

    passed = True
    neighboured = set()
    for inst in sorted(slices, key=lambda inst: inst.getName()):
        found = east_neighbour(inst, slices)
        if found is None:
            continue
        width, other = found
        neighboured.update((inst.getName(), other.getName()))
        width_um = width / dbu
        ok = width_um <= CHANNEL_UM
        passed &= ok
        print(f"{'ok  ' if ok else 'FAIL'} {inst.getName()}: {width_um:.2f} um to {other.getName()} on its east, "
              f"at most {CHANNEL_UM:.0f} um")
    for inst in slices:
        if inst.getName() not in neighboured:
            passed = False
            print(f"FAIL {inst.getName()}: no neighbouring slice in its row")
    if not passed:
        print("channels: a channel misses the limit")
        return 1
    print(f"channels: every channel between the {args.count} slices is at most {CHANNEL_UM:.0f} um")
    return 0


if __name__ == "__main__":
    run(main)
