import argparse
import math
import os
import re
import subprocess
import sys

SESSION_TIMEOUT = 3600

# Largest accepted difference between a port's slack on the timing model and
# on the flat netlist, derived in gypsum-pnt integration notes, section Views.
TOLERANCE_PS = 10.0

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]*)\}\]$")
CLOCK = re.compile(r"-clock \[get_clocks \{(\w+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")

# Lines that a parent takes as written, since they name only ports and
# clocks, and lines that hold inside the block alone. The block's derates
# without an object go to the parent that is timed with OCV, where they
# reach the drivers and nets around the block. The OCV model holds the
# block's own derates, so that parent sets 1.0 on the instance.
PARENT_COMMANDS = ("set_units", "create_clock", "set_propagated_clock", "set_clock_uncertainty",
                   "set_driving_cell", "set_load")
INSTANCE_DERATES = ["set_timing_derate -early 1.0 [get_cells {block}]",
                    "set_timing_derate -late 1.0 [get_cells {block}]"]
BLOCK_COMMANDS = ("set_timing_derate", "set_max_delay", "set_false_path", "set_disable_timing", "set_max_transition")


def arguments():
    parser = argparse.ArgumentParser(description="read the hand-off views back as a parent would")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="routed_def", required=True, help="the routed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    return parser.parse_args()


def run(command, log, environment):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  env={**os.environ, **environment}, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_TIMEOUT} s, see {log}"
    if done.returncode != 0:
        with open(log) as stream:
            tail = stream.read().strip().splitlines()[-3:]
        return f"exit {done.returncode}: " + " / ".join(tail)
    return None


def netlist_ports(netlist):
    ports = []
    with open(netlist) as stream:
        for line in stream:
            if line.startswith(" wire ") or re.match(r"^\s*\w+_ASAP7_75t_\w+ ", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        raise SystemExit(f"{netlist}: no port declarations found")
    return ports


def write_parent(ports, path):
    names = [name for _, name, _ in ports]
    lines = [f"module gypsum_pnt_parent ({', '.join(names)});"]
    for direction, name, bits in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  gypsum_pnt block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def port_bits(ports):
    bits = {}
    for direction, name, width in ports:
        if width is None:
            bits[name] = direction
        else:
            for index in range(min(width), max(width) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_budgets(sdc):
    budgets = {}
    parent_lines = []
    derate_lines = []
    with open(sdc) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        match = DELAY.match(line)
        if match:
            direction, value, options, names = match.groups()
            clock = CLOCK.search(options)
            reference = REFERENCE.search(options)
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            if not clock or re.search(r"-(rise|fall|clock_fall)\b", options):
                raise SystemExit(f"{sdc}: delay not understood: {line}")
            for name in names.split():
                entry = budgets.setdefault(name, {"direction": direction, "clock": clock.group(1),
                                                  "reference": None})
                if entry["clock"] != clock.group(1) or entry["direction"] != direction:
                    raise SystemExit(f"{sdc}: {name} has two clocks")
                entry["reference"] = reference.group(1) if reference else None
                for side in sides:
                    entry[side] = float(value)
            continue
        if command in PARENT_COMMANDS:
            parent_lines.append(line)
        elif command == "set_timing_derate" and "[get_" not in line:
            derate_lines.append(line)
        elif command == "set_case_analysis" and "[get_ports" in line and "[get_pins" not in line:
            parent_lines.append(line)
        elif command in BLOCK_COMMANDS or command == "set_case_analysis":
            continue
        else:
            raise SystemExit(f"{sdc}: command not understood: {line}")
    budgeted = {name: entry for name, entry in budgets.items() if entry.get("max", 0.0) > 0.0}
    if not budgeted:
        raise SystemExit(f"{sdc}: no port budgets found")
    for name, entry in budgeted.items():
        if "min" not in entry or entry["reference"] is None:
            raise SystemExit(f"{sdc}: {name} lacks a -min delay or a reference register")
    return budgeted, parent_lines, derate_lines


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def read_result(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"{path}: line not understood: {line.strip()}")
            found.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    return found


def write_parent_sdc(path, parent_lines, budgets, references):
    lines = list(parent_lines)
    for name, entry in sorted(budgets.items()):
        late, early = references[entry["reference"]]
        sign = 1 if entry["direction"] == "input" else -1
        delays = (entry["max"] + sign * late, entry["min"] + sign * early)
        for side, delay in zip(("max", "min"), delays):
            lines.append(f"set_{entry['direction']}_delay {delay:.3f} -clock [get_clocks {{{entry['clock']}}}] "
                         f"-{side} -add_delay [get_ports {{{name}}}]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def group_of(name, direction):
    return f"{name.split('_')[0]} {direction}s"


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    failures = []
    environment = {"VIEWS_DIR": options.views, "CHECK_DIR": options.out, "FLOW_DIR": options.out}

    # abstract against the routed layout
    error = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/check_abstract.tcl"],
                os.path.join(options.out, "abstract.log"), {**environment, "ROUTED_DEF": options.routed_def})
    with open(os.path.join(options.out, "abstract.log")) as stream:
        for line in stream:
            if line.startswith("abstract:"):
                print(line.rstrip())
    if error:
        failures.append(f"abstract: {error}")

    # the test modes' constraints on the netlist, func being read with the flat timing below
    for mode in ("shift", "capture", "mbist"):
        error = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/check_model.tcl"],
                    os.path.join(options.out, f"constraints_{mode}.log"),
                    {**environment, "VIEW_CORNER": "SS", "CHECK_SIDE": "constraints", "CHECK_MODE": mode})
        print(f"constraints {mode}: {error or 'read without warnings'}")
        if error:
            failures.append(f"constraints {mode}: {error}")

    # budgets and the one-instance parent
    ports = netlist_ports(os.path.join(options.views, "gypsum_pnt.v"))
    directions = port_bits(ports)
    write_parent(ports, os.path.join(options.out, "parent.v"))
    budgets, parent_lines, derate_lines = read_budgets(os.path.join(options.views, "gypsum_pnt_func.sdc"))
    if not derate_lines:
        raise SystemExit("gypsum_pnt_func.sdc: no global derates found")
    for name, entry in budgets.items():
        if directions.get(name) != entry["direction"]:
            raise SystemExit(f"{name}: budgeted as {entry['direction']}, netlist has {directions.get(name)}")
    references = sorted({entry["reference"] for entry in budgets.values()})
    with open(os.path.join(options.out, "budgets.tcl"), "w") as stream:
        stream.write(f"set budget_ports {{{tcl_list(sorted(budgets))}}}\n")
        stream.write(f"set reference_pins {{{tcl_list(references)}}}\n")
    print(f"model: {len(budgets)} budgeted ports, {len(references)} reference registers")

    rows = []
    worst = {}
    over = []
    for corner in options.corners:
        results = {}
        for side in ("flat", "parent", "parent_nominal"):
            if side != "flat":
                prefix = "port" if side == "parent" else "nominal"
                lines = parent_lines + derate_lines + INSTANCE_DERATES if side == "parent" else parent_lines
                write_parent_sdc(os.path.join(options.out, f"{side}_{corner}.sdc"), lines, budgets,
                                 results["flat"][f"{prefix}_reference"])
            error = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/check_model.tcl"],
                        os.path.join(options.out, f"{side}_{corner}.log"),
                        {**environment, "VIEW_CORNER": corner, "CHECK_SIDE": side})
            if error:
                failures.append(f"{side} {corner}: {error}")
                break
            results[side] = read_result(os.path.join(options.out, f"{side}_{corner}.txt"))
        if len(results) < 3:
            continue

        # the model against flat timing, with and without OCV
        pairs = {"ocv": (results["flat"]["port"], results["parent"]["port"]),
                 "nominal": (results["flat"]["nominal"], results["parent_nominal"]["port"])}
        groups = {}
        pathless = set()
        for name, entry in budgets.items():
            for timing, (flat, model) in pairs.items():
                if name not in flat or name not in model:
                    failures.append(f"{corner} {name}: no slack")
                    continue
                for index, check in enumerate(("setup", "hold")):
                    # a tied output has no path on either side
                    finite = (math.isfinite(flat[name][index]), math.isfinite(model[name][index]))
                    if finite == (False, False):
                        pathless.add(name)
                        continue
                    if False in finite:
                        failures.append(f"{corner} {check} {name}: a path on one side only")
                        continue
                    difference = model[name][index] - flat[name][index]
                    key = (corner, timing, check)
                    if key not in worst or abs(difference) > abs(worst[key][1]):
                        worst[key] = (name, difference)
                    if abs(difference) > TOLERANCE_PS:
                        over.append(key + (name, difference))
                    group = groups.setdefault((group_of(name, entry["direction"]), check), {})
                    for side, slack in (("flat " + timing, flat[name][index]), ("model " + timing, model[name][index])):
                        if side not in group or slack < group[side][1]:
                            group[side] = (name, slack)
        for (group, check), worst_of in sorted(groups.items()):
            rows.append((corner, group, check) + tuple(worst_of[side][1] for side in
                        ("flat ocv", "model ocv", "flat nominal", "model nominal")) + (worst_of["flat ocv"][0],))
        if pathless:
            print(f"{corner}: no path to or from {' '.join(sorted(pathless))} on either side")
        for timing in ("ocv", "nominal"):
            for check in ("setup", "hold"):
                name, difference = worst[(corner, timing, check)]
                count = sum(1 for item in over if item[:3] == (corner, timing, check))
                if count:
                    failures.append(f"{corner} {check} {'with' if timing == 'ocv' else 'without'} OCV: {count} ports "
                                    f"more than {TOLERANCE_PS:.0f} ps off the flat slack, {name} by {difference:+.1f} ps")

    # table
    table = os.path.join(options.out, "port_slacks.txt")
    with open(table, "w") as stream:
        stream.write(f"{'':30} {'with OCV':>28}   {'without OCV':>28}\n")
        stream.write(f"{'corner':6} {'ports':16} {'check':6}" + 2 * f" {'flat':>8} {'model':>8} {'diff':>8}  "
                     + "worst flat port\n")
        for corner, group, check, flat, model, flat_nominal, model_nominal, port in rows:
            stream.write(f"{corner:6} {group:16} {check:6} {flat:8.1f} {model:8.1f} {model - flat:8.1f}   "
                         f"{flat_nominal:8.1f} {model_nominal:8.1f} {model_nominal - flat_nominal:8.1f}  {port}\n")
        for (corner, timing, check), (name, difference) in sorted(worst.items()):
            stream.write(f"largest {check} difference at {corner} {'with' if timing == 'ocv' else 'without'} OCV: "
                         f"{difference:+.1f} ps ({name})\n")
    with open(table) as stream:
        print(stream.read().rstrip())
    with open(os.path.join(options.out, "over_tolerance.txt"), "w") as stream:
        for corner, timing, check, name, difference in over:
            stream.write(f"{corner} {timing} {check} {name} {difference:+.1f}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views-check: {'FAIL' if failures else 'pass'} ({len(failures)} problems, tolerance {TOLERANCE_PS:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
