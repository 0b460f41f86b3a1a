import collections
import re
import sys

import odb

CORE_TREE = r"(clone_\d+_)?clock_trunk(_.*)?"
TEST_TREE = r"(clone_\d+_)?(clk_axil|tck)_tree(_.*)?"
TEST_MUX = r"(axil|tck)_clock_mux\.and_or"
CLOCK_PINS = {"clk": "core", "clk_axil": "test", "tck": "test"}
CLOCK_INPUTS = ("A", "CLK", "A1", "B1")

Node = collections.namedtuple("Node", "kind x y name domain")


def microns(value):
    return value / dbu


def box_text(box):
    return " ".join(f"{microns(value):.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def centre(inst):
    box = inst.getBBox()
    return microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)


def level(name):
    # each level below the centre adds an index to the name
    path = re.sub(r"^.*?(trunk|tree)", "", name)
    path = re.sub(r"_(repeater|feed_\d+)$", "", path)
    return len(re.findall(r"_\d+", path))


def kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if re.fullmatch(CORE_TREE, name):
        return "trunk"
    if re.fullmatch(TEST_TREE, name):
        return "test tree"
    if re.fullmatch(TEST_MUX, name):
        return "mux"
    if master.startswith("ICG"):
        return "gate"
    if name.startswith("clkload"):
        return "dummy load"
    if name.startswith("clkbuf_"):
        return "local"
    for prefix in ("leaf_delay_", "clock_delay_", "mux_input_delay_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    if re.match(r"(BUF|INV|CKINV|HB)", master):
        return "repair"
    return None


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# clock network from the three clock pins
# Delay and repair buffers pass the clock on without being drawn, so each
# drawn cell is joined to the nearest drawn cell above it.
links = []
kinds = {}
domains = {}
parents = set()
sinks = 0
pending = []
for name, domain in CLOCK_PINS.items():
    bterm = block.findBTerm(name)
    box = bterm.getBBox()
    pin = Node("pin", microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2), name, domain)
    pending.append((bterm.getNet(), pin))
seen = set()
while pending:
    net, source = pending.pop()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        what = kind(inst) if iterm.getMTerm().getName() in CLOCK_INPUTS else None
        if what is None:
            sinks += 1
            continue
        kinds[inst.getName()] = what
        if what == "dummy load":
            continue
        below = source
        if what in ("trunk", "test tree", "mux", "gate", "local"):
            domain = "test" if what in ("test tree", "mux") else source.domain
            below = Node(what, *centre(inst), inst.getName(), domain)
            domains[below.name] = domain
            links.append((source, below))
            if source.kind in ("trunk", "test tree") and what == source.kind:
                parents.add(source.name)
        for output in inst.getITerms():
            if output.isOutputSignal():
                pending.append((output.getNet(), below))

# taps are the tree buffers with no tree buffer below them
taps = [name for name, what in kinds.items()
        if what in ("trunk", "test tree") and name not in parents and not re.search(r"_(repeater|feed_\d+)$", name)]

with open(sys.argv[2], "w") as table:
    table.write(f"die {box_text(block.getDieArea())}\n")
    table.write(f"core {box_text(block.getCoreArea())}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            table.write(f"macro {box_text(inst.getBBox())}\n")
    for name, domain in CLOCK_PINS.items():
        table.write(f"pin {box_text(block.findBTerm(name).getBBox())} {name} {domain}\n")
    for source, load in links:
        if load.kind in ("trunk", "test tree"):
            row = f"branch {load.domain} {level(load.name)}"
        elif load.kind == "mux":
            row = "feed test"
        else:
            row = f"local {load.domain}"
        table.write(f"{row} {source.x:.3f} {source.y:.3f} {load.x:.3f} {load.y:.3f}\n")
    for name in taps:
        x, y = centre(block.findInst(name))
        table.write(f"tap {domains[name]} {x:.3f} {y:.3f}\n")
    for name, what in kinds.items():
        if what in ("gate", "mux"):
            x, y = centre(block.findInst(name))
            table.write(f"{what} {domains[name]} {x:.3f} {y:.3f}\n")

# summary
counts = collections.Counter(kinds.values())
nodes = collections.Counter()
repeaters = collections.Counter()
feeds = 0
for name, what in kinds.items():
    if what != "trunk":
        continue
    if re.search(r"_feed_\d+$", name):
        feeds += 1
    elif name.endswith("_repeater"):
        repeaters[level(name)] += 1
    else:
        nodes[level(name)] += 1
core_taps = [name for name in taps if kinds[name] == "trunk"]
rows = [
    ("core H-tree buffers", counts["trunk"]),
    ("core taps", len(core_taps)),
    ("cloned tree buffers", sum(1 for name in kinds if name.startswith("clone_") and kinds[name] in ("trunk", "test tree"))),
    ("test mux tree buffers", counts["test tree"]),
    ("test taps", len(taps) - len(core_taps)),
    ("local tree buffers", counts["local"]),
    ("below core taps", sum(1 for name, what in kinds.items() if what == "local" and domains[name] == "core")),
    ("clock gates", counts["gate"]),
    ("gates without a clock", sum(1 for inst in block.getInsts()
                                  if inst.getMaster().getName().startswith("ICG") and inst.getName() not in kinds)),
    ("split gate copies", sum(1 for name, what in kinds.items() if what == "gate" and re.search(r"_split_\d+$", name))),
    ("leaf delay buffers", counts["leaf_delay"]),
    ("test clock delay", counts["clock_delay"] + counts["mux_input_delay"]),
    ("repair buffers", counts["repair"]),
    ("dummy loads", counts["dummy load"]),
    ("clock sinks", sinks),
]
print(f"clock tree of {sys.argv[1]}")
print(f"{'core H-tree level':22} {'nodes':>6} {'repeaters':>10}")
print(f"{'feed from clk':22} {'':6} {feeds:10}")
for depth in sorted(nodes):
    print(f"{depth:<22} {nodes[depth]:6} {repeaters[depth]:10}")
for text, value in rows:
    print(f"{text:22} {value:6}")
