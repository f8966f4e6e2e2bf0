#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

import gen_cases
import gudgeon_model as model
import review_cases
from gen_cases import Case

ROOT = Path(__file__).resolve().parent.parent
ONE = model.ONE
INT_MAX = (1 << 31) - 1
INT_MIN = -(1 << 31)


# FILTER CASE
# With h[0] = 2^14, h[1] = -2^13, h[2] = 1 and GAIN 13 a sample's result is
# 2*x[n] - x[n-1] - x[n+1] + (x[n-2] + x[n+2]) / 2^13 before rounding, so five
# weighted samples set it exactly.

FILTER_GAIN = 13
FILTER_KERNEL = [16384, -8192, 1] + [0] * (model.ROW_LENGTH - 3)

# x[n-2], x[n-1], x[n], x[n+1], x[n+2] and the result they give
PROBES = [
    (0, 1, 16384, 0, 0),            # 32767, in range
    (0, 0, 16384, 0, 0),            # 32768, saturated
    (2048, 1, 16384, 0, 2048),      # 32767.5 rounds to 32768, saturated
    (2048, 1, 16384, 0, 2047),      # just below the tie, in range
    (0, 16384, 0, 16384, 0),        # -32768, in range
    (0, 16384, 0, 16385, 0),        # -32769, saturated
    (2048, 16384, 0, 16385, 2048),  # -32768.5 rounds to -32769, saturated
    (2048, 16384, 0, 16385, 2049),  # just inside the tie, in range
]


def detector_sample(target, address, row):
    # the detector sample whose cosine-weighted value is exactly target
    weight = model.cosine_weight(address, row, gen_cases.ROW_SET)
    guess = target * 32768 // max(weight, 1)
    for sample in range(max(0, guess - 4), min(model.SAMPLE_MAX, guess + 4) + 1):
        if model.weigh(sample, weight) == target:
            return sample
    raise ValueError(f"no sample weighs {target} at address {address}")


def smooth_run(length):
    return [20000 + round(3000 * math.sin(i / 9)) for i in range(length)]


def filter_row(rng):
    # detector samples; only the probes are set through their weighted values
    samples = [0] * 6
    for probe in PROBES:
        for target in probe:
            samples.append(detector_sample(target, model.ROW_OFFSET + len(samples), 0))
        samples += [0, 0, 0]
    samples += [65535 if i % 2 == 0 else 0 for i in range(48)]
    samples += smooth_run(30)
    samples += [0 if i % 2 == 0 else 65535 for i in range(40)]
    for _ in range(100):
        pick = rng.random()
        samples.append(65535 if pick < 0.45 else 0 if pick < 0.9 else rng.randint(0, 65535))
    samples += [65535 if i % 2 == 0 else 0 for i in range(model.ROW_SAMPLES - 6 - len(samples))] + [0] * 6
    assert samples[0] <= gen_cases.ROW_SET.threshold and samples[-1] <= gen_cases.ROW_SET.threshold
    return samples


# STOP CASE
# One row sent STOP_ROWS times in one view. Even buffer samples hold 2000 and odd
# ones 0, and the taps alternate in sign, so every result lies far outside 16 bits
# with the sign of (-1)^n, whatever the row's cosine weight.

STOP_ROWS = 129
STOP_KERNEL = [16384 if k % 2 == 0 else -16384 for k in range(model.ROW_LENGTH)]


def stop_row():
    samples = [2000 if (model.ROW_OFFSET + i) % 2 == 0 else 0 for i in range(model.ROW_SAMPLES)]
    assert max(samples) <= gen_cases.ROW_SET.threshold
    return samples


def repeated_flags(case, results, repeats):
    # every row index of the view must give row 0's filtered samples and flags
    samples = case.rows[0]
    flags = []
    for row in range(repeats):
        weighted = model.intake_row(samples, row, gen_cases.ROW_SET).weighted
        accumulators = model.filter_accumulators(weighted, case.kernel)
        if model.ramp_filter(weighted, case.kernel, case.gain) != results.filtered[0]:
            raise SystemExit(f"{case.name}: row {row} filters differently from row 0")
        flags += model.filter_saturations(accumulators, case.gain)
    if flags[:model.ROW_LENGTH] != results.filter_saturated:
        raise SystemExit(f"{case.name}: the flags of row 0 differ from the case's")
    return flags


# VOXEL CASES
# W is 1.5 everywhere and V depends on z alone, so pass r holds the z slices
# whose detector row lies between r and r + 1. U steps across band column 255.5,
# where the band changes sign, so both ends of the 32-bit range are reached.

def flat_matrix(u_start, u_per_x, u_per_y, rows_per_z):
    w = 3 * ONE // 2
    u_row = [round(1.5 * u_per_x * ONE), round(1.5 * u_per_y * ONE), 0, round(1.5 * u_start * ONE)]
    v_row = [0, 0, round(w * rows_per_z), 0]
    return u_row + v_row + [0, 0, 0, w]


def signed_band(rng, spread):
    rows = []
    for _ in range(model.VIEW_ROWS):
        row = []
        for j in range(model.ROW_LENGTH):
            pick = rng.random()
            if pick < spread:
                value = 32767 if j < 256 else -32768
            else:
                value = rng.randint(12000, 30000) * (1 if j < 256 else -1)
            row.append(value)
        rows.append(row)
    return rows


def limit_volume(visits, rng, shares):
    # old values placed against the contribution: saturated by a random margin,
    # by exactly one, summing exactly to the limit, or in mid-range
    volume = {}
    for v in visits:
        if not v.projection.on_detector:
            continue
        address = model.voxel_address(v.x, v.y, v.z)
        pick = rng.random()
        top = v.cont >= 0
        limit = INT_MAX if top else INT_MIN
        margin = abs(v.cont)
        if pick < shares[0] and margin > 0:
            gap = rng.randint(0, margin - 1)
        elif pick < shares[1] and margin > 0:
            gap = margin - 1
        elif pick < shares[2]:
            gap = margin
        else:
            volume[address] = rng.randint(-(1 << 30), 1 << 30)
            continue
        volume[address] = limit - gap if top else limit + gap
    return volume


class ZeroVolume(dict):
    def __missing__(self, address):
        return 0


def voxel_case(name, matrix, window, band, rng, shares):
    # a first pass over a volume of zeros gives each voxel's contribution
    probe, _ = model.gather_view(matrix, window, band, ZeroVolume())
    volume = limit_volume(probe, rng, shares)
    return Case(name, gen_cases.WORKLOAD_GAIN, [], [(matrix, window, band)], volume)


# FILES

def write_saturations(folder, results, filter_total=None):
    folder.mkdir(parents=True, exist_ok=True)
    if not (folder / "GENERATED").exists():
        (folder / "GENERATED").write_text("Generated by model/gen_eco1_cases.py; do not edit.\n")
    if filter_total is None:
        filter_total = sum(results.filter_saturated)
    gen_cases.write_lines(folder, "saturated.hex", [f"{filter_total:08x}",
                                                    f"{sum(results.voxel_saturated):08x}"])
    gen_cases.write_lines(folder, "frow_sat.hex", [f"{int(flag)}" for flag in results.filter_saturated])
    gen_cases.write_lines(folder, "vox_sat.hex", [f"{int(flag)}" for flag in results.voxel_saturated])


def review_saturate():
    # rebuilt as model/review_cases.py builds it; the committed requests must match
    for case in review_cases.edge_cases(random.Random(7)):
        if case.name == "rv_saturate":
            results = gen_cases.case_results(case)
            committed = (ROOT / "tests" / "cases" / "review16" / "rv_saturate" / "vox.hex").read_text().split()
            if committed != gen_cases.vox_lines(results.requests):
                raise SystemExit("rv_saturate: the rebuilt requests differ from tests/cases/review16")
            return results
    raise SystemExit("rv_saturate is not among the review cases")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    gen_cases.CASES = out
    rng = random.Random(20260101)

    cases = [Case("eco1_filter", FILTER_GAIN, [filter_row(rng)], kernel=FILTER_KERNEL)]
    cases.append(voxel_case("eco1_voxel", flat_matrix(215.5, 5, 1 / 64, 1 / 64), model.Window(0, 17, 0, 15, 0, 255),
                            signed_band(rng, 0.0), rng, (0.94, 0.96, 0.98)))
    cases.append(voxel_case("eco1_mixed", flat_matrix(252, 2, 1 / 8, 2 / 3), model.Window(0, 4, 0, 3, 0, 255),
                            signed_band(rng, 0.1), rng, (0.5, 0.6, 0.7)))
    for case in cases:
        results = gen_cases.write_case(case, "model/gen_eco1_cases.py")
        write_saturations(out / case.name, results)
    stop = Case("eco1_stop", FILTER_GAIN, [stop_row()], kernel=STOP_KERNEL)
    results = gen_cases.write_case(stop, "model/gen_eco1_cases.py")
    flags = repeated_flags(stop, results, STOP_ROWS)
    write_saturations(out / stop.name, results, sum(flags))
    gen_cases.write_lines(out / stop.name, "repeat.hex", [f"{STOP_ROWS:08x}"])
    line = f"sent {STOP_ROWS} times in one view: {sum(flags)} of {len(flags)} filtered samples saturated"
    with open(out / stop.name / "summary.txt", "a") as summary:
        summary.write(line + "\n")
    print(line)

    results = review_saturate()
    write_saturations(out / "rv_saturate", results)
    print(f"rv_saturate: {sum(results.voxel_saturated)} of {len(results.voxel_saturated)} new voxel values saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
