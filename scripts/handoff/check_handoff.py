import argparse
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
        files += [f"sdc/{level}_{mode}.sdc" for mode in ("flow",) + MODES]
    return files + ["upf/pcn_top.upf"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SESSIONS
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
def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def compare_tile(kdb, tile, top):
    """Cells that differ between the tile's GDS and its copy in the top's, and those the top repeats."""
    # The top's GDS merge lays each standard cell of the tile's GDS over the kit's own, which repeats
    # every shape. Shared cells are therefore compared by their merged geometry.
    own, merged = tile.top_cells()[0], top.cell("pcn_tile")
    tile_layers, top_layers = layer_indexes(tile), layer_indexes(top)
    differences, repeated = [], 0

    def instances(layout, cell):
        return sorted((layout.cell(child.cell_index).name, str(child.trans)) for child in cell.each_inst())

    def counts(cell, layers):
        return {key: cell.shapes(index).size() for key, index in layers.items() if cell.shapes(index).size()}

    if counts(own, tile_layers) != counts(merged, top_layers) or instances(tile, own) != instances(top, merged):
        differences.append("pcn_tile")
    names = {tile.cell(index).name for index in own.called_cells()}
    copies = {top.cell(index).name for index in merged.called_cells()}
    differences += sorted(names ^ copies)
    for name in sorted(names & copies):
        original, copy = tile.cell(name), top.cell(name)
        for key in set(tile_layers) | set(top_layers):
            first = kdb.Region(original.shapes(tile_layers[key])) if key in tile_layers else kdb.Region()
            second = kdb.Region(copy.shapes(top_layers[key])) if key in top_layers else kdb.Region()
            if not (first ^ second).is_empty():
                differences.append(name)
                break
        if sum(counts(copy, top_layers).values()) > sum(counts(original, tile_layers).values()):
            repeated += 1
    return differences, repeated, len(names)


def check_layout(results, handoff, empty_cells):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CannotRun(f"no klayout module in {sys.executable}: {error}")
    layouts = {}
    for level in LEVELS:
        path = handoff / "gds" / f"{level}.gds"
        if not path.is_file():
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
        results.ok(f"gds/{level}.gds: {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um"
                   + (f", no layout for {' '.join(ghosts)} (allowed)" if ghosts else ""))

    # The top must carry the same tile as the tile's own GDS.
    if len(layouts) == 2:
        top_layout = layouts["pcn_top"][0]
        merged = top_layout.cell("pcn_tile")
        if merged is None or merged.is_ghost_cell():
            results.miss("gds/pcn_top.gds has no layout for pcn_tile")
        else:
            differences, repeated, cells = compare_tile(kdb, layouts["pcn_tile"][0], top_layout)
            if differences:
                results.miss(f"the pcn_tile in gds/pcn_top.gds differs from gds/pcn_tile.gds in "
                             f"{len(differences)} cells: {' '.join(differences[:5])}")
            else:
                results.ok(f"the pcn_tile in gds/pcn_top.gds matches gds/pcn_tile.gds in its {cells + 1} cells")
            if repeated:
                results.row("gds merge", f"{repeated} of {cells} tile cells",
                            "carry each shape twice in the top (same geometry)")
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

    def timing_session(self, name, level, corner, netlist, sdc=""):
        spef = self.handoff / "spef" / f"{level}_{self.rc_corner}.spef"
        inputs = [Path(path) for path in self.corner_libraries(level, corner)] + [netlist]
        if sdc:
            inputs += [spef, sdc]
        absent = [self.shown(path) for path in inputs if not path.is_file()]
        if absent:
            raise CannotRun(f"{' '.join(absent)} missing")
        return session(name, ["sta", "-no_init", "-no_splash", "-threads", self.threads, "-exit",
                              str(HERE / "check_timing.tcl")],
                       {"CHECK_LIBS": " ".join(self.corner_libraries(level, corner)),
                        "CHECK_NETLIST": str(netlist), "CHECK_TOP": level, "CHECK_SPEF": str(spef),
                        "CHECK_SDC": str(sdc), "CHECK_PORTS": str(self.work / f"{name}.ports"),
                        "CHECK_REPORT": str(self.work / f"{name}.rpt")}, self.work)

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

    # TIMING
    def timing(self):
        for level in LEVELS:
            netlist = self.handoff / "verilog" / f"{level}.v"
            spef = f"spef/{level}_{self.rc_corner}.spef"
            for corner, mode in [(corner, "func") for corner in CORNERS] + [("slow", "shift")]:
                name = f"{level}_{corner}_{mode}"
                label = f"{level} {corner} {mode}"
                try:
                    sdc = self.handoff / "sdc" / f"{level}_{mode}.sdc"
                    facts = self.timing_session(name, level, corner, netlist, sdc)
                except CannotRun as error:
                    self.results.miss(f"{label}: could not run ({error})")
                    self.results.row(label, "could not run", "")
                    continue
                (cells,), = facts_of(facts, "cells")
                (boxes, *masters), = facts_of(facts, "black_boxes")
                (annotated, loaded), = facts_of(facts, "annotation")
                (setup,), = facts_of(facts, "setup")
                (hold,), = facts_of(facts, "hold")
                self.netlist_ports[level] = set((self.work / f"{name}.ports").read_text().split())
                if int(boxes):
                    self.results.miss(f"{label}: verilog/{level}.v has cells without a timing view: "
                                      f"{' '.join(masters)}")
                if level in self.pg_cells and int(cells) != self.pg_cells[level]:
                    self.results.miss(f"{label}: verilog/{level}.v has {cells} timed cells, "
                                      f"verilog/{level}_pg.v {self.pg_cells[level]}")
                if int(loaded) == 0 or int(annotated) < int(loaded):
                    first = " ".join(net for (net,) in facts_of(facts, "unannotated_net"))
                    self.results.miss(f"{label}: {spef} annotates {annotated} of {loaded} loaded nets (first: {first})")
                paths = []
                for check, value in (("setup", float(setup)), ("hold", float(hold))):
                    if abs(value) > 1e20:
                        self.results.miss(f"{label}: no constrained {check} path")
                        paths.append(f"{check} none")
                    else:
                        paths.append(f"{check} {value:+.1f} ps")
                self.results.ok(f"{label}: {cells} cells, {annotated} of {loaded} loaded nets annotated, "
                                f"{', '.join(paths)}")
                self.results.row(label, f"{annotated}/{loaded} nets", ", ".join(paths))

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
    options = parser.parse_args()

    try:
        check = Check(options)
        check.files()
        boxes = check_layout(check.results, check.handoff, {check.sram})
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
