"""Read a level's database in openroad's Python: an .odb file, or a .def file over the platform's LEFs and any
extra LEFs given."""
import os
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit import CannotRun, run  # noqa: E402,F401

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def load(path, extra_lefs=()):
    if not pathlib.Path(path).is_file():
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    if str(path).endswith(".def"):
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        odb.read_lef(db, str(lef / "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef",
                     *extra_lefs):
            odb.read_lef(db, str(lef / name) if "/" not in name else name)
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db, chip.getBlock()


def standard_cells(block):
    """Placed standard cells without taps, fill and decap."""
    return [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")
            and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
            and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]


def has_clock_tree(block):
    return any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())

