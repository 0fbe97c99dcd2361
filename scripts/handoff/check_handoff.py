import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

PASSED = 0
FAILED = 1
NOT_RUN = 2

LEVELS = ("pcn_tile", "pcn_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
KIT_LIBRARIES = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
SESSION_SECONDS = 1800
# The hand-off SDC and the mode file of constraints/ are timed at SS and FF,
# and must agree within this on worst setup and worst hold.
SDC_CORNERS = ("slow", "fast")
SDC_TOLERANCE_PS = 0.5
SDC_GENERATOR = "scripts/handoff/write_sdc.tcl"
GDS_TOLERANCE_UM = 0.05


class CannotRun(Exception):
    pass


class Results:
    def __init__(self):
        self.misses = 0
        self.rows = []

    def miss(self, text):
        self.misses += 1
        print(f"MISS {text}", flush=True)

    def ok(self, text):
        print(f"ok {text}", flush=True)

    def row(self, *cells):
        self.rows.append(cells)


# KIT
def orfs_variables(flow_home, config, names):
    command = ["make", "--no-print-directory", "-s", "-C", str(flow_home), f"DESIGN_CONFIG={config}",
               "WORK_HOME=/nonexistent"] + [f"print-{name}" for name in names]
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    run = subprocess.run(command, capture_output=True, text=True, env=environment)
    if run.returncode:
        raise CannotRun(f"ORFS gave no kit variables: {run.stderr.strip()[-300:]}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    absent = [name for name in names if not values.get(name)]
    if absent:
        raise CannotRun(f"ORFS gave no value for {' '.join(absent)}")
    return values


def expected_files(rc_corner):
    files = []
    for level in LEVELS:
        files += [f"gds/{level}.gds", f"lef/{level}.lef", f"verilog/{level}.v", f"verilog/{level}_pg.v"]
        files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        files.append(f"spef/{level}_{rc_corner}.spef")
        files += [f"sdc/{level}_{mode}.sdc" for mode in MODES]
    return files + ["upf/pcn_top.upf"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# PLAIN SDC
# The commands of SDC 2.1 that set constraints, and current_design and set_units,
# which OpenSTA's write_sdc writes too (both are SDC commands).
SDC_COMMANDS = {
    "current_design", "current_instance", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
    "create_voltage_area", "set_level_shifter_strategy", "set_level_shifter_threshold", "set_max_dynamic_power",
    "set_max_leakage_power",
}
# The object queries of SDC 2.1 and its list command, which may stand only inside brackets.
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}
NOT_PLAIN = {
    "source": "sources a file", "proc": "defines a proc", "for": "is a loop", "foreach": "is a loop",
    "while": "is a loop", "if": "is control flow", "switch": "is control flow", "catch": "is control flow",
    "try": "is control flow", "eval": "is control flow", "uplevel": "is control flow", "return": "is control flow",
    "break": "is control flow", "continue": "is control flow", "error": "is control flow",
    "set": "sets a variable", "unset": "sets a variable", "incr": "sets a variable", "append": "sets a variable",
    "lappend": "sets a variable", "global": "uses a variable", "upvar": "uses a variable",
    "variable": "uses a variable", "namespace": "uses a namespace", "expr": "computes in Tcl",
}
SDC_SPACE = " \t\r"
SDC_BARE = re.compile(r'[^\s;\[\]$\\"{}]+')


def plain_sdc_faults(text):
    """Each place where an SDC is more than plain SDC, as (line, text) pairs."""
    faults = []
    breaks = [index for index, char in enumerate(text) if char == "\n"]

    def line(position):
        return bisect.bisect_right(breaks, position - 1) + 1

    def fault(position, message):
        faults.append((line(position), message))

    def skip_space(position, newlines):
        while position < len(text):
            char = text[position]
            if char in SDC_SPACE or (newlines and char in "\n;"):
                position += 1
            elif text.startswith("\\\n", position):
                position += 2
            else:
                break
        return position

    def braces(position):
        """The end of the braced word that starts at position."""
        depth = 0
        while position < len(text):
            char = text[position]
            if char == "\\":
                position += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise ValueError("unbalanced braces")

    def substitution(position, closing):
        """Checks a substitution at position and returns the position after it."""
        char = text[position]
        if char == "$":
            fault(position, "uses a Tcl variable")
            return position + 1
        if char == "[":
            return commands(position + 1, "]")
        return position + 2  # a backslash and the character it quotes

    def word(position, closing):
        """The end of the word that starts at position; brackets and dollars are checked on the way."""
        if text[position] == "{":
            return braces(position)
        if text[position] == '"':
            position += 1
            while position < len(text) and text[position] != '"':
                if text[position] in "$[\\":
                    position = substitution(position, closing)
                else:
                    position += 1
            if position >= len(text):
                raise ValueError("unbalanced quotes")
            return position + 1
        while position < len(text):
            char = text[position]
            if char in SDC_SPACE or char in "\n;" or char == closing or text.startswith("\\\n", position):
                break
            if char in "$[\\":
                position = substitution(position, closing)
            elif char == "]":
                raise ValueError("unbalanced brackets")
            else:
                match = SDC_BARE.match(text, position)
                position = match.end() if match else position + 1
        return position

    def commands(position, closing):
        """Checks the commands from position up to closing (']' in brackets) and returns the position after."""
        nested = closing == "]"
        while True:
            position = skip_space(position, True)
            if position >= len(text):
                if nested:
                    raise ValueError("unbalanced brackets")
                return position
            if nested and text[position] == "]":
                return position + 1
            if text[position] == "#":
                while position < len(text) and text[position] != "\n":
                    position += 2 if text.startswith("\\\n", position) else 1
                continue
            start = position
            end = word(position, closing)
            name = text[start:end]
            if name in NOT_PLAIN:
                fault(start, f"{name} {NOT_PLAIN[name]}")
            elif nested and name not in SDC_QUERIES:
                fault(start, f"{name[:40]} is no object query of SDC 2.1")
            elif not nested and name not in SDC_COMMANDS:
                fault(start, f"{name[:40]} is no command of SDC 2.1")
            position = end
            while True:
                position = skip_space(position, False)
                if position >= len(text) or text[position] in "\n;":
                    break
                if nested and text[position] == "]":
                    break
                position = word(position, closing)

    try:
        commands(0, None)
    except ValueError as error:
        faults.append((len(breaks) + 1, str(error)))
    except RecursionError:
        faults.append((len(breaks) + 1, "brackets nested too deep"))
    return faults


# SESSIONS
# The only lines that a timing session may print: OpenDB's account of each LEF, and OpenSTA's
# warning that the kit's FF RVT library (dated 250407 inside) splits the XOR, XNOR and half-adder
# arcs otherwise than its SS library, which it gives once for each cell and arc when SS and FF
# share a session, as in the flow.
SESSION_LINES = [re.compile(pattern) for pattern in (
    r"\[INFO ODB-0227\] LEF file: \S+, created \d+ (layers, \d+ vias|library cells)",
    r"\[INFO ODB-0394\] Duplicate site \S+ in \S+ already seen in \S+",
    r"\[WARNING STA-1111\] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/((?:XOR2|XNOR2|HA)\w+) \w+ -> \w+ "
    r"timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/\1\.",
)]


def session(name, command, environment, work):
    """Runs one tool session and returns its facts, or raises CannotRun."""
    log = work / f"{name}.log"
    facts_path = work / f"{name}.facts"
    facts_path.unlink(missing_ok=True)
    environment = {**os.environ, **environment, "CHECK_FACTS": str(facts_path), "CHECK_WORK": str(work)}
    start = time.time()
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"timed out after {SESSION_SECONDS} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    facts = []
    if facts_path.is_file():
        facts = [line.rstrip("\n").split("\t") for line in facts_path.read_text().splitlines()]
    if run.returncode or not facts or facts[-1] != ["done"]:
        errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
                  if re.match(r"\s*(Error|\[ERROR)", line)]
        reason = errors[-1] if errors else f"exit {run.returncode}, no verdict"
        raise CannotRun(f"{reason} (see {log})")
    print(f"  {name}: {time.time() - start:.0f} s", flush=True)
    return facts


def facts_of(facts, key):
    return [fact[1:] for fact in facts if fact[0] == key]


def port_bits(names):
    """Bit-level port names, without the bus names that Liberty also lists."""
    names = set(names)
    buses = {name.split("[")[0] for name in names if "[" in name}
    return {name for name in names if name not in buses}


# MANIFEST
def check_manifest(results, handoff, expected):
    manifest = handoff / "MANIFEST.tsv"
    if not manifest.is_file():
        results.miss("MANIFEST.tsv is missing")
        rows = {}
    else:
        lines = [line.split("\t") for line in manifest.read_text().splitlines() if not line.startswith("#")]
        header, rows = lines[0], {}
        for line in lines[1:]:
            rows[line[0]] = dict(zip(header, line))
        commit = [line for line in manifest.read_text().splitlines() if line.startswith("# commit")]
        if not commit:
            results.miss("MANIFEST.tsv names no commit")

    for name in expected:
        path = handoff / name
        if not path.is_file():
            results.miss(f"{name} is missing")
            continue
        if name not in rows:
            results.miss(f"{name} is not in MANIFEST.tsv")
            continue
        if int(rows[name]["bytes"]) != path.stat().st_size or rows[name]["sha256"] != sha256(path):
            results.miss(f"{name} differs from MANIFEST.tsv")
    for name, row in rows.items():
        if name.startswith("/"):
            if not Path(name).is_file() or row["sha256"] != sha256(name):
                results.miss(f"the kit file {name} differs from MANIFEST.tsv")
        elif name not in expected:
            results.miss(f"MANIFEST.tsv lists {name}, which is no handoff view")
    present = sum((handoff / name).is_file() for name in expected)
    results.row("files", f"{present} of {len(expected)}", f"{len(rows)} rows in MANIFEST.tsv")


# LAYOUT
STANDARD_CELL = re.compile(r".+_ASAP7_75t_[A-Z]+$")


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def cell_differences(kdb, reference, cell):
    """How a cell departs from the reference of the same name, as (kind, text) pairs."""
    reference_layers, cell_layers = layer_indexes(reference.layout()), layer_indexes(cell.layout())
    found = []
    for key in sorted(set(reference_layers) | set(cell_layers)):
        shapes = [each.shapes(layers[key]) if key in layers else None
                  for each, layers in ((reference, reference_layers), (cell, cell_layers))]
        counts = [0 if each is None else each.size() for each in shapes]
        layer = f"{key[0]}/{key[1]}"
        if counts[0] == counts[1] == 0:
            continue
        if not counts[0]:
            found.append(("changed", f"{layer} added"))
            continue
        if not counts[1]:
            found.append(("changed", f"{layer} missing"))
            continue
        regions = [kdb.Region(each) for each in shapes]
        texts = [sorted(str(text.text) for text in each.each(kdb.Shapes.STexts)) for each in shapes]
        if not (regions[0] ^ regions[1]).is_empty() or set(texts[0]) != set(texts[1]):
            found.append(("changed", f"{layer} differs"))
        elif counts[1] > counts[0]:
            found.append(("doubled", f"{layer} {counts[1]} shapes for {counts[0]}"))
        elif counts[1] < counts[0]:
            found.append(("changed", f"{layer} {counts[1]} shapes for {counts[0]}"))

    def instances(each):
        return sorted((each.layout().cell(child.cell_index).name, str(child.trans), child.size())
                      for child in each.each_inst())

    if instances(reference) != instances(cell):
        found.append(("changed", "instances differ"))
    return found


def read_kit(kdb, paths):
    kit = kdb.Layout()
    for path in paths:
        try:
            kit.read(str(path))
        except Exception as error:
            raise CannotRun(f"the kit GDS {path} can't be read: {error}")
    if not kit.top_cells():
        raise CannotRun(f"no cells in the kit GDS {' '.join(str(path) for path in paths)}")
    return kit


def compare_kit(kdb, results, level, layout, kit):
    """Misses every kit cell of a GDS whose shapes are not exactly the kit's."""
    doubled, changed, unknown, checked = [], [], [], 0
    for cell in layout.each_cell():
        original = kit.cell(cell.name)
        if original is None:
            if STANDARD_CELL.match(cell.name):
                unknown.append(cell.name)
            continue
        checked += 1
        found = cell_differences(kdb, original, cell)
        if any(kind == "changed" for kind, _ in found):
            changed.append(f"{cell.name} ({', '.join(text for _, text in found[:3])})")
        elif found:
            doubled.append(f"{cell.name} ({', '.join(text for _, text in found[:2])})")
    name = f"gds/{level}.gds"
    if doubled:
        results.miss(f"{name}: {len(doubled)} of {checked} kit cells carry more shapes than the kit's GDS "
                     f"with the same geometry: {' '.join(doubled[:3])}")
    if changed:
        results.miss(f"{name}: {len(changed)} of {checked} kit cells differ from the kit's GDS: "
                     f"{' '.join(changed[:3])}")
    if unknown:
        results.miss(f"{name}: {len(unknown)} standard cells are in no kit GDS: {' '.join(sorted(unknown)[:5])}")
    if not checked:
        results.miss(f"{name} holds no cell of the kit's GDS")
    elif not (doubled or changed or unknown):
        results.ok(f"{name}: its {checked} kit cells match the kit's GDS shape for shape")
    results.row(f"gds kit cells {level}", f"{checked - len(doubled) - len(changed)} of {checked} match",
                f"{len(doubled)} doubled, {len(changed)} changed")


def compare_tile(kdb, tile, top):
    """Cells that differ between the tile's GDS and its copy in the top's, shape for shape."""
    own, merged = tile.top_cells()[0], top.cell("pcn_tile")
    differences = ["pcn_tile"] if cell_differences(kdb, own, merged) else []
    names = {tile.cell(index).name for index in own.called_cells()}
    copies = {top.cell(index).name for index in merged.called_cells()}
    differences += sorted(names ^ copies)
    differences += [name for name in sorted(names & copies) if cell_differences(kdb, tile.cell(name), top.cell(name))]
    return differences, len(names)


def check_layout(results, handoff, empty_cells, kit_gds):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CannotRun(f"no klayout module in {sys.executable}: {error}")
    kit = read_kit(kdb, kit_gds)
    layouts = {}
    for level in LEVELS:
        path = handoff / "gds" / f"{level}.gds"
        if not path.is_file():
            results.miss(f"gds/{level}.gds is missing, so its layout is not checked")
            continue
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except Exception as error:
            results.miss(f"gds/{level}.gds can't be read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            results.miss(f"gds/{level}.gds has the top cells {tops}, not {level}")
            continue
        ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
        unexpected = [name for name in ghosts if name not in empty_cells]
        if unexpected:
            results.miss(f"gds/{level}.gds has no layout for {' '.join(unexpected)}")
        box = layout.top_cells()[0].dbbox()
        layouts[level] = (layout, box)
        results.ok(f"gds/{level}.gds: {sum(1 for _ in layout.each_cell())} cells, "
                   f"{box.width():.3f} x {box.height():.3f} um"
                   + (f", no layout for {' '.join(ghosts)} (allowed)" if ghosts else ""))
        compare_kit(kdb, results, level, layout, kit)

    # The top must carry the same tile as the tile's own GDS.
    if len(layouts) == 2:
        top_layout = layouts["pcn_top"][0]
        merged = top_layout.cell("pcn_tile")
        if merged is None or merged.is_ghost_cell():
            results.miss("gds/pcn_top.gds has no layout for pcn_tile")
        else:
            differences, cells = compare_tile(kdb, layouts["pcn_tile"][0], top_layout)
            if differences:
                results.miss(f"the pcn_tile in gds/pcn_top.gds differs from gds/pcn_tile.gds in "
                             f"{len(differences)} cells: {' '.join(differences[:5])}")
            else:
                results.ok(f"the pcn_tile in gds/pcn_top.gds matches gds/pcn_tile.gds in its {cells + 1} cells")
    return {level: (box.width(), box.height()) for level, (_, box) in layouts.items()}


# POWER INTENT
def check_upf(results, handoff, top_netlist, pg_ports, lef_supplies):
    path = handoff / "upf" / "pcn_top.upf"
    if not path.is_file() or not top_netlist.is_file():
        return
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    instances = set(re.findall(r"^\s*\S+\s+([^\s(]+)\s*\(", top_netlist.read_text(), re.M))
    domains = {}
    for match in re.finditer(r"create_power_domain\s+(\S+)([^\n]*)", text):
        listed = re.search(r"-elements\s+\{([^}]*)\}", match.group(2))
        if listed:
            domains[match.group(1)] = listed.group(1).split()
    elements = [name for names in domains.values() for name in names]
    absent = [name for name in elements if name not in instances]
    if absent:
        results.miss(f"upf/pcn_top.upf names {len(absent)} elements that verilog/pcn_top.v lacks, "
                     f"such as {' '.join(absent[:5])}")

    # The flow places the strip buffers on VDD_PRB, so PD_PRB must name each one.
    buffers = sorted((name for name in instances if re.fullmatch(r"prb_strip_buffer_\d+", name)),
                     key=lambda name: int(name.rsplit("_", 1)[1]))
    in_domain = set(domains.get("PD_PRB", []))
    outside = [name for name in buffers if name not in in_domain]
    if not buffers:
        results.miss("verilog/pcn_top.v has no prb_strip_buffer instances")
    if outside:
        results.miss(f"{len(outside)} of {len(buffers)} strip buffers of verilog/pcn_top.v are no elements "
                     f"of PD_PRB: {' '.join(outside[:4])}")

    supplies = re.findall(r"create_supply_port\s+(\S+)", text)
    for name in supplies:
        if pg_ports is not None and name not in pg_ports:
            results.miss(f"the UPF supply port {name} is no port of verilog/pcn_top_pg.v")
        if lef_supplies is not None and name not in lef_supplies:
            results.miss(f"the UPF supply port {name} is no pin of lef/pcn_top.lef")
    results.row("upf", f"{len(buffers) - len(outside)} strip buffers in PD_PRB",
                f"{len(elements)} domain elements, supplies {' '.join(supplies)}, "
                f"names only (read_upf takes no UPF 2.1 supply sets)")


class Check:
    def __init__(self, options):
        self.handoff = Path(os.path.abspath(options.handoff))
        self.work = Path(os.path.abspath(options.work))
        self.work.mkdir(parents=True, exist_ok=True)
        self.threads = str(options.threads)
        self.rc_corner = options.rc_corner
        self.sram_lib, self.sram_lef = (Path(path) for path in options.sram)
        self.sram = self.sram_lib.stem
        self.results = Results()
        self.kit = orfs_variables(options.flow_home, os.path.abspath(options.config),
                                  list(KIT_LIBRARIES.values()) + ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "RCX_RULES"])
        platform = str(options.flow_home / "platforms")
        self.kit_lefs = self.kit["TECH_LEF"] + self.kit["SC_LEF"] + [
            lef for lef in self.kit["ADDITIONAL_LEFS"] if lef.startswith(platform) and Path(lef) != self.sram_lef]
        for path in [self.sram_lib, self.sram_lef] + self.kit_lefs:
            if not Path(path).is_file():
                raise CannotRun(f"kit file {path} is missing")
        self.constraints = Path(os.path.abspath(options.constraints))
        self.liberty_pins = {}
        self.lef_pins = {}
        self.netlist_ports = {}
        self.pg_ports = {}
        self.pg_cells = {}

    def shown(self, path):
        path = Path(path)
        return str(path.relative_to(self.handoff)) if path.is_relative_to(self.handoff) else str(path)

    def supplies(self, level):
        return {pin for pin, kind in self.lef_pins.get(level, {}).items() if kind in ("POWER", "GROUND")}

    # FILES
    def files(self):
        expected = expected_files(self.rc_corner)
        check_manifest(self.results, self.handoff, expected)

        # Every extraction model of the kit needs its SPEF.
        rules = Path(self.kit["RCX_RULES"][0])
        models = len(re.findall(r"^DensityModel\s+\d+", rules.read_text(), re.M))
        if models != 1:
            self.results.miss(f"{rules.name} holds {models} extraction models, and the handoff has one SPEF a level")
        self.results.row("spef corners", f"{models} model in {rules.name}", self.rc_corner)

    # LIBERTY
    def liberty(self):
        libraries = [self.handoff / "lib" / f"{level}_{corner}.lib" for level in LEVELS for corner in CORNERS]
        present = [str(path) for path in libraries if path.is_file()]
        try:
            facts = session("liberty", ["sta", "-no_init", "-no_splash", "-threads", self.threads, "-exit",
                                        str(HERE / "check_liberty.tcl")],
                            {"CHECK_LIBS": " ".join(present)}, self.work)
        except CannotRun as error:
            self.results.miss(f"Liberty read: could not run ({error})")
            return
        for path, message in facts_of(facts, "unreadable"):
            self.results.miss(f"{self.shown(path)} can't be read: {message}")
        for path, library, cell in facts_of(facts, "cell"):
            wanted = Path(path).stem
            level = wanted.rsplit("_", 1)[0]
            if library != wanted or cell != level:
                self.results.miss(f"{self.shown(path)} holds {library}/{cell}, not {wanted}/{level}")
                continue
            self.liberty_pins[wanted] = port_bits((self.work / f"{library}.pins").read_text().split())
        self.results.row("liberty", f"{len(self.liberty_pins)} of {len(libraries)} read", "")

    # ABSTRACTS AND PHYSICAL LINK
    def physical(self, boxes):
        lefs = [self.handoff / "lef" / f"{level}.lef" for level in LEVELS]
        netlist = self.handoff / "verilog" / "pcn_top.v"
        if not all(path.is_file() for path in lefs + [netlist]):
            return
        try:
            facts = session("physical", ["openroad", "-no_init", "-no_splash", "-threads", self.threads, "-exit",
                                         str(HERE / "check_physical.tcl")],
                            {"CHECK_KIT_LEFS": " ".join(self.kit_lefs + [str(self.sram_lef)]),
                             "CHECK_LEFS": " ".join(str(path) for path in lefs),
                             "CHECK_NETLIST": str(netlist), "CHECK_TOP": "pcn_top",
                             "CHECK_BLOCKS": f"pcn_tile {self.sram}"}, self.work)
        except CannotRun as error:
            self.results.miss(f"LEF read and physical link: could not run ({error})")
            return
        for path, message in facts_of(facts, "unreadable"):
            self.results.miss(f"{self.shown(path)} can't be read: {message}")
        for path, name, kind, width, height, pins, layers in facts_of(facts, "macro"):
            shown = self.shown(path)
            if name != Path(path).stem or kind != "BLOCK":
                self.results.miss(f"{shown} holds {kind} {name}, not BLOCK {Path(path).stem}")
                continue
            lines = (self.work / f"{name}.lef_pins").read_text().splitlines()
            self.lef_pins[name] = dict(line.split() for line in lines)
            width, height = float(width), float(height)
            self.results.ok(f"{shown}: {width:.3f} x {height:.3f} um, {pins} pins, "
                            f"obstructions on {layers or 'no layer'}")
            if name in boxes:
                gds_width, gds_height = boxes[name]
                if abs(gds_width - width) > GDS_TOLERANCE_UM or abs(gds_height - height) > GDS_TOLERANCE_UM:
                    self.results.miss(f"gds/{name}.gds spans {gds_width:.3f} x {gds_height:.3f} um, "
                                      f"{shown} {width:.3f} x {height:.3f}")
        (instances, ports), = facts_of(facts, "linked")
        counts = dict(facts_of(facts, "instances"))
        self.results.ok(f"verilog/pcn_top.v linked to the LEFs: {instances} instances "
                        f"({counts['pcn_tile']} pcn_tile, {counts[self.sram]} {self.sram}), {ports} ports")
        self.results.row("physical link", f"{instances} instances",
                         f"{counts['pcn_tile']} tiles, {counts[self.sram]} SRAMs")

    # TIMING SESSIONS
    def corner_libraries(self, level, corner):
        libraries = list(self.kit[KIT_LIBRARIES[corner]])
        if level == "pcn_top":
            libraries += [str(self.handoff / "lib" / f"pcn_tile_{corner}.lib"), str(self.sram_lib)]
        return libraries

    def timing_session(self, name, level, corner, netlist, sdc="", kind=""):
        """Links a netlist in sta at one corner, or, given an SDC, times it at SS and FF in openroad
        with the LEFs, where the SDC finds the macros as in sign-off."""
        spef = self.handoff / "spef" / f"{level}_{self.rc_corner}.spef"
        corners = SDC_CORNERS if sdc else (corner,)
        libraries = {corner: self.corner_libraries(level, corner) for corner in corners}
        inputs = [Path(path) for paths in libraries.values() for path in paths] + [netlist]
        environment = {"CHECK_NETLIST": str(netlist), "CHECK_TOP": level, "CHECK_SPEF": str(spef),
                       "CHECK_SDC": str(sdc), "CHECK_SDC_KIND": kind, "CHECK_PORTS": str(self.work / f"{name}.ports"),
                       "CHECK_REPORT": str(self.work / f"{name}.rpt"),
                       "CHECK_UNCONSTRAINED": str(self.work / f"{name}.unconstrained")}
        tool = "sta"
        if sdc:
            lefs = self.kit_lefs + ([self.handoff / "lef" / "pcn_tile.lef", self.sram_lef] if level == "pcn_top" else [])
            inputs += [spef, sdc] + [Path(path) for path in lefs]
            environment["CHECK_LEFS"] = " ".join(str(path) for path in lefs)
            environment["CHECK_CORNERS"] = " ".join(corners)
            environment.update({f"CHECK_LIBS_{corner}": " ".join(paths) for corner, paths in libraries.items()})
            tool = "openroad"
        else:
            environment["CHECK_LIBS"] = " ".join(libraries[corner])
        absent = [self.shown(path) for path in inputs if not path.is_file()]
        if absent:
            raise CannotRun(f"{' '.join(absent)} missing")
        return session(name, [tool, "-no_init", "-no_splash", "-threads", self.threads, "-exit",
                              str(HERE / "check_timing.tcl")], environment, self.work)

    # NETLISTS WITH SUPPLIES
    def pg_netlists(self):
        for level in LEVELS:
            name = f"{level}_pg"
            try:
                facts = self.timing_session(name, level, "typical", self.handoff / "verilog" / f"{name}.v")
            except CannotRun as error:
                self.results.miss(f"verilog/{name}.v: could not run ({error})")
                continue
            (cells,), = facts_of(facts, "cells")
            (boxes, *masters), = facts_of(facts, "black_boxes")
            self.pg_ports[level] = set((self.work / f"{name}.ports").read_text().split())
            self.pg_cells[level] = int(cells)
            supplies = self.supplies(level)
            if level in self.lef_pins and not supplies <= self.pg_ports[level]:
                absent = " ".join(sorted(supplies - self.pg_ports[level]))
                self.results.miss(f"verilog/{name}.v lacks the supply ports {absent}")
            self.results.ok(f"verilog/{name}.v linked: {cells} timed cells, {boxes} taps, fill and decap "
                            f"({len(masters)} masters) without a timing view, supplies {' '.join(sorted(supplies))}")

    # CONSTRAINTS
    # The hand-off SDC must be plain SDC that says on its first line how it was made.
    def plain_sdc(self):
        for level in LEVELS:
            for mode in MODES:
                name = f"sdc/{level}_{mode}.sdc"
                path = self.handoff / name
                if not path.is_file():
                    continue
                text = path.read_text(errors="replace")
                first = text.split("\n", 1)[0]
                if not first.startswith(f"# Generated by {SDC_GENERATOR} "):
                    self.results.miss(f"{name}: the first line does not say that {SDC_GENERATOR} generated it")
                faults = plain_sdc_faults(text)
                for line, fault in faults[:5]:
                    self.results.miss(f"{name} line {line} is no plain SDC: {fault}")
                if len(faults) > 5:
                    self.results.miss(f"{name}: {len(faults) - 5} more places that are no plain SDC")
                commands = len(re.findall(r"^[a-z_]+", text, re.M))
                if not faults:
                    self.results.ok(f"{name}: {commands} commands, all of SDC 2.1")
                self.results.row(f"plain {name}", f"{commands} commands", f"{len(faults)} not plain SDC")

    def unconstrained(self, name, clean):
        """The endpoints that check_setup lists as unconstrained."""
        path = self.work / f"{name}.unconstrained"
        if not path.is_file():
            raise CannotRun(f"no {path.name}")
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        if clean == "1":
            if lines:
                raise CannotRun(f"check_setup passed and listed {lines[0]!r} in {path.name}")
            return set()
        heading = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", lines[0]) if lines else None
        endpoints = [line.strip() for line in lines[1:]]
        if not heading or int(heading.group(1)) != len(endpoints) or not all(re.fullmatch(r"  \S+", line)
                                                                             for line in lines[1:]):
            raise CannotRun(f"unparsed check_setup report {path.name}: {lines[:2]}")
        return set(endpoints)

    def sdc_timing(self, name, label, shown, facts, kind):
        """Worst setup and hold at each corner and the unconstrained endpoints of one session, with its misses."""
        log = self.work / f"{name}.log"
        # The SRAM's one typical model is read for each corner.
        patterns = SESSION_LINES + [re.compile(rf"\[WARNING STA-1140\] {re.escape(str(self.sram_lib))} line 1, "
                                               rf"library {re.escape(self.sram)} already exists\.")]
        unparsed = [line for line in log.read_text(errors="replace").splitlines()
                    if line.strip() and not any(pattern.fullmatch(line) for pattern in patterns)]
        if unparsed:
            self.results.miss(f"{label}, {shown}: the session printed {len(unparsed)} unparsed lines, "
                              f"the first: {unparsed[0][:160]} (see {log})")
        if kind == "handoff":
            for what, defined in facts_of(facts, "defined"):
                self.results.miss(f"{label}, {shown}: reading it defined the {what} {defined}")
            for clock, state in facts_of(facts, "clock"):
                if state != "propagated":
                    self.results.miss(f"{label}, {shown}: leaves {clock} {state}")
        (clean,), = facts_of(facts, "check_setup")
        figures = {"unconstrained": self.unconstrained(name, clean)}
        for check in ("setup", "hold"):
            values = dict(facts_of(facts, check))
            for corner in SDC_CORNERS:
                if corner not in values:
                    raise CannotRun(f"no worst {check} at {corner} in {name}.facts")
                value = float(values[corner])
                figures[check, corner] = None if abs(value) > 1e20 else value
                if figures[check, corner] is None:
                    self.results.miss(f"{label} at {corner}, {shown}: no constrained {check} path")
        return figures

    # TIMING
    # Each level is timed in each mode at SS and FF from the hand-off's netlist and SPEF, once with
    # the hand-off SDC and once with the mode file of constraints/, and the two must agree. Both
    # corners share a session, as in the flow and in write_sdc.tcl, since the mode files take their
    # reference pins from the corners loaded.
    def timing(self):
        self.plain_sdc()
        for level in LEVELS:
            netlist = self.handoff / "verilog" / f"{level}.v"
            spef = f"spef/{level}_{self.rc_corner}.spef"
            for mode in MODES:
                label = f"{level} {mode}"
                sources = {"handoff": (self.handoff / "sdc" / f"{level}_{mode}.sdc", f"sdc/{level}_{mode}.sdc"),
                           "constraints": (self.constraints / f"{level}_{mode}.sdc",
                                           f"constraints/{level}_{mode}.sdc")}
                figures = {}
                for kind, (sdc, shown) in sources.items():
                    name = f"{level}_{mode}_{kind}"
                    try:
                        facts = self.timing_session(name, level, "", netlist, sdc, kind)
                        figures[kind] = self.sdc_timing(name, label, shown, facts, kind)
                    except CannotRun as error:
                        self.results.miss(f"{label}, {shown}: could not run ({error})")
                        continue
                    if kind == "handoff":
                        self.netlist(level, label, spef, name, facts)
                self.compare(level, mode, sources, figures)

    def netlist(self, level, label, spef, name, facts):
        (cells,), = facts_of(facts, "cells")
        (boxes, *masters), = facts_of(facts, "black_boxes")
        (annotated, loaded), = facts_of(facts, "annotation")
        self.netlist_ports[level] = set((self.work / f"{name}.ports").read_text().split())
        if int(boxes):
            self.results.miss(f"{label}: verilog/{level}.v has cells without a timing view: {' '.join(masters)}")
        if level in self.pg_cells and int(cells) != self.pg_cells[level]:
            self.results.miss(f"{label}: verilog/{level}.v has {cells} timed cells, "
                              f"verilog/{level}_pg.v {self.pg_cells[level]}")
        if int(loaded) == 0 or int(annotated) < int(loaded):
            first = " ".join(net for (net,) in facts_of(facts, "unannotated_net"))
            self.results.miss(f"{label}: {spef} annotates {annotated} of {loaded} loaded nets (first: {first})")
        else:
            self.results.ok(f"{label}: {cells} cells, {annotated} of {loaded} loaded nets annotated")

    def compare(self, level, mode, sources, figures):
        """Rows of both SDCs at each corner; misses where they differ by more than the tolerance."""
        def slack(value):
            return "none" if value is None else f"{value:+.2f}"

        both = len(figures) == 2
        if both and figures["handoff"]["unconstrained"] != figures["constraints"]["unconstrained"]:
            handoff, constraints = figures["handoff"]["unconstrained"], figures["constraints"]["unconstrained"]
            self.results.miss(f"{level} {mode}: {len(handoff)} unconstrained endpoints from {sources['handoff'][1]}, "
                              f"{len(constraints)} from {sources['constraints'][1]}, "
                              f"such as {' '.join(sorted(handoff ^ constraints)[:3])}")
            both = False
        for corner in SDC_CORNERS:
            where = f"{level} {corner} {mode}"
            cells = [f"{sources[kind][1]}: " + (f"setup {slack(figures[kind]['setup', corner])}, "
                                                 f"hold {slack(figures[kind]['hold', corner])} ps, "
                                                 f"{len(figures[kind]['unconstrained'])} unconstrained"
                                                 if kind in figures else "could not run")
                     for kind in sources]
            self.results.row(where, *cells)
            if len(figures) < 2:
                continue
            agree = both
            for check in ("setup", "hold"):
                values = figures["handoff"][check, corner], figures["constraints"][check, corner]
                if None in values:
                    agree = False
                elif abs(values[0] - values[1]) > SDC_TOLERANCE_PS:
                    agree = False
                    self.results.miss(f"{where}: worst {check} {values[0]:+.2f} ps from {sources['handoff'][1]}, "
                                      f"{values[1]:+.2f} ps from {sources['constraints'][1]}")
            if agree:
                self.results.ok(f"{where}: {' and '.join(cells)} agree")

    # PORTS
    # Netlist ports, LEF signal pins and Liberty pins must name the same ports.
    def ports(self):
        for level in LEVELS:
            if level not in self.netlist_ports:
                continue
            ports = self.netlist_ports[level]
            supplies = self.supplies(level)
            before = self.results.misses
            if level in self.lef_pins:
                signals = set(self.lef_pins[level]) - supplies
                if signals != ports:
                    self.results.miss(f"lef/{level}.lef and verilog/{level}.v differ in {len(signals ^ ports)} ports, "
                                      f"such as {' '.join(sorted(signals ^ ports)[:3])}")
            for corner in CORNERS:
                pins = self.liberty_pins.get(f"{level}_{corner}")
                if pins is not None and (not ports <= pins or not pins - ports <= supplies):
                    self.results.miss(f"lib/{level}_{corner}.lib and verilog/{level}.v differ in "
                                      f"{len((pins ^ ports) - supplies)} ports")
            if self.results.misses == before:
                self.results.ok(f"{level}: {len(ports)} signal ports alike in netlist, LEF and Liberty")

    # POWER INTENT
    def upf(self):
        check_upf(self.results, self.handoff, self.handoff / "verilog" / "pcn_top.v", self.pg_ports.get("pcn_top"),
                  self.supplies("pcn_top") if "pcn_top" in self.lef_pins else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--flow-home", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rc-corner", required=True)
    parser.add_argument("--sram", nargs=2, required=True, metavar=("LIB", "LEF"))
    parser.add_argument("--constraints", type=Path, default=HERE.parent.parent / "constraints")
    parser.add_argument("--kit-gds", nargs="+", type=Path, help="the kit's cell GDS, by default the config's GDS_FILES")
    parser.add_argument("--only-layout", action="store_true")
    parser.add_argument("--only-sdc", action="store_true", help="only the SDC part: plain SDC and its timing")
    options = parser.parse_args()

    try:
        check = Check(options)
        kit_gds = options.kit_gds
        if not kit_gds:
            platform = str(options.flow_home / "platforms")
            variables = orfs_variables(options.flow_home, os.path.abspath(options.config), ["GDS_FILES"])
            kit_gds = [Path(path) for path in variables["GDS_FILES"] if path.startswith(platform)]
        absent = [str(path) for path in kit_gds if not path.is_file()]
        if not kit_gds or absent:
            raise CannotRun(f"kit GDS missing: {' '.join(absent) or 'GDS_FILES names none in the platform'}")

        if options.only_layout:
            check_layout(check.results, check.handoff, {check.sram}, kit_gds)
        elif options.only_sdc:
            check.timing()
        else:
            check.files()
            boxes = check_layout(check.results, check.handoff, {check.sram}, kit_gds)
            check.liberty()
            check.physical(boxes)
            check.pg_netlists()
            check.timing()
            check.ports()
            check.upf()
    except CannotRun as error:
        print(f"check_handoff: could not run: {error}")
        return NOT_RUN

    # SUMMARY
    print()
    for row in check.results.rows:
        print("  ".join(f"{cell:<28}" for cell in row).rstrip())
    print(f"check_handoff: {check.handoff}, {check.results.misses} misses")
    return FAILED if check.results.misses else PASSED


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_handoff: could not run: {type(error).__name__}: {error}")
        raise SystemExit(NOT_RUN)
