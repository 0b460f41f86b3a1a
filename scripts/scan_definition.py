#!/usr/bin/env python3
import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="writes the scan chain definition for hand-off")
    parser.add_argument("chains", help="chain list of the final database")
    parser.add_argument("shift_result", help="result of the scan shift simulation on the final netlist")
    parser.add_argument("output")
    return parser.parse_args()


def read_chains(path):
    chains = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"in": words[2], "out": words[3], "length": int(words[4]), "elements": []}
                chains[int(words[1])] = current
            elif words[0] in ("flop", "lockup") and current is not None and len(words) == 4:
                current["elements"].append((words[0], words[1].replace("\\", ""), words[2], words[3]))
            elif words[0] == "end":
                current = None
            else:
                sys.exit(f"{path} line {number}: cannot read '{line.strip()}'")
    return chains


def read_result(path):
    measured = {}
    verdict = None
    pattern = re.compile(r"^chain\s+(\d+) .*delay (\d+) inversion (\d) expected, (\d+) inversion (\d) measured, "
                         r"(\d+) bits compared, (\d+) mismatches, (\w+)$")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                chain = int(match.group(1))
                measured[chain] = {"delay": int(match.group(4)), "inversion": int(match.group(5)),
                                   "status": match.group(8)}
            elif line.startswith("SCAN SHIFT "):
                verdict = line.strip()
    if verdict is None or not verdict.startswith("SCAN SHIFT PASS"):
        sys.exit(f"{path}: the scan shift simulation did not pass ({verdict or 'no verdict'})")
    return measured


def main():
    options = arguments()
    chains = read_chains(options.chains)
    measured = read_result(options.shift_result)
    if sorted(chains) != list(range(16)):
        sys.exit(f"{options.chains}: chains {sorted(chains)}, expected 0 to 15")

    lines = [
        f"# written by scripts/scan_definition.py from {options.chains} and {options.shift_result}",
        "#",
        "# shift:   test_mode 1, scan_en 1, clk at 100 MHz (10 ns), clk_axil and tck held low",
        "# capture: test_mode 1, scan_en 0, clk pulses at 1.0 GHz (launch on capture)",
        "# in both modes the test muxes put clk on the clk_axil and tck trees, and the",
        "# reset synchronizers take rst_n, rst_axil_n and trst_n from the pins, which are",
        "# held high",
        "# a chain's bits leave scan_out after the given number of shift cycles, inverted",
        "# where the inversion is 1; segments list the clock tree of each run of flops",
        "# and the lockup latch (transparent while its clock is low) between runs",
        "",
    ]
    for number in range(16):
        chain = chains[number]
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        if len(flops) != chain["length"]:
            sys.exit(f"chain {number}: {len(flops)} flops listed, {chain['length']} in its header")
        if number not in measured or measured[number]["status"] != "pass":
            sys.exit(f"chain {number}: no passing shift result")
        lines.append(f"chain {number}")
        lines.append(f"  scan_in    {chain['in']}")
        lines.append(f"  scan_out   {chain['out']}")
        lines.append(f"  flops      {len(flops)}")
        lines.append(f"  lockups    {len(chain['elements']) - len(flops)}")
        lines.append(f"  shift      {measured[number]['delay']} cycles, inversion {measured[number]['inversion']}")
        position = 0
        segment = None
        for kind, name, master, root in chain["elements"]:
            if kind == "lockup":
                if segment:
                    lines.append(f"  segment    {segment[0]:<8} flops {segment[1]} to {position - 1}")
                    segment = None
                lines.append(f"  lockup     {name} {master}")
                continue
            if segment is None or segment[0] != root:
                if segment:
                    lines.append(f"  segment    {segment[0]:<8} flops {segment[1]} to {position - 1}")
                segment = (root, position)
            position += 1
        if segment:
            lines.append(f"  segment    {segment[0]:<8} flops {segment[1]} to {position - 1}")
        lines.append("end")
        lines.append("")
    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print(f"{options.output}: 16 chains, {sum(chains[n]['length'] for n in chains)} flops")


if __name__ == "__main__":
    main()
