import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from scan_netlist import (FLOP, LATCH, SCAN_FLOP, Netlist, NetlistError, driving_flop, model_pins,
                          trace_chain, trace_clock, trace_enable)

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("SCAN_BUILD", REPO / "build" / "scan"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODEL = REPO / "sim" / "fakeregfile_64x64.sv"
TILE_RESULTS = REPO / "build" / "pcn_tile" / "results" / "asap7" / "pcn_tile" / "base"
TILE_ECO_RESULTS = REPO / "build" / "pcn_tile" / "results" / "asap7" / "pcn_tile" / "eco"
TOP_RESULTS = REPO / "build" / "pcn_top" / "results" / "asap7" / "pcn_top" / "base"
STAGES = ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")
THREADS = 2

PASSED = 0
FAILED = 1
NOT_RUN = 2

# The kit's flops switch in zero time, so a flop on a later clock branch would take its
# predecessor's new value. The simulation copy of a netlist delays every flop output by this.
FLOP_DELAY = "0.01"

# A marker, the chain number and a fill that has every transition. A pattern needs to be
# only this long, since every flop passes every bit of it on the way out.
MARKER = "1111100"
FILL = "0011"
PATTERN_LENGTH = 96
LEAD_CYCLES = 16

# DESIGNS
# Flop names are matched without the escapes that the flow leaves before their brackets.
# Each group kept off scan must hold exactly this many flops, and each of them must stay a
# plain flop. Synthesis flattens the stages of a pcn_sync into one vector (sync_q[0][i] is
# stage i / WIDTH), so its first stages are found by connection: a flop of a synchronizer
# whose D does not come from another flop of the same synchronizer.
TILE = {
    "bench": "pcn_tile_scan_tb",
    "chains": 4,
    "clock": lambda chain: "trace_clk",
    "kept_off": {},
    "synchronizers": None,
    "output_gate": None,
}

RESET_SYNCHRONIZERS = r"^u_(trace_rst|fabric_rst|fabric_rst_trace|trace_flag)_sync\.sync_q\["

TOP = {
    "bench": "pcn_top_scan_tb",
    "chains": 33,
    "clock": lambda chain: "trace_clk" if chain < 32 else "fabric_clk",
    "kept_off": {
        "reset synchronizers": (RESET_SYNCHRONIZERS, 8),
        "isolation enable": (r"^u_pwr_ctrl\.iso_q\b", 1),
        "prb_pwr_req flop": (r"^u_pwr_ctrl\.req_q\b", 1),
    },
    "synchronizers": (r"^(?P<owner>.+)\.sync_q\[", RESET_SYNCHRONIZERS, 12),
    "output_gate": "scan_mode",
}


class CannotRun(Exception):
    pass


def say(line=""):
    print(line, flush=True)


def bare(name):
    return name.replace("\\", "")


# NETLISTS
def newest_database(results):
    for name in STAGES:
        if (results / name).is_file():
            return results / name
    raise CannotRun(f"no database under {results} (looked for {', '.join(STAGES)})")


# The flows may rewrite their databases while this runs, so each is copied first and
# read from the copy. A copy whose source changed during the copy is refused.
def copy_database(database, work):
    database = Path(database)
    if not database.is_file():
        raise CannotRun(f"database {database} not found")
    target = work / "db" / database.name
    target.parent.mkdir(parents=True, exist_ok=True)
    before = database.stat()
    if target.is_file() and target.stat().st_size == before.st_size \
            and target.stat().st_mtime == before.st_mtime:
        return target
    shutil.copy2(database, target)
    after = database.stat()
    if (after.st_size, after.st_mtime) != (before.st_size, before.st_mtime):
        target.unlink()
        raise CannotRun(f"{database} changed while it was copied")
    say(f"copied {database} to {target}")
    return target


def write_netlist(database, target):
    database = Path(database)
    if not database.is_file():
        raise CannotRun(f"database {database} not found")
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found")
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.exists():
        target.unlink()
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(target))
    command = ["openroad", "-threads", str(THREADS), "-no_init", "-exit", str(HERE / "write_netlist.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    log = target.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise CannotRun(f"openroad could not write {target.name} from {database}, see {log}")
    say(f"netlist {target} from {database}")
    return target


# CELL MODELS
# The kit has Verilog for the RVT cells only. LVT and SLVT cells get a run-time copy with
# the suffix changed, without the UDPs, which the RVT files already define.
def kit_models(netlists, work):
    kit_files = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_CELLS / "empty.v"]
    if len(kit_files) < 6 or not all(path.is_file() for path in kit_files):
        raise CannotRun(f"kit cell models not found under {KIT_CELLS}")
    libraries = list(kit_files)
    pins = {}
    for path in kit_files:
        for name, shape in model_pins(path.read_text()).items():
            for flavour in ("R", "L", "SL"):
                pins[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)] = shape

    flavours = set()
    for path in netlists:
        flavours.update(re.findall(r"_ASAP7_75t_(L|SL)\b", Path(path).read_text()))
    cells = work / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    for flavour in sorted(flavours):
        target = cells / f"asap7_75t_{flavour}.v"
        parts = []
        for path in kit_files:
            source = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.M | re.S)
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
        target.write_text("".join(parts))
        libraries.append(target)
    return libraries, pins


# SIMULATION COPY
def simulation_copy(netlist, target):
    text = netlist.text
    edits = []
    wires = []
    assigns = []
    for instance in netlist.instances.values():
        if not (FLOP.match(instance.master) or LATCH.match(instance.master)):
            continue
        for pin in ("Q", "QN"):
            if pin not in instance.pins:
                continue
            start, end = instance.spans[pin]
            original = text[start:end].strip()
            delayed = "\\" + original.lstrip("\\").replace(" ", "") + "__flop "
            edits.append((start, end, delayed))
            wires.append(f" wire {delayed};\n")
            assigns.append(f" assign #{FLOP_DELAY} {original} = {delayed};\n")
    edits.sort()
    pieces = ["`timescale 1ns / 1ps\n", text[:netlist.header_end], "\n", "".join(wires)]
    position = netlist.header_end
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:netlist.module_end])
    pieces.append("".join(assigns))
    pieces.append(text[netlist.module_end:])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(pieces))
    return target


# CHAIN CHECKS
def check_chains(netlist, design, tile_chains=None, tile_clock=None):
    """Traces every chain of the netlist and applies the structural rules. Returns the
    chains found, the list of problems and the flops kept off scan."""
    problems = []
    count = design["chains"]
    for port in ("scan_in", "scan_out"):
        shape = netlist.ports.get(port)
        width = 0
        if shape is not None:
            width = 1 if shape[1] is None else abs(shape[1] - shape[2]) + 1
        if width != count:
            problems.append(f"{port} has {width} bits, {count} chains are expected")

    tile_master = "pcn_tile" if tile_chains is not None else None
    chains = {}
    members = {}
    for index in range(count):
        try:
            stages, gates, source, parity = trace_chain(netlist, index, "scan_in", "scan_out",
                                                        tile_master, tile_chains)
        except NetlistError as problem:
            problems.append(str(problem))
            continue
        if source != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] is reached from {source}")
            continue
        chains[index] = {"stages": stages, "gates": gates, "parity": parity,
                         "length": sum(stage.length for stage in stages)}
        for stage in stages:
            if stage.kind == "flop":
                members.setdefault(stage.name, []).append(index)

    # MEMBERSHIP
    flops = netlist.flops()
    latches = [instance.name for instance in netlist.instances.values() if LATCH.match(instance.master)]
    if latches:
        problems.append(f"{len(latches)} latches, which the trace does not handle: {', '.join(latches[:5])}")
    groups = {label: ([flop for flop in flops if re.search(pattern, bare(flop.name))], count)
              for label, (pattern, count) in design["kept_off"].items()}
    first_stages = set()
    later_names = set()
    if design["synchronizers"]:
        first, later = synchronizer_stages(netlist, flops, *design["synchronizers"][:2])
        groups["synchronizer first stages"] = (first, design["synchronizers"][2])
        first_stages = {flop.name for flop in first}
        later_names = {flop.name for flop in later}
        off = [flop.name for flop in later if flop.name not in members]
        if off:
            problems.append(f"{len(off)} of {len(later)} later synchronizer stages are on no chain, though only "
                            f"first stages may be kept off: {', '.join(sorted(bare(name) for name in off)[:8])}")
    kept_off = set()
    for label, (matched, count) in groups.items():
        if len(matched) != count:
            problems.append(f"{len(matched)} flops found for the {label}, {count} expected")
        for flop in matched:
            kept_off.add(flop.name)
            if flop.name in members:
                problems.append(f"{flop.name} ({label}) must be on no chain but is on chain {members[flop.name][0]}")
            elif SCAN_FLOP.match(flop.master):
                problems.append(f"{flop.name} ({label}) must stay a plain flop but is {flop.master}")
    missing = [flop.name for flop in flops if flop.name not in members and flop.name not in kept_off
               and flop.name not in later_names]
    if missing:
        problems.append(f"{len(missing)} flops on no chain and not kept off: {', '.join(sorted(missing)[:8])}")
    for name, found in members.items():
        if len(found) > 1:
            problems.append(f"{name} is on chains {found}")

    # SCAN ENABLE AND CLOCKS
    enables = {}
    clocks = {}
    bad_enables = []
    for index, chain in chains.items():
        seen_clocks = set()
        for stage in chain["stages"]:
            instance = stage.instance
            pin = "SE" if stage.kind == "flop" else "scan_en"
            enable = instance.pins.get(pin)
            source = ("unconnected", False) if enable is None else trace_enable(netlist, enable, enables)
            if source != ("scan_en", False):
                bad_enables.append(f"{stage.name} ({pin} from {source[0]}{', inverted' if source[1] else ''})")
            pin = "CLK" if stage.kind == "flop" else "trace_clk"
            try:
                clock, inverted = trace_clock(netlist, instance.pins[pin], clocks)
            except (KeyError, NetlistError) as problem:
                problems.append(f"chain {index}: clock of {stage.name}: {problem}")
                continue
            if stage.kind == "tile":
                inverted = inverted != tile_clock[1]
            seen_clocks.add((clock, inverted))
        chain["clocks"] = seen_clocks
        expected = {(design["clock"](index), False)}
        if seen_clocks != expected:
            shown = ", ".join(f"{'inverted ' if inverted else ''}{clock}" for clock, inverted in sorted(seen_clocks))
            problems.append(f"chain {index}: clocked by {shown}, expected {design['clock'](index)} alone")
    if bad_enables:
        problems.append(f"{len(bad_enables)} stages without scan_en: {', '.join(bad_enables[:5])}")

    # OUTPUT GATES
    # A top chain reaches scan_out through an AND with scan_mode and nothing after it but
    # buffers, so that scan_out reads 0 in mission mode.
    mode = design["output_gate"]
    sources = {}
    for index, chain in chains.items():
        if mode is None:
            break
        gate = chain["gates"][-1] if chain["gates"] else None
        inputs = []
        if gate is not None:
            inputs = [trace_enable(netlist, net, sources) for pin, net in gate.instance.pins.items()
                      if netlist.direction(gate.instance, pin) == "input"]
        if gate is None or gate.stages_after or gate.parity_after or not re.match(r"AND\d", gate.instance.master) \
                or (mode, False) not in inputs:
            shown = f"{gate.instance.master} {gate.instance.name}" if gate else "no gate"
            problems.append(f"chain {index}: scan_out[{index}] does not come from an AND with {mode} ({shown})")
        else:
            chain["output_gate"] = gate
            chain["gates"] = chain["gates"][:-1]

    # CHAIN ENDS AND TILE SEGMENTS
    for index, chain in chains.items():
        last = chain["stages"][-1] if chain["stages"] else None
        if last is None:
            problems.append(f"chain {index}: no stages")
            continue
        if last.kind == "flop" and last.name in first_stages:
            problems.append(f"chain {index}: ends on the synchronizer first stage {bare(last.name)}")
        if tile_chains is None:
            continue
        tiles = [stage for stage in chain["stages"] if stage.kind == "tile"]
        if index < 32:
            expected = (f"u_tile_{index // 4}", index % 4)
            found = [(stage.instance.name, stage.index) for stage in tiles]
            if found != [expected]:
                problems.append(f"chain {index}: passes tile chains {found}, expected {[expected]}")
            gates = chain["gates"]
            if len(gates) != 1 or not re.match(r"N?AND", gates[0].instance.master):
                shown = ", ".join(f"{gate.instance.master} {gate.instance.name}" for gate in gates) or "none"
                problems.append(f"chain {index}: one clamp (AND) expected on the chain, found {shown}")
            else:
                chain["clamp"] = gates[0]
        elif tiles:
            problems.append(f"chain {index}: passes a tile, but it is the fabric_clk chain")
    return chains, problems, kept_off


def synchronizer_stages(netlist, flops, pattern, excluded):
    """Splits the flops of every data synchronizer into first and later stages."""
    owners = {}
    for flop in flops:
        name = bare(flop.name)
        found = re.match(pattern, name)
        if found and not re.search(excluded, name):
            owners.setdefault(found.group("owner"), set()).add(flop.name)
    first = []
    later = []
    for members in owners.values():
        for name in sorted(members):
            flop = netlist.instances[name]
            source = driving_flop(netlist, flop.pins.get("D"))
            (later if source is not None and source.name in members else first).append(flop)
    return first, later


def chain_table(design, chains, label):
    lines = [f"{label} chains", "", "chain  clock        flops  cycles  inversions  first stage / last stage"]
    for index in range(design["chains"]):
        chain = chains.get(index)
        if chain is None:
            lines.append(f"{index:5d}  (not traced)")
            continue
        stages = chain["stages"]
        flops = sum(1 for stage in stages if stage.kind == "flop")
        clock = ", ".join(f"{'inverted ' if inverted else ''}{name}" for name, inverted in sorted(chain["clocks"]))
        lines.append(f"{index:5d}  {clock:<11s}  {flops:5d}  {chain['length']:6d}  "
                     f"{'odd' if chain['parity'] else 'even':<10s}  {stages[0].name} / {stages[-1].name}")
    return lines


# PATTERNS
def chain_pattern(index, length):
    bits = MARKER + format(index, "06b") + "0"
    return (bits + FILL * (length // len(FILL) + 1))[:length]


def write_patterns(path, patterns, cycles):
    count = len(patterns)
    with open(path, "w") as handle:
        for cycle in range(cycles):
            row = "".join(patterns[index][cycle] if cycle < len(patterns[index]) else "0"
                          for index in reversed(range(count)))
            handle.write(row + "\n")


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, bit)


# COMPILE AND RUN
def compile_bench(design, sources, libraries, work):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CannotRun("iverilog or vvp not found")
    image = work / f"{design['bench']}.vvp"
    command = ["iverilog", "-g2012", "-s", design["bench"], "-o", str(image)]
    command += [str(path) for path in sources]
    for path in libraries:
        command += ["-l", str(path)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CannotRun("iverilog failed:\n  " + "\n  ".join(errors[:20] or [f"see {work / 'compile.log'}"]))
    return image


def run_bench(image, work, name, patterns, cycles, extra=()):
    pattern_file = work / f"{name}.pattern"
    trace_file = work / f"{name}.trace"
    write_patterns(pattern_file, patterns, cycles)
    if trace_file.exists():
        trace_file.unlink()
    command = ["vvp", "-n", str(image), f"+pattern={pattern_file}", f"+trace={trace_file}",
               f"+cycles={cycles}"] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    if result.returncode != 0 or "DONE" not in output or not trace_file.is_file():
        raise CannotRun(f"the {name} run did not finish (vvp exit {result.returncode}), see {work / (name + '.log')}")
    samples = trace_file.read_text().split("\n")
    samples = [line for line in samples if line]
    if len(samples) != cycles + 1:
        raise CannotRun(f"the {name} run recorded {len(samples)} samples for {cycles} cycles")
    return samples, output


def check_shift(design, chains, patterns, outputs):
    """Compares each scan output with its pattern, delayed by the chain length and
    inverted as the chain's parity dictates."""
    failures = 0
    count = design["chains"]
    for index in range(count):
        chain = chains.get(index)
        if chain is None:
            say(f"FAIL chain {index}: not traced, so not simulated")
            failures += 1
            continue
        length = chain["length"]
        pattern = patterns[index]
        seen = [sample[count - 1 - index] for sample in outputs]
        expected = [invert(bit) if chain["parity"] else bit for bit in pattern]
        observed = seen[length:length + len(pattern)]
        wrong = [cycle for cycle, (got, want) in enumerate(zip(observed, expected)) if got != want]
        wrong += list(range(len(observed), len(expected)))
        marker = "".join(expected[:len(MARKER) + 7])
        arrival = "".join(seen).find(marker)
        arrival_note = f"marker after {arrival} cycles" if arrival >= 0 else "marker never seen"
        if wrong:
            first = wrong[0]
            got = observed[first] if first < len(observed) else "nothing"
            say(f"FAIL chain {index}: {length} cycles expected, {arrival_note}; {len(wrong)} of {len(pattern)} "
                f"bits wrong, first at cycle {length + first} (saw {got}, expected {expected[first]})")
            failures += 1
        else:
            say(f"PASS chain {index}: {length} cycles, {arrival_note}, {len(pattern)} bits as shifted in"
                f"{', inverted' if chain['parity'] else ''}")
    return failures


def check_clamped(design, chains, outputs):
    """With the acknowledge low, each bit that leaves a tile passes a closed clamp, so every
    chain through a tile must show the clamp's fixed value once the stages after it are flushed."""
    failures = 0
    count = design["chains"]
    for index in range(count):
        chain = chains.get(index)
        if chain is None or "clamp" not in chain:
            continue
        clamp = chain["clamp"]
        value = int(clamp.inverted) ^ clamp.parity_after
        seen = [sample[count - 1 - index] for sample in outputs][clamp.stages_after:]
        wrong = [cycle for cycle, bit in enumerate(seen) if bit != str(value)]
        if wrong:
            say(f"FAIL clamped chain {index}: {len(wrong)} of {len(seen)} bits after cycle {clamp.stages_after} "
                f"differ from {value}, first at cycle {clamp.stages_after + wrong[0]} (saw {seen[wrong[0]]})")
            failures += 1
        else:
            say(f"PASS clamped chain {index}: {len(seen)} bits after cycle {clamp.stages_after} all read {value} "
                f"(clamp {clamp.instance.name}, {clamp.stages_after} stages after it)")
    return failures


# MUTANTS
# Each mutant is a copy of one netlist with one chain broken, and must fail. Tile mutants
# work on tile chain 1, the top mutants on a top flop or the output gate of top chain 1.
MUTANTS = {"short": "tile", "broken": "tile", "enable": "tile", "top_broken": "top", "top_ungated": "top"}


def mutate(netlist, chains, kind, target):
    stages = [stage for stage in chains[1]["stages"] if stage.kind == "flop"]
    middle = len(stages) // 2
    victim = stages[middle].instance
    text = netlist.text
    if kind == "short":
        skipped = stages[middle - 1].instance
        start, end = skipped.spans["SI"]
        replacement = text[start:end] + " "
        start, end = victim.spans["SI"]
        say(f"mutant short: SI of {victim.name} moved onto the SI net of {skipped.name}")
    elif kind in ("broken", "top_broken"):
        start, end = victim.spans["SI"]
        replacement = "1'b0"
        say(f"mutant {kind}: SI of {victim.name} tied low")
    elif kind == "top_ungated":
        gate = chains[1]["output_gate"].instance
        pins = [pin for pin, net in gate.pins.items() if netlist.direction(gate, pin) == "input"
                and trace_enable(netlist, net, {}) == ("scan_mode", False)]
        start, end = gate.spans[pins[0]]
        replacement = "1'b1"
        say(f"mutant top_ungated: {pins[0]} of {gate.name} tied high instead of scan_mode")
    else:
        start, end = victim.spans["SE"]
        replacement = "1'b0"
        say(f"mutant enable: SE of {victim.name} tied low")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + replacement + text[end:])
    return target


# MAIN
def read_netlist(path, module, pins):
    try:
        return Netlist(path, module, pins)
    except NetlistError as problem:
        raise CannotRun(f"cannot read {path}: {problem}")


def enable_settling(output, name):
    found = re.search(r"ENABLE_EARLY (\d+)", output)
    if found is None:
        raise CannotRun(f"the {name} run gave no count of edges checked too soon after scan_en changed")
    early = int(found.group(1))
    if early:
        for line in output.splitlines():
            if line.startswith("ERROR"):
                say(f"  {line}")
        say(f"FAIL scan_en settling ({name}): {early} checked edges came less than ten trace_clk cycles "
            "after scan_en changed")
        return 1
    say(f"PASS scan_en settling ({name}): every checked edge came ten trace_clk cycles or more after scan_en changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--design", choices=("tile", "top"), default="tile")
    parser.add_argument("--tile-db", help="tile database (default: the newest of the tile flow)")
    parser.add_argument("--top-db", help="top database (default: the newest of the top flow)")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="check a copy of a netlist with one chain broken")
    parser.add_argument("--enable-lead", type=int,
                        help="trace_clk cycles from raising scan_en to the first checked edge (default: the bench's 10)")
    args = parser.parse_args()
    if args.mutant and MUTANTS[args.mutant] != args.design:
        raise CannotRun(f"mutant {args.mutant} is made of the {MUTANTS[args.mutant]} netlist, not the {args.design}")

    design = TOP if args.design == "top" else TILE
    if args.mutant:
        name = f"mutant_{args.mutant}"
    elif args.enable_lead is not None:
        name = f"{args.design}_lead_{args.enable_lead}"
    else:
        name = args.design
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    if args.tile_db:
        tile_database = Path(args.tile_db)
    elif (TILE_ECO_RESULTS / "6_final.odb").is_file():
        tile_database = TILE_ECO_RESULTS / "6_final.odb"
    else:
        tile_database = newest_database(TILE_RESULTS)
    tile_path = write_netlist(copy_database(tile_database, work), work / "pcn_tile.v")
    netlists = [tile_path]
    if args.design == "top":
        top_database = Path(args.top_db) if args.top_db else newest_database(TOP_RESULTS)
        top_path = write_netlist(copy_database(top_database, work), work / "pcn_top.v")
        netlists.append(top_path)
    libraries, pins = kit_models(netlists, work)

    # TILE CHAINS
    tile = read_netlist(tile_path, "pcn_tile", pins)
    tile_chains, tile_problems, _ = check_chains(tile, TILE)
    if args.mutant and args.design == "tile":
        if len(tile_chains) != TILE["chains"] or tile_problems:
            raise CannotRun("the tile netlist must pass before a mutant is made of it")
        mutant_path = mutate(tile, tile_chains, args.mutant, work / "pcn_tile_mutant.v")
        tile = read_netlist(mutant_path, "pcn_tile", pins)
        tile_chains, tile_problems, _ = check_chains(tile, TILE)

    # A lead run is decided by the scan_en settling check alone.
    verdict = "FAIL" if args.enable_lead is None else "NOTE, not counted in a lead run,"
    failures = len(tile_problems)
    for problem in tile_problems:
        say(f"{verdict} tile structure: {problem}")
    lengths = [tile_chains[index]["length"] for index in sorted(tile_chains)]
    say(f"tile: {len(tile_chains)} of {TILE['chains']} chains traced, {len(tile.flops())} flops, lengths {lengths}")
    report = chain_table(TILE, tile_chains, f"pcn_tile ({tile.path})")
    chains = tile_chains

    # TOP CHAINS
    top = None
    if args.design == "top":
        pins = dict(pins)
        pins["pcn_tile"] = tile.ports
        if not MACRO_MODEL.is_file():
            raise CannotRun(f"{MACRO_MODEL} not found")
        pins.update(model_pins(MACRO_MODEL.read_text()))
        top = read_netlist(top_path, "pcn_top", pins)
        stitched = [flop for flop in top.flops() if SCAN_FLOP.match(flop.master) and "SI" in flop.pins]
        if not stitched:
            raise CannotRun(f"no scan flop of {top_database} has SI connected: the top's chains are not stitched yet")
        clocks = set()
        for chain in tile_chains.values():
            clocks |= chain.get("clocks", set())
        if len(tile_chains) != TILE["chains"] or len(clocks) != 1:
            raise CannotRun("the tile's chains must trace, on one clock, before the top's can")
        segments = {index: (chain["length"], chain["parity"]) for index, chain in tile_chains.items()}
        tile_clock = next(iter(clocks))
        chains, problems, kept_off = check_chains(top, TOP, segments, tile_clock)

        # A problem of the top netlist itself is shown but not counted in a mutant run, so
        # that only what the mutation broke can make the run fail.
        if args.mutant:
            if len(chains) != TOP["chains"]:
                raise CannotRun("every chain of the top netlist must trace before a mutant is made of it")
            before = set(problems)
            mutant_path = mutate(top, chains, args.mutant, work / "pcn_top_mutant.v")
            top = read_netlist(mutant_path, "pcn_top", pins)
            chains, problems, kept_off = check_chains(top, TOP, segments, tile_clock)
            for problem in sorted(before & set(problems)):
                say(f"NOTE top structure, present before the mutation and not counted: {problem}")
            problems = [problem for problem in problems if problem not in before]
        for problem in problems:
            say(f"{verdict} top structure: {problem}")
        failures += len(problems)
        top_flops = top.flops()
        scan_flops = sum(1 for flop in top_flops if SCAN_FLOP.match(flop.master))
        say(f"top: {len(chains)} of {TOP['chains']} chains traced, {len(top_flops)} flops in the top netlist, "
            f"{scan_flops} of them scan flops, {len(kept_off)} kept off scan")
        report += [""] + chain_table(TOP, chains, f"pcn_top ({top.path})")
        report += ["", f"kept off scan ({len(kept_off)} flops)"] + sorted(bare(name) for name in kept_off)

    (work / "chains.rpt").write_text("\n".join(report) + "\n")
    for line in report:
        say(line)
    say("")

    # SIMULATION
    simulated = [simulation_copy(tile, work / "sim" / "pcn_tile.v")]
    if top is not None:
        simulated.append(simulation_copy(top, work / "sim" / "pcn_top.v"))
        libraries.append(MACRO_MODEL)
    image = compile_bench(design, [HERE / f"{design['bench']}.sv"] + simulated, libraries, work)

    patterns = [chain_pattern(index, PATTERN_LENGTH) for index in range(design["chains"])]
    ack = ["+ack=1"] if top is not None else []

    # A few cycles are enough for a lead run.
    if args.enable_lead is not None:
        lead = [f"+enable_lead={args.enable_lead}"]
        samples, output = run_bench(image, work, "lead", patterns, LEAD_CYCLES, ack + lead)
        say(f"lead run: scan_en raised {args.enable_lead} trace_clk cycles before the first checked edge, "
            "and only the scan_en settling check is made")
        return FAILED if enable_settling(output, "lead") else PASSED

    longest = max([chain["length"] for chain in chains.values()] or [0])
    cycles = longest + PATTERN_LENGTH + 2
    samples, output = run_bench(image, work, "shift", patterns, cycles, ack)
    failures += enable_settling(output, "shift")
    failures += check_shift(design, chains, patterns, [sample.split()[-1] for sample in samples])

    # CLAMPS AND SUPPLY REQUEST
    if top is not None:
        requests = [sample.split()[0] for sample in samples]
        low = [cycle for cycle, bit in enumerate(requests) if bit != "1"]
        events = re.search(r"REQ_LOW (\d+)", output)
        changes = int(events.group(1)) if events else -1
        if low or changes != 0:
            say(f"FAIL prb_pwr_req: not high at {len(low)} sampled cycles, {changes} changes away from 1 in the shift")
            failures += 1
        else:
            say(f"PASS prb_pwr_req: high through all {cycles} shift cycles")

        after = max([chain["clamp"].stages_after for chain in chains.values() if "clamp" in chain] or [0])
        samples, output = run_bench(image, work, "clamped", patterns, after + 64, ["+ack=0"])
        failures += enable_settling(output, "clamped")
        failures += check_clamped(design, chains, [sample.split()[-1] for sample in samples])

    say("")
    if failures:
        say(f"FAIL {args.design} scan shift: {failures} failed checks")
        return FAILED
    say(f"PASS {args.design} scan shift: {len(chains)} chains")
    return PASSED


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as problem:
        say(f"FAIL could not run: {problem}")
        status = NOT_RUN
    except Exception as problem:
        say(f"FAIL could not run: {type(problem).__name__}: {problem}")
        status = NOT_RUN
    sys.exit(status)
