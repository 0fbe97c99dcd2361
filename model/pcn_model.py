import math
from collections import deque
from dataclasses import dataclass

# STAGE-ONE FAN-IN
K = 7  # stage-one outputs per group of 64 probe nets

# SIZES
TILES = 8
TILE_PROBES = 1024
GROUP_SIZE = 64
GROUPS = 16
TILE_LANES = 64
HALF_LANES = 32
PROBES = TILES * TILE_PROBES
LANES = TILES * TILE_LANES
S1W = 6
WORD_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1

# TIMING
FIXED_LATENCY = 7
MAX_DELAY = 63
VALID_MARGIN = 12
SETTLE_CYCLES = 64
BIST_MAX_CYCLES = 1000

# REGISTER MAP
ID = 0x000
STATUS = 0x004
PWR = 0x008
ARM = 0x00C
CAPTURE_EN = 0x010
BIST_START = 0x014
IRQ_STATUS = 0x018
IRQ_ENABLE = 0x01C
DELAY0 = 0x020
CFG_CTRL = 0x040
CFG_DATA = 0x044
CFG_UPDATE = 0x048
CFG_READBACK = 0x04C

ID_VALUE = 0x50434E01
IRQ_ENABLE_RESET = 0x1F

IRQ_PWR_ERROR = 1 << 0
IRQ_BIST_DONE = 1 << 1
IRQ_ARM_REFUSED = 1 << 2
IRQ_BIST_REFUSED = 1 << 3
IRQ_CFG_REFUSED = 1 << 4

OKAY = 0
ERROR = 1

HSIZE_WORD = 2

# Readable mask of every mapped register, None for a write-only one
READ_MASK = {
    ID: WORD_MASK,
    STATUS: 0x00FF07FF,
    PWR: 0x1,
    ARM: 0x1,
    CAPTURE_EN: 0xFF,
    BIST_START: None,
    IRQ_STATUS: 0x1F,
    IRQ_ENABLE: 0x1F,
    CFG_CTRL: 0x7FF,
    CFG_DATA: None,
    CFG_UPDATE: None,
    CFG_READBACK: WORD_MASK,
}
for _tile in range(TILES):
    READ_MASK[DELAY0 + 4 * _tile] = 0x3F

READ_ONLY = {ID, STATUS, CFG_READBACK}
WRITE_ONLY = {BIST_START, CFG_DATA, CFG_UPDATE}

# POWER STATES
OFF = 0
WAIT_ACK = 1
SETTLE = 2
RELEASE = 3
ON = 4
POWER_DOWN = 5
WAIT_ACK_LOW = 6

STATE_NAMES = ["OFF", "WAIT_ACK", "SETTLE", "RELEASE", "ON", "POWER_DOWN", "WAIT_ACK_LOW"]

# Outputs of each state: prb_pwr_req, isolation, tile reset
STATE_OUTPUTS = {
    OFF: (0, 1, 1),
    WAIT_ACK: (1, 1, 1),
    SETTLE: (1, 1, 1),
    RELEASE: (1, 0, 1),
    ON: (1, 0, 0),
    POWER_DOWN: (1, 0, 1),
    WAIT_ACK_LOW: (0, 1, 1),
}

LEGAL_TRANSITIONS = {
    (OFF, WAIT_ACK),
    (WAIT_ACK, SETTLE),
    (WAIT_ACK, WAIT_ACK_LOW),
    (SETTLE, RELEASE),
    (SETTLE, WAIT_ACK_LOW),
    (RELEASE, ON),
    (RELEASE, WAIT_ACK_LOW),
    (ON, POWER_DOWN),
    (ON, WAIT_ACK_LOW),
    (POWER_DOWN, WAIT_ACK_LOW),
    (WAIT_ACK_LOW, OFF),
}


# TILE GEOMETRY
@dataclass(frozen=True)
class Geometry:
    k: int = K

    @property
    def stage1_outputs(self):
        return GROUPS * self.k

    @property
    def half_inputs(self):
        return 8 * self.k

    @property
    def s2w(self):
        return math.ceil(math.log2(8 * self.k))

    @property
    def stage2_base(self):
        return 96 * self.k

    @property
    def chain_len(self):
        return 96 * self.k + TILE_LANES * self.s2w

    @property
    def chain_words(self):
        return self.chain_len // WORD_BITS

    @property
    def chain_mask(self):
        return (1 << self.chain_len) - 1


TOP = Geometry()
CHAIN_LEN = TOP.chain_len
CHAIN_WORDS = TOP.chain_words


@dataclass(frozen=True)
class Selection:
    sel1: tuple
    sel2: tuple


def encode_chain(geometry, selection):
    chain = 0
    for j, value in enumerate(selection.sel1):
        chain |= (value & 0x3F) << (S1W * j)
    field_mask = (1 << geometry.s2w) - 1
    for lane, value in enumerate(selection.sel2):
        chain |= (value & field_mask) << (geometry.stage2_base + geometry.s2w * lane)
    return chain


def decode_chain(geometry, chain):
    sel1 = tuple((chain >> (S1W * j)) & 0x3F for j in range(geometry.stage1_outputs))
    field_mask = (1 << geometry.s2w) - 1
    sel2 = tuple(
        (chain >> (geometry.stage2_base + geometry.s2w * lane)) & field_mask
        for lane in range(TILE_LANES)
    )
    return Selection(sel1, sel2)


def chain_to_words(geometry, chain):
    count = geometry.chain_words
    return [(chain >> (WORD_BITS * (count - 1 - index))) & WORD_MASK for index in range(count)]


def words_to_chain(geometry, words):
    chain = 0
    for word in words:
        chain = ((chain << WORD_BITS) | (word & WORD_MASK)) & geometry.chain_mask
    return chain


def shift_word(geometry, chain, word):
    """Shift one word in, bit 31 first, and return the new chain and the bits that left."""
    leaving = chain >> (geometry.chain_len - WORD_BITS)
    chain = ((chain << WORD_BITS) | (word & WORD_MASK)) & geometry.chain_mask
    return chain, leaving


def cut_word_chains(geometry, chain, word):
    """Chains that a word cut by the trace reset may leave, indexed by the bits shifted (0 to 32)."""
    result = []
    for bits in range(WORD_BITS + 1):
        shifted = (chain << bits) | ((word & WORD_MASK) >> (WORD_BITS - bits))
        result.append(shifted & geometry.chain_mask)
    return result


def cut_word_bits(geometry, old_chain, word, new_chain):
    """Bits of a cut word that explain the chain seen after the reset, or None if no count does."""
    for bits, chain in enumerate(cut_word_chains(geometry, old_chain, word)):
        if chain == new_chain:
            return bits
    return None


def lane_source(geometry, selection, lane):
    """Probe index within the tile that a lane carries, or None for a constant 0."""
    half = lane // HALF_LANES
    select = selection.sel2[lane]
    if select >= geometry.half_inputs:
        return None
    output = geometry.half_inputs * half + select
    group = output // geometry.k
    return GROUP_SIZE * group + selection.sel1[output]


def lane_sources(geometry, selection):
    return [lane_source(geometry, selection, lane) for lane in range(TILE_LANES)]


def global_sources(selections, geometry=TOP):
    """Global probe index of each of the 512 lanes, None for a constant 0."""
    result = []
    for tile, selection in enumerate(selections):
        for source in lane_sources(geometry, selection):
            result.append(None if source is None else TILE_PROBES * tile + source)
    return result


def random_selection(rng, geometry=TOP):
    span = 1 << geometry.s2w
    sel1 = tuple(rng.randrange(GROUP_SIZE) for _ in range(geometry.stage1_outputs))
    sel2 = tuple(rng.randrange(span) for _ in range(TILE_LANES))
    return Selection(sel1, sel2)


def distinct_selection(rng, geometry=TOP):
    """Selection in which the 64 lanes carry 64 different probe nets."""
    sel1 = []
    for _ in range(GROUPS):
        sel1.extend(rng.sample(range(GROUP_SIZE), geometry.k))
    sel2 = []
    for _ in range(2):
        sel2.extend(rng.sample(range(geometry.half_inputs), HALF_LANES))
    return Selection(tuple(sel1), tuple(sel2))


def with_unused_selects(rng, selection, geometry=TOP):
    """Selection with every stage-two code from 8*K up placed on a random lane of each half."""
    unused = list(range(geometry.half_inputs, 1 << geometry.s2w))
    sel2 = list(selection.sel2)
    for half in range(2):
        lanes = rng.sample(range(HALF_LANES * half, HALF_LANES * (half + 1)), len(unused))
        for lane, code in zip(lanes, unused):
            sel2[lane] = code
    return Selection(selection.sel1, tuple(sel2))


def differing_selection(rng, *references, geometry=TOP):
    """Random selection in which no lane carries the same probe as in any of the references.

    A lane that is 0 in a reference is given a probe net, so 0 against 0 never counts as a change.
    """
    olds = [lane_sources(geometry, reference) for reference in references]
    while True:
        selection = random_selection(rng, geometry)
        sel2 = list(selection.sel2)
        for lane in range(TILE_LANES):
            for _ in range(200):
                source = lane_source(geometry, Selection(selection.sel1, tuple(sel2)), lane)
                if all(source != old[lane] for old in olds):
                    break
                sel2[lane] = rng.randrange(geometry.half_inputs)
        candidate = Selection(selection.sel1, tuple(sel2))
        new = lane_sources(geometry, candidate)
        if all(a != b for old in olds for a, b in zip(old, new)):
            return candidate


# TILE AT ITS PORTS
class TileModel:
    """pcn_tile, one call of edge() a trace_clk rising edge."""

    def __init__(self, geometry=TOP):
        self.geometry = geometry
        self.chain = 0
        self.active = Selection((0,) * geometry.stage1_outputs, (0,) * TILE_LANES)
        self.pending_sel2 = None
        self.probe_q = 0
        self.stage1 = [0] * geometry.stage1_outputs
        self.lane = 0

    @property
    def cfg_out(self):
        return (self.chain >> (self.geometry.chain_len - 1)) & 1

    def edge(self, probe, cfg_shift=0, cfg_in=0, cfg_update=0, rst_n=1):
        geometry = self.geometry
        old_chain = self.chain
        sel1, sel2 = self.active.sel1, self.active.sel2

        lane = 0
        if rst_n:
            for index in range(TILE_LANES):
                half = index // HALF_LANES
                if sel2[index] < geometry.half_inputs:
                    lane |= self.stage1[geometry.half_inputs * half + sel2[index]] << index
        stage1 = [(self.probe_q >> (GROUP_SIZE * (j // geometry.k) + sel1[j])) & 1
                  for j in range(geometry.stage1_outputs)]

        if self.pending_sel2 is not None:
            sel2 = self.pending_sel2
            self.pending_sel2 = None
        if cfg_update:
            loaded = decode_chain(geometry, old_chain)
            sel1 = loaded.sel1
            self.pending_sel2 = loaded.sel2
        if cfg_shift:
            self.chain = ((old_chain << 1) | (cfg_in & 1)) & geometry.chain_mask

        self.active = Selection(sel1, sel2)
        self.lane = lane
        self.stage1 = stage1
        self.probe_q = probe
        return self.lane


# TRACE SIDE OF THE TOP
class TraceModel:
    """Lanes and trace_valid of pcn_top, one call of edge() a trace_clk rising edge.

    arm() and disarm() act on the next edge, as the synchronized arm seen by the trace domain.
    """

    def __init__(self, geometry=TOP):
        self.tiles = [TileModel(geometry) for _ in range(TILES)]
        self.armed = False
        self.enable = 0
        self.delays = [0] * TILES
        self.arm_edge = None
        self.edge_count = 0
        self.isolate = False
        self.written = [deque() for _ in range(TILES)]
        self.lanes = 0
        self.valid = 0
        self._request = None

    def arm(self, enable, delays):
        self._request = ("arm", enable & 0xFF, list(delays))

    def disarm(self):
        self._request = ("disarm",)

    def first_valid_edge(self):
        """Edge after which trace_valid is first high, counted like edge()."""
        enabled = [self.delays[t] for t in range(TILES) if self.enable >> t & 1]
        return self.arm_edge + FIXED_LATENCY + (max(enabled) if enabled else 0)

    def edge(self, probe, cfg=None):
        self.edge_count += 1
        cfg = cfg or {}
        request, self._request = self._request, None
        stage2 = []
        for tile, model in enumerate(self.tiles):
            shift, bit, update = cfg.get(tile, (0, 0, 0))
            stage2.append(model.lane)
            model.edge((probe >> (TILE_PROBES * tile)) & ((1 << TILE_PROBES) - 1), shift, bit, update)

        if request and request[0] == "arm" and not self.armed:
            self.armed = True
            self.enable = request[1]
            self.delays = request[2]
            self.arm_edge = self.edge_count
            for line in self.written:
                line.clear()
        elif request and request[0] == "disarm":
            self.armed = False

        # The synchronized isolation enable disarms, so no clamped sample is ever marked valid.
        if self.isolate:
            self.armed = False
        if not self.armed:
            self.lanes = 0
            self.valid = 0
            return self.lanes, self.valid

        # The stage-two word leaving the tile after edge n reaches trace_lane after edge n + 4 + d.
        word = 0
        for tile in range(TILES):
            line = self.written[tile]
            line.append(stage2[tile] if self.enable >> tile & 1 else 0)
            depth = self.delays[tile] + 4
            while len(line) > depth:
                line.popleft()
            if self.enable >> tile & 1 and len(line) == depth:
                word |= line[0] << (TILE_LANES * tile)
        self.valid = int(self.edge_count >= self.first_valid_edge())
        self.lanes = word if self.valid else 0
        return self.lanes, self.valid


def expected_word(probe_at, edge, sources, delays, enable):
    """trace_lane after an edge when valid: probe_at(n) is the probe value stable before edge n."""
    word = 0
    for lane, source in enumerate(sources):
        tile = lane // TILE_LANES
        if source is None or not enable >> tile & 1:
            continue
        sample = probe_at(edge - 6 - delays[tile])
        word |= ((sample >> source) & 1) << lane
    return word


def valid_deadline(delays, enable):
    """trace_clk cycles from the end of the arm write by which trace_valid must be high."""
    enabled = [delays[t] for t in range(TILES) if enable >> t & 1]
    return (max(enabled) if enabled else 0) + VALID_MARGIN


def update_offsets(delays, tiles):
    """Cycles after the common start at which each updated tile sees cfg_update."""
    largest = max(delays[t] for t in tiles)
    return {t: largest - delays[t] for t in tiles}


# POWER STATE MACHINE
class PowerFsm:
    """Power-state machine, one call of step() a fabric_clk cycle, ack already synchronized."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = OFF
        self.count = 0
        self.error = False

    @property
    def req(self):
        return STATE_OUTPUTS[self.state][0]

    @property
    def isolation(self):
        return STATE_OUTPUTS[self.state][1]

    @property
    def tile_reset(self):
        return STATE_OUTPUTS[self.state][2]

    def step(self, pwr_on, ack):
        """Advance one cycle and return True when an ack error happened in it."""
        state = self.state
        error = False
        if state == OFF:
            if pwr_on and not ack:
                self.state = WAIT_ACK
        elif state == WAIT_ACK:
            if not pwr_on:
                self.state = WAIT_ACK_LOW
            elif ack:
                self.state = SETTLE
                self.count = 0
        elif state == SETTLE:
            if not ack and not pwr_on:
                self.state = WAIT_ACK_LOW
            else:
                self.count = self.count + 1 if ack else 0
                if self.count >= SETTLE_CYCLES:
                    self.state = RELEASE
        elif state == RELEASE:
            if not ack:
                error = True
            else:
                self.state = ON
        elif state == ON:
            if not ack:
                error = True
            elif not pwr_on:
                self.state = POWER_DOWN
        elif state == POWER_DOWN:
            self.state = WAIT_ACK_LOW
        elif state == WAIT_ACK_LOW:
            if not ack:
                self.state = OFF
        if error:
            self.state = WAIT_ACK_LOW
            self.error = True
        return error


# REGISTERS
class PcnRegisters:
    """Fabric side of pcn_top at the transfer level.

    Every trace-side handshake completes within the transfer that starts it. tick() runs the
    power-state machine, and finish_bist() delivers a BIST result.
    """

    def __init__(self, geometry=TOP):
        self.geometry = geometry
        self.tiles = [TileModel(geometry) for _ in range(TILES)]
        self.power = PowerFsm()
        self.ack = 0
        self.trace_reset = False
        self.reset_fabric()

    def reset_fabric(self):
        self.power.reset()
        self.pwr_on = 0
        self.armed = 0
        self.capture_en = 0
        self.irq_status = 0
        self.irq_enable = IRQ_ENABLE_RESET
        self.delays = [0] * TILES
        self.cfg_ctrl = 0
        self.readback = 0
        self.bist_running = 0
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_mask = 0
        self.hold_enable = 0
        self.hold_delays = [0] * TILES
        self.valid = 0

    def assert_trace_reset(self):
        self.trace_reset = True
        self.armed = 0
        self.valid = 0
        if self.bist_running:
            self.bist_running = 0
            self.bist_done = 0

    def cut_cfg_data(self, word, bits):
        """A CFG_DATA word held when the trace reset came: ERROR, with 0 to 32 of its bits shifted."""
        if not 0 <= bits <= WORD_BITS:
            raise ValueError("a cut word shifts 0 to 32 bits")
        target = self.cfg_ctrl & 0xFF
        for tile in range(TILES):
            if target >> tile & 1:
                model = self.tiles[tile]
                model.chain = cut_word_chains(self.geometry, model.chain, word)[bits]
        self.assert_trace_reset()
        return ERROR

    def release_trace_reset(self):
        self.trace_reset = False

    def set_ack(self, level):
        self.ack = level & 1

    def tick(self, cycles=1):
        for _ in range(cycles):
            if self.power.step(self.pwr_on, self.ack):
                self.irq_status |= IRQ_PWR_ERROR
                self.armed = 0
            if self.power.state not in (ON,):
                self.armed = 0

    @property
    def stat_irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def status(self):
        return (
            self.power.state
            | self.armed << 3
            | self.valid << 4
            | self.bist_running << 6
            | self.bist_done << 7
            | self.bist_fail << 8
            | int(self.trace_reset) << 9
            | self.ack << 10
            | self.bist_mask << 16
        )

    def finish_bist(self, fail_mask=0):
        if not self.bist_running:
            return
        self.bist_running = 0
        self.bist_done = 1
        self.bist_mask = fail_mask & 0xFF
        self.bist_fail = int(self.bist_mask != 0)
        self.irq_status |= IRQ_BIST_DONE

    # BUS CHECKS
    @staticmethod
    def bus_error(addr, size):
        return size != HSIZE_WORD or addr & 3 or addr not in READ_MASK

    def read(self, addr, size=HSIZE_WORD):
        if self.bus_error(addr, size):
            return ERROR, 0
        if addr in WRITE_ONLY:
            return OKAY, 0
        values = {
            ID: ID_VALUE,
            STATUS: self.status(),
            PWR: self.pwr_on,
            ARM: self.armed,
            CAPTURE_EN: self.capture_en,
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            CFG_CTRL: self.cfg_ctrl,
            CFG_READBACK: self.readback,
        }
        if DELAY0 <= addr < DELAY0 + 4 * TILES:
            return OKAY, self.delays[(addr - DELAY0) // 4]
        return OKAY, values[addr]

    def write(self, addr, data, size=HSIZE_WORD):
        if self.bus_error(addr, size):
            return ERROR
        data &= WORD_MASK
        if addr in READ_ONLY:
            return OKAY
        if addr == PWR:
            self.pwr_on = data & 1
        elif addr == ARM:
            return self._write_arm(data & 1)
        elif addr == CAPTURE_EN:
            self.capture_en = data & 0xFF
        elif addr == BIST_START:
            return self._write_bist(data & 1)
        elif addr == IRQ_STATUS:
            self.irq_status &= ~data & 0x1F
        elif addr == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif DELAY0 <= addr < DELAY0 + 4 * TILES:
            self.delays[(addr - DELAY0) // 4] = data & 0x3F
        elif addr == CFG_CTRL:
            self.cfg_ctrl = data & 0x7FF
        elif addr == CFG_DATA:
            return self._write_cfg_data(data)
        elif addr == CFG_UPDATE:
            return self._write_cfg_update(data & 0xFF)
        return OKAY

    def _refuse(self, bit):
        self.irq_status |= bit
        return ERROR

    def arm_allowed(self):
        return (self.power.state == ON and self.pwr_on and not self.bist_running
                and not self.trace_reset)

    def _write_arm(self, value):
        if not value:
            self.armed = 0
            self.valid = 0
            return OKAY
        if not self.arm_allowed():
            return self._refuse(IRQ_ARM_REFUSED)
        if not self.armed:
            self.armed = 1
            self.hold_enable = self.capture_en
            self.hold_delays = list(self.delays)
        return OKAY

    def _write_bist(self, value):
        if self.trace_reset:
            return self._refuse(IRQ_BIST_REFUSED)
        if not value:
            return OKAY
        if self.armed or self.bist_running:
            return self._refuse(IRQ_BIST_REFUSED)
        self.bist_running = 1
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_mask = 0
        return OKAY

    def cfg_allowed(self):
        return self.power.state == ON and not self.trace_reset

    def _write_cfg_data(self, word):
        target = self.cfg_ctrl & 0xFF
        if not target:
            return OKAY
        if not self.cfg_allowed():
            return self._refuse(IRQ_CFG_REFUSED)
        readback_tile = (self.cfg_ctrl >> 8) & 7
        for tile in range(TILES):
            if target >> tile & 1:
                chain, leaving = shift_word(self.geometry, self.tiles[tile].chain, word)
                self.tiles[tile].chain = chain
                if tile == readback_tile:
                    self.readback = leaving
        return OKAY

    def _write_cfg_update(self, mask):
        if not mask:
            return OKAY
        if not self.cfg_allowed():
            return self._refuse(IRQ_CFG_REFUSED)
        for tile in range(TILES):
            if mask >> tile & 1:
                model = self.tiles[tile]
                model.active = decode_chain(self.geometry, model.chain)
        return OKAY

    def active_sources(self):
        return global_sources([model.active for model in self.tiles], self.geometry)


def power_up(registers, limit=1000):
    """Write PWR.on = 1 and run the machine, with an ideal ack, until ON; return the states seen."""
    registers.write(PWR, 1)
    seen = [registers.power.state]
    for _ in range(limit):
        registers.set_ack(registers.power.req)
        registers.tick()
        if registers.power.state != seen[-1]:
            seen.append(registers.power.state)
        if registers.power.state == ON:
            return seen
    raise RuntimeError("power-up did not reach ON")
