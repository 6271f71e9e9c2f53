"""Hold the share of SLVT cells to the specification's 28% at each level and over the whole hierarchy, where each
copy of the slice counts.

Run with `openroad -exit -no_init -no_splash -python scripts/checks/vt_mix.py`. Cells are the placed standard cells
without taps, fill and decap.
"""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from database import CannotRun, load, run, standard_cells  # noqa: E402

SLVT_SHARE_PCT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/ha_slice/final.odb")
parser.add_argument("--top", default="build/djembe_ha/final.odb")
parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for a .def")
args = parser.parse_args()


def count(path):
    _, block = load(path, args.lef)
    cells = standard_cells(block)
    kinds = collections.Counter()
    for inst in cells:
        match = THRESHOLD.search(inst.getMaster().getName())
        if not match:
            raise CannotRun(f"{inst.getName()} in {path} is a {inst.getMaster().getName()}, of no known threshold")
        kinds[match.group(1)] += 1
    if not cells:
        raise CannotRun(f"{path} has no standard cells")
    return block, kinds


def report(label, kinds):
    total = sum(kinds.values())
    share = 100.0 * kinds["SL"] / total
    passed = share <= SLVT_SHARE_PCT
    print(f"{'ok  ' if passed else 'FAIL'} {label}: SLVT {share:.1f}% of {total} cells (LVT {kinds['L']}, "
          f"RVT {kinds['R']}, SLVT {kinds['SL']}), at most {SLVT_SHARE_PCT:.0f}%")
    return passed


def main():
    slice_block, slice_kinds = count(args.slice)
    top_block, top_kinds = count(args.top)
    copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == slice_block.getName())
    if copies == 0:
        raise CannotRun(f"{args.top} holds no {slice_block.getName()}")
    hierarchy = top_kinds + collections.Counter({kind: copies * number for kind, number in slice_kinds.items()})
    results = [report(slice_block.getName(), slice_kinds), report(top_block.getName(), top_kinds),
               report(f"hierarchy ({top_block.getName()} and {copies} x {slice_block.getName()})", hierarchy)]
    if not all(results):
        print("vt_mix: SLVT share over the limit")
        return 1
    print("vt_mix: SLVT share within the limit at every level")
    return 0


if __name__ == "__main__":
    run(main)
