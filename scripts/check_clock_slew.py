import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SESSION_TIMEOUT = 1800
SUMMARY = re.compile(r"^clock slew (\w+) (\w+): (\d+) pins, worst ([\d.]+) ps at (\S+), (\d+) over the (\S+) ps limit, "
                     r"(\d+) unread$")


def arguments():
    parser = argparse.ArgumentParser(description="clock tree slew at every corner and mode")
    parser.add_argument("--flow", required=True, help="flow folder with final.odb")
    parser.add_argument("--spef", required=True, help="SPEF path with {corner}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def session(options, mode, corner):
    result = os.path.join(options.out, f"{mode}_{corner}.txt")
    log = os.path.join(options.out, f"{mode}_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = {**os.environ, "FLOW_DIR": options.flow, "SLEW_MODE": mode, "SLEW_CORNER": corner,
                   "SLEW_SPEF": options.spef.format(corner=corner), "SLEW_OUT": result}
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/clock_slew.tcl"]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            return mode, corner, None, [], f"timed out after {SESSION_TIMEOUT} s, see {log}"
    if done.returncode != 0 or not os.path.exists(result):
        with open(log) as stream:
            tail = " / ".join(stream.read().strip().splitlines()[-3:])
        return mode, corner, None, [], f"exit {done.returncode}: {tail}"
    with open(result) as stream:
        lines = stream.read().splitlines()
    match = SUMMARY.match(lines[-1]) if lines else None
    if not match or match.group(1) != mode or match.group(2) != corner:
        return mode, corner, None, [], f"{result}: summary not understood"
    return mode, corner, match, lines[:-1], None


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    failures = []
    rows = []
    jobs = [(mode, corner) for corner in options.corners for mode in options.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: session(options, *job), jobs))
    for mode, corner, match, details, error in results:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        pins, worst, where, over, limit, unread = (int(match.group(3)), float(match.group(4)), match.group(5),
                                                    int(match.group(6)), match.group(7), int(match.group(8)))
        rows.append((corner, mode, pins, worst, where, over, limit))
        if pins == 0:
            failures.append(f"{mode} {corner}: no clock tree pins found")
        if over:
            failures.append(f"{mode} {corner}: {over} pins over the {limit} ps limit, worst {worst:.1f} ps at {where}")
            for line in details[:10]:
                print(f"  {mode} {corner} {line}")
        if unread:
            failures.append(f"{mode} {corner}: {unread} pins without a slew")

    table = os.path.join(options.out, "clock_slew.txt")
    with open(table, "w") as stream:
        stream.write(f"{'corner':6} {'mode':8} {'pins':>6} {'worst ps':>9} {'over':>5} {'limit':>6}  worst pin\n")
        for corner, mode, pins, worst, where, over, limit in rows:
            stream.write(f"{corner:6} {mode:8} {pins:6d} {worst:9.1f} {over:5d} {limit:>6}  {where}\n")
    with open(table) as stream:
        print(stream.read().rstrip())
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock-slew: {'FAIL' if failures else 'pass'} ({len(failures)} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
