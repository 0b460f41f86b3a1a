import argparse
import heapq
import json
import os
import re
import subprocess
import sys
import tempfile
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

SLVT_SHARE_PCT = 32.0
SKEW_PS = 80.0
HOLD_AREA_PCT = 10.0
CHAINS = 16
CHAIN_SPREAD_PCT = 1.0
SCAN_WIRE_PCT = 8.0
MBIST_CYCLES = 8000
CORNERS = ("SS", "FF")
SESSION_TIMEOUT = 7200

# the flow's repair names its hold buffers hold<N>, and an ECO its delay cells eco<M>_hold_<N>
HOLD_BUFFER = re.compile(r"(hold|eco\d+_hold_)\d+")
BUFFER_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
CLOCK_GATE_MASTER = re.compile(r"ICG\w*")
LATCH_MASTER = re.compile(r"D[HL]Lx\w*")
SCAN_OUT_PORT = re.compile(r"scan_out\[\d+\]")
SLVT_MASTER = re.compile(r".*_ASAP7_75t_SL")
LIBRARY_STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}


def arguments():
    parser = argparse.ArgumentParser(description="gypsum-pnt targets on a routed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="scan chain definition")
    parser.add_argument("--mbist-log", required=True, help="log holding 'FIGURE mbist_cycles N'")
    parser.add_argument("--json", required=True, help="figures are written here")
    parser.add_argument("--spef", help="parasitics for the skew sessions, else extracted; {corner} "
                        "stands for the corner's name")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--placement-parasitics", action="store_true",
                        help="estimate the wires from placement, for a database that is not routed yet")
    parser.add_argument("--session", choices=("database",) + CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    return parser.parse_args()


def microns(value, dbu):
    return value / dbu


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def excluded_class(master):
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        return "macros"
    if kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "taps"
    if kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if kind.startswith("ENDCAP"):
        return "end caps"
    if kind == "CORE_ANTENNACELL":
        return "antenna cells"
    return None


def is_buffer(master):
    return BUFFER_MASTER.fullmatch(master.getName()) is not None


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def loads_of(net):
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]
    return loads


def drivers_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return drivers


def term_name(term):
    if hasattr(term, "getInst"):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


# database targets

def cell_mix(block, dbu):
    excluded = {}
    cells = {"SLVT": 0, "other": 0}
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = excluded_class(master)
        if kind:
            excluded[kind] = excluded.get(kind, 0) + 1
            continue
        cells["SLVT" if SLVT_MASTER.fullmatch(master.getName()) else "other"] += 1
        cell_area += area(master, dbu)
        if HOLD_BUFFER.fullmatch(inst.getName()):
            hold_count += 1
            hold_area += area(master, dbu)
            hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
    total = cells["SLVT"] + cells["other"]
    if total == 0:
        raise RuntimeError("the database holds no standard cells")
    slvt = {"figure": 100.0 * cells["SLVT"] / total, "slvt_cells": cells["SLVT"], "cells": total,
            "excluded": excluded}
    hold = {"figure": 100.0 * hold_area / cell_area, "count": hold_count, "area_um2": hold_area,
            "cell_area_um2": cell_area, "masters": hold_masters,
            "not_buffers": sorted(name for name in hold_masters if not BUFFER_MASTER.fullmatch(name))}
    return slvt, hold


def read_chains(path):
    chains = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if words[0] == "chain" and len(words) == 5 and current is None and words[4].isdigit():
                current = {"index": words[1], "scan_in": words[2], "scan_out": words[3],
                           "count": int(words[4]), "elements": [], "line": number}
            elif words[0] in ("flop", "lockup") and len(words) == 4 and current is not None:
                current["elements"].append({"kind": words[0], "name": words[1], "master": words[2],
                                            "root": words[3], "line": number})
            elif words[0] == "end" and len(words) == 1 and current is not None:
                chains.append(current)
                current = None
            else:
                raise RuntimeError(f"{where}: cannot read '{line.strip()}'")
    if current is not None:
        raise RuntimeError(f"{path}: chain {current['index']} has no end")
    return chains


# Walk back from a net through buffers to the cell output or port that
# drives it, and return that driver with the number of buffers passed.
def source_of(net):
    buffers = 0
    for _ in range(64):
        drivers = drivers_of(net)
        if len(drivers) != 1:
            return None, f"net {net.getName()} has {len(drivers)} drivers"
        driver = drivers[0]
        if not hasattr(driver, "getInst"):
            return driver, buffers
        inst = driver.getInst()
        if not is_buffer(inst.getMaster()):
            return driver, buffers
        inputs = input_iterms(inst)
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None, f"buffer {inst.getName()} has no single input net"
        net = inputs[0].getNet()
        buffers += 1
    return None, f"more than 64 buffers ahead of {net.getName()}"


def scan_structure(block, chains):
    problems = []
    counts = []
    listed = {}
    lockups = set()
    for chain in chains:
        label = f"chain {chain['index']}"
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        counts.append(len(flops))
        if len(flops) != chain["count"]:
            problems.append(f"{label} lists {len(flops)} flops under a count of {chain['count']}")
        scan_in = block.findBTerm(chain["scan_in"])
        scan_out = block.findBTerm(chain["scan_out"])
        if scan_in is None or scan_in.getIoType() != "INPUT":
            problems.append(f"{label}: no input port {chain['scan_in']}")
        if scan_out is None or scan_out.getIoType() != "OUTPUT":
            problems.append(f"{label}: no output port {chain['scan_out']}")

        # a change of clock tree between two flops needs a lockup latch,
        # except from a falling-edge flop to a rising one (half a cycle)
        root = None
        falling = False
        for element in chain["elements"]:
            rising = not element["master"].startswith("SDFL")
            if element["kind"] == "lockup":
                root = None
            elif root is not None and element["root"] != root and not (falling and rising):
                problems.append(f"{label}: {element['name']} follows a flop of another clock tree "
                                f"without a lockup latch")
                root = element["root"]
            else:
                root = element["root"]
            falling = element["kind"] == "flop" and not rising

        previous = scan_in
        for element in chain["elements"]:
            name = element["name"]
            listed[name] = listed.get(name, 0) + 1
            if element["kind"] == "lockup":
                lockups.add(name)
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"{label}: {name} is not in the database")
                previous = None
                continue
            if inst.getMaster().getName() != element["master"]:
                problems.append(f"{label}: {name} is {inst.getMaster().getName()}, listed as {element['master']}")
            scan_input = inst.findITerm("SI" if element["kind"] == "flop" else "D")
            outputs = output_iterms(inst)
            if scan_input is None or scan_input.getNet() is None or len(outputs) != 1:
                problems.append(f"{label}: {name} has no connected scan input or no single output")
                previous = None
                continue
            driver, reason = source_of(scan_input.getNet())
            if previous is not None:
                if driver is None:
                    problems.append(f"{label}: {name}: {reason}")
                elif term_name(driver) != term_name(previous):
                    problems.append(f"{label}: {name} takes its scan input from {term_name(driver)}, "
                                    f"not {term_name(previous)}")
            previous = outputs[0]
        if scan_out is not None and previous is not None:
            if scan_out.getNet() is None:
                problems.append(f"{label}: {chain['scan_out']} is not connected")
            else:
                driver, reason = source_of(scan_out.getNet())
                if driver is None:
                    problems.append(f"{label}: {chain['scan_out']}: {reason}")
                elif term_name(driver) != term_name(previous):
                    problems.append(f"{label}: {chain['scan_out']} is driven from {term_name(driver)}, "
                                    f"not {term_name(previous)}")

    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains, not {CHAINS}")
    for field in ("index", "scan_in", "scan_out"):
        values = [chain[field] for chain in chains]
        if len(set(values)) != len(values):
            problems.append(f"a chain {field.replace('_', ' ')} is used twice")
    for name, times in listed.items():
        if times > 1:
            problems.append(f"{name} is listed {times} times")
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SI") is not None and not inst.getMaster().isBlock()}
    missing = sorted(scan_flops - set(listed))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, {missing[0]} first")
    largest = max(counts, default=0)
    smallest = min(counts, default=0)
    spread = 100.0 * (largest - smallest) / largest if largest else 100.0
    return {"figure": spread, "chains": len(chains), "longest": largest, "shortest": smallest,
            "scan_flops": len(scan_flops), "lockup_latches": len(lockups), "problems": problems}


# routed wires

def wire_length(net):
    wire = net.getWire()
    return wire.getLength() if wire is not None else 0


def term_shapes(term):
    shapes = []
    if hasattr(term, "getInst"):
        for layer, box in term.getGeometries():
            if layer.getRoutingLevel() > 0:
                shapes.append((layer.getRoutingLevel(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    else:
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    shapes.append((layer.getRoutingLevel(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def decode_wire(net, odb):
    segments = []
    vias = []
    points = {}
    level = None
    last = None
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            level = decoder.getLayer().getRoutingLevel()
            last = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            level = decoder.getLayer().getRoutingLevel()
            last = points.get(decoder.getJunctionValue())
            if last is not None:
                last = (last[0], last[1], level)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            point = (x, y, level)
            if last is not None and last[2] == level and last[:2] != (x, y):
                segments.append((level, last[0], last[1], x, y))
            last = point
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getRoutingLevel()
            top = via.getTopLayer().getRoutingLevel()
            if last is None:
                continue
            vias.append((last[0], last[1], bottom, top))
            level = top if last[2] == bottom else bottom
            last = (last[0], last[1], level)
            points[decoder.getJunctionId()] = last
    return segments, vias


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Split the routed net into a graph of wire pieces, grow a shortest-path
# tree from the driver, and return the length of the pieces that lie on
# the path of a scan load and on no other load's path. Stubs that reach no
# load count for neither. A net whose loads cannot all be found on its
# wires is counted in full.
def exclusive_length(net, is_scan, odb):
    total = wire_length(net)
    segments, vias = decode_wire(net, odb)
    drivers = drivers_of(net)
    terms = drivers[:1] + loads_of(net)
    if len(drivers) != 1:
        return total, False
    splits = {}
    for level, x1, y1, x2, y2 in segments:
        splits.setdefault(level, set()).update({(x1, y1), (x2, y2)})
    for x, y, bottom, top in vias:
        splits.setdefault(bottom, set()).add((x, y))
        splits.setdefault(top, set()).add((x, y))
    attach = []
    for index, term in enumerate(terms):
        for level, *box in term_shapes(term):
            for x1, y1, x2, y2 in [s[1:] for s in segments if s[0] == level]:
                low_x, high_x = max(min(x1, x2), box[0]), min(max(x1, x2), box[2])
                low_y, high_y = max(min(y1, y2), box[1]), min(max(y1, y2), box[3])
                if low_x <= high_x and low_y <= high_y:
                    splits[level].add((low_x, low_y))
            for x, y in splits.get(level, ()):
                if inside(x, y, box):
                    attach.append((("term", index), (x, y, level)))

    graph = {}

    def link(a, b, length):
        graph.setdefault(a, []).append((b, length))
        graph.setdefault(b, []).append((a, length))

    pieces = []
    for level, x1, y1, x2, y2 in segments:
        if x1 == x2:
            cuts = sorted(y for x, y in splits[level] if x == x1 and min(y1, y2) <= y <= max(y1, y2))
            nodes = [(x1, y, level) for y in cuts]
        elif y1 == y2:
            cuts = sorted(x for x, y in splits[level] if y == y1 and min(x1, x2) <= x <= max(x1, x2))
            nodes = [(x, y1, level) for x in cuts]
        else:
            return total, False
        for a, b in zip(nodes, nodes[1:]):
            length = abs(b[0] - a[0]) + abs(b[1] - a[1])
            pieces.append((a, b, length))
            link(a, b, length)
    for x, y, bottom, top in vias:
        link((x, y, bottom), (x, y, top), 0)
    for term_node, point in attach:
        link(term_node, point, 0)

    root = ("term", 0)
    distance = {root: 0}
    parent = {}
    queue = [(0, 0, root)]
    order = 0
    while queue:
        cost, _, node = heapq.heappop(queue)
        if cost > distance[node]:
            continue
        for neighbour, length in graph.get(node, ()):
            if cost + length < distance.get(neighbour, float("inf")):
                distance[neighbour] = cost + length
                parent[neighbour] = node
                order += 1
                heapq.heappush(queue, (cost + length, order, neighbour))
    if any(("term", index) not in distance for index in range(len(terms))):
        return total, False
    paths = {True: set(), False: set()}
    for index, term in enumerate(terms[1:], 1):
        found = paths[bool(is_scan(term))]
        node = ("term", index)
        while node != root:
            found.add(frozenset((parent[node], node)))
            node = parent[node]
    scan_only = paths[True] - paths[False]
    return sum(length for a, b, length in pieces if frozenset((a, b)) in scan_only), True


def scan_wiring(block, dbu, odb):
    memo = {}

    # A scan load is a scan input or a scan output port, or a buffer or
    # latch that feeds nothing else, which takes in the lockup latches
    # without the chain file. The scan enable is measured the same way.
    def direct(term, pin_name):
        if not hasattr(term, "getInst"):
            return pin_name == "SI" and SCAN_OUT_PORT.fullmatch(term.getName()) is not None
        master = term.getInst().getMaster()
        pin = term.getMTerm().getName()
        if pin == pin_name and master.findMTerm("SI") is not None:
            return True
        return pin == pin_name == "SE" and CLOCK_GATE_MASTER.fullmatch(master.getName()) is not None

    def passing(term, pin_name):
        if not hasattr(term, "getInst") or not term.isInputSignal():
            return None
        inst = term.getInst()
        master = inst.getMaster()
        latch = pin_name == "SI" and term.getMTerm().getName() == "D" and LATCH_MASTER.fullmatch(master.getName())
        if not (is_buffer(master) or latch):
            return None
        outputs = output_iterms(inst)
        return outputs[0].getNet() if len(outputs) == 1 else None

    # Buffer chains on the clock nets can run to thousands of stages, so the
    # nets behind a load are settled from an explicit stack, not by recursion.
    def only_loads(start, pin_name):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            key = (net.getName(), pin_name)
            if not expanded:
                if key in memo:
                    continue
                memo[key] = None
                stack.append((net, True))
                for load in loads_of(net):
                    behind = passing(load, pin_name)
                    if behind is not None and (behind.getName(), pin_name) not in memo:
                        stack.append((behind, False))
                continue
            loads = loads_of(net)
            memo[key] = bool(loads) and all(load_kind(load, pin_name) for load in loads)
        return memo[(start.getName(), pin_name)] is True

    def load_kind(term, pin_name):
        if direct(term, pin_name):
            return True
        behind = passing(term, pin_name)
        if behind is None:
            return False
        key = (behind.getName(), pin_name)
        if key not in memo:
            return only_loads(behind, pin_name)
        return memo[key] is True

    total = 0
    figures = {pin_name: {"pure": 0, "shared": 0, "pure_nets": 0, "shared_nets": 0, "counted_in_full": 0,
                          "unrouted": 0} for pin_name in ("SI", "SE")}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        length = wire_length(net)
        total += length
        loads = loads_of(net)
        for pin_name, figure in figures.items():
            flags = [load_kind(load, pin_name) for load in loads]
            if not any(flags):
                continue
            if net.getWire() is None:
                figure["unrouted"] += 1
            elif all(flags):
                figure["pure"] += length
                figure["pure_nets"] += 1
            else:
                share, resolved = exclusive_length(net, lambda term: load_kind(term, pin_name), odb)
                figure["shared"] += share
                figure["shared_nets"] += 1
                figure["counted_in_full"] += not resolved
    if total == 0:
        raise RuntimeError("the database has no routed signal wires")
    chain = figures["SI"]
    enable = figures["SE"]
    scan_total = chain["pure"] + chain["shared"]
    return {"figure": 100.0 * scan_total / total, "scan_um": microns(scan_total, dbu),
            "signal_um": microns(total, dbu), "scan_only_nets": chain["pure_nets"],
            "scan_only_um": microns(chain["pure"], dbu), "shared_nets": chain["shared_nets"],
            "shared_scan_um": microns(chain["shared"], dbu), "shared_counted_in_full": chain["counted_in_full"],
            "unrouted_scan_nets": chain["unrouted"],
            "scan_enable_um": microns(enable["pure"] + enable["shared"], dbu)}


def database_session(options):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    results = {}

    try:
        results["slvt_share"], results["hold_buffer_area"] = cell_mix(block, dbu)
    except Exception as error:
        results["slvt_share"] = results["hold_buffer_area"] = {"error": f"{type(error).__name__}: {error}"}

    try:
        results["scan_chains"] = scan_structure(block, read_chains(options.chains))
    except Exception as error:
        results["scan_chains"] = {"error": f"{type(error).__name__}: {error}"}

    try:
        results["scan_wirelength"] = scan_wiring(block, dbu, odb)
    except Exception as error:
        results["scan_wirelength"] = {"error": f"{type(error).__name__}: {error}"}
    return results


# clock skew

ARRIVALS_TCL = r"""
proc target_arrivals {} {
    set lines {}
    foreach clock [all_clocks] {
        lappend lines [join [list C [get_name $clock] [$clock time rise] [$clock time fall]] "\t"]
    }
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        set checks {}
        set launches {}
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            foreach arc [$edge timing_arcs] {
                if {$role eq "setup"} {
                    lappend checks [$arc from_edge_name]
                } elseif {$role eq "Reg Clk to Q"} {
                    lappend launches "register:[$arc from_edge_name]"
                } elseif {$role eq "Latch En to Q"} {
                    lappend launches "latch:[$arc from_edge_name]"
                }
            }
        }
        $edges finish
        lappend lines [join [list P $name [get_property [$pin instance] ref_name] [lsort -unique $checks] \
            [lsort -unique $launches]] "\t"]
        foreach side {max min} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {\S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} {
                        lappend lines [join [list A $name $side $transition $clock $mark $kind [$path arrival]] "\t"]
                    }
                }
                $paths finish
            }
        }
    }
    return [join $lines "\n"]
}

proc checked {script} {
    if {[catch {uplevel #0 $script} message]} {
        return "TCLERROR $message"
    }
    return "OK $message"
}
"""


def corner_session(options, corner):
    from openroad import Design, Tech

    # the Tech object must outlive the Design, or evalTclString crashes
    tech = Tech()
    design = Design(tech)
    design.evalTclString(ARRIVALS_TCL)

    def tcl(script):
        answer = design.evalTclString("checked {" + script + "}")
        if answer.startswith("TCLERROR"):
            raise RuntimeError(f"{script.strip().splitlines()[0]}: {answer[9:]}")
        return answer[3:]

    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    tcl(f"read_db {options.odb}")
    block = design.getBlock()
    tcl(f"source {platform}/liberty_suppressions.tcl")
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in LIBRARY_STAMPS.items():
            tcl(f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib.gz")
        tcl(f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    macros = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    for master in sorted(macros):
        tcl(f"read_liberty {platform}/lib/NLDM/{master}.lib")
    tcl(f"read_sdc {options.sdc}")
    tcl("set_propagated_clock [all_clocks]")

    if options.spef:
        spef = options.spef.format(corner=corner)
        tcl(f"read_spef {spef}")
        parasitics = f"SPEF {spef}"
    elif options.placement_parasitics:
        tcl(f"source {platform}/setRC.tcl")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")
        parasitics = "placement estimate"
    else:
        if not any(net.getWire() is not None for net in block.getNets()):
            raise RuntimeError("the database has no routed wires to extract")
        # The extraction is written out and read back, as the stock final
        # report does, because the annotation left in the session carried a
        # fraction of the wire capacitance (1.7 fF against 10 fF on a clock net).
        spef = os.path.join(os.path.dirname(os.path.abspath(options.result)), f"{corner}.spef")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {platform}/rcx_patterns.rules")
        tcl(f"write_spef {spef}")
        tcl(f"read_spef {spef}")
        parasitics = "extracted"
    tcl("report_worst_slack -max")

    edges = {}
    pins = {}
    for line in tcl("target_arrivals").splitlines():
        fields = line.split("\t")
        if fields[0] == "C":
            edges[fields[1]] = {"^": float(fields[2]), "v": float(fields[3])}
        elif fields[0] == "P":
            pins[fields[1]] = {"master": fields[2], "checks": fields[3].split(), "launches": fields[4].split(),
                               "arrivals": []}
        elif fields[0] == "A":
            side, transition, clock, mark, kind, arrival = fields[2:]
            pins[fields[1]]["arrivals"].append((side, transition, clock, mark, kind, float(arrival)))

    sinks = {}
    problems = []
    ideal = 0
    for name, pin in pins.items():
        if not pin["arrivals"]:
            problems.append(f"{name} is reached by no clock")
            continue
        launch_edges = sorted({launch.split(":")[1] for launch in pin["launches"]})
        active = sorted(set(pin["checks"])) or launch_edges
        if len(active) != 1:
            problems.append(f"{name} has no single active edge ({' '.join(pin['checks'] + pin['launches'])})")
            continue
        latency = {"max": [], "min": []}
        for side, transition, clock, mark, kind, arrival in pin["arrivals"]:
            if transition == active[0] and clock == "clk":
                ideal += kind != "prop"
                latency[side].append(1e12 * (arrival - edges[clock][mark]))
        if not latency["max"] or not latency["min"]:
            continue
        master = design.getDb().findMaster(pin["master"])
        if master is None:
            problems.append(f"{name}: no master {pin['master']}")
            continue
        if master.isBlock():
            kind = "macro"
        elif CLOCK_GATE_MASTER.fullmatch(master.getName()):
            kind = "gate"
        elif any(launch.startswith("latch") for launch in pin["launches"]):
            kind = "latch"
        else:
            kind = "flop"
        sinks[name] = (kind, max(latency["max"]), min(latency["min"]))
    if ideal:
        problems.append(f"{ideal} clock arrivals are ideal")

    # The judged spread takes the late arrival at every pin. The spread from
    # the earliest early arrival to the latest late one also holds the 5%
    # derate of the whole insertion delay, and is reported beside it.
    def spread(kinds):
        chosen = {name: sink for name, sink in sinks.items() if sink[0] in kinds}
        if not chosen:
            return None
        earliest = min(chosen, key=lambda name: chosen[name][1])
        latest = max(chosen, key=lambda name: chosen[name][1])
        early = min(sink[2] for sink in chosen.values())
        return {"skew_ps": chosen[latest][1] - chosen[earliest][1], "pins": len(chosen),
                "earliest": [earliest, chosen[earliest][1]], "latest": [latest, chosen[latest][1]],
                "early_to_late_ps": chosen[latest][1] - early}

    counts = {}
    for kind, _, _ in sinks.values():
        counts[kind] = counts.get(kind, 0) + 1
    registers = spread({"flop", "latch", "gate"})
    with_macros = spread({"flop", "latch", "gate", "macro"})
    flops = spread({"flop", "latch"})
    return {"corner": corner, "parasitics": parasitics, "sinks": counts, "registers": registers,
            "with_macros": with_macros, "flops_and_latches": flops, "problems": problems}


# driver

def log_path(options, session):
    return os.path.splitext(options.json)[0] + f".{session}.log"


# The four sessions run at once on one thread each.
def run_session(options, session, folder):
    result = os.path.join(folder, f"{session}.json")
    log = log_path(options, session)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__),
               "--session", session, "--result", result] + forwarded(options)
    started = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"{session} session timed out after {SESSION_TIMEOUT} s (log {log})"}
    except OSError as error:
        return {"error": f"{session} session did not start: {error}"}
    if not os.path.exists(result):
        return {"error": f"{session} session exited with {code} and no result (log {log})"}
    with open(result) as text:
        found = json.load(text)
    found["seconds"] = round(time.time() - started)
    return found


def forwarded(options):
    words = ["--odb", options.odb, "--chains", options.chains, "--mbist-log", options.mbist_log,
             "--json", options.json, "--sdc", options.sdc]
    if options.spef:
        words += ["--spef", options.spef]
    if options.placement_parasitics:
        words.append("--placement-parasitics")
    return words


def floorplan_check(options):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"), options.odb, "--final"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except (subprocess.TimeoutExpired, OSError) as error:
        return {"error": f"check_floorplan did not finish: {error}"}
    text = done.stdout + done.stderr
    with open(log_path(options, "floorplan"), "w") as log:
        log.write(text)
    utilization = re.search(r"^placed utilization ([\d.]+)%$", text, re.MULTILINE)
    summary = re.search(r"^check_floorplan: .* (\d+) failures$", text, re.MULTILINE)
    if utilization is None or summary is None:
        tail = text.strip().splitlines()[-1:] or ["no output"]
        return {"error": f"check_floorplan exited with {done.returncode}: {tail[0]}"}
    return {"figure": float(utilization.group(1)), "failures": int(summary.group(1)), "code": done.returncode,
            "problems": re.findall(r"^FAIL (.*)$", text, re.MULTILINE)}


def mbist_cycles(path):
    try:
        with open(path) as text:
            lines = [line.split() for line in text if line.startswith("FIGURE mbist_cycles")]
    except OSError as error:
        return {"error": f"cannot read {path}: {error.strerror}"}
    if not lines:
        return {"error": f"{path} has no 'FIGURE mbist_cycles' line"}
    if any(len(words) != 3 or not words[2].isdigit() for words in lines):
        return {"error": f"{path} has a 'FIGURE mbist_cycles' line without a plain count"}
    values = [int(words[2]) for words in lines]
    return {"figure": max(values), "lines": len(values)}


def verdict(figure, limit, strict):
    passed = figure < limit if strict else figure <= limit
    return "PASS" if passed else "FAIL"


def judge(results, options):
    rows = []

    def row(name, figure, unit, limit, strict, notes=(), failed=False):
        relation = "<" if strict else "<="
        status = "FAIL" if failed or figure is None else verdict(figure, limit, strict)
        rows.append({"target": name, "figure": figure, "unit": unit, "limit": limit, "relation": relation,
                     "status": status, "notes": list(notes)})

    def unmeasured(name, unit, limit, strict, reason):
        row(name, None, unit, limit, strict, [reason], failed=True)

    database = results["database"]

    slvt = database.get("slvt_share", {"error": "no result"})
    if "error" in slvt:
        unmeasured("slvt_share", "%", SLVT_SHARE_PCT, False, slvt["error"])
    else:
        excluded = ", ".join(f"{count} {kind}" for kind, count in sorted(slvt["excluded"].items()))
        row("slvt_share", slvt["figure"], "%", SLVT_SHARE_PCT, False,
            [f"{slvt['slvt_cells']} SLVT of {slvt['cells']} standard cells, excluded {excluded or 'none'}"])

    skews = [results[corner] for corner in CORNERS]
    notes = []
    worst = None
    failed = False
    for corner, skew in zip(CORNERS, skews):
        if "error" in skew:
            notes.append(f"{corner}: {skew['error']}")
            failed = True
            continue
        registers = skew["registers"]
        macros = skew["with_macros"]
        flops = skew["flops_and_latches"]
        if registers is None or macros is None or flops is None:
            notes.append(f"{corner}: no register clock pin is reached by clk")
            failed = True
            continue
        notes.append(f"{corner}: {macros['skew_ps']:.1f} ps over {macros['pins']} clock pins "
                     f"({skew['parasitics']}), {registers['skew_ps']:.1f} ps without the "
                     f"{macros['pins'] - registers['pins']} macros, {flops['skew_ps']:.1f} ps over "
                     f"the {flops['pins']} flops and latches alone")
        notes.append(f"{corner}: earliest {macros['earliest'][0]} {macros['earliest'][1]:.1f} ps, "
                     f"latest {macros['latest'][0]} {macros['latest'][1]:.1f} ps, "
                     f"{macros['early_to_late_ps']:.1f} ps from the earliest early arrival")
        for problem in skew["problems"][:5]:
            notes.append(f"{corner}: {problem}")
        failed |= bool(skew["problems"])
        # The judged figure is over the flops and latches, the sinks that
        # capture data. A clock gate sits one subtree above its registers by
        # design, and its timing and the macros' are judged by sign-off's
        # gating and setup checks, so both are reported beside it.
        worst = max(worst or 0.0, flops["skew_ps"])
    row("clock_skew", worst, "ps", SKEW_PS, False, notes, failed=failed)

    hold = database.get("hold_buffer_area", {"error": "no result"})
    if "error" in hold:
        unmeasured("hold_buffer_area", "%", HOLD_AREA_PCT, True, hold["error"])
    else:
        notes = [f"{hold['count']} buffers named hold<N> or eco<M>_hold_<N>, {hold['area_um2']:.1f} um2 of "
                 f"{hold['cell_area_um2']:.1f} um2 standard-cell area"]
        if hold["not_buffers"]:
            notes.append(f"hold buffer names on non-buffer masters: {' '.join(hold['not_buffers'])}")
        row("hold_buffer_area", hold["figure"], "%", HOLD_AREA_PCT, True, notes, failed=bool(hold["not_buffers"]))

    scan = database.get("scan_chains", {"error": "no result"})
    if "error" in scan:
        unmeasured("scan_chains", "%", CHAIN_SPREAD_PCT, False, scan["error"])
    else:
        notes = [f"{scan['chains']} chains of {scan['shortest']} to {scan['longest']} flops, "
                 f"{scan['scan_flops']} scan flops in the database, {scan['lockup_latches']} lockup latches"]
        notes += scan["problems"][:10]
        if len(scan["problems"]) > 10:
            notes.append(f"and {len(scan['problems']) - 10} more problems")
        row("scan_chains", scan["figure"], "%", CHAIN_SPREAD_PCT, False, notes, failed=bool(scan["problems"]))

    wiring = database.get("scan_wirelength", {"error": "no result"})
    if "error" in wiring:
        unmeasured("scan_wirelength", "%", SCAN_WIRE_PCT, True, wiring["error"])
    else:
        notes = [f"{wiring['scan_um']:.0f} um of {wiring['signal_um']:.0f} um routed signal wire, clock nets included",
                 f"{wiring['scan_only_nets']} scan-only nets {wiring['scan_only_um']:.0f} um, "
                 f"scan branches of {wiring['shared_nets']} shared nets {wiring['shared_scan_um']:.0f} um"
                 + (f" ({wiring['shared_counted_in_full']} counted in full)" if wiring["shared_counted_in_full"] else ""),
                 f"scan enable wiring {wiring['scan_enable_um']:.0f} um, not counted"]
        if wiring["unrouted_scan_nets"]:
            notes.append(f"{wiring['unrouted_scan_nets']} scan nets have no wires")
        row("scan_wirelength", wiring["figure"], "%", SCAN_WIRE_PCT, True, notes,
            failed=bool(wiring["unrouted_scan_nets"]))

    mbist = results["mbist"]
    if "error" in mbist:
        unmeasured("mbist_cycles", "cycles", MBIST_CYCLES, True, mbist["error"])
    else:
        row("mbist_cycles", mbist["figure"], "cycles", MBIST_CYCLES, True, [f"from {options.mbist_log}"])

    floorplan = results["floorplan"]
    if "error" in floorplan:
        notes = [floorplan["error"]]
    else:
        notes = [f"check_floorplan --final: {floorplan['failures']} failures"] + floorplan["problems"][:10]
    failed = "error" in floorplan or floorplan["code"] != 0 or floorplan["failures"] > 0
    rows.append({"target": "floorplan", "figure": floorplan.get("figure"), "unit": "%", "limit": "52 +-3",
                 "relation": "", "status": "FAIL" if failed else "PASS", "notes": notes})
    return rows


def drive(options):
    started = time.time()
    os.makedirs(os.path.dirname(os.path.abspath(options.json)), exist_ok=True)
    results = {}
    with tempfile.TemporaryDirectory() as folder:
        with ThreadPoolExecutor(max_workers=4) as pool:
            jobs = {"database": pool.submit(run_session, options, "database", folder),
                    "floorplan": pool.submit(floorplan_check, options)}
            for corner in CORNERS:
                jobs[corner] = pool.submit(run_session, options, corner, folder)
            results["mbist"] = mbist_cycles(options.mbist_log)
            for name, job in jobs.items():
                results[name] = job.result()
    if "error" in results["database"]:
        results["database"] = {name: {"error": results["database"]["error"]}
                               for name in ("slvt_share", "hold_buffer_area", "scan_chains", "scan_wirelength")}

    rows = judge(results, options)
    digits = {"%": 2, "ps": 1, "cycles": 0}
    for item in rows:
        figure = "unmeasured" if item["figure"] is None else f"{item['figure']:.{digits[item['unit']]}f} {item['unit']}"
        limit = item["limit"] if isinstance(item["limit"], str) else f"{item['relation']} {item['limit']:g}"
        print(f"{item['target']:<18} {figure:>16}   limit {limit} {item['unit']:<7} {item['status']}")
        for note in item["notes"]:
            print(f"    {note}")
    failed = [item["target"] for item in rows if item["status"] != "PASS"]
    seconds = round(time.time() - started)
    print(f"check_targets: {len(rows) - len(failed)} of {len(rows)} targets pass, {seconds} s")

    record = {"database": options.odb, "chains": options.chains, "mbist_log": options.mbist_log,
              "targets": rows, "measurements": results, "seconds": seconds,
              "verdict": "FAIL" if failed else "PASS"}
    with open(options.json, "w") as output:
        json.dump(record, output, indent=1)
    return 1 if failed else 0


def session(options):
    try:
        if options.session == "database":
            found = database_session(options)
        else:
            found = corner_session(options, options.session)
    except Exception as error:
        traceback.print_exc()
        found = {"error": f"{type(error).__name__}: {error}"}
    with open(options.result, "w") as output:
        json.dump(found, output)


if __name__ == "__main__":
    options = arguments()
    if options.session:
        session(options)
    else:
        sys.exit(drive(options))
