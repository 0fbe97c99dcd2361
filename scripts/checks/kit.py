import os
import re
import shlex
import shutil
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = REPO / "build" / "checks"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBS = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SRAM_LIB = KIT_LIBS / "fakeregfile_64x64.lib"
THREADS = 4

PASSED = 0
FAILED = 1
NOT_RUN = 2

CORNERS = ("SS", "TT", "FF")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
FLAVOURS = ("RVT", "LVT", "SLVT")

# Date stamps of the Liberty files that the platform names for each group.
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# OpenSTA drops the ICG's clock arcs under this condition once case analysis holds SE
# or ENA, so the gated registers go untimed in shift mode. The run-time copy of each
# SEQ library leaves the condition out, as sign-off does.
ICG_CONDITION = '        when : "(ENA) + (!ENA * SE)";\n'


class CannotRun(Exception):
    pass


def say(line=""):
    print(line, flush=True)


# LIBERTY
def seq_copy(source, work):
    target = work / "liberty" / source.name
    if target.is_file() and target.stat().st_mtime >= source.stat().st_mtime:
        return target
    text = source.read_text()
    removed = text.count(ICG_CONDITION)
    if not removed:
        raise CannotRun(f"{source} has no ICG arc condition to remove; the kit has changed")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(ICG_CONDITION, ""))
    return target


def corner_libraries(corner, work, extra=()):
    libraries = []
    for flavour in FLAVOURS:
        for group, stamp in KIT_GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = KIT_LIBS / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}{suffix}"
            if not path.is_file():
                raise CannotRun(f"{path} not found")
            libraries.append(seq_copy(path, work) if group == "SEQ" else path)
    for path in (SRAM_LIB, *extra):
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")
        libraries.append(Path(path))
    return libraries


# TOOL SESSIONS
def run_tool(tool, script, environment, log, timeout):
    if shutil.which(tool) is None:
        raise CannotRun(f"{tool} not found")
    command = [tool, "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", str(script)]
    log.parent.mkdir(parents=True, exist_ok=True)
    recipe = [f"{name}={shlex.quote(value)}" for name, value in sorted(environment.items())]
    log.with_suffix(".cmd").write_text(" \\\n".join(recipe + [" ".join(command)]) + "\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=dict(os.environ, **environment), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{tool} did not finish within {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{tool} ended with exit {result.returncode}, see {log}")


def read_facts(path, log):
    if not path.is_file():
        raise CannotRun(f"the session wrote no results, see {log}")
    facts = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()]
    if not facts or facts[-1] != ["done"]:
        raise CannotRun(f"the session stopped before its end, see {log}")
    return facts


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"cannot read {what} from '{text}'")


def signoff_run(folder):
    """The final database, netlist and parasitics of a sign-off run folder."""
    folder = Path(folder)
    return {
        "odb": folder / "layout" / "final.odb",
        "netlist": folder / "layout" / "final.v",
        "spef": {corner: folder / "parasitics" / f"{corner}.spef" for corner in CORNERS},
        "report": folder / "report.json",
    }


def block_instances(netlist, master):
    text = Path(netlist).read_text()
    return re.findall(rf"^\s*{master}\s+\\?(\S+)\s*\(", text, flags=re.M)
