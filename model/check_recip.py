#!/usr/bin/env python3
import sys

import gudgeon_model as model

ONE = model.ONE


def stepped_reciprocal(w):
    r0 = model.RECIPROCAL_TABLE[(w - ONE) >> 9]
    low = (w * r0 + 32767) & ((1 << 25) - 1)
    q = (low >> 16) - (512 if low >> 24 else 0)
    return r0, q, r0 + (((1 << 15) - r0 * q) >> 16)


def main():
    failures = 0
    seen = {"r0": [], "q": [], "rw": [], "w2": []}

    # every W in [1, 2)
    for w in range(ONE, 2 * ONE):
        r0, q, rw = stepped_reciprocal(w)
        exact = model.reciprocal(w)
        if rw != exact:
            failures += 1
            if failures <= 5:
                print(f"W {w}: stepped reciprocal {rw}, model {exact}")
        seen["r0"].append(r0)
        seen["q"].append(q)
        seen["rw"].append(exact)
        seen["w2"].append(model.rnd(exact * exact, 16))

    limits = {"r0": (1 << 15, (1 << 16) - 1), "q": (-256, 255),
              "rw": (1 << 15, (1 << 16) - 1), "w2": (1 << 14, (1 << 16) - 1)}
    for name, (low, high) in limits.items():
        values = seen[name]
        inside = low <= min(values) and max(values) <= high
        print(f"{name:3s} {min(values):7d} to {max(values):7d}, limit {low} to {high}: {'ok' if inside else 'OUT'}")
        if not inside:
            failures += 1

    print(f"{2 * ONE - ONE} values of W, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
