import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERNS = 2048
ONES = (1 << PATTERNS) - 1


def canonical(name):
    return SUFFIX.sub("", name)


# cell functions
# The kit's Liberty gives each output as a sum of products in '!', '*' and
# '+', which read as Python's bitwise operators on 2048 patterns at once.
def cell_functions(library_dir, types):
    wanted = set(types)
    functions = {}
    for path in sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            if name not in wanted:
                continue
            outputs = {}
            pin = None
            output = False
            for line in block.split("\n"):
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    output = False
                elif re.match(r"\s*direction\s*:\s*output", line):
                    output = True
                else:
                    found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if found and output and pin:
                        expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        outputs[pin] = compile(expression, name, "eval")
            functions[name] = outputs
    return functions


class Netlist:
    def __init__(self, path):
        modules = json.load(open(path))["modules"]
        self.module = modules["gypsum_pnt"]
        self.cells = {name: cell for name, cell in self.module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.driver = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", self.port_bit(name, index), None)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = ("cell", name, pin)
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]):
                key = canonical(name)
                if key in self.registers:
                    sys.exit("two registers are named {}".format(key))
                self.registers[key] = name
        self.order = self.gate_order()

    def port_bit(self, name, index):
        return "{}[{}]".format(name, index) if len(self.module["ports"][name]["bits"]) > 1 else name

    def is_register(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    def gate_order(self):
        order = []
        state = {}
        for start in self.cells:
            if self.is_register(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin in self.inputs(name):
                    for bit in self.cells[name]["connections"][pin]:
                        source = self.driver.get(bit)
                        if source and source[0] == "cell" and not self.is_register(source[1]):
                            if state.get(source[1]) == 1:
                                sys.exit("combinational loop through {}".format(source[1]))
                            if source[1] not in state:
                                stack.append((source[1], False))
        return order

    # Every register output and input port takes a random word shared by
    # both netlists through its label; an unlabelled register reads 0.
    def simulate(self, functions, labels, words):
        value = {}
        for bit, source in self.driver.items():
            if source[0] == "port":
                value[bit] = words(("port", source[1]))
            elif self.is_register(source[1]):
                label = labels.get(canonical(source[1]))
                index = self.cells[source[1]]["connections"][source[2]].index(bit)
                value[bit] = words(("register", label, source[2], index)) if label else 0
        constants = {"0": 0, "1": ONES, "x": 0, "z": 0}
        for name in self.order:
            cell = self.cells[name]
            bound = {}
            for pin in self.inputs(name):
                bit = cell["connections"][pin][0]
                bound[pin] = constants[bit] if isinstance(bit, str) else value.get(bit, 0)
            for pin, code in functions[cell["type"]].items():
                value[cell["connections"][pin][0]] = eval(code, {}, bound) & ONES
        self.value = value

    def bit_value(self, bit):
        if isinstance(bit, str):
            return ONES if bit == "1" else 0
        return self.value.get(bit, 0)

    def endpoint(self, name):
        cell = self.cells[name]
        return {pin: tuple(self.bit_value(bit) for bit in cell["connections"][pin]) for pin in self.inputs(name)}

    def cone(self, bits):
        found = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            source = self.driver.get(stack.pop())
            if source is None or source[0] == "port" or self.is_register(source[1]) or source[1] in found:
                continue
            found.add(source[1])
            for pin in self.inputs(source[1]):
                stack.extend(bit for bit in self.cells[source[1]]["connections"][pin] if not isinstance(bit, str))
        return found


def tcl_name(name):
    return "{" + name + "}"


def compare(old, new, functions):
    generator = random.Random(1)
    table = {}

    def words(key):
        if key not in table:
            table[key] = generator.getrandbits(PATTERNS)
        return table[key]

    # Synthesis can name the words of a register array differently from one
    # run to the next. Such registers are matched by their logic, round by
    # round: a register whose inputs compute a unique function among the
    # unmatched ones on both sides, with only matched registers driving
    # them, is the same register.
    # Every register of an array with a name on one side only is matched so,
    # since the common names of such an array can be permuted too.
    def array(key):
        return re.sub(r"(\[\d+\])+$", "", key)

    renamed_arrays = {array(key) for key in old.registers if key not in new.registers}
    renamed_arrays |= {array(key) for key in new.registers if key not in old.registers}
    old_only = sorted(key for key in old.registers if array(key) in renamed_arrays)
    new_only = sorted(key for key in new.registers if array(key) in renamed_arrays)
    labels_old = {key: key for key in old.registers if key in new.registers and array(key) not in renamed_arrays}
    labels_new = dict(labels_old)
    renamed = {}
    while True:
        old.simulate(functions, labels_old, words)
        new.simulate(functions, labels_new, words)
        if not old_only or not new_only:
            break
        signatures = {}
        for side, netlist, keys in ((0, old, old_only), (1, new, new_only)):
            for key in keys:
                cell = netlist.cells[netlist.registers[key]]
                signature = (cell["type"].split("x")[0], repr(sorted(netlist.endpoint(netlist.registers[key]).items())))
                signatures.setdefault(signature, [[], []])[side].append(key)
        found = [(pair[0][0], pair[1][0]) for pair in signatures.values() if len(pair[0]) == 1 and len(pair[1]) == 1]
        if not found:
            break
        for old_key, new_key in found:
            if old_key != new_key:
                renamed[new_key] = old_key
            labels_old[old_key] = old_key
            labels_new[new_key] = old_key
        old_only = [key for key in old_only if key not in labels_old]
        new_only = [key for key in new_only if key not in labels_new]

    driven = dict(labels_new)
    for key in new_only:
        driven[key] = "added " + key
    new.simulate(functions, driven, words)
    changed = {}
    for new_key, old_key in sorted(labels_new.items()):
        before = old.endpoint(old.registers[old_key])
        after = new.endpoint(new.registers[new_key])
        pins = [pin for pin in after if before.get(pin) != after[pin]]
        if pins:
            changed[new_key] = pins
    outputs = [port for port, body in new.module["ports"].items() if body["direction"] == "output"
               and [new.bit_value(bit) for bit in body["bits"]]
               != [old.bit_value(bit) for bit in old.module["ports"][port]["bits"]]]
    return labels_old, labels_new, renamed, changed, old_only, new_only, outputs


# Exact comparison
# The registers of the units that the patch edits are proved one by one.
# Their input cones are cut out of both netlists, with every register and
# port at the edge as a named input, and Yosys proves each register pin of
# the patched netlist equal to its twin, the gates as Liberty logic. A pin
# left unproven is logic that the change altered. Registers elsewhere rest
# on the simulation, and sign-off's equivalence check proves the whole.
def cut(netlist, labels, keys, path, side):
    cells = {}
    ports = {}
    names = {}
    for key in keys:
        name = netlist.registers[key]
        for pin in netlist.inputs(name):
            if pin in ("CLK", "GCLK"):
                continue
            for index, bit in enumerate(netlist.cells[name]["connections"][pin]):
                output = "out {} {} {}".format(labels[key], pin, index)
                if isinstance(bit, str):
                    sys.exit("a constant reaches {} {}".format(key, pin))
                names[output] = bit
                ports[output] = {"direction": "output", "bits": [bit]}
            for cell in netlist.cone(netlist.cells[name]["connections"][pin]):
                cells[cell] = netlist.cells[cell]
    for cell in list(cells.values()):
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for bit in cell["connections"][pin]:
                if isinstance(bit, str):
                    continue
                source = netlist.driver.get(bit)
                if source is None:
                    sys.exit("an undriven bit in the cone of {}".format(cell))
                if source[0] == "port":
                    label = "port__" + source[1]
                elif netlist.is_register(source[1]):
                    register = canonical(source[1])
                    index = netlist.cells[source[1]]["connections"][source[2]].index(bit)
                    label = "in__{}__{}__{}".format(labels.get(register, "new_" + register), source[2], index)
                else:
                    continue
                label = re.sub(r"[^A-Za-z0-9_]", "_", label)
                ports[label] = {"direction": "input", "bits": [bit]}
    clean = {}
    meaning = {}
    for name, body in ports.items():
        short = re.sub(r"[^A-Za-z0-9_]", "_", name)
        clean[short] = body
        meaning[short] = name
    # cell names are made distinct on the two sides, so that Yosys matches
    # only the named edge of the cones
    cells = {side + "_" + name: body for name, body in cells.items()}
    module = {"ports": clean, "cells": cells,
              "netnames": {name: {"bits": body["bits"], "hide_name": 0} for name, body in clean.items()}}
    json.dump({"modules": {"gypsum_pnt": module}}, open(path, "w"))
    inputs = set(name for name, body in clean.items() if body["direction"] == "input")
    return inputs, meaning


def prove(old, new, labels_old, labels_new, keys, library_dir, work):
    os.makedirs(work, exist_ok=True)
    gold_inputs, meaning = cut(old, labels_old, [labels_new[key] for key in keys], os.path.join(work, "gold.json"), "gold")
    gate_inputs, _ = cut(new, labels_new, keys, os.path.join(work, "gate.json"), "gate")
    commands = []
    for path in sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_(LVT|RVT|SLVT)_", os.path.basename(path)):
            commands.append("read_liberty -ignore_miss_func {}".format(path))
    commands += [
        "read_json {}".format(os.path.join(work, "gold.json"), "gold"),
        "rename gypsum_pnt gold",
        "read_json {}".format(os.path.join(work, "gate.json"), "gate"),
        "rename gypsum_pnt gate",
    ]
    # both sides take the inputs of either, so that the ports agree
    for module, missing in (("gold", gate_inputs - gold_inputs), ("gate", gold_inputs - gate_inputs)):
        for name in sorted(missing):
            commands.append("add -input {} 1 {}".format(name, module))
    commands += [
        "flatten gold gate",
        "equiv_make gold gate equiv",
        "equiv_simple",
        "equiv_induct -seq 1",
        "equiv_status",
    ]
    script = os.path.join(work, "prove.ys")
    open(script, "w").write("\n".join(commands) + "\n")
    log = os.path.join(work, "prove.log")
    result = subprocess.run(["yosys", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("yosys failed on the comparison: see {}".format(log))
    text = open(log).read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv", text)
    if not total or int(total.group(1)) == 0:
        sys.exit("the comparison matched no nets: see {}".format(log))
    unproven = set()
    for found in re.finditer(r"Unproven \$equiv \S+: \\(out_\S+)_gold", text):
        label, pin = meaning[found.group(1)].split(" ")[1:3]
        unproven.add((label, pin))
    counted = re.search(r"(\d+) are unproven", text)
    if counted is None or int(counted.group(1)) != len(re.findall(r"Unproven \$equiv", text)):
        sys.exit("the comparison's result could not be read: see {}".format(log))
    return int(total.group(1)), unproven


def write_aligned(new, renamed, old, netlist, aligned):
    # instances are renamed through a temporary name, since an old name can
    # be another register's new one
    renames = {new.registers[key]: old.registers[value] for key, value in renamed.items()}
    text = open(netlist).read()
    for index, (name, target) in enumerate(sorted(renames.items())):
        pattern = r"(?m)^(\s+\S+\s+)" + re.escape("\\" + name) + r"(\s+\()"
        text, count = re.subn(pattern, lambda found: found.group(1) + "\\eco_rename_{} ".format(index)
                              + found.group(2).lstrip(), text)
        if count != 1:
            sys.exit("register {} appears {} times in {}".format(name, count, netlist))
    for index, (name, target) in enumerate(sorted(renames.items())):
        text = text.replace("\\eco_rename_{} ".format(index), "\\" + target + " ", 1)
    open(aligned, "w").write(text)


def write_edits(old, new, labels, changed, added, outputs, prefix, path):
    targets = []
    for key in sorted(changed):
        cell = new.cells[new.registers[key]]
        for pin in changed[key]:
            targets.append((key, pin, cell["connections"][pin]))
    for key in added:
        cell = new.cells[new.registers[key]]
        for pin in new.inputs(new.registers[key]):
            if pin not in ("CLK", "GCLK", "SE", "SI"):
                targets.append((key, pin, cell["connections"][pin]))
    # an output bit whose logic changed is driven from its new cone
    ports = []
    for port in outputs:
        old_bits = old.module["ports"][port]["bits"]
        for index, bit in enumerate(new.module["ports"][port]["bits"]):
            if new.bit_value(bit) != old.bit_value(old_bits[index]):
                ports.append((new.port_bit(port, index), bit))
    cone = set()
    for key, pin, bits in targets:
        cone |= new.cone(bits)
    for port, bit in ports:
        cone |= new.cone([bit])
    cone = sorted(cone)
    names = {cell: "{}cell_{}".format(prefix, index) for index, cell in enumerate(cone)}
    nets = {}

    def net_of(bit):
        if isinstance(bit, str):
            sys.exit("a constant reaches a register pin directly")
        source = new.driver.get(bit)
        if source is None:
            sys.exit("an undriven bit reaches the cone")
        if source[0] == "port":
            return "[port_net {}]".format(tcl_name(source[1]))
        if new.is_register(source[1]):
            key = canonical(source[1])
            if key in added:
                return "[register_output {} {}]".format(tcl_name(new.registers[key]), source[2])
            return "[register_output {} {}]".format(tcl_name(old.registers[labels[key]]), source[2])
        if bit not in nets:
            nets[bit] = "{}net_{}".format(prefix, len(nets))
        return "[eco_net {}]".format(nets[bit])

    lines = ["# written by scripts/eco_cones.py from the two synthesized netlists"]
    for key in added:
        name = new.registers[key]
        clock = new.cells[name]["connections"].get("CLK")
        siblings = [other for other in sorted(labels) if new.cells[new.registers[other]]["connections"].get("CLK") == clock
                    and new.cells[new.registers[other]]["type"] == new.cells[name]["type"]]
        if not siblings:
            sys.exit("no register shares the clock of {}".format(key))
        # the nearest relative in the hierarchy, whose clock leaf lies closest
        siblings.sort(key=lambda other: -len(os.path.commonprefix([other, key])))
        lines.append("add_register {} {} {}".format(tcl_name(name), new.cells[name]["type"],
                                                    tcl_name(old.registers[labels[siblings[0]]])))
    for cell in cone:
        lines.append("add_cell {} {}".format(names[cell], new.cells[cell]["type"]))
    for cell in cone:
        body = new.cells[cell]
        for pin, direction in sorted(body["port_directions"].items()):
            for bit in body["connections"][pin]:
                if isinstance(bit, str):
                    sys.exit("constant input on {}".format(cell))
                lines.append("connect {} {} {}".format(names[cell], pin, net_of(bit)))
    for key, pin, bits in targets:
        name = new.registers[key] if key in added else old.registers[labels[key]]
        for bit in bits:
            lines.append("reconnect {} {} {}".format(tcl_name(name), pin, net_of(bit)))
    for port, bit in ports:
        lines.append("drive_port {} {}".format(tcl_name(port), net_of(bit)))
    open(path, "w").write("\n".join(lines) + "\n")
    return cone, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the start's synthesized netlist, flattened to JSON")
    parser.add_argument("new", help="the patched RTL's synthesized netlist, flattened to JSON")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--align", nargs=2, metavar=("NETLIST", "ALIGNED"))
    parser.add_argument("--edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--work", required=True, help="folder for the comparison's files")
    parser.add_argument("--scope", action="append", default=[], help="a unit whose registers are proved")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    types = {cell["type"] for cell in list(old.cells.values()) + list(new.cells.values())}
    functions = cell_functions(args.liberty, types)
    missing = sorted(kind for kind in types if kind not in functions and not SEQUENTIAL.match(kind))
    if missing:
        sys.exit("no Liberty function for {}".format(missing))
    for kind in types:
        functions.setdefault(kind, {})
    labels_old, labels, renamed, simulated, removed, added, outputs = compare(old, new, functions)
    scope = [key for key in sorted(labels) if any(key.startswith(unit + ".") for unit in args.scope)]
    proved, unproven = prove(old, new, labels_old, labels, scope, args.liberty, args.work)
    register_of = {value: key for key, value in labels.items()}
    changed = {}
    for label, pin in sorted(unproven):
        changed.setdefault(register_of[label], []).append(pin)
    for key, pins in simulated.items():
        if not any(key.startswith(unit + ".") for unit in args.scope):
            changed[key] = pins
    missed = sorted(key for key in simulated if key not in changed)
    if missed:
        sys.exit("simulation found a change that the proof did not: {}".format(missed))

    report = open(args.report, "w")
    report.write("registers renamed to the start's names {}\n".format(len(renamed)))
    report.write("registers of the start without a match {}\n".format(len(removed)))
    for key in removed:
        report.write("  removed {}\n".format(key))
    report.write("registers added {}\n".format(len(added)))
    for key in added:
        report.write("  added {}\n".format(key))
    report.write("register pins compared by proof in {} {}\n".format(" ".join(args.scope), proved))
    report.write("registers changed {}\n".format(len(changed)))
    for key in sorted(changed):
        report.write("  changed {} {}\n".format(key, " ".join(changed[key])))
    report.write("outputs changed {}\n".format(" ".join(outputs) if outputs else "none"))

    if args.align:
        write_aligned(new, renamed, old, args.align[0], args.align[1])
    if args.edits:
        if removed:
            sys.exit("removed registers are not handled: see {}".format(args.report))
        for key, pins in changed.items():
            if "CLK" in pins:
                sys.exit("the clock of {} changed".format(key))
        cone, nets = write_edits(old, new, labels, changed, added, outputs, args.prefix, args.edits)
        report.write("cone cells {}\n".format(len(cone)))
        report.write("cone nets {}\n".format(len(nets)))
    report.close()


if __name__ == "__main__":
    main()
