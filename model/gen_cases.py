#!/usr/bin/env python3
import math
import random
import statistics
import sys
from dataclasses import dataclass, field
from pathlib import Path

import gudgeon_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# REGISTERS

CTRL = 0x0000
CONFIG = 0x0001
ROW_COMMIT = 0x0010
THRESHOLD = 0x0011
MU = 0x0012
DIST = 0x0013
U0 = 0x0014
V0 = 0x0015
GATHER_COMMIT = 0x0020
P11 = 0x0021
VOL_LO = 0x002D
VOL_HI = 0x002E
KERNEL = 0x1000


def row_set_writes(phase, row_set):
    values = (row_set.threshold, row_set.mu, row_set.dist, row_set.u0, row_set.v0)
    writes = [(phase, address, value) for address, value in zip(range(THRESHOLD, V0 + 1), values)]
    return writes + [(phase, ROW_COMMIT, 1)]


def gather_set_writes(phase, matrix, window):
    writes = [(phase, P11 + i, value) for i, value in enumerate(matrix)]
    writes += [(phase, VOL_LO, window.vol_lo()), (phase, VOL_HI, window.vol_hi())]
    return writes + [(phase, GATHER_COMMIT, 1)]


# GEOMETRY

def fixed(value):
    magnitude = math.floor(abs(value) * 65536 + 0.5)
    return -magnitude if value < 0 else magnitude


def affine(gradient, value, anchor):
    # one row of P whose value at the anchor voxel is exactly fixed(value)
    coefficients = [fixed(g) for g in gradient]
    constant = fixed(value) - sum(c * a for c, a in zip(coefficients, anchor))
    return coefficients + [constant]


def cone_matrix(angle, source, pitch, focal, depth_unit, centre_u, centre_v):
    # source on the x-y plane at the given angle, detector row axis along z
    theta = math.radians(angle)
    toward = (-math.cos(theta), -math.sin(theta), 0.0)
    lateral = (-math.sin(theta), math.cos(theta), 0.0)
    up = (0.0, 0.0, 1.0)
    rows = [([focal * l + centre_u * t for l, t in zip(lateral, toward)], centre_u * source),
            ([focal * h + centre_v * t for h, t in zip(up, toward)], centre_v * source),
            (list(toward), source)]
    matrix = []
    for gradient, at_axis in rows:
        scaled = [g * pitch / depth_unit for g in gradient]
        matrix += [fixed(g) for g in scaled]
        matrix.append(fixed(at_axis / depth_unit - 127.5 * sum(scaled)))
    return matrix


SOURCE_MM = 300.0
PITCH_MM = 100.0 / 256
DEPTH_UNIT_MM = 200.0
VIEW_ANGLE = 30.0
CENTRE_U = 256.0
CENTRE_V = 127.5


def nearest_focal():
    # the nearest corner column spans v = 0.25 to 254.75, to 1/16 pixel
    half = 127.5 * PITCH_MM
    theta = math.radians(VIEW_ANGLE)
    nearest = SOURCE_MM - half * (abs(math.cos(theta)) + abs(math.sin(theta)))
    return math.floor(127.25 * nearest / half * 16) / 16


FOCAL = nearest_focal()
WORKLOAD_MATRIX = cone_matrix(VIEW_ANGLE, SOURCE_MM, PITCH_MM, FOCAL, DEPTH_UNIT_MM,
                              CENTRE_U, CENTRE_V)
WORKLOAD_WINDOW = model.Window(224, 255, 224, 255, 0, 255)

EDGE_WINDOW_1 = model.Window(100, 105, 60, 65, 0, 255)
EDGE_MATRIX_1 = (affine((0.5, -0.25, 3.0), -8.0, (100, 60, 0))
                 + affine((0.125, -0.0625, 1.0), 0.0, (100, 60, 0))
                 + affine((0.25, 0.0625, 0.0), 0.75, (100, 60, 0)))

# q3 = 65536 - 328*k is negative from plane 200 on
EDGE_WINDOW_2 = model.Window(102, 107, 60, 65, 104, 239)
EDGE_MATRIX_2 = (affine((1.5, 0.75, 6.0), -150.0, (102, 60, 16))
                 + affine((0.1, 0.05, 1.0), 5.0, (102, 60, 16))
                 + [1966, 1311, 328, fixed(0.9) - 1966 * 102 - 1311 * 60 - 328 * 16])

# The planes fall by 2 z a line and by 1.125 z a column. The line where z_hi is
# crossed at x_hi moves through the window one line every two planes and reaches
# the last line, the far corner, at plane 37. On the lines between the crossings
# at x_hi and at x_lo only the right end is at or below z_hi, so the threshold of
# the right end alone keeps those columns in the clip.
CORNER_WINDOW = model.Window(40, 48, 100, 111, 40, 55)
CORNER_MATRIX = (affine((1.875, 0.0, 0.0), 320.0, (40, 100, 40))
                 + affine((1.40625, 2.5, 1.25), -10.0, (40, 100, 40))
                 + [0, 0, 0, fixed(1.25)])

ROW_SET = model.RowSet(threshold=2048, mu=393, dist=round(FOCAL * 16), u0=256 * 16, v0=128 * 16)


def shepp_logan_kernel():
    # h[k] = 2 / (pi^2 (1 - 4 k^2)), scaled so that h[0] is the largest tap
    return [math.floor(32767 / abs(1 - 4 * k * k) + 0.5) * (1 if k == 0 else -1)
            for k in range(model.ROW_LENGTH)]


KERNEL_TAPS = shepp_logan_kernel()
WORKLOAD_GAIN = 11
INTAKE_GAIN = 13


# SAMPLE DATA

def q412(value):
    return model.clamp(math.floor(value * 4096 + 0.5), 0, model.SAMPLE_MAX)


def chord(u, centre, half_width, depth, mu):
    ratio = (u - centre) / half_width
    return 2 * mu * depth * math.sqrt(1 - ratio * ratio) if abs(ratio) < 1 else 0.0


def workload_rows(rng):
    mu = ROW_SET.mu / 65536
    shapes = [(195, 170), (215, 200), (190, 240), (180, 260)]
    rows = []
    for row, (centre, half_width) in enumerate(shapes):
        samples = []
        for u in range(model.ROW_SAMPLES):
            p = chord(u, centre, half_width, 250, mu) + chord(u, 150 + 10 * row, 40, 30, mu)
            samples.append(model.clamp(q412(p) + round(rng.gauss(0, 6)), 0, model.SAMPLE_MAX))
        rows.append(samples)
    return rows


def intake_rows(rng):
    mu = ROW_SET.mu / 65536
    threshold = ROW_SET.threshold
    profile = [q412(chord(u, 190, 260, 250, mu)) + rng.randint(-8, 8)
               for u in range(model.ROW_SAMPLES)]

    # ramp, both ends truncated
    ramp = [8192 + 100 * p for p in range(model.ROW_SAMPLES)]

    # flat at 2.0
    flat = [8192] * model.ROW_SAMPLES

    # restarts near both ends
    restarts = list(profile)
    restarts[0:9] = [threshold + 1, threshold, 1500, 900, 400, 0, 700, 1800, threshold]
    restarts[376:384] = [threshold, 1000, 65535, 65535, 65535, threshold + 1, threshold + 1,
                         threshold + 1]

    # samples from 8.0 to full scale
    large = [model.clamp(round(49152 + 17000 * math.sin(2 * math.pi * p / 50)), 32768, 65535)
             for p in range(model.ROW_SAMPLES)]
    large[0:16] = [65535 - 300 * p for p in range(16)]
    large[100] = 32768
    large[101] = 65535
    large[379:384] = [1000, threshold + 1, threshold + 1, 65535, 65535]

    # left end at the threshold
    inner = [q412(chord(u, 200, 170, 250, mu)) for u in range(model.ROW_SAMPLES)]
    inner[0] = threshold
    inner[382:384] = [100, 3000]

    # left edge clamped to zero
    step = [q412(chord(u, 200, 175, 250, mu)) for u in range(model.ROW_SAMPLES)]
    step[0:5] = [threshold + 1, threshold + 1, 65535, 65535, 0]
    step[383] = 0

    return [ramp, flat, restarts, large, inner, step]


def smooth_band(rng):
    rows = []
    for k in range(model.VIEW_ROWS):
        row = []
        for j in range(model.ROW_LENGTH):
            value = (9000 * math.sin(2 * math.pi * j / 131 + k / 23)
                     + 6000 * math.cos(2 * math.pi * (j + 2 * k) / 317) + rng.gauss(0, 700))
            row.append(model.sat16(round(value)))
        rows.append(row)
    return rows


def extreme_band(rng):
    rows = []
    for k in range(model.VIEW_ROWS):
        row = []
        for j in range(model.ROW_LENGTH):
            pick = rng.random()
            if pick < 0.1:
                row.append(-32768)
            elif pick < 0.2:
                row.append(32767)
            else:
                row.append(model.sat16(round(rng.gauss(0, 12000))))
        rows.append(row)
    return rows


class Volume(dict):
    # old voxel values, drawn on first use so that they follow request order
    def __init__(self, seed, edge_share, edge_span):
        super().__init__()
        self.rng = random.Random(seed)
        self.edge_share = edge_share
        self.edge_span = edge_span

    def __missing__(self, address):
        pick = self.rng.random()
        if pick < self.edge_share / 2:
            value = (1 << 31) - 1 - self.rng.randint(0, self.edge_span)
        elif pick < self.edge_share:
            value = -(1 << 31) + self.rng.randint(0, self.edge_span)
        else:
            value = self.rng.randint(-(1 << 30), 1 << 30)
        self[address] = value
        return value


# CASES

@dataclass
class Case:
    name: str
    gain: int
    rows: list = field(default_factory=list)
    views: list = field(default_factory=list)  # (matrix, window, band rows)
    volume: Volume = None
    kernel: list = None  # the Shepp-Logan kernel when None


def build_cases():
    rng = random.Random(20240501)
    workload = Case("workload", WORKLOAD_GAIN, workload_rows(rng),
                    [(WORKLOAD_MATRIX, WORKLOAD_WINDOW, smooth_band(rng))],
                    Volume(11, 0.1, 1 << 17))
    intake = Case("intake", INTAKE_GAIN, intake_rows(rng))
    edges = Case("gather_edges", WORKLOAD_GAIN, [],
                 [(EDGE_MATRIX_1, EDGE_WINDOW_1, extreme_band(rng)),
                  (EDGE_MATRIX_2, EDGE_WINDOW_2, extreme_band(rng))],
                 Volume(12, 0.4, 1 << 19))
    corner = Case("gather_corner", WORKLOAD_GAIN, [],
                  [(CORNER_MATRIX, CORNER_WINDOW, smooth_band(random.Random(20240502)))],
                  Volume(13, 0.1, 1 << 17))
    return [workload, intake, edges, corner]


def case_kernel(case):
    return KERNEL_TAPS if case.kernel is None else case.kernel


def register_writes(case):
    writes = [(0, KERNEL + k, h) for k, h in enumerate(case_kernel(case))]
    writes.append((0, CONFIG, case.gain))
    writes += row_set_writes(0, ROW_SET)
    for i, (matrix, window, _) in enumerate(case.views):
        writes += gather_set_writes(0 if i == 0 else 2, matrix, window)
        if i == 0:
            writes.append((0, CTRL, 1))
    if not case.views:
        writes.append((0, CTRL, 1))
    return writes


# FILES

def write_lines(folder, name, lines):
    (folder / name).write_text("".join(line + "\n" for line in lines))


@dataclass
class Results:
    intake: list
    filtered: list
    accumulators: list
    det: list
    frow: list
    band: list
    requests: list
    views: list
    writes: list
    counts: list
    filter_saturated: list  # one flag a frow sample
    voxel_saturated: list   # one flag a request


def case_results(case):
    kernel = case_kernel(case)
    intake = [model.intake_row(samples, row, ROW_SET) for row, samples in enumerate(case.rows)]
    filtered = [model.ramp_filter(result.weighted, kernel, case.gain) for result in intake]
    accumulators = [model.filter_accumulators(result.weighted, kernel) for result in intake]
    view_start = [row == 0 for row in range(len(case.rows))]
    det = model.stream_words(case.rows, view_start)
    frow = model.stream_words(filtered, view_start)

    band = []
    requests = []
    views = []
    for matrix, window, band_rows in case.views:
        band += model.stream_words(band_rows, [k == 0 for k in range(model.VIEW_ROWS)])
        visits, geometry = model.gather_view(matrix, window, band_rows, case.volume)
        requests += [v for v in visits if v.projection.on_detector]
        views.append((matrix, window, band_rows, visits, geometry))

    roi = model.ViewCounts()
    for matrix, window, _, visits, _ in views:
        counts = model.view_counts(matrix, window)
        assert counts.enumerated == len(visits)
        assert counts.on_detector == sum(v.projection.on_detector for v in visits)
        roi.add(counts)
    full = model.view_counts(case.views[0][0], model.WHOLE_CUBE) if case.views else model.ViewCounts()

    writes = register_writes(case)
    counts = [len(writes), len(det), len(frow), len(band), len(requests), len(case.rows),
              len(case.views), full.enumerated, full.on_detector, roi.enumerated,
              roi.on_detector, full.lines, roi.lines, roi.passes, 0, 0]
    assert roi.on_detector == len(requests)

    filter_saturated = [flag for row in accumulators for flag in model.filter_saturations(row, case.gain)]
    voxel_saturated = [v.saturated for v in requests]
    return Results(intake, filtered, accumulators, det, frow, band, requests, views, writes, counts,
                   filter_saturated, voxel_saturated)


def write_case(case, generator="model/gen_cases.py"):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    results = case_results(case)

    write_lines(folder, "counts.hex", [f"{value:08x}" for value in results.counts])
    write_lines(folder, "regs.hex", [f"{phase:01x}{address:04x}{data & 0xFFFFFFFF:08x}"
                                     for phase, address, data in results.writes])
    write_lines(folder, "det.hex", [f"{word:05x}" for word in results.det])
    write_lines(folder, "frow.hex", [f"{word:05x}" for word in results.frow])
    write_lines(folder, "band.hex", [f"{word:05x}" for word in results.band])
    write_lines(folder, "vox.hex", vox_lines(results.requests))
    write_lines(folder, "rows.hex", [f"{value:04x}" for result in results.intake
                                     for value in result.weighted])
    (folder / "GENERATED").write_text(f"Generated by {generator}; do not edit.\n")

    summary = summarize(case, results.counts, results.intake, results.filtered, results.accumulators,
                        results.views)
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"saturated: {sum(results.filter_saturated)} of {len(results.filter_saturated)} filtered samples, "
          f"{sum(results.voxel_saturated)} of {len(results.voxel_saturated)} new voxel values")
    print()
    return results


def vox_lines(requests):
    return [f"{model.voxel_address(v.x, v.y, v.z):06x}{v.old & 0xFFFFFFFF:08x}{v.new & 0xFFFFFFFF:08x}"
            for v in requests]


# SUMMARY

COUNT_NAMES = ["n_regs", "n_det", "n_frow", "n_band", "n_vox", "n_rows", "n_views", "full_enum",
               "full_ondet", "roi_enum", "roi_ondet", "full_lines", "roi_lines", "passes"]


def span(values):
    values = list(values)
    return f"{min(values)} to {max(values)}" if values else "none"


def summarize_intake(case, intake, filtered, accumulators):
    lines = [f"row set: THRESHOLD {ROW_SET.threshold}, MU {ROW_SET.mu}, DIST {ROW_SET.dist}, "
             f"U0 {ROW_SET.u0}, V0 {ROW_SET.v0}, K {model.rnd(ROW_SET.mu ** 2, 6)}; "
             f"GAIN {case.gain}"]
    for result in intake:
        extended = result.extended
        parts = [f"row {result.row}: samples {span(result.samples)}"]
        for side, truncated, fit, count, radicands, values in (
                ("left", result.left_truncated, result.left_fit, result.left_run,
                 result.left_radicands, extended[model.ROW_OFFSET - 1::-1][:model.EXTENSION]),
                ("right", result.right_truncated, result.right_fit, result.right_count,
                 result.right_radicands, extended[model.ROW_OFFSET + model.ROW_SAMPLES:])):
            if not truncated:
                parts.append(f"{side} not truncated")
                continue
            negative = [d for d, value in enumerate(radicands, 1) if value < 0]
            clipped = sum(1 for value in radicands if value > (1 << 32) - 1)
            parts.append(f"{side} n {count} E {fit[0]} G {fit[1]} ext {values[0]}..{values[-1]}"
                         f" radicand<0 from d {negative[0] if negative else '-'}"
                         f" radicand>2^32-1 {clipped} at 65535 {values.count(65535)}")
        lines.append(", ".join(parts))
    outputs = [y for row in filtered for y in row]
    lines.append(f"weighted: {span(v for r in intake for v in r.weighted)}; accumulators: "
                 f"{span(a for row in accumulators for a in row)}")
    lines.append(f"frow: {span(outputs)}, at +32767: {outputs.count(32767)}, "
                 f"at -32768: {outputs.count(-32768)} of {len(outputs)}")
    return lines


def high_crossing(p, window, x):
    # first line of the window whose start at column x is at or below z_hi, for b < 0
    lines = window.y_hi - window.y_lo + 1
    for line in range(lines):
        if model.plane_height(p, x, window.y_lo + line) <= window.z_hi << 16:
            return line
    return lines


def summarize_crossings(planes, window):
    falling = [p for p in planes if p.valid and p.b < 0]
    lines = window.y_hi - window.y_lo + 1
    ends = [(high_crossing(p, window, window.x_lo), high_crossing(p, window, window.x_hi))
            for p in falling]
    inside = [(left, right) for left, right in ends if 0 < right < lines]
    return (f"  b < 0 in {len(falling)} planes; z_hi crossed at x_hi inside the lines {len(inside)}, "
            f"at the last line {sum(right == lines - 1 for _, right in ends)}, "
            f"at another line than at x_lo {sum(left != right for left, right in inside)}")


def summarize_view(index, matrix, window, band_rows, visits, geometry):
    planes = model.view_planes(matrix)
    on = [v for v in visits if v.projection.on_detector]
    off_range = [v for v in visits if not v.projection.on_range]
    lines = [f"view {index}: P = {matrix}",
             f"  window x {window.x_lo}..{window.x_hi} y {window.y_lo}..{window.y_hi} "
             f"z {window.z_lo}..{window.z_hi}; GEOMETRY {int(geometry)}, invalid planes "
             f"{sum(not p.valid for p in planes)}, silent passes "
             f"{sum(not model.pass_valid(planes, r) for r in range(model.PASSES))}, "
             f"saturated plane terms {sum(p.saturated for p in planes)}",
             summarize_crossings(planes, window)]
    lines.append(f"  enumerated {len(visits)}, on detector {len(on)}, off: W < 1 "
                 f"{sum(v.projection.W < model.ONE for v in off_range)}, W >= 2 "
                 f"{sum(v.projection.W >= 2 * model.ONE for v in off_range)}, u < 0 "
                 f"{sum(v.projection.on_range and v.projection.u < 0 for v in visits)}, "
                 f"u >= 512 {sum(v.projection.u >= 1 << 17 for v in visits)}")
    if not visits:
        return lines
    lines.append(f"  W {span(v.projection.W for v in visits)}, u {span(v.projection.u for v in on)},"
                 f" v {span(v.projection.v for v in on)} (Q.8)")
    below = sum(v.projection.v < 256 * v.r for v in on)
    above = sum(v.projection.v > 256 * v.r + 255 for v in on)
    boundary = sum(v.z * model.ONE == model.plane_height(planes[v.r], v.x, v.y) for v in visits)
    extremes = 0
    for v in on:
        iu = v.projection.u >> 8
        samples = [band_rows[k][j] if j < model.ROW_LENGTH else 0
                   for k in (v.r, v.r + 1) for j in (iu, iu + 1)]
        extremes += any(s in (-32768, 32767) for s in samples)
    lines.append(f"  fv clamped: below {below}, above {above}; on a pass boundary {boundary}; "
                 f"reads of -32768 or +32767 {extremes}; iu = 511 {sum(v.projection.u >> 8 == 511 for v in on)}")
    lines.append(f"  cont {span(v.cont for v in on)}, old {span(v.old for v in on)}, "
                 f"new {span(v.new for v in on)}")
    top = sum(v.old + v.cont > (1 << 31) - 1 for v in on)
    bottom = sum(v.old + v.cont < -(1 << 31) for v in on)
    lines.append(f"  sat32 at +2^31-1: {top}, at -2^31: {bottom}")
    per_pass = [0] * model.PASSES
    for v in on:
        per_pass[v.r] += 1
    busy = [n for n in per_pass if n]
    if busy:
        lines.append(f"  voxels per pass with voxels: {min(busy)} min, "
                     f"{int(statistics.median(busy))} median, {max(busy)} max; passes 0..4 "
                     f"{per_pass[:5]}, 250..254 {per_pass[-5:]}")
    return lines


def summarize(case, counts, intake, filtered, accumulators, views):
    lines = [f"case {case.name}"]
    lines.append("counts: " + ", ".join(f"{name} {value}" for name, value in zip(COUNT_NAMES, counts)))
    if intake:
        lines += summarize_intake(case, intake, filtered, accumulators)
    for index, view in enumerate(views):
        lines += summarize_view(index, *view)
    return lines


def main():
    for case in build_cases():
        write_case(case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
