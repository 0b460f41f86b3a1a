#!/usr/bin/env python3
"""Write the TAP sequence that runs and reads the memory test."""

import argparse
import sys

IDCODE = 0b0001
MBIST_CTRL = 0b1000
MBIST_RESULT = 0b1010
IR_CAPTURE = 0b0001
IDCODE_PART = 0x0A570001

CTRL_BITS = 3
RESULT_BITS = 117
CYCLE_FIELD = range(2, 18)

TCK_NS = 20
CORE_NS = 1
TEST_LIMIT_CYCLES = 8000

# The final result is captured no earlier than this many tck cycles after the
# Update-DR that starts the test: the specification's limit in core cycles,
# plus 10 tck for the start and done synchronizers and the core's wait for
# idle. A test that overruns the limit then reads back done 0.
CAPTURE_AFTER_START = TEST_LIMIT_CYCLES * CORE_NS // TCK_NS + 10

HEADER = """\
# written by scripts/mbist_tap_sequence.py
# gypsum_pnt memory test over the TAP: March C- on groups A and B
# one line per tck cycle: tms tdi tdo [result bit]
# tms and tdi are applied at the falling edge of tck, and tdo is compared at
# the next rising edge. X marks a tdo that is not compared. A fourth field
# gives the MBIST_RESULT bit that tdo carries in the final read.
# expected tdo is that of a part whose 11 macros all pass; the test length
# (MBIST_RESULT bits 17:2) is not compared here and must be below 8000 cycles
"""


class Sequence:
    def __init__(self):
        self.lines = []
        self.tck = 0
        self.marks = {}

    def comment(self, text):
        self.lines.append(f"# {text}")

    def cycle(self, tms, tdi=0, tdo="0", result_bit=None):
        line = f"{tms} {tdi} {tdo}"
        if result_bit is not None:
            line += f" {result_bit}"
        self.lines.append(line)
        self.tck += 1

    def reset(self):
        # Test-Logic-Reset from any state, then Run-Test/Idle
        for _ in range(5):
            self.cycle(1)
        self.cycle(0)

    def idle(self, count):
        for _ in range(count):
            self.cycle(0)

    def shift(self, tdi_bits, tdo_bits, result=False):
        # from Capture into Shift, every bit, then Exit1, Update, Run-Test/Idle
        self.cycle(0)
        last = len(tdi_bits) - 1
        for index, (tdi, tdo) in enumerate(zip(tdi_bits, tdo_bits)):
            self.cycle(int(index == last), tdi, tdo, index if result else None)
        self.cycle(1)
        self.marks["update"] = self.tck
        self.cycle(0)

    def scan_ir(self, instruction, name):
        self.comment(f"IR {name} ({instruction:04b}), Capture-IR gives {IR_CAPTURE:04b}")
        self.cycle(1)
        self.cycle(1)
        self.cycle(0)
        self.shift(bits(instruction, 4), [str(b) for b in bits(IR_CAPTURE, 4)])

    def scan_dr(self, tdi_bits, tdo_bits, text, result=False):
        self.comment(text)
        self.cycle(1)
        self.cycle(0)
        self.marks["capture"] = self.tck
        self.shift(tdi_bits, tdo_bits, result)


def bits(value, length):
    return [(value >> index) & 1 for index in range(length)]


def result_bits(done, busy):
    expected = ["0"] * RESULT_BITS
    expected[0] = str(done)
    expected[1] = str(busy)
    if done:
        for index in CYCLE_FIELD:
            expected[index] = "X"
    return expected


def build(revision):
    sequence = Sequence()
    idcode_value = revision << 28 | IDCODE_PART

    sequence.comment("reset the TAP")
    sequence.reset()

    sequence.scan_ir(IDCODE, "IDCODE")
    sequence.scan_dr([0] * 32, [str(b) for b in bits(idcode_value, 32)],
                     f"DR IDCODE, expect 0x{idcode_value:08X}")

    sequence.scan_ir(MBIST_RESULT, "MBIST_RESULT")
    sequence.scan_dr([0] * RESULT_BITS, result_bits(0, 0), "DR MBIST_RESULT, all zero before a test")

    sequence.scan_ir(MBIST_CTRL, "MBIST_CTRL")
    sequence.scan_dr([1, 1, 1], ["0", "0", "0"],
                     "DR MBIST_CTRL, start with groups A and B; captures no groups")
    start = sequence.marks["update"]

    sequence.comment("wait while the test starts")
    sequence.idle(16)

    sequence.scan_ir(MBIST_RESULT, "MBIST_RESULT")
    sequence.scan_dr([0] * RESULT_BITS, result_bits(0, 1), "DR MBIST_RESULT, busy while the test runs")

    # The reads that follow the wait take a fixed number of cycles up to the
    # final Capture-DR: IR, DR of MBIST_CTRL, IR, then Select-DR and Capture.
    reads_before_capture = 10 + (CTRL_BITS + 5) + 10 + 2
    wait = CAPTURE_AFTER_START - (sequence.tck - start) - reads_before_capture
    if wait < 0:
        sys.exit("the busy read runs past the end of the test")
    sequence.comment(f"wait {wait} tck cycles in Run-Test/Idle for the test to end")
    sequence.idle(wait)

    sequence.scan_ir(MBIST_CTRL, "MBIST_CTRL")
    sequence.scan_dr([0, 0, 0], ["0", "1", "1"], "DR MBIST_CTRL, captures groups A and B held, no start")

    sequence.scan_ir(MBIST_RESULT, "MBIST_RESULT")
    sequence.scan_dr([0] * RESULT_BITS, result_bits(1, 0),
                     "DR MBIST_RESULT, done, every macro passing", result=True)
    if sequence.marks["capture"] - start != CAPTURE_AFTER_START:
        sys.exit("final capture is not where the wait puts it")

    sequence.comment("end in Test-Logic-Reset")
    for _ in range(5):
        sequence.cycle(1)

    return HEADER + "\n".join(sequence.lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="handoff/mbist_tap_sequence.txt")
    parser.add_argument("--revision", type=int, default=2, help="the IDCODE version field")
    args = parser.parse_args()
    with open(args.out, "w") as file:
        file.write(build(args.revision))


if __name__ == "__main__":
    main()
