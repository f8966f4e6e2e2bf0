#!/usr/bin/env python3
import random
import sys

import gudgeon_model as model

ONE = model.ONE


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# FORMS OF THE RTL, AT ITS WIDTHS

def recip_form(w):
    fraction = w - ONE
    seed = model.RECIPROCAL_TABLE[fraction >> 9]
    depth_product = ((ONE + fraction) * seed + 32767) & ((1 << 25) - 1)
    error = signed(depth_product >> 16, 9)
    refined = signed((seed << 16) + (1 << 15) - seed * error, 33)
    return (1 << 15) + ((refined >> 16) & 0x7FFF)


SPOIL = "--spoil" in sys.argv


def detector_form(col, row, rw, r):
    # --spoil drops the sign term of the rounding, so that negative ties round toward zero
    u_sum = signed(col * rw + (1 << 23) - (1 if col < 0 and not SPOIL else 0), 44)
    t_sum = signed(row * rw + (1 << 23) - (r << 32), 44)
    on = (u_sum >> 41) & 7 == 0
    column = (u_sum >> 32) & 0x1FF
    frac_u = (u_sum >> 24) & 0xFF
    if t_sum < 0:
        frac_v = 0
    elif (t_sum >> 32) & 0x7FF:
        frac_v = 255
    else:
        frac_v = (t_sum >> 24) & 0xFF
    return on, column, frac_u, frac_v


def cont_form(value, rw):
    floor = value >> 8
    up = (value >> 7) & 1 and ((value & 0x7F) != 0 or value >= 0)
    w2 = ((rw * rw + 32768) & 0xFFFFFFFF) >> 16
    total = signed(floor * w2 + (w2 if up else 0) + ((1 << 19) - 1 if floor < 0 else 1 << 19), 42)
    return signed(total >> 20, 20)


# REFERENCE

def saturate_col(U):
    return max(-(1 << 26), min((1 << 26) - 1, U))


def clamp_row(V):
    return max(0, min((1 << 25) - 1, V))


def reference_detector(U, V, rw, r):
    u = model.rnd(U * rw, 24)
    v = model.rnd(V * rw, 24)
    on = 0 <= u < (1 << 17)
    return on, u >> 8, u & 255, model.row_fraction(v, r)


def main():
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        if failures <= 10:
            print("FAIL", text)

    # every W
    rws = []
    for w in range(ONE, 2 * ONE):
        rw = model.reciprocal(w)
        rws.append(rw)
        if recip_form(w) != rw:
            fail(f"W {w}: form {recip_form(w)}, model {rw}")
    distinct = sorted(set(rws))
    print(f"reciprocal: {ONE} values of W, rW {distinct[0]} to {distinct[-1]}")

    # detector coordinates: U, V at their limits and inside, every distinct rW for the edges
    rng = random.Random(5)
    edges_u = [-(1 << 27), -(1 << 26) - 1, -(1 << 26), -257, -256, -255, -129, -128, -127, -1, 0, 1,
               (1 << 26) - 2048, (1 << 26) - 1, 1 << 26, (1 << 27) - 1]
    edges_v = [-(1 << 27), -1, 0, 1, 255 * 131071, (1 << 25) - 1, 1 << 25, (1 << 27) - 1]
    checked = 0
    for rw in distinct:
        for U in edges_u + [rng.randint(-(1 << 27), (1 << 27) - 1) for _ in range(4)]:
            for V in edges_v + [rng.randint(0, 255 << 17) for _ in range(4)]:
                r = rng.randint(0, 254)
                got = detector_form(saturate_col(U), clamp_row(V), rw, r)
                want = reference_detector(U, V, rw, r)
                on = got[0]
                if on != want[0] or (on and got[1:] != want[1:]) or got[3] != want[3]:
                    fail(f"U {U} V {V} rW {rw} r {r}: form {got}, model {want}")
                checked += 1
    print(f"detector coordinates: {checked} cases")

    # contribution: val over its whole range at the rounding edges, with every rW
    values = [-(1 << 31), (1 << 31) - 1, 0, -1, 1]
    for base in (-(1 << 31), -(1 << 16), -256, 0, 256, 1 << 16, (1 << 31) - 512):
        values += [base + m for m in (0, 1, 127, 128, 129, 255)]
    values = [v for v in values if -(1 << 31) <= v < (1 << 31)]
    checked = 0
    for rw in distinct:
        for value in values + [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(8)]:
            want = model.contribution(value, rw)
            if cont_form(value, rw) != want:
                fail(f"val {value} rW {rw}: form {cont_form(value, rw)}, model {want}")
            checked += 1
    print(f"contribution: {checked} cases")

    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
