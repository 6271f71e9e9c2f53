"""Hold the area of hold buffers under the specification's 8% of cell area at each level.

Run with `openroad -exit -no_init -no_splash -python scripts/checks/hold_buffers.py`. A hold buffer is an instance
named hold followed by a number, the name that the resizer's repair_timing -hold gives every buffer it inserts, in
either mode, so the shift paths count too. ECO scripts that insert hold buffers by insert_buffer must name them the
same way. Cell area is that of the placed standard cells without taps, fill and decap. Hold repair follows the clock
tree, so a database without one cannot be judged.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from database import CannotRun, has_clock_tree, load, run, standard_cells  # noqa: E402

HOLD_AREA_PCT = 8.0
HOLD_BUFFER = re.compile(r"^hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="+", help="each level's database, after the clock tree")
parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for a .def")
args = parser.parse_args()


def area_um2(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def main():
    passed = True
    for path in args.databases:
        _, block = load(path, args.lef)
        if not has_clock_tree(block):
            raise CannotRun(f"{path} has no clock tree, so hold repair has not run")
        cells = standard_cells(block)
        total = sum(area_um2(block, inst) for inst in cells)
        held = [inst for inst in cells if HOLD_BUFFER.match(inst.getName())]
        hold = sum(area_um2(block, inst) for inst in held)
        share = 100.0 * hold / total
        level_passed = share < HOLD_AREA_PCT
        passed &= level_passed
        print(f"{'ok  ' if level_passed else 'FAIL'} {block.getName()}: {len(held)} hold buffers, {hold:.1f} um2, "
              f"{share:.2f}% of {total:.1f} um2 of cells, under {HOLD_AREA_PCT:.0f}%")
    if not passed:
        print("hold_buffers: hold buffer area over the limit")
        return 1
    print("hold_buffers: hold buffer area within the limit at every level")
    return 0


if __name__ == "__main__":
    run(main)
