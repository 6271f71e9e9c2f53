#!/usr/bin/env python3
"""Write designs/ha_slice.json and designs/djembe_ha.json with the RTL file lists of scripts/rtl_files.py."""
import json
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def rtl(top):
    text = subprocess.run([sys.executable, "scripts/rtl_files.py", top], cwd=root, check=True,
                          capture_output=True, text=True).stdout
    return text.split()


models = ["tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv"]
bench_files = sorted(str(path.relative_to(root)) for path in (root / "tb").glob("*.sv"))
bench_files = [name for name in bench_files if name.endswith("_pkg.sv")] + \
              [name for name in bench_files if not name.endswith("_pkg.sv")]
runs = ["+test=workload", "+test=conflicts", "+test=allocation", "+test=snoops", "+test=io", "+test=apb",
        "+test=core_reset", "+test=apb_reset", "+test=link", "+test=random +seed=1", "+test=model_cases",
        "+test=capacity"]
top_files = rtl("djembe_ha")
slice_files = rtl("ha_slice")

common = {
    "inc": [],
    "spec": "doc/plan.rst",
    "model": "model/slice.py",
    "platform": "asap7",
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "djembe_ha",
    "files": top_files,
    "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
               {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "presetn", "active": "low", "sync": False}],
    "bench": {"top": "djembe_ha_tb", "files": models + bench_files, "inc": [], "data": [], "seconds": 40,
              "timescale": "1ns/1ps", "plusargs": runs},
    "macros": ["ha_slice", "fakeregfile_64x64", "fakeregfile_128x64"],
    "flow": {"config": "flow/djembe_ha/config.mk", "sdc": ["constraints/djembe_ha.func.sdc"]},
    **common,
}

block = {
    "top": "ha_slice",
    "files": slice_files,
    "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "djembe_ha_tb", "files": [name for name in top_files if name not in slice_files] + models + bench_files,
              "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "instance": "dut.u_slice0",
              "plusargs": runs},
    "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
    "flow": {"config": "flow/ha_slice/config.mk", "sdc": ["constraints/ha_slice.func.sdc"]},
    **common,
}

for name, design in (("djembe_ha", top), ("ha_slice", block)):
    (root / "designs" / f"{name}.json").write_text(json.dumps(design, indent=2) + "\n")
