"""The ASAP7 kit as the checks use it: Liberty files by corner, timer copies and simulation models."""
import os
import pathlib
import re
import subprocess
import sys

LIBRARY_GROUPS = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz")
THRESHOLDS = ("LVT", "RVT", "SLVT")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")


class CannotRun(Exception):
    pass


def run(main):
    """Exit with main's status, and fail a check that cannot run."""
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)


def platform():
    found = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    if not found.is_dir():
        raise CannotRun(f"no ASAP7 platform at {found}")
    return found


def liberty_files(corner="SS"):
    folder = platform() / "lib/NLDM"
    files = [folder / f"asap7sc7p5t_{group.format(vt=vt).replace('_SS_', f'_{corner}_')}" for vt in THRESHOLDS
             for group in LIBRARY_GROUPS]
    files += [folder / "fakeregfile_64x64.lib", folder / "fakeregfile_128x64.lib"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing Liberty files: {missing[:3]}")
    return files


# A clock gate held open by SE passes no rising edge in OpenSTA, because the condition of its falling-only arc disables
# the default arc. The timer reads a copy of the sequential Liberty without that condition, as the sign-off command
# does, so that the registers behind a gate are timed in shift mode.
def timer_libraries(corner, folder):
    found = []
    for path in liberty_files(corner):
        if "_SEQ_" in path.name:
            text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  path.read_text(errors="replace"))
            if count:
                path = pathlib.Path(folder) / path.name
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        found.append(path)
    return found


# yosys read_liberty leaves out the clock gates, whose Liberty function is a statetable, so their model is written here.
# The enable latch is open while the clock is low, and SE opens the gate for shift.
def clock_gate_model(name):
    return (f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
            "  reg enable_latched;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable_latched = ENA | SE;\n"
            "  assign GCLK = CLK & enable_latched;\n"
            "endmodule\n")


def write_models(path, log, wanted):
    """Write models of the wanted cell names to path; returns the names that no model covers."""
    commands = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in liberty_files()
                       if "fakeregfile" not in lib.name)
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {path}"],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0:
        raise CannotRun(f"yosys read_liberty failed, see {log}")
    text = pathlib.Path(path).read_text()
    modelled = set(re.findall(r"^module (\S+)\(", text, flags=re.M))
    gates = sorted(name for name in wanted - modelled if CLOCK_GATE.match(name))
    with open(path, "a") as stream:
        for name in gates:
            stream.write(clock_gate_model(name))
    return wanted - modelled - set(gates)
