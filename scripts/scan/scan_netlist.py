import re
from pathlib import Path

# CELL CLASSES
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^(N?AND|N?OR)\d")
INVERTING_GATE = re.compile(r"^(NAND|NOR)\d")

# A search back from one chain stage to the next gives up after this many cells.
SEARCH_LIMIT = 400


class NetlistError(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# TOKENS
TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
    return tokens


# PIN DIRECTIONS OF CELLS AND MACROS
# Taken from the model sources, in either header style.
def model_pins(text):
    models = {}
    for match in re.finditer(r"^\s*module\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                             text, re.S | re.M):
        name, header, body = match.group(1), match.group(3), match.group(4)
        pins = {}
        header = re.sub(r"//[^\n]*", "", header)
        if re.match(r"\s*(input|output|inout)\b", header):
            current = None
            for part in header.split(","):
                found = re.match(r"\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?"
                                 r"(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*$", part)
                if found:
                    current = found.group(1)
                    pins[found.group(4)] = (current, found.group(2), found.group(3))
                    continue
                found = re.match(r"\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*$", part)
                if not found or current is None:
                    raise NetlistError(f"cannot read the header of module {name}")
                pins[found.group(3)] = (current, found.group(1), found.group(2))
        for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*"
                                       r"(?:\[(\d+)\s*:\s*(\d+)\])?\s*([^;]+);", body, re.M):
            for pin in declaration.group(4).split(","):
                pins[pin.strip()] = (declaration.group(1), declaration.group(2), declaration.group(3))
        models[plain_name(name)] = {
            pin: (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            for pin, (direction, msb, lsb) in pins.items()
        }
    return models


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def pin_bits(pin, shape):
    direction, msb, lsb = shape
    if msb is None:
        return [pin]
    return [f"{pin}[{index}]" for index in bit_range(msb, lsb)]


# STRUCTURAL NETLIST
class Instance:
    __slots__ = ("name", "master", "pins", "spans")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}      # pin bit -> net
        self.spans = {}     # pin -> offsets of its connection text


class Netlist:
    def __init__(self, path, module, cell_pins):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = module
        self.cell_pins = cell_pins
        self.ports = {}           # port -> (direction, msb, lsb)
        self.vectors = {}         # declared vector -> (msb, lsb)
        self.instances = {}
        self.aliases = {}
        self.header_end = None
        self.module_end = None
        self._parse()
        self._index()

    # parsing
    def _parse(self):
        tokens = tokenize(self.text)
        position = 0
        found = False
        while position < len(tokens):
            kind, text, start, end = tokens[position]
            if kind == "name" and text == "module":
                name = plain_name(tokens[position + 1][1])
                statement_end = self._skip_to(tokens, position, ";")
                if name == self.module:
                    found = True
                    self.header_end = tokens[statement_end][3]
                    position = self._parse_body(tokens, statement_end + 1)
                    continue
                position = self._skip_module(tokens, statement_end + 1)
                continue
            position += 1
        if not found:
            raise NetlistError(f"{self.path} has no module {self.module}")

    def _skip_to(self, tokens, position, symbol):
        while tokens[position][1] != symbol:
            position += 1
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: missing '{symbol}'")
        return position

    def _skip_module(self, tokens, position):
        while tokens[position][1] != "endmodule":
            position += 1
        return position + 1

    def _parse_body(self, tokens, position):
        while True:
            kind, text, start, end = tokens[position]
            if text == "endmodule":
                self.module_end = start
                return position + 1
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position = self._parse_declaration(tokens, position)
            elif text == "assign":
                position = self._parse_assign(tokens, position)
            elif kind in ("name", "escaped"):
                position = self._parse_instance(tokens, position)
            else:
                raise NetlistError(f"{self.path}: unexpected '{text}' at offset {start}")

    def _parse_declaration(self, tokens, position):
        keyword = tokens[position][1]
        position += 1
        msb = lsb = None
        if tokens[position][1] == "wire":
            position += 1
        if tokens[position][1] == "[":
            msb = int(tokens[position + 1][1])
            lsb = int(tokens[position + 3][1])
            position += 5
        while True:
            name = tokens[position][1]
            if keyword in ("input", "output", "inout"):
                self.ports[name] = (keyword, msb, lsb)
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            position += 1
            if tokens[position][1] == ";":
                return position + 1
            position += 1

    def _expression(self, tokens, position):
        """Returns the bits of one expression, most significant first, and the next position."""
        kind, text, start, end = tokens[position]
        if text == "{":
            bits = []
            position += 1
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = int(tokens[position][1])
                inner, position = self._expression(tokens, position + 1)
                bits = inner * count
                return bits, self._skip_to(tokens, position, "}") + 1
            while True:
                inner, position = self._expression(tokens, position)
                bits += inner
                if tokens[position][1] == "}":
                    return bits, position + 1
                position += 1
        if kind == "number":
            return self._constant(text), position + 1
        if kind in ("name", "escaped"):
            name = text
            position += 1
            if position < len(tokens) and tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    low = int(tokens[position + 3][1])
                    return [f"{name}[{index}]" for index in bit_range(high, low)], position + 5
                return [f"{name}[{high}]"], position + 3
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                return [f"{name}[{index}]" for index in bit_range(msb, lsb)], position
            return [name], position
        raise NetlistError(f"{self.path}: unexpected '{text}' in an expression at offset {start}")

    @staticmethod
    def _constant(text):
        if "'" not in text:
            value, width = int(text), 32
        else:
            size, rest = text.split("'")
            base = rest.lstrip("sS")[0].lower()
            digits = rest.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if any(character in "xXzZ?" for character in digits):
                return ["1'bx"] * width
            value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]

    def _parse_assign(self, tokens, position):
        left, position = self._expression(tokens, position + 1)
        if tokens[position][1] != "=":
            raise NetlistError(f"{self.path}: malformed assign at offset {tokens[position][2]}")
        right, position = self._expression(tokens, position + 1)
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of unequal widths at offset {tokens[position][2]}")
        for target, source in zip(left, right):
            self.aliases[target] = source
        return self._skip_to(tokens, position, ";") + 1

    def _parse_instance(self, tokens, position):
        master = plain_name(tokens[position][1])
        position += 1
        if tokens[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position][1] == "(":
                    depth += 1
                elif tokens[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        instance = Instance(plain_name(tokens[position][1]), master)
        position += 1
        if tokens[position][1] != "(":
            raise NetlistError(f"{self.path}: malformed instance {instance.name}")
        position += 1
        shapes = self.cell_pins.get(master)
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                raise NetlistError(f"{self.path}: {instance.name} uses positional connections")
            pin = plain_name(tokens[position + 1][1])
            position += 3
            if tokens[position][1] == ")":
                instance.spans[pin] = (tokens[position][2], tokens[position][2])
                position += 1
                continue
            first = tokens[position][2]
            bits, position = self._expression(tokens, position)
            instance.spans[pin] = (first, tokens[position - 1][3])
            position += 1
            if shapes is None or pin not in shapes:
                raise NetlistError(f"{self.path}: no model gives pin {pin} of {master} ({instance.name})")
            names = pin_bits(pin, shapes[pin])
            if len(names) != len(bits):
                raise NetlistError(f"{self.path}: {instance.name}.{pin} has {len(bits)} bits, {master} has {len(names)}")
            for name, bit in zip(names, bits):
                instance.pins[name] = bit
        position = self._skip_to(tokens, position, ";")
        self.instances[instance.name] = instance
        return position + 1

    # connectivity
    def net(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.path}: assign loop at {bit}")
        return bit

    def direction(self, instance, pin_bit):
        return self.cell_pins[instance.master][pin_bit.split("[")[0]][0]

    def _index(self):
        self.drivers = {}
        self.loads = {}
        for port, shape in self.ports.items():
            for bit in pin_bits(port, shape):
                table = self.drivers if shape[0] == "input" else self.loads
                table.setdefault(self.net(bit), []).append(("port", bit))
        for instance in self.instances.values():
            for pin, bit in instance.pins.items():
                table = self.drivers if self.direction(instance, pin) == "output" else self.loads
                table.setdefault(self.net(bit), []).append((instance, pin))

    def driver(self, net):
        net = self.net(net)
        if net.startswith("1'b"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("none" if not found else "several", net)
        return found[0]

    def flops(self):
        return [instance for instance in self.instances.values() if FLOP.match(instance.master)]


# TRACING
def single_input(instance, netlist):
    inputs = [pin for pin in instance.pins if netlist.direction(instance, pin) == "input"]
    return inputs[0] if len(inputs) == 1 else None


def trace_clock(netlist, net, cache):
    """Follows a clock pin back to its port. Returns (port, inverted) or raises."""
    start = net
    inverted = False
    path = []
    for _ in range(SEARCH_LIMIT):
        net = netlist.net(net)
        if net in cache:
            port, polarity = cache[net]
            result = (port, polarity != inverted)
            break
        path.append((net, inverted))
        source = netlist.driver(net)
        if source[0] == "port":
            result = (source[1], inverted)
            break
        if not isinstance(source[0], Instance):
            raise NetlistError(f"clock net {start} reaches {source[0]} net {source[1]}")
        instance, pin = source
        if CLOCK_GATE.match(instance.master):
            net = instance.pins["CLK"]
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            if INVERTER.match(instance.master):
                inverted = not inverted
            net = instance.pins[single_input(instance, netlist)]
        else:
            raise NetlistError(f"clock net {start} passes {instance.master} {instance.name}")
    else:
        raise NetlistError(f"clock net {start} is too deep to trace")
    for seen, polarity in path:
        cache[seen] = (result[0], result[1] != polarity)
    return result


def driving_flop(netlist, net):
    """Follows a net back through buffers and inverters. Returns the flop that drives it, or None."""
    for _ in range(SEARCH_LIMIT):
        if net is None:
            return None
        source = netlist.driver(net)
        if not isinstance(source[0], Instance):
            return None
        instance, pin = source
        if FLOP.match(instance.master) and pin in ("Q", "QN"):
            return instance
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            return None
        net = instance.pins[single_input(instance, netlist)]
    return None


def trace_enable(netlist, net, cache):
    """Follows a scan enable pin back through buffers. Returns (source, inverted)."""
    start = netlist.net(net)
    if start in cache:
        return cache[start]
    inverted = False
    for _ in range(SEARCH_LIMIT):
        net = netlist.net(net)
        source = netlist.driver(net)
        if source[0] == "port":
            result = (source[1], inverted)
            break
        if not isinstance(source[0], Instance):
            result = (f"{source[0]} {source[1]}", inverted)
            break
        instance, pin = source
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            if INVERTER.match(instance.master):
                inverted = not inverted
            net = instance.pins[single_input(instance, netlist)]
        else:
            result = (f"{instance.master} {instance.name}", inverted)
            break
    else:
        result = ("a path too deep to trace", inverted)
    cache[start] = result
    return result


class Stage:
    """One shift position on a chain, or a whole tile segment."""

    def __init__(self, kind, name, length, inverted, instance=None, index=None):
        self.kind = kind            # flop or tile
        self.name = name
        self.length = length
        self.inverted = inverted
        self.instance = instance
        self.index = index          # tile chain of a tile segment


class Gate:
    """A gate on the chain, with the stages and inversions between it and scan_out."""

    def __init__(self, instance, inverted, stages_after, parity_after):
        self.instance = instance
        self.inverted = inverted
        self.stages_after = stages_after
        self.parity_after = parity_after


def previous_stage(netlist, net, scan_in, tile_master):
    """Searches back from net through combinational cells to the chain stages that could
    drive it. Returns a list of (boundary, path), where path lists the cells between."""
    found = []
    visited = 0
    stack = [(net, [])]
    while stack:
        net, path = stack.pop()
        visited += 1
        if visited > SEARCH_LIMIT:
            raise NetlistError(f"the search back from net {net} passed {SEARCH_LIMIT} cells")
        source = netlist.driver(net)
        if source[0] == "port":
            if re.fullmatch(rf"{scan_in}\[\d+\]", source[1]):
                found.append((("port", source[1]), path))
            continue
        if not isinstance(source[0], Instance):
            continue
        instance, pin = source
        master = instance.master
        if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            found.append((("flop", instance, pin == "QN"), path))
        elif tile_master and master == tile_master and pin.startswith("scan_out["):
            found.append((("tile", instance, int(pin[9:-1])), path))
        elif BUFFER.match(master) or INVERTER.match(master):
            step = ("cell", instance, bool(INVERTER.match(master)))
            stack.append((instance.pins[single_input(instance, netlist)], [step] + path))
        elif GATE.match(master):
            step = ("gate", instance, bool(INVERTING_GATE.match(master)))
            for input_pin, bit in instance.pins.items():
                if input_pin != pin:
                    stack.append((bit, [step] + path))
    return found


def trace_chain(netlist, index, scan_in, scan_out, tile_master=None, tile_chains=None):
    """Follows scan_out[index] back to a scan input through SI pins and tile segments.
    Returns the stages in shift order, the gates met, the scan input reached and the
    parity of all inversions on the way."""
    stages = []
    gates = []
    parity = 0
    seen = set()
    net = f"{scan_out}[{index}]"
    reader = net
    limit = len(netlist.instances) + 1
    while True:
        candidates = previous_stage(netlist, net, scan_in, tile_master)
        if not candidates:
            source = netlist.driver(net)
            if isinstance(source[0], Instance):
                described = f"{source[0].master} {source[0].name}"
            else:
                described = f"{source[0]} net {source[1]}"
            raise NetlistError(f"chain {index}: {reader} is driven by {described}, "
                               "which leads back to no scan flop or scan input")
        if len(candidates) > 1:
            names = ", ".join(describe(boundary) for boundary, path in candidates)
            raise NetlistError(f"chain {index}: {reader} is reached from several stages ({names})")
        boundary, path = candidates[0]
        for kind, instance, inverted in reversed(path):
            if kind == "gate":
                gates.append(Gate(instance, inverted, sum(stage.length for stage in stages), parity))
            parity ^= inverted
        if boundary[0] == "port":
            source = boundary[1]
            break
        if boundary[0] == "flop":
            instance = boundary[1]
            if instance.name in seen:
                raise NetlistError(f"chain {index}: {instance.name} is reached twice (a loop)")
            seen.add(instance.name)
            stages.append(Stage("flop", instance.name, 1, boundary[2], instance))
            net = instance.pins.get("SI")
            reader = f"SI of {instance.name}"
            if net is None:
                raise NetlistError(f"chain {index}: SI of {instance.name} is not connected")
        else:
            instance, tile_index = boundary[1], boundary[2]
            key = (instance.name, tile_index)
            if key in seen:
                raise NetlistError(f"chain {index}: tile chain {tile_index} of {instance.name} is reached twice")
            seen.add(key)
            length, tile_parity = tile_chains[tile_index]
            stages.append(Stage("tile", f"{instance.name}/{tile_index}", length, tile_parity, instance, tile_index))
            net = instance.pins.get(f"scan_in[{tile_index}]")
            reader = f"scan_in[{tile_index}] of {instance.name}"
            if net is None:
                raise NetlistError(f"chain {index}: scan_in[{tile_index}] of {instance.name} is not connected")
        parity ^= stages[-1].inverted
        if len(stages) > limit:
            raise NetlistError(f"chain {index}: more stages than cells")
    stages.reverse()
    gates.reverse()
    return stages, gates, source, parity


def describe(boundary):
    if boundary[0] == "port":
        return boundary[1]
    if boundary[0] == "flop":
        return boundary[1].name
    return f"{boundary[1].name}/scan_out[{boundary[2]}]"
