import os
import re
import sys

import odb

# TARGETS
MAX_CHANNEL = 12.0        # um between tiles in a row
SPINE_HEIGHT = 100.0      # two bump rows
SPINE_TOLERANCE = 0.5
PIN_ALIGNMENT = 0.05      # probe port to tile pin, in x
TOP_SIGNAL_LAYER = 7      # M7
MACRO_ORIENTS = {"R0", "MY"}
WEST_PORTS = re.compile(r"^(ahb_|trace_clk$|fabric_clk$|trace_rst_n$|fabric_rst_n$|prb_pwr_|stat_|scan_)")
EAST_PORTS = re.compile(r"^(trace_lane\[\d+\]|trace_valid)$")

SHOWN_PER_KIND = 5

misses = []
kinds = {}


def miss(text, kind=None):
    """Records a miss. Only the first few of one kind are printed."""
    misses.append(text)
    kind = kind or text
    kinds[kind] = kinds.get(kind, 0) + 1
    if kinds[kind] <= SHOWN_PER_KIND:
        print(f"MISS {text}")


def um(value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer.getName())
    return int(match.group(1)) if match else 0


# Run in OpenROAD's Python on the placed database named by CHECK_DB.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()

# TILES
tiles = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_tile_(\d+)", inst.getName())
    if inst.getMaster().getName() == "pcn_tile" and match:
        tiles[int(match.group(1))] = inst
if sorted(tiles) != list(range(8)):
    miss(f"tiles found: {sorted(tiles)}, not u_tile_0 to u_tile_7")
    sys.exit(min(len(misses), 100))

for t, inst in tiles.items():
    want = "R0" if t < 4 else "MX"
    if inst.getOrient() != want:
        miss(f"u_tile_{t} is {inst.getOrient()}, not {want}")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        miss(f"u_tile_{t} is {inst.getPlacementStatus()}, not fixed")

for row in (range(0, 4), range(4, 8)):
    boxes = [tiles[t].getBBox() for t in row]
    for west, east, t in zip(boxes, boxes[1:], row):
        channel = um(east.xMin() - west.xMax())
        if not 0 < channel <= MAX_CHANNEL:
            miss(f"channel east of u_tile_{t} is {channel:.3f} um, not within (0, {MAX_CHANNEL}]")
    if len({box.yMin() for box in boxes}) != 1:
        miss(f"tiles {list(row)} are not in one row")

for t in range(4):
    if tiles[t].getBBox().xMin() != tiles[t + 4].getBBox().xMin():
        miss(f"u_tile_{t + 4} is not under u_tile_{t}")

# SPINE
spine_low = max(tiles[t].getBBox().yMax() for t in range(4, 8))
spine_high = min(tiles[t].getBBox().yMin() for t in range(4))
spine = um(spine_high - spine_low)
if abs(spine - SPINE_HEIGHT) > SPINE_TOLERANCE:
    miss(f"spine is {spine:.3f} um tall, not {SPINE_HEIGHT} +- {SPINE_TOLERANCE}")
spine_middle = (spine_low + spine_high) / 2

# SRAM MACROS
# Each sits in its tile's half of the spine, under that tile's lane pins,
# with its pin edge (west in R0, east in MY) facing the median of its own
# delay-line cells. A few of them sit near the lane outputs, far east.
rams = {}
for inst in block.getInsts():
    match = re.match(r"u_delay_line_(\d+)\.", inst.getName())
    if inst.getMaster().getName() == "fakeregfile_64x64" and match:
        rams[int(match.group(1))] = inst
if sorted(rams) != list(range(8)):
    miss(f"macros found under delay lines {sorted(rams)}, not 0 to 7")

for t, inst in sorted(rams.items()):
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in MACRO_ORIENTS:
        miss(f"{name} is {inst.getOrient()}, not R0 or MY")
    if t < 4 and not (box.yMin() >= spine_middle and box.yMax() <= spine_high):
        miss(f"{name} is not in the upper half of the spine")
    if t >= 4 and not (box.yMin() >= spine_low and box.yMax() <= spine_middle):
        miss(f"{name} is not in the lower half of the spine")

    lanes = [it.getBBox() for it in tiles[t].getITerms() if it.getMTerm().getName().startswith("lane[")]
    lane_low = min(b.xMin() for b in lanes)
    lane_high = max(b.xMax() for b in lanes)
    if box.xMin() < lane_low or box.xMax() > lane_high:
        miss(f"{name} ({um(box.xMin()):.2f} to {um(box.xMax()):.2f}) is not under the lane pins of "
             f"u_tile_{t} ({um(lane_low):.2f} to {um(lane_high):.2f})")

    # The cells on the macro's signal nets straddle its pin edge after global
    # placement, so the pin edge must face the side of the macro's centre where
    # most of them lie.
    cells = [other.getInst().getBBox() for iterm in inst.getITerms()
             if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"
             for other in iterm.getNet().getITerms()
             if other.getInst() is not inst and other.getInst().isPlaced()
             and not other.getInst().getMaster().isBlock()]
    if cells:
        x = sorted(centre(c)[0] for c in cells)[len(cells) // 2]
        middle = (box.xMin() + box.xMax()) / 2
        pin_side_west = inst.getOrient() == "R0"
        if (x > middle) if pin_side_west else (x < middle):
            miss(f"{name} has its pins facing away from its delay-line cells")

# LEGALITY OF BLOCKS
blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in blocks:
    box = inst.getBBox()
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        miss(f"{inst.getName()} is outside the die")
for index, first in enumerate(blocks):
    for second in blocks[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            miss(f"{first.getName()} overlaps {second.getName()}")

# PINS
def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


tile_pins = {}
for t, inst in tiles.items():
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if name.startswith("probe["):
            index = int(name[6:-1])
            tile_pins[1024 * t + index] = centre(iterm.getBBox())[0]

for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    name = bterm.getName()
    boxes = pin_boxes(bterm)
    if not boxes:
        miss(f"port {name} is not placed", "unplaced")
        continue
    box = boxes[0]
    for other in boxes:
        if layer_number(other.getTechLayer()) > TOP_SIGNAL_LAYER:
            miss(f"port {name} is on {other.getTechLayer().getName()}, above M{TOP_SIGNAL_LAYER}", "pin layer")

    probe = re.fullmatch(r"probe\[(\d+)\]", name)
    if probe:
        index = int(probe.group(1))
        north = index < 4096
        on_edge = box.yMax() == die.yMax() if north else box.yMin() == die.yMin()
        if not on_edge:
            miss(f"port {name} is not on the {'north' if north else 'south'} edge", "probe edge")
        offset = um(abs(centre(box)[0] - tile_pins[index]))
        if offset > PIN_ALIGNMENT:
            miss(f"port {name} is {offset:.3f} um off its tile pin", "probe alignment")
    elif EAST_PORTS.match(name):
        if box.xMax() != die.xMax():
            miss(f"port {name} is not on the east edge", "east edge")
    elif WEST_PORTS.match(name):
        if box.xMin() != die.xMin():
            miss(f"port {name} is not on the west edge", "west edge")
    else:
        miss(f"port {name} has no side in the floorplan", "no side")

# ROUTING LAYERS
# No signal wire or via above M7. M8 and M9 carry only the supply mesh.
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and layer_number(box.getTechLayer()) > TOP_SIGNAL_LAYER:
                miss(f"net {net.getName()} has a special wire on {box.getTechLayer().getName()}", "wire layer")
    wire = net.getWire()
    if wire is not None:
        for shape_box in wire.getGeometry():
            layer = shape_box.getTechLayer()
            if layer is not None and layer_number(layer) > TOP_SIGNAL_LAYER:
                miss(f"net {net.getName()} is routed on {layer.getName()}", "wire layer")
                break

# SCAN
# Once the chains are stitched (global placement on), every scan flop has SI and
# SE connected, every plain flop is one of the kept exceptions, and each
# scan_out port has a driver that is not a tie cell.
KEPT_OFF_SCAN = re.compile(r"^u_(trace_rst|fabric_rst|fabric_rst_trace|trace_flag)_sync\.sync_q\\\[|"
                           r"^u_pwr_ctrl\.(iso|req)_q\$")
SYNC_FLOP = re.compile(r"^(.*)\.sync_q\\\[0\\\]\\\[")
KEPT_OFF_COUNT = 22


def first_stage(inst):
    """A synchronizer flop whose D no flop of the same synchronizer drives."""
    match = SYNC_FLOP.match(inst.getName())
    if not match:
        return False
    net = inst.findITerm("D").getNet()
    for _ in range(3):
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()] if net else []
        if not drivers:
            return True
        driver = drivers[0]
        if driver.getName().startswith(match.group(1) + ".sync_q"):
            return False
        if not re.match(r"^(INV|BUF)", driver.getMaster().getName()):
            return True
        net = driver.findITerm("A").getNet()
    return True


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
stitched = any(inst.findITerm("SI").getNet() is not None for inst in scan_flops)
if stitched:
    for inst in scan_flops:
        for pin in ("SI", "SE"):
            if inst.findITerm(pin).getNet() is None:
                miss(f"scan flop {inst.getName()} has no {pin}", f"open {pin}")
    for inst in plain_flops:
        if not (KEPT_OFF_SCAN.search(inst.getName()) or first_stage(inst)):
            miss(f"flop {inst.getName()} is off scan and not a kept exception", "off scan")
    if len(plain_flops) != KEPT_OFF_COUNT:
        miss(f"{len(plain_flops)} flops off scan, not {KEPT_OFF_COUNT}")
    for index in range(33):
        net = block.findBTerm(f"scan_out[{index}]").getNet()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net else []
        if not drivers or drivers[0].getInst().getMaster().getName().startswith("TIE"):
            miss(f"port scan_out[{index}] has no chain driving it", "scan_out")
    print(f"scan: {len(scan_flops)} scan flops stitched, {len(plain_flops)} kept off scan")
else:
    print(f"scan: {len(scan_flops)} scan flops, not stitched yet")

tile_box = tiles[0].getBBox()
print(f"tiles {um(tile_box.xMax() - tile_box.xMin()):.3f} x {um(tile_box.yMax() - tile_box.yMin()):.3f} um, "
      f"spine {spine:.3f} um, die {um(die.xMax() - die.xMin()):.3f} x {um(die.yMax() - die.yMin()):.3f} um")
# SUMMARY
# The exit status is the number of misses, capped at 100.
for kind, count in kinds.items():
    if count > SHOWN_PER_KIND:
        print(f"MISS ... and {count - SHOWN_PER_KIND} more of the kind: {kind}")
print(f"{len(misses)} misses" if misses else "floorplan targets met")
sys.exit(min(len(misses), 100))
