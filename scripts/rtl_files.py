#!/usr/bin/env python3
"""Print the RTL files under a top module, packages first.

Every module and package is in rtl/NAME.sv, so a file depends on each file whose name appears in it as a word.
"""
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("--rtl", default="rtl")
args = parser.parse_args()

sources = {path.stem: path for path in pathlib.Path(args.rtl).glob("*.sv")}
found = []
pending = [args.top]
while pending:
    name = pending.pop()
    if name in found:
        continue
    found.append(name)
    text = re.sub(r"/\*.*?\*/", "", sources[name].read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    words = set(re.findall(r"\b[A-Za-z_]\w*\b", text))
    pending.extend(sorted(words & sources.keys() - {name}))

packages = sorted(name for name in found if name.endswith("_pkg"))
modules = sorted(name for name in found if not name.endswith("_pkg"))
print(" ".join(str(sources[name]) for name in packages + modules))
