#!/usr/bin/env python3
import argparse
import functools
import random
import sys
from fractions import Fraction

import gudgeon_model as model


def round_half_away(value):
    magnitude = (abs(value.numerator) * 2 + value.denominator) // (2 * value.denominator)
    return -magnitude if value < 0 else magnitude


def restart_points(samples, threshold):
    # found from the samples alone, without the model's own test
    points = [0]
    for i in range(1, len(samples)):
        if samples[i] > threshold >= samples[i - 1]:
            points.append(i)
    return points


def direct_window(samples, i, last_restart):
    first = max(last_restart, i - model.FIT_TAPS + 1)
    return {15 - (i - j): samples[j] for j in range(first, i + 1)}


def least_squares(points):
    # exact fit x(k) = c + g*(k - 15) over the occupied positions
    n = len(points)
    if n == 1:
        return Fraction(next(iter(points.values()))), Fraction(0)
    mean_k = Fraction(sum(points), n)
    mean_x = Fraction(sum(points.values()), n)
    spread = sum((k - mean_k) ** 2 for k in points)
    slope = sum((k - mean_k) * (x - mean_x) for k, x in points.items()) / spread
    return mean_x + slope * (15 - mean_k), slope


@functools.lru_cache(maxsize=None)
def coefficient_errors(n):
    # exact S0 and S1 weights of c and g, against the rounded table entries
    positions = range(16 - n, 16)
    if n == 1:
        exact = (Fraction(1), Fraction(0), Fraction(0), Fraction(0))
    else:
        count = Fraction(n)
        sum_t = Fraction(sum(k - 15 for k in positions))
        sum_tt = Fraction(sum((k - 15) ** 2 for k in positions))
        det = count * sum_tt - sum_t * sum_t
        # c = (sum_tt*S0 - sum_t*(S1 - 15*S0)) / det, g = (count*(S1 - 15*S0) - sum_t*S0) / det
        exact = ((sum_tt + 15 * sum_t) / det, -sum_t / det,
                 (-sum_t - 15 * count) / det, count / det)
    table = model.FIT_TABLE[n]
    return [Fraction(entry, 1 << 22) - value for entry, value in zip(table, exact)], exact, table


def check_table(failures):
    for n in range(1, model.FIT_TAPS + 1):
        errors, exact, table = coefficient_errors(n)
        for name, entry, value in zip("ABCD", table, exact):
            if entry != round_half_away(value * (1 << 22)):
                failures.append(f"table {name}_{n} = {entry}, exact {value}")
            if not -(1 << 27) <= entry < (1 << 27):
                failures.append(f"table {name}_{n} = {entry} exceeds 28 bits")


def random_row(rng, threshold):
    samples = []
    high = rng.random() < 0.7
    while len(samples) < model.ROW_SAMPLES:
        length = rng.choice([1, 1, 2, 3, 5, 8, 15, 16, 17, 30, 60])
        for _ in range(length):
            if high:
                kind = rng.random()
                if kind < 0.1:
                    value = model.SAMPLE_MAX
                elif kind < 0.2:
                    value = threshold + 1
                else:
                    value = rng.randint(threshold + 1, model.SAMPLE_MAX)
            else:
                value = rng.choice([0, threshold, rng.randint(0, threshold)])
            samples.append(value)
        high = not high
    return samples[:model.ROW_SAMPLES]


def check_row(samples, threshold, failures, stats):
    windows = model.fit_trace(samples, threshold)
    restarts = restart_points(samples, threshold)
    last_restart = 0
    for i, window in enumerate(windows):
        if i in restarts:
            last_restart = i
        points = direct_window(samples, i, last_restart)
        s0 = sum(points.values())
        s1 = sum(k * x for k, x in points.items())
        if (window.s0, window.s1, window.n) != (s0, s1, len(points)):
            failures.append(f"sample {i}: S0 {window.s0} S1 {window.s1} n {window.n}, "
                            f"direct {s0} {s1} {len(points)}")
            continue

        offset, slope = model.fit_line(window)
        exact_offset, exact_slope = least_squares(points)
        errors, _, _ = coefficient_errors(window.n)
        table_offset = exact_offset + errors[0] * s0 + errors[1] * s1
        table_slope = exact_slope + errors[2] * s0 + errors[3] * s1
        for name, got, exact, table in (("c", offset, exact_offset, table_offset),
                                        ("g", slope, exact_slope, table_slope)):
            stats["values"] += 1
            if got != round_half_away(table):
                failures.append(f"sample {i}: {name} = {got}, table rounding gives "
                                f"{round_half_away(table)}")
            elif got != round_half_away(exact):
                # allowed only where the table error carries the value over a tie
                low, high = sorted((exact, table))
                tie = -((-2 * low.numerator) // low.denominator)
                tie += 1 - tie % 2
                if tie > 2 * high:
                    failures.append(f"sample {i}: {name} = {got}, least squares "
                                    f"{float(exact):.4f}")
                stats["ties"] += 1
            stats["error"] = max(stats["error"], abs(got - exact))


def mutated_restart(sample):
    return model.FitWindow(sample, 0, 1, (0,) * (model.FIT_TAPS - 1) + (sample,))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", action="store_true",
                        help="restart S1 at 0; the check must then fail")
    args = parser.parse_args()
    if args.mutate:
        model.fit_restart = mutated_restart

    rng = random.Random(args.seed)
    failures = []
    stats = {"values": 0, "ties": 0, "error": Fraction(0)}
    check_table(failures)
    for _ in range(args.rows):
        threshold = rng.choice([2048, 2048, 0, 30000, 65534])
        check_row(random_row(rng, threshold), threshold, failures, stats)

    for line in failures[:10]:
        print(line)
    samples = args.rows * model.ROW_SAMPLES
    verdict = "FAIL" if failures else "PASS"
    print(f"check_fit {verdict}: {args.rows} rows, {samples} samples, {stats['values']} fitted "
          f"values, {stats['ties']} carried over a tie by the table, largest error "
          f"{float(stats['error']):.3f} LSB, {len(failures)} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
