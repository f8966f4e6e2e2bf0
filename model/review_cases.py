#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import gen_cases
import gudgeon_model as model
from gen_cases import Case, Volume, extreme_band, smooth_band

ONE = model.ONE


def row(p1, p2, p3, p4):
    return [p1, p2, p3, p4]


# EDGE VIEWS

def far_column():
    # one column at (255, 255), one voxel in every pass 0 to 254
    w = 81920
    matrix = row(w, 0, 0, 2 * w) + row(0, 0, w, -w // 2) + row(0, 0, 0, w)
    return matrix, model.Window(255, 255, 255, 255, 0, 255)


def near_corner():
    # W = 1 exactly (r0 = T[0], q = -255), U around zero so that u rounds to 0 or -1
    matrix = row(64, 1000, 0, -130) + row(0, 0, ONE, ONE // 4) + row(0, 0, 0, ONE)
    return matrix, model.Window(0, 3, 0, 1, 0, 3)


def depth_edges():
    # W from 2^16 - 2 to 2^16 + 3 on line 0 and from 2^17 - 3 to 2^17 + 2 on line 1
    matrix = row(0, 0, 0, 1000000) + row(0, 0, 98304, 0) + row(1, 65535, 0, 65534)
    return matrix, model.Window(0, 5, 0, 1, 0, 255)


def column_511():
    # W = 2^17 - 1, U from 2^26 - 2048 across 2^26: iu = 511 on x 0..3, U saturated from x 4
    matrix = row(512, 0, 0, (1 << 26) - 2048) + row(0, 0, 131071, 65535) + row(0, 0, 0, 131071)
    return matrix, model.Window(0, 15, 0, 0, 0, 255)


def late_planes():
    # planes 0 to 20 invalid (q3 <= 0), so the first pass that emits is 21
    matrix = (row(40, 30, -25600, 9830400) + row(300, -200, -5120, 2949120)
              + row(50, 20, -256, 98304))
    return matrix, model.Window(10, 17, 20, 23, 0, 255)


def negative_ties():
    # W = 2^17 - 1 gives rW = 32768, so U = -256 makes U*rW = -2^23, a tie that rounds to u = -1
    matrix = row(1, 0, 0, -262) + row(0, 0, 131071, 65535) + row(0, 0, 0, 131071)
    return matrix, model.Window(0, 12, 7, 7, 0, 255)


def far_edge_lines():
    # the single column x = 255 on every line at z = 0, in a pass that moves with y
    matrix = row(0, 0, 0, 200 * ONE) + row(0, 58982, ONE, 19661) + row(0, 0, 0, ONE + ONE // 2)
    return matrix, model.Window(255, 255, 0, 255, 0, 0)


def steep_corner():
    # planes falling in x and y, window in the corner x 246..255, y 0..9, z 240..255
    matrix = (gen_cases.affine((1.5, 0.25, 0.125), 300.0, (250, 5, 248))
              + gen_cases.affine((1.875, 2.5, 1.25), 200.0, (250, 5, 248))
              + [0, 0, 0, gen_cases.fixed(1.25)])
    return matrix, model.Window(246, 255, 0, 9, 240, 255)


def edge_last():
    # plane 100 is the last valid one, with c = -2^31 exactly; plane 101 has q3 > 0 and
    # c below -2^31, so passes 100 to 254 emit nothing. The window lies beside the next
    # view's, so that no request of that view fits a pass of this one.
    depth = 3000
    slope = round(depth * (32768 + 128) / 499)
    matrix = (row(0, 0, 100 * 64, 100 * 98304)
              + row(-slope, -slope, depth + 100 * 64, (1 << 15) * depth + 100 * 98304)
              + row(0, 0, 64, 98304))
    return matrix, model.Window(244, 249, 250, 255, 0, 255)


def edge_first():
    # planes up to 99 have q3 > 0 and c above 2^31 - 1, and plane 100, the first valid
    # one, has c = 2^31 - 22, the largest that its q3 of 3000 gives inside 32 bits
    depth = 3000
    slope = round(depth * (32768 - 128) / 505)
    matrix = (row(0, 0, -100 * 64, 100 * 98304)
              + row(slope, slope, depth - 100 * 64, 1 - (1 << 15) * depth + 100 * 98304)
              + row(0, 0, -64, 98304))
    return matrix, model.Window(250, 255, 250, 255, 0, 255)


# RANDOM VIEWS

def random_view(rng):
    while True:
        size = [rng.randint(1, 10) for _ in range(2)]
        x_lo = rng.choice([0, 255 - size[0] + 1, rng.randint(0, 255 - size[0] + 1)])
        y_lo = rng.choice([0, 255 - size[1] + 1, rng.randint(0, 255 - size[1] + 1)])
        z_lo = rng.choice([0, rng.randint(0, 255)])
        z_hi = rng.choice([255, rng.randint(z_lo, 255)])
        window = model.Window(x_lo, x_lo + size[0] - 1, y_lo, y_lo + size[1] - 1, z_lo, z_hi)
        anchor = ((x_lo + window.x_hi) // 2, (y_lo + window.y_hi) // 2, (z_lo + z_hi) // 2)
        depth = rng.uniform(1.0, 2.0)
        depth_gradient = [rng.uniform(-1, 1) * rng.choice([0, 0.001, 0.004]) for _ in range(3)]
        rows_per_z = rng.uniform(-1.5, 1.5)
        matrix = (gen_cases.affine([depth * rng.uniform(-2, 2) for _ in range(3)],
                                   depth * rng.uniform(-20, 530), anchor)
                  + gen_cases.affine([depth * rng.uniform(-2, 2), depth * rng.uniform(-2, 2),
                                      depth * rows_per_z], depth * rng.uniform(-5, 260), anchor)
                  + gen_cases.affine(depth_gradient, depth, anchor))
        if all(-(1 << 19) <= p < (1 << 19) for i, p in enumerate(matrix) if i % 4 != 3) and \
                all(-(1 << 27) <= p < (1 << 27) for i, p in enumerate(matrix) if i % 4 == 3):
            counts = model.view_counts(matrix, window)
            if counts.on_detector and counts.enumerated < 3000:
                return matrix, window


# CASES

def edge_cases(rng):
    band = extreme_band(rng)
    near_band = extreme_band(rng)
    depth_band = smooth_band(rng)
    column_band = extreme_band(rng)
    return [Case("rv_edges", gen_cases.WORKLOAD_GAIN, [],
                 [(*far_column(), band), (*near_corner(), near_band),
                  (*depth_edges(), depth_band), (*column_511(), column_band)],
                 Volume(21, 0.4, 1 << 19)),
            Case("rv_signs", gen_cases.WORKLOAD_GAIN, [],
                 [(*late_planes(), extreme_band(rng)), (*negative_ties(), extreme_band(rng)),
                  (*far_edge_lines(), smooth_band(rng)), (*steep_corner(), extreme_band(rng))],
                 Volume(22, 0.4, 1 << 19)),
            Case("rv_saturate", gen_cases.WORKLOAD_GAIN, [],
                 [(*edge_last(), extreme_band(rng)), (*edge_first(), smooth_band(rng))],
                 Volume(23, 0.4, 1 << 19)),
            Case("rv_depth", gen_cases.WORKLOAD_GAIN, [], [(*depth_edges(), depth_band)],
                 Volume(21, 0.4, 1 << 19))]


def random_cases(rng, count):
    cases = []
    for index in range(count):
        views = [(*random_view(rng), extreme_band(rng) if rng.random() < 0.5 else smooth_band(rng))
                 for _ in range(4)]
        cases.append(Case(f"rv_random{index}", gen_cases.WORKLOAD_GAIN, [], views,
                          Volume(100 + index, 0.3, 1 << 19)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--random", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--cases", nargs="+", help="write only the cases of these names")
    args = parser.parse_args()
    gen_cases.CASES = Path(args.out)
    rng = random.Random(args.seed)
    for case in edge_cases(rng) + random_cases(rng, args.random):
        if not args.cases or case.name in args.cases:
            gen_cases.write_case(case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
