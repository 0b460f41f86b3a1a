#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import pnt_model as model


def to_array(samples):
    return np.array([[complex(a, b) for a, b in row] for row in samples])


def float_compensate(values, coef):
    taps = [complex(c[0], c[1]) / 16384.0 for c in coef]
    return taps[1] * values + taps[0] * np.roll(values, -1, axis=-1) + taps[2] * np.roll(values, 1, axis=-1)


def error_ratio(values, ideal):
    return np.sum(np.abs(values - ideal) ** 2) / np.sum(np.abs(ideal) ** 2)


def common_phase_deg(values, ideal):
    return np.degrees(np.angle(np.sum(values * np.conj(ideal))))


def gain_error(values, ideal):
    gain = np.sum(values * np.conj(ideal)) / np.sum(np.abs(ideal) ** 2)
    return abs(gain - 1.0) ** 2


def output_error(output, x):
    xo = np.array([complex(a, b) for a, b, _ in output]) / 65536.0
    go = np.array([g for _, _, g in output]) / 65536.0
    return np.sum(np.abs(xo - go * x) ** 2) / np.sum(np.abs(go * x) ** 2)


def db(ratio):
    return 10.0 * np.log10(ratio)


def measure(symbol, slot, result, sigma2):
    ideal = symbol["ideal"]
    clean = symbol["grid_clean"]
    grid = symbol["grid"]
    rows = []

    # level difference alone, without phase-noise compensation
    gain = gen_vectors.dbfs(slot["ce_level"]) / gen_vectors.dbfs(slot["level"])
    rows.append({
        "z": error_ratio(gain * to_array(grid), ideal),
        "phase_noise": error_ratio(gain * clean, ideal),
        "cpe": common_phase_deg(clean, ideal),
        "gain": gain_error(gain * clean, ideal),
        "output": None,
    })

    # C(0) to C(N-1) as used by the passes, then C(N) for an output-only pass
    sets = [p["coef_in"] for p in result["passes"]] + [result["coef"]]
    for index, coef in enumerate(sets):
        if index < len(result["passes"]):
            z = result["passes"][index]["z"]
        else:
            z = model.compensate(grid, coef)
        noise_free = float_compensate(clean, coef)
        rows.append({
            "z": error_ratio(to_array(z), ideal),
            "phase_noise": error_ratio(noise_free, ideal),
            "cpe": common_phase_deg(noise_free, ideal),
            "gain": gain_error(noise_free, ideal),
            "output": output_error(model.reequalize(slot["ce"], z, sigma2), symbol["x"]),
        })
    return rows


def run(slots, seed, ctrl_iter):
    link = gen_vectors.Link(seed, modulation="16qam", snr_db=25.0, level=-9.0, ce_level=-6.0)
    sigma2 = gen_vectors.sigma2_for(link)
    tracker = model.Tracker()
    tracker.sigma2 = sigma2
    tracker.write_ctrl(ctrl_iter)
    records = []
    for number in range(slots):
        slot = link.slot(model.SYMBOLS_PER_SLOT, new_channel=number > 0)
        for sym, symbol in enumerate(slot["symbols"]):
            result = tracker.process(number % 4, sym, symbol["grid"], slot["ce"], symbol["soft"])
            records.append({"slot": number, "sym": sym, "rows": measure(symbol, slot, result, sigma2)})
    return records


def average(records, stage, field):
    return db(np.mean([r["rows"][stage][field] for r in records]))


def rms_cpe(records, stage):
    return np.sqrt(np.mean([r["rows"][stage]["cpe"] ** 2 for r in records]))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def stage_rows(records, names, iterations):
    rows = []
    for stage, name in enumerate(names):
        output = "{:.2f}".format(average(records, stage, "output")) if stage >= iterations else "-"
        rows.append([
            name,
            "{:.2f}".format(average(records, stage, "z")),
            "{:.2f}".format(average(records, stage, "phase_noise")),
            "{:.2f}".format(rms_cpe(records, stage)),
            "{:.2f}".format(average(records, stage, "gain")),
            output,
        ])
    return rows


def main():
    parser = argparse.ArgumentParser(description="residual error of the tracker by pass and by symbol")
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--seed", type=int, default=101)
    parser.add_argument("--iter", type=int, default=0, help="CTRL.ITER")
    arguments = parser.parse_args()

    records = run(arguments.slots, arguments.seed, arguments.iter)
    settled = [r for r in records if r["slot"] > 0]
    iterations = len(settled[0]["rows"]) - 2
    names = ["gain only"] + ["pass {} (C({}))".format(i, i - 1) for i in range(1, iterations + 1)]
    names.append("output-only pass (C({}))".format(iterations))
    header = ["compensation", "Z EVM (dB)", "noise-free error (dB)", "rms CPE (deg)", "complex gain error (dB)",
              "output EVM (dB)"]

    print("seed {}, {} slots, N = {}".format(arguments.seed, arguments.slots, iterations))
    print()
    print("slots 1 to {}, {} symbols".format(arguments.slots - 1, len(settled)))
    print(table(header, stage_rows(settled, names, iterations)))
    print()

    first = [r for r in records if r["slot"] == 0 and r["sym"] == 0]
    print("slot 0, symbol 0, from the identity")
    print(table(header, stage_rows(first, names, iterations)))
    print()

    rows = []
    for sym in range(model.SYMBOLS_PER_SLOT):
        chosen = [r for r in settled if r["sym"] == sym]
        rows.append([sym] + ["{:.2f}".format(average(chosen, stage, "phase_noise"))
                             for stage in (0, 1, iterations, iterations + 1)]
                    + ["{:.2f}".format(average(chosen, stage, "output")) for stage in (iterations, iterations + 1)])
    header = ["symbol", "gain only", "pass 1", "pass {}".format(iterations), "output-only",
              "output pass {}".format(iterations), "output output-only"]
    print("noise-free error and output EVM (dB) by symbol, slots 1 to {}".format(arguments.slots - 1))
    print(table(header, rows))


if __name__ == "__main__":
    main()
