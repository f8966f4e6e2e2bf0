#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import gen_cases
import gudgeon_model as model
from gen_cases import Case

LANES = 4
GAIN = gen_cases.WORKLOAD_GAIN
SHEPP_LOGAN = gen_cases.KERNEL_TAPS
FIRST_ZERO = SHEPP_LOGAN.index(0)

# KERNELS
# Zero runs of one to six words and one of 40 among the Shepp-Logan taps, where the
# taps are small enough that the rows stay in range. A run of four or more leaves row
# reads out, a shorter one kernel reads only. Beyond the taps' own zero tail lie
# islands of words whose low byte or bits 15:1 are zero, and the last three words,
# which are group 0's fill taps, are nonzero.
MIDDLE_RUNS = [(5, 1), (8, 2), (13, 3), (20, 4), (30, 5), (45, 6), (60, 40)]
MIDDLE_ISLANDS = {200: 256, 201: -256, 300: 1, 302: -1, 303: 1, 400: 256, 401: 1, 402: -256, 403: 2,
                  509: 1, 510: -1, 511: 1}

# No zero word: the Shepp-Logan taps, then +1 and -1 in turn, with words of a zero
# low byte and -32768 at the far end.
DENSE_ISLANDS = {200: 256, 201: -256, 384: 512, 511: -32768}

# The kernel that replaces the middle one: the Shepp-Logan taps up to 63 and zero
# beyond, so it is nonzero on the middle kernel's runs below 64.
SHORT_LENGTH = 64


def middle_kernel():
    kernel = [tap if k < FIRST_ZERO else 0 for k, tap in enumerate(SHEPP_LOGAN)]
    for start, length in MIDDLE_RUNS:
        kernel[start:start + length] = [0] * length
    for k, tap in MIDDLE_ISLANDS.items():
        kernel[k] = tap
    return kernel


def dense_kernel():
    kernel = [tap if k < FIRST_ZERO else (1 if k % 2 == 0 else -1) for k, tap in enumerate(SHEPP_LOGAN)]
    for k, tap in DENSE_ISLANDS.items():
        kernel[k] = tap
    return kernel


def short_kernel():
    return [tap if k < SHORT_LENGTH else 0 for k, tap in enumerate(SHEPP_LOGAN)]


ZERO_KERNEL = [0] * model.ROW_LENGTH


def zero_runs(values):
    # (start, length) of each run of zeros
    runs = []
    start = None
    for i, value in enumerate(list(values) + [1]):
        if value == 0 and start is None:
            start = i
        elif value != 0 and start is not None:
            runs.append((start, i - start))
            start = None
    return runs


# SKIPS
# The plan's rule for a kernel written as a whole since rst_n: a group's first kernel
# read is made, any other read of a zero word is left out, and a row read is left out
# where its slot and the three before it all leave out their kernel read.

SLOTS = model.ROW_LENGTH // LANES * model.ROW_LENGTH


def left_out(kernel):
    kernel_reads = 0
    row_reads = 0
    for group in range(model.ROW_LENGTH // LANES):
        last = group * LANES + LANES - 1
        history = []
        for slot in range(model.ROW_LENGTH):
            zero = slot > 0 and kernel[abs(last - 511 + slot)] == 0
            kernel_reads += zero
            history = (history + [zero])[-LANES:]
            row_reads += len(history) == LANES and all(history)
    return kernel_reads, row_reads


# ROWS

def ellipse_row(rng, centre, half_width):
    mu = gen_cases.ROW_SET.mu / 65536
    return [model.clamp(gen_cases.q412(gen_cases.chord(u, centre, half_width, 250, mu)) + round(rng.gauss(0, 6)),
                        0, model.SAMPLE_MAX) for u in range(model.ROW_SAMPLES)]


# Zero samples alone and in runs of two to six and of 40, then every other sample,
# inside an untruncated ellipse.
ZERO_SAMPLES = [(40, 1), (42, 1), (50, 2), (60, 3), (70, 4), (80, 5), (90, 6), (150, 40)]
ALTERNATE_ZEROS = range(250, 270, 2)


def zero_row(rng):
    samples = ellipse_row(rng, 192, 170)
    for start, length in ZERO_SAMPLES:
        samples[start:start + length] = [0] * length
    for position in ALTERNATE_ZEROS:
        samples[position] = 0
    assert samples[0] <= gen_cases.ROW_SET.threshold and samples[-1] <= gen_cases.ROW_SET.threshold
    return samples


def case_rows(rng):
    # truncated at both ends, so that the far taps meet extension values
    return [ellipse_row(rng, 190, 240), zero_row(rng)]


# FILES

GENERATOR = "model/gen_power15_cases.py"


def write_rows_case(case, row_kernels):
    # a row case whose rows may each have a kernel of their own, written in row order
    folder = gen_cases.CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    results = gen_cases.case_results(case)
    intake = results.intake
    filtered = [model.ramp_filter(r.weighted, kernel, case.gain) for r, kernel in zip(intake, row_kernels)]
    accumulators = [model.filter_accumulators(r.weighted, kernel) for r, kernel in zip(intake, row_kernels)]
    frow = model.stream_words(filtered, [row == 0 for row in range(len(case.rows))])

    gen_cases.write_lines(folder, "counts.hex", [f"{value:08x}" for value in results.counts])
    gen_cases.write_lines(folder, "regs.hex", [f"{phase:01x}{address:04x}{data & 0xFFFFFFFF:08x}"
                                               for phase, address, data in results.writes])
    gen_cases.write_lines(folder, "det.hex", [f"{word:05x}" for word in results.det])
    gen_cases.write_lines(folder, "frow.hex", [f"{word:05x}" for word in frow])
    gen_cases.write_lines(folder, "band.hex", [])
    gen_cases.write_lines(folder, "vox.hex", [])
    gen_cases.write_lines(folder, "rows.hex", [f"{value:04x}" for r in intake for value in r.weighted])

    rewrites = [(row, kernel) for row, kernel in enumerate(row_kernels) if row > 0 and kernel != row_kernels[row - 1]]
    if rewrites:
        lines = [f"{len(rewrites):08x}"]
        for row, kernel in rewrites:
            lines += [f"{row:08x}"] + [f"{tap & 0xFFFFFFFF:08x}" for tap in kernel]
        gen_cases.write_lines(folder, "rewrites.hex", lines)
    (folder / "GENERATED").write_text(f"Generated by {GENERATOR}; do not edit.\n")

    summary = gen_cases.summarize(case, results.counts, intake, filtered, accumulators, [])
    for row, (r, kernel) in enumerate(zip(intake, row_kernels)):
        words = sum(tap == 0 for tap in kernel)
        runs = [length for start, length in zero_runs(kernel) if start + length < model.ROW_LENGTH]
        kernel_reads, row_reads = left_out(kernel)
        sample_runs = [length for start, length in zero_runs(r.weighted)]
        summary.append(f"row {row}: kernel with {words} zero words, runs before the last word "
                       f"{sorted(set(runs)) or 'none'}; left out a row: {kernel_reads} kernel reads, "
                       f"{row_reads} row reads of {SLOTS}; zero samples in the buffer "
                       f"{sum(sample_runs)} in {len(sample_runs)} runs, longest {max(sample_runs, default=0)}")
    if rewrites:
        summary.append("kernel rewritten before rows " + ", ".join(str(row) for row, _ in rewrites))
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print()
    return filtered, accumulators


def check_case(name, filtered, accumulators, gain):
    # the rows must come out mostly in range, so that a wrong tap shows at the port
    outputs = [y for row in filtered for y in row]
    saturated = sum(model.saturates16(model.rnd(acc, gain)) for row in accumulators for acc in row)
    if saturated > len(outputs) // 10:
        raise SystemExit(f"{name}: {saturated} of {len(outputs)} filtered samples saturate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    gen_cases.CASES = Path(args.out)
    rng = random.Random(20261501)

    middle = middle_kernel()
    dense = dense_kernel()
    short = short_kernel()
    assert any(length >= 4 for start, length in zero_runs(middle) if start < FIRST_ZERO)
    assert 0 not in dense
    assert any(short[k] != 0 for k in range(model.ROW_LENGTH) if middle[k] == 0)
    assert max(k for k, tap in enumerate(short) if tap) < max(k for k, tap in enumerate(middle) if tap)

    cases = [(Case("pw_middle", GAIN, case_rows(rng), kernel=middle), [middle, middle]),
             (Case("pw_dense", GAIN, case_rows(rng), kernel=dense), [dense, dense]),
             (Case("pw_zero", GAIN, case_rows(rng), kernel=ZERO_KERNEL), [ZERO_KERNEL, ZERO_KERNEL])]
    rows = case_rows(rng) + [ellipse_row(rng, 200, 230)]
    cases.append((Case("pw_rewrite", GAIN, rows, kernel=middle), [middle, short, ZERO_KERNEL]))

    for case, row_kernels in cases:
        filtered, accumulators = write_rows_case(case, row_kernels)
        if case.name != "pw_zero":
            check_case(case.name, filtered, accumulators, case.gain)
        elif any(any(row) for row in filtered):
            raise SystemExit("pw_zero: a row filters to other values than zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
