#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import gen_cases
import gudgeon_model as model
from gen_cases import Case
from gen_eco1_cases import FILTER_GAIN, FILTER_KERNEL, detector_sample

# TOP SLICE CARRY
# The filter output adds the rounding bias to the sum in slices of bits 13:0,
# 27:14 and 41:28. The carry into the top slice needs bits 27:0 of the sum and
# the bias to reach 2^28. At GAIN 13 the bias is 4096 (4095 for a negative sum),
# so the sum must lie within 4096 below a multiple of 2^28. The kernel of the
# counters' filter case sets the sum of result n to
# 16384 x[n] - 8192 (x[n-1] + x[n+1]) + x[n-2] + x[n+2] from five weighted samples.

TOP_SLICE = 1 << 28


def probe(centre, sides, outer):
    # x[n] = centre, x[n-1] + x[n+1] = sides and x[n-2] + x[n+2] = outer
    return (outer // 2, sides // 2, centre, sides - sides // 2, outer - outer // 2)


# (centre, sides, outer) and the sum they give
PROBES = [
    probe(1000, 2001, 4097),        # -4095, rounds to 0
    probe(1000, 2001, 8191),        # -1, rounds to 0
    probe(1000, 2001, 4096),        # -4096, the tie -0.5, no carry
    probe(20000, 40001, 6000),      # -2192, rounds to 0
    probe(16384, 1, 4096),          # 2^28 - 4096, the tie 32767.5, saturates
    probe(16384, 1, 8191),          # 2^28 - 1, saturates
    probe(16384, 1, 4095),          # 2^28 - 4097, 32767, no carry
    probe(32768, 1, 5000),          # 2^29 - 3192, saturates
    probe(49152, 1, 8000),          # 3 * 2^28 - 192, saturates
    probe(0, 32769, 4097),          # -2^28 - 4095, rounds to -32768
    probe(0, 32769, 8191),          # -2^28 - 1, rounds to -32768
    probe(0, 32769, 4096),          # -2^28 - 4096, the tie -32768.5, saturates without carry
    probe(0, 65537, 6000),          # -2^29 - 2192, saturates
    probe(0, 65537, 8191),          # -2^29 - 1, saturates
    probe(30000, 60001, 5000),      # -3192, rounds to 0
]


def carries(acc, gain):
    bias = (1 << (gain - 1)) - (1 if acc < 0 else 0)
    return acc % TOP_SLICE + bias >= TOP_SLICE


def carry_row():
    samples = [0] * 6
    while len(samples) + 6 <= model.ROW_SAMPLES - 6:
        for target in PROBES[(len(samples) // 6) % len(PROBES)]:
            samples.append(detector_sample(target, model.ROW_OFFSET + len(samples), 0))
        samples.append(0)
    samples += [0] * (model.ROW_SAMPLES - len(samples))
    assert samples[0] <= gen_cases.ROW_SET.threshold and samples[-1] <= gen_cases.ROW_SET.threshold
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    gen_cases.CASES = out

    case = Case("rounding_carry", FILTER_GAIN, [carry_row()], kernel=FILTER_KERNEL)
    results = gen_cases.write_case(case, "model/gen_rounding_cases.py")
    carrying = [acc for acc in results.accumulators[0] if carries(acc, case.gain)]
    in_range = [acc for acc in carrying if not model.saturates16(model.rnd(acc, case.gain))]
    if len(carrying) < 40 or len(in_range) < 20:
        raise SystemExit(f"{case.name}: only {len(carrying)} sums carry into the top slice, {len(in_range)} of them in range")
    line = f"top slice carries: {len(carrying)} of {model.ROW_LENGTH} sums, {len(in_range)} of them in range"
    with open(out / case.name / "summary.txt", "a") as summary:
        summary.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
