import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("XSIM_BUILD", REPO / "build" / "xsim"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
FLOW_RESULTS = REPO / "build" / "pcn_top" / "results" / "asap7" / "pcn_top" / "base"
FLOW_STAGES = ("6_final.v", "5_route.odb", "4_cts.odb", "3_place.odb")
MACRO_MODEL = REPO / "sim" / "fakeregfile_64x64.sv"
WRITE_NETLIST = REPO / "scripts" / "scan" / "write_netlist.tcl"
THREADS = 2

PASSED = 0
FAILED = 1
NOT_RUN = 2


class CannotRun(Exception):
    pass


def design_files(design):
    with open(REPO / "designs" / f"{design}.json") as handle:
        return [REPO / name for name in json.load(handle)["files"]]


# The top's swapped and stitched netlist exists only from placement on, so a netlist of an
# earlier stage is never taken by default.
def flow_design(results=FLOW_RESULTS):
    for name in FLOW_STAGES:
        if (results / name).is_file():
            return results / name
    return results / FLOW_STAGES[-1]


# NETLIST COPIES
# The flows may rewrite their results while a simulation runs, so a netlist or database
# outside build/xsim is copied under build/xsim/netlist first, and a database is written
# out as Verilog there.
def copy_stable(source, target):
    before = source.stat()
    if target.is_file() and (target.stat().st_size, target.stat().st_mtime) == (before.st_size, before.st_mtime):
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)
    after = source.stat()
    if (after.st_size, after.st_mtime) != (before.st_size, before.st_mtime):
        target.unlink()
        raise CannotRun(f"{source} changed while it was copied")
    print(f"copied {source} to {target}")
    return target


def local_netlist(design, label):
    design = Path(design)
    if not design.is_file():
        raise CannotRun(f"{design} does not exist")
    folder = BUILD / "netlist" / label
    if design.suffix == ".v":
        if BUILD.resolve() in design.resolve().parents:
            return design
        return copy_stable(design, folder / design.name)
    if design.suffix != ".odb":
        raise CannotRun(f"{design} is neither a netlist (.v) nor a database (.odb)")
    database = copy_stable(design, folder / design.name)
    netlist = database.with_suffix(".v")
    if netlist.is_file() and netlist.stat().st_mtime >= database.stat().st_mtime:
        return netlist
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found")
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-threads", str(THREADS), "-no_init", "-exit", str(WRITE_NETLIST)]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    netlist.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CannotRun(f"openroad could not write {netlist} from {database}, see {netlist.with_suffix('.log')}")
    print(f"netlist {netlist} from {design}")
    return netlist


# SIMULATION COPY
# The kit's flops switch in zero time, so once a clock tree or gate stands between two flops
# the later one would take its predecessor's new value. The copy that is simulated delays
# every flop output by 10 ps, declared after the module header so that no net is implicit.
FLOP_INSTANCE = re.compile(r"^ ((?:SDF|DFF|ASYNC_DFF)\w*) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
FLOP_OUTPUT = re.compile(r"\.(QN?)\(([^()]+)\)")
FLOP_DELAY = "0.01"


def simulation_copy(netlist, target):
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+\S+\s*\(.*?\);\n", text, re.M | re.S)
    if header is None:
        raise CannotRun(f"{netlist} has no module header")
    pieces = [text[:header.end()]]
    wires = []
    assigns = []
    position = header.end()
    for instance in FLOP_INSTANCE.finditer(text, header.end()):
        for output in FLOP_OUTPUT.finditer(instance.group(3)):
            original = output.group(2).strip()
            delayed = "\\" + original.lstrip("\\").replace(" ", "") + "__flop "
            start = instance.start(3) + output.start(2)
            pieces.append(text[position:start])
            pieces.append(delayed)
            position = instance.start(3) + output.end(2)
            wires.append(f" wire {delayed};\n")
            assigns.append(f" assign #{FLOP_DELAY} {original} = {delayed};\n")
    if not wires:
        raise CannotRun(f"no flop found in {netlist}")
    end = text.index("endmodule", position)
    pieces.append(text[position:end])
    pieces.append("".join(assigns))
    pieces.append(text[end:])
    pieces.insert(1, "".join(wires))
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("`timescale 1ns / 1ps\n" + "".join(pieces))
    return target


# PORT CHECK
def rtl_ports():
    text = (REPO / "rtl" / "pcn_top.sv").read_text()
    header = text[text.index("module pcn_top"):text.index(");")]
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header):
        ports[match.group(3)] = (match.group(1), int(match.group(2) or 0) + 1)
    return ports


def netlist_ports(text):
    start = re.search(r"^module\s+pcn_top\b", text, re.M)
    if not start:
        raise CannotRun("the netlist has no module pcn_top")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", body, re.M):
        ports[match.group(3)] = (match.group(1), int(match.group(2) or 0) + 1)
    return ports


def check_ports(text):
    expected = rtl_ports()
    found = netlist_ports(text)
    problems = []
    for name in sorted(set(expected) | set(found)):
        if expected.get(name) != found.get(name):
            problems.append(f"{name}: rtl/pcn_top.sv has {expected.get(name)}, the netlist {found.get(name)}")
    if problems:
        raise CannotRun("netlist ports differ from rtl/pcn_top.sv\n  " + "\n  ".join(problems))


# CELL MODELS
# The kit has Verilog for the RVT cells only. The LVT and SLVT cells of a netlist get a
# run-time copy of those models in the run's own folder, so that runs side by side never
# share one, with the suffix changed and the UDPs left out because the RVT files already
# define them.
def cell_libraries(texts, work):
    kit_files = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_CELLS / "empty.v"]
    missing = [str(path) for path in kit_files if not path.is_file()]
    if len(kit_files) < 6 or missing:
        raise CannotRun(f"kit cell models not found under {KIT_CELLS}")

    libraries = list(kit_files)
    flavours = set()
    for text in texts:
        flavours.update(re.findall(r"_ASAP7_75t_(L|SL)\b", text))
    cells_dir = work / "cells"
    cells_dir.mkdir(parents=True, exist_ok=True)
    for flavour in sorted(flavours):
        target = cells_dir / f"asap7_75t_{flavour}.v"
        parts = []
        for path in kit_files:
            source = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.M | re.S)
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
        target.write_text("".join(parts))
        libraries.append(target)
    return libraries


# COMPILE AND RUN
def compile_bench(top, sources, libraries, work, includes=()):
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
    for include in includes:
        command += ["-I", str(include)]
    command += [str(path) for path in sources]
    for path in libraries:
        command += ["-l", str(path)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CannotRun("iverilog failed:\n  " + "\n  ".join(errors[:20] or ["see " + str(work / "compile.log")]))
    return image


def run_bench(image, work, name, plusargs=()):
    command = ["vvp", "-n", str(image)] + list(plusargs)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    for line in output.splitlines():
        if " ns: " in line or line.startswith(("PASS ", "FAIL ")):
            print(line)
    if len(verdicts) != 1:
        print(f"FAIL {name}: no verdict from the bench (vvp exit {result.returncode}), see {work / (name + '.log')}")
        return NOT_RUN
    if verdicts[0].startswith("PASS ") and result.returncode == 0:
        return PASSED
    return FAILED


# MUTANT COPIES
def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise CannotRun(f"mutation point not found exactly once in {where}")
    return text.replace(old, new)


# A crash must never read as a caught failure, so every error exits with NOT_RUN.
def main_guard(body):
    try:
        status = body()
    except CannotRun as problem:
        print(f"FAIL could not run: {problem}")
        status = NOT_RUN
    except Exception as problem:
        print(f"FAIL could not run: {type(problem).__name__}: {problem}")
        status = NOT_RUN
    sys.stdout.flush()
    sys.exit(status)
