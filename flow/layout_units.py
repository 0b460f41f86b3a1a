import collections
import re
import sys

import odb

UNITS = ["ingress", "estimator array", "solver", "compensator", "re-equalizer", "control", "test",
         "clock and repair buffers", "other"]

# cells that the flow inserts, by name prefix
INSERTED = [
    (r"(scan_lockup_|scan_in_buffer|scan_en_buffer|test_mode_buffer).*", "test"),
    (r"(clkbuf_|clkload|leaf_delay_|clock_delay_|clock_far_root_|clock_trunk_|test_clock_feed_|mux_input_delay_|delaybuf_).*",
     "clock and repair buffers"),
    (r"(hold|place|rebuffer|split|wire|load_slew|max_length|input|output)\d+", "clock and repair buffers"),
]

# RTL hierarchy, by instance path with the indexes removed
HIERARCHY = [
    (r"(.*\.)?[a-z_]*_gate(\..*|$)", "clock and repair buffers"),
    (r"(buffer_memories|stats_memory)\..*\.collar\..*", "test"),
    (r"(ingress|buffer_memories|pass_engine\.reader)\..*", "ingress"),
    (r"pass_engine\.estimator\..*", "estimator array"),
    (r"pass_engine\.compensator\..*", "compensator"),
    (r"pass_engine\.(reequalizer|skid)\..*", "re-equalizer"),
    (r"solver\..*", "solver"),
    (r"(pass_engine\.(control|settings)|tracker_seq|axil_regs|stats_memory)\..*", "control"),
    (r"(mbist|tap|core_reset|axil_reset|axil_clock_mux|tck_clock_mux)\..*", "test"),
]

MEMORIES = [
    (r"buffer_memories\.wide_macro\[[0-3]\]\..*", "grid"),
    (r"buffer_memories\.wide_macro\[[4-7]\]\..*", "channel estimate"),
    (r"buffer_memories\.soft_macro\[.\]\..*", "soft symbols"),
    (r"stats_memory\..*", "statistics"),
]

PORTS = [
    (r"rx_.*", "rx"),
    (r"soft_.*", "soft"),
    (r"eq_.*", "eq"),
    (r"axil_.*|clk_axil", "AXI4-Lite"),
    (r"tck|tms|tdi|tdo|trst_n", "JTAG"),
    (r"scan_.*", "scan"),
    (r"test_mode", "test"),
    (r"rst_n|rst_axil_n", "resets"),
    (r"clk", "clk"),
]

# Nets wider than this are clocks, resets, enables and ties, which join
# unrelated units, so they carry no vote.
MAX_VOTING_FANOUT = 24


def lookup(table, name):
    return next((value for pattern, value in table if re.fullmatch(pattern, name)), None)


def microns(value):
    return value / dbu


def box_text(box):
    return " ".join(f"{microns(value):.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# units by name
names = [inst.getName().replace("\\", "") for inst in cells]
units = [None] * len(cells)
drawn = [None] * len(cells)
for index, name in enumerate(names):
    if name.startswith("_") or name.startswith("clone"):
        continue
    path = re.sub(r"\[[^]]*\]", "", name)
    unit = lookup(INSERTED, name) or lookup(HIERARCHY, path) or "other"
    drawn[index] = unit
    if unit not in ("clock and repair buffers", "other"):
        units[index] = unit
named = collections.Counter(drawn)

# Synthesis leaves about two thirds of the cells without a hierarchical name
# (flattened glue logic, and operator adders named after no parent). Each
# takes the unit that most of its neighbours on narrow nets belong to, one
# ring of neighbours per round. Repair buffers take a unit the same way, so
# that votes pass through them, but they are still drawn as buffers.
position = {inst.getId(): index for index, inst in enumerate(cells)}
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        continue
    members = [position[iterm.getInst().getId()] for iterm in net.getITerms()
               if iterm.getMTerm().getName() not in ("SI", "SE") and iterm.getMTerm().getSigType() != "CLOCK"
               and iterm.getInst().getId() in position]
    if len(members) < 2 or len(members) > MAX_VOTING_FANOUT:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

pending = [index for index in range(len(cells)) if units[index] is None and drawn[index] != "other"]
rounds = 0
while pending:
    found = {}
    for index in pending:
        votes = collections.Counter(units[other] for other in neighbours[index] if units[other] is not None)
        if votes:
            found[index] = min(votes, key=lambda unit: (-votes[unit], UNITS.index(unit)))
    if not found:
        break
    for index, unit in found.items():
        units[index] = unit
    pending = [index for index in pending if units[index] is None]
    rounds += 1

# an unnamed adder takes the majority of its own cells
groups = collections.defaultdict(list)
for index, name in enumerate(names):
    if re.match(r"_\d+_/", name):
        groups[name.split("/")[0]].append(index)
for members in groups.values():
    votes = collections.Counter(units[index] for index in members if units[index] is not None)
    if votes:
        for index in members:
            units[index] = votes.most_common(1)[0][0]

for index in range(len(cells)):
    if drawn[index] is None:
        drawn[index] = units[index] or "other"
counts = collections.Counter(drawn)

with open(sys.argv[2], "w") as table:
    table.write(f"die {box_text(block.getDieArea())}\n")
    for inst in macros:
        memory = lookup(MEMORIES, inst.getName().replace("\\", ""))
        table.write(f"macro {box_text(inst.getBBox())} {memory}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = lookup(PORTS, bterm.getName().split("[")[0])
        for pin in bterm.getBPins():
            table.write(f"pin {box_text(pin.getBBox())} {group}\n")
    for inst, unit in zip(cells, drawn):
        table.write(f"cell {box_text(inst.getBBox())} {unit}\n")

print(f"{len(cells)} standard cells, {len(macros)} macros, {len(groups)} unnamed adders, {rounds} rounds of votes")
print(f"{'unit':26} {'by name':>8} {'drawn':>8}")
for unit in UNITS:
    print(f"{unit:26} {named[unit]:8} {counts[unit]:8}")
print(f"{'unnamed':26} {named[None]:8}")
