import re
import sys

import odb

UTILIZATION = 52.0
PLANNED_TOLERANCE = 1.5
PLACED_TOLERANCE = 3.0
ASPECT = 4.0
CHANNEL = 10.0
HALO_FACE = 3.0
HALO_EDGE = 2.0
MAX_SIGNAL_LEVEL = 7

SIDES = [
    ("north", r"rx_.*|clk"),
    ("south", r"eq_.*|soft_.*"),
    ("west", r"axil_.*|clk_axil|tck|trst_n|tms|tdi|tdo|scan_.*|test_mode|rst_n|rst_axil_n"),
]

failures = []


def fail(message):
    failures.append(message)


def microns(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# outline
aspect = core.dx() / core.dy()
if abs(aspect - ASPECT) > 0.01 * ASPECT:
    fail(f"core aspect {aspect:.3f}, not {ASPECT}:1")

# utilization
# The outline is planned at 52% from the synthesized cells with an allowance
# for scan, tree and repair, and the placed cells, taps and macros must stay
# within 3 points of it.
planned = odb.dbDoubleProperty.find(block, "planned_utilization")
if planned is None:
    fail("the database carries no planned utilization")
elif abs(100 * planned.getValue() - UTILIZATION) > PLANNED_TOLERANCE:
    fail(f"planned utilization {100 * planned.getValue():.1f}%, not {UTILIZATION}% within {PLANNED_TOLERANCE}")
# Before the clock tree and repair the placed figure lies below the plan by
# about the allowance for them, so only a routed database (--final) is held
# to the lower bound too.
# Fill and decap close the rows after routing and are not counted.
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
           if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
placed = 100 * used / core.area()
print(f"placed utilization {placed:.1f}%")
if placed > UTILIZATION + PLACED_TOLERANCE:
    fail(f"placed utilization {placed:.1f}%, above {UTILIZATION}% by more than {PLACED_TOLERANCE}")
if "--final" in sys.argv and placed < UTILIZATION - PLACED_TOLERANCE:
    fail(f"placed utilization {placed:.1f}%, below {UTILIZATION}% by more than {PLACED_TOLERANCE}")

# macros
# Each stands upright (its long side vertical), flush with the north or south
# core edge, with a channel of at least 10 um in front of its pin face, its
# halo in place and no row inside the halo. Its pins face the logic: the
# cells on its signal nets lie on the pin side of the macro on average.
rows = [box_of(row.getBBox()) for row in block.getRows()]
for macro in macros:
    name = macro.getName()
    box = box_of(macro.getBBox())
    width, height = box[2] - box[0], box[3] - box[1]
    if width > height or macro.getOrient() not in ("R0", "MY", "MX", "R180"):
        fail(f"{name} is not upright ({macro.getOrient()})")
    if box[1] != core.yMin() and box[3] != core.yMax():
        fail(f"{name} is not flush with the north or south core edge")
    pin_x = [box_of(mpin_box)[0] for mterm in macro.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"
             for mpin in mterm.getMPins() for mpin_box in mpin.getGeometry()]
    west_face = (sum(pin_x) / len(pin_x) < macro.getMaster().getWidth() / 2) != (macro.getOrient() in ("MY", "R180"))
    face = box[0] if west_face else box[2]
    channel = (face - round(CHANNEL * dbu), box[1], face, box[3]) if west_face else (face, box[1], face + round(CHANNEL * dbu), box[3])
    if channel[0] < core.xMin() or channel[2] > core.xMax():
        fail(f"{name} has less than {CHANNEL} um of core in front of its pins")
    for other in macros:
        if other is not macro and overlaps(channel, box_of(other.getBBox())):
            fail(f"{name} has {other.getName()} within {CHANNEL} um of its pins")
    halo = macro.getHalo()
    if halo is None:
        fail(f"{name} has no halo")
        continue
    sides = [microns(value) for value in box_of(halo)]
    face_side = sides[0] if west_face else sides[2]
    if face_side < HALO_FACE or min(sides) < HALO_EDGE:
        fail(f"{name} halo {sides} is below {HALO_FACE} um at the pin face or {HALO_EDGE} um elsewhere")
    keepout = (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax())
    if any(overlaps(keepout, row) for row in rows):
        fail(f"rows reach into the halo of {name}")
    loads = []
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() != "SIGNAL" or net is None:
            continue
        for other in net.getITerms():
            if other.getInst() is not macro and other.getInst().isPlaced():
                cell = other.getInst().getBBox()
                loads.append((cell.xMin() + cell.xMax()) / 2)
    if loads:
        middle = (box[0] + box[2]) / 2
        centroid = sum(loads) / len(loads)
        if (centroid < middle) != west_face:
            fail(f"{name} faces {'west' if west_face else 'east'}, but its logic lies to the other side")

# pins
# Every port lies on the edge that its interface is given, and clk within
# 5 um of the middle of the north edge.
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((side for side, pattern in SIDES if re.fullmatch(pattern, name)), None)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if side is None or not boxes:
        fail(f"port {name} has no side or no pin")
        continue
    for box in boxes:
        found = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(), "west": box.xMin() == die.xMin()}
        if not found[side]:
            fail(f"port {name} is not on the {side} edge")
        if box.getTechLayer().getRoutingLevel() > MAX_SIGNAL_LEVEL:
            fail(f"port {name} is on {box.getTechLayer().getName()}")
    if name == "clk" and abs((boxes[0].xMin() + boxes[0].xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > 5 * dbu:
        fail("clk is not at the middle of the north edge")

# layers
# Signals route on M1 to M7 and only the supplies use M8 and M9.
def signal_levels(net):
    levels = {wire.getTechLayer().getRoutingLevel() for swire in net.getSWires() for wire in swire.getWires()
              if wire.getTechLayer() is not None}
    if net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            if decoder.getLayer() is not None:
                levels.add(decoder.getLayer().getRoutingLevel())
    return levels


if block.getMaxRoutingLayer() != MAX_SIGNAL_LEVEL:
    fail(f"the signal layers end at level {block.getMaxRoutingLayer()}, not M7")
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and max(signal_levels(net), default=0) > MAX_SIGNAL_LEVEL:
        fail(f"signal net {net.getName()} has shapes above M7")
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    levels = {wire.getTechLayer().getRoutingLevel() for swire in net.getSWires() for wire in swire.getWires()
              if wire.getTechLayer() is not None} if net else set()
    if not {8, 9} <= levels:
        fail(f"{supply} has no straps on M8 and M9")

# scan
# Every flop is a scan flop except those with an asynchronous clear, and
# every scan enable reaches the scan_en port through buffers alone.
scan_enable = block.findBTerm("scan_en").getNet()
for inst in insts:
    master = inst.getMaster().getName()
    if re.match(r"DFF[HL]QN", master):
        fail(f"{inst.getName()} ({master}) is not a scan flop")
    if not master.startswith("SDF"):
        continue
    net = inst.findITerm("SE").getNet()
    inverted = False
    # the repeater lines on the enable reach 33 buffers on a routed layout
    for _ in range(256):
        if net is None or net.getName() == scan_enable.getName() or any(True for _ in net.getBTerms()):
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        cell = driver.getInst().getMaster().getName() if driver else ""
        if not re.match(r"(BUF|INV)", cell):
            net = None
            break
        inverted ^= cell.startswith("INV")
        net = next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()
    if net is None or inverted or not any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        fail(f"{inst.getName()} takes its scan enable from elsewhere than scan_en")
        break

for message in failures[:25]:
    print(f"FAIL {message}")
if len(failures) > 25:
    print(f"... and {len(failures) - 25} more")
print(f"check_floorplan: {len(macros)} macros, {len(list(block.getBTerms()))} ports, {len(failures)} failures")
sys.exit(1 if failures else 0)
