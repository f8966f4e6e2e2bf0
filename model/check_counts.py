#!/usr/bin/env python3
import argparse
import random
import sys

import gudgeon_model as model

STOP = model.COUNT_STOP


def window_counts(events, reads, writes):
    # a count holds the events from its last clear on, the clear's own cycle
    # included, up to the stop, found here without stepping the count
    clears = sorted(set(reads) | set(writes))
    values = []
    last = 0
    for cycle in clears:
        if cycle in reads:
            values.append(min(STOP, sum(events[last:cycle])))
        last = cycle
    return values, min(STOP, sum(events[last:]))


# HAND CASES
# events, reads, writes, then the values read and the count left

def stop_run(extra):
    return [1] * (STOP + 1) + extra


HAND_CASES = [
    ("read in an event cycle", [1, 1, 0, 1, 0], [3], [], [2], 1),
    ("read in a quiet cycle", [1, 1, 0, 1, 0], [2], [], [2], 1),
    ("read at 0xFFFF with an event", stop_run([1]), [STOP + 1], [], [STOP], 1),
    ("read at 0xFFFF without one", stop_run([0]), [STOP + 1], [], [STOP], 0),
    ("events past the stop", stop_run([1, 1, 0]), [], [], [], STOP),
    ("write then read", [1, 1, 1, 1, 1, 0], [3], [2], [1], 2),
    ("read then write", [1, 1, 1, 1, 1, 0], [2], [3], [2], 2),
    ("two reads back to back", [1, 1, 1, 0, 1], [2, 3], [], [2, 1], 1),
    ("read in cycle 0", [1, 0, 1], [0], [], [0], 2),
]


def check_hand(failures):
    for name, events, reads, writes, values, remaining in HAND_CASES:
        got = model.saturation_reads(events, reads, writes)
        if got != (values, remaining):
            failures.append(f"{name}: model gives {got}, expected {(values, remaining)}")


# RANDOM RUNS

def random_run(rng):
    # one run in twenty is long enough, with few enough reads, to meet the stop
    if rng.random() < 0.05:
        length = rng.randint(STOP, 3 * STOP)
        density = rng.choice([1.0, 0.999, 0.9])
        accesses = rng.sample(range(length), rng.randint(0, 3))
    else:
        length = rng.randint(1, 3000)
        density = rng.choice([0.0, 0.01, 0.3, 0.9, 1.0])
        accesses = rng.sample(range(length), rng.randint(0, min(length, 40)))
    events = [int(rng.random() < density) for _ in range(length)]
    share = rng.choice([0.0, 0.2])
    writes = {cycle for cycle in accesses if rng.random() < share}
    reads = set(accesses) - writes
    return events, reads, writes


def check_random(rng, runs, failures, stats):
    for run in range(runs):
        events, reads, writes = random_run(rng)
        got = model.saturation_reads(events, reads, writes)
        expected = window_counts(events, reads, writes)
        stats["cycles"] += len(events)
        stats["reads"] += len(reads)
        stats["writes"] += len(writes)
        stats["stopped"] += sum(value == STOP for value in expected[0]) + (expected[1] == STOP)
        if got != expected:
            failures.append(f"run {run}: model gives {got[0][:6]} and {got[1]}, "
                            f"windows give {expected[0][:6]} and {expected[1]}")
            continue

        # the sum over reads alone
        if writes:
            continue
        values, remaining = got
        try:
            held = model.reads_hold_every_event(sum(events), values, remaining)
        except ValueError:
            stats["sum_skipped"] += 1
            continue
        stats["sums"] += 1
        if not held:
            failures.append(f"run {run}: reads and remainder sum to {sum(values) + remaining}, "
                            f"{sum(events)} events")


def check_sum_fails(failures):
    # the sum check itself must refuse an event lost or counted twice, and
    # must not decide a run whose count reached the stop
    for values, remaining in (([2, 1], 1), ([2, 2], 2)):
        if model.reads_hold_every_event(5, values, remaining):
            failures.append(f"sum check passes {values} and {remaining} against 5 events")
    for values, remaining in (([STOP], 1), ([1], STOP)):
        try:
            model.reads_hold_every_event(sum(values) + remaining, values, remaining)
            failures.append(f"sum check decides {values} and {remaining}, which reached the stop")
        except ValueError:
            pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = []
    stats = {"cycles": 0, "reads": 0, "writes": 0, "stopped": 0, "sums": 0, "sum_skipped": 0}
    check_hand(failures)
    check_sum_fails(failures)
    check_random(rng, args.runs, failures, stats)

    for line in failures[:10]:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    print(f"check_counts {verdict}: {len(HAND_CASES)} hand cases, {args.runs} random runs over "
          f"{stats['cycles']} cycles with {stats['reads']} reads and {stats['writes']} writes, "
          f"{stats['stopped']} values at the stop, {stats['sums']} runs summed "
          f"({stats['sum_skipped']} reached the stop), {len(failures)} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
