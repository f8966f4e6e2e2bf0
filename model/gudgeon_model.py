import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

ROW_SAMPLES = 384
ROW_LENGTH = 512
ROW_OFFSET = 64
EXTENSION = 64
VIEW_ROWS = 256
PASSES = 255
FIT_TAPS = 16
SAMPLE_MAX = 65535
ONE = 1 << 16


# NOTATION

def rnd(n, k):
    if k == 0:
        return n
    magnitude = (abs(n) + (1 << (k - 1))) >> k
    return -magnitude if n < 0 else magnitude


def rdiv(n, d):
    magnitude = (2 * abs(n) + d) // (2 * d)
    return -magnitude if n < 0 else magnitude


def isqrt(n):
    f = math.isqrt(n)
    return f + (1 if n - f * f > f else 0)


def clamp(n, lo, hi):
    return max(lo, min(hi, n))


def sat16(n):
    return clamp(n, -(1 << 15), (1 << 15) - 1)


def sat32(n):
    return clamp(n, -(1 << 31), (1 << 31) - 1)


def saturates16(n):
    return n != sat16(n)


def saturates32(n):
    return n != sat32(n)


def sat24u(n):
    return clamp(n, 0, (1 << 24) - 1)


def sat32u(n):
    return clamp(n, 0, (1 << 32) - 1)


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# FIT WINDOW

@dataclass(frozen=True)
class FitWindow:
    s0: int
    s1: int
    n: int
    taps: tuple  # positions 0 to 15, newest last


def fit_restart(sample):
    return FitWindow(sample, 15 * sample, 1, (0,) * (FIT_TAPS - 1) + (sample,))


def fit_shift(window, sample):
    leaving = window.taps[0]
    s0 = sat24u(window.s0 + sample - leaving)
    s1 = sat32u(window.s1 - s0 + 16 * sample)
    return FitWindow(s0, s1, min(window.n + 1, FIT_TAPS), window.taps[1:] + (sample,))


def is_restart(samples, i, threshold):
    return i == 0 or (samples[i] > threshold and not samples[i - 1] > threshold)


def fit_trace(samples, threshold):
    windows = []
    window = None
    for i, sample in enumerate(samples):
        if is_restart(samples, i, threshold):
            window = fit_restart(sample)
        else:
            window = fit_shift(window, sample)
        windows.append(window)
    return windows


# FIT CONSTANTS

def fit_constants(n):
    if n == 1:
        return (1 << 22, 0, 0, 0)
    j1 = n * (n - 1) // 2
    j2 = (n - 1) * n * (2 * n - 1) // 6
    delta = n * j2 - j1 * j1
    numerators = (j2 - 15 * j1, j1, j1 - 15 * n, n)
    return tuple(rdiv(numerator << 22, delta) for numerator in numerators)


FIT_TABLE = {n: fit_constants(n) for n in range(1, FIT_TAPS + 1)}


def fit_line(window):
    a, b, c, d = FIT_TABLE[window.n]
    offset = rnd(a * window.s0 + b * window.s1, 22)
    slope = rnd(c * window.s0 + d * window.s1, 22)
    return offset, slope


def right_edge(window):
    offset, slope = fit_line(window)
    return clamp(offset, 0, SAMPLE_MAX), clamp(slope, -65536, 65535)


def left_edge(window):
    offset, slope = fit_line(window)
    run = window.n
    return clamp(offset - slope * (run - 1), 0, SAMPLE_MAX), clamp(-slope, -65536, 65535)


# WATER-CYLINDER EXTENSION

def radicand(edge, slope, k, d):
    return edge * edge + 2 * edge * slope * d - k * d * d


def extension(edge, slope, mu):
    k = rnd(mu * mu, 6)
    values = []
    for d in range(1, EXTENSION + 1):
        root = isqrt(clamp(radicand(edge, slope, k, d), 0, (1 << 32) - 1))
        values.append(min(root, SAMPLE_MAX))
    return values


# COSINE WEIGHT

@dataclass(frozen=True)
class RowSet:
    threshold: int  # Q4.12
    mu: int         # Q0.16 per sample
    dist: int       # Q11.4 pixels
    u0: int         # Q9.4 pixels
    v0: int         # Q8.4 pixels


def cosine_weight(address, row, row_set):
    du = 16 * address - row_set.u0
    dv = 16 * row - row_set.v0
    s = isqrt(row_set.dist * row_set.dist + du * du + dv * dv)
    if s == 0:
        return 0
    return min(rdiv(row_set.dist << 15, s), 32768)


def weigh(sample, weight):
    return min(rnd(sample * weight, 15), SAMPLE_MAX)


# INTAKE

@dataclass
class IntakeRow:
    row: int
    samples: list
    left_truncated: bool
    right_truncated: bool
    left_run: int        # m0, 0 when not truncated
    right_count: int     # n of the window after sample 383
    left_fit: tuple      # (E_L, G_L) or None
    right_fit: tuple     # (E_R, G_R) or None
    left_radicands: list
    right_radicands: list
    extended: list       # buffer before the weight, 512 values
    weighted: list       # buffer handed to the filter, 512 values


def first_run(samples, threshold):
    run = 0
    while run < FIT_TAPS and samples[run] > threshold:
        run += 1
    return run


def intake_row(samples, row, row_set):
    assert len(samples) == ROW_SAMPLES
    threshold = row_set.threshold
    windows = fit_trace(samples, threshold)
    buffer = [0] * ROW_LENGTH
    buffer[ROW_OFFSET:ROW_OFFSET + ROW_SAMPLES] = samples
    k = rnd(row_set.mu * row_set.mu, 6)

    left_truncated = samples[0] > threshold
    left_run = 0
    left_fit = None
    left_radicands = []
    if left_truncated:
        left_run = first_run(samples, threshold)
        window = windows[left_run - 1]
        assert window.n == left_run
        left_fit = left_edge(window)
        left_radicands = [radicand(*left_fit, k, d) for d in range(1, EXTENSION + 1)]
        for d, value in enumerate(extension(*left_fit, row_set.mu), 1):
            buffer[ROW_OFFSET - d] = value

    right_truncated = samples[-1] > threshold
    right_fit = None
    right_radicands = []
    if right_truncated:
        right_fit = right_edge(windows[-1])
        right_radicands = [radicand(*right_fit, k, d) for d in range(1, EXTENSION + 1)]
        for d, value in enumerate(extension(*right_fit, row_set.mu), 1):
            buffer[ROW_OFFSET + ROW_SAMPLES - 1 + d] = value

    weighted = [weigh(x, cosine_weight(i, row, row_set)) for i, x in enumerate(buffer)]
    return IntakeRow(row, list(samples), left_truncated, right_truncated, left_run,
                     windows[-1].n, left_fit, right_fit, left_radicands, right_radicands,
                     buffer, weighted)


# RAMP FILTER

def filter_accumulators(row, kernel):
    return [sum(kernel[abs(n - m)] * row[m] for m in range(ROW_LENGTH))
            for n in range(ROW_LENGTH)]


def ramp_filter(row, kernel, gain):
    return [sat16(rnd(acc, gain)) for acc in filter_accumulators(row, kernel)]


# A filtered sample counts in FILTER_SATURATED when its rounded sum was out of range.
def filter_saturations(accumulators, gain):
    return [saturates16(rnd(acc, gain)) for acc in accumulators]


# STREAMS

def stream_words(rows, view_start):
    # view_start[i] is set where row i is row 0 of a view
    words = []
    for row, first in zip(rows, view_start):
        last_index = len(row) - 1
        for j, value in enumerate(row):
            flags = (int(first and j == 0) << 17) | (int(j == last_index) << 16)
            words.append(flags | (value & 0xFFFF))
    return words


# PLANES

@dataclass(frozen=True)
class Window:
    x_lo: int = 0
    x_hi: int = 255
    y_lo: int = 0
    y_hi: int = 255
    z_lo: int = 0
    z_hi: int = 255

    def vol_lo(self):
        return self.x_lo | (self.y_lo << 8) | (self.z_lo << 16)

    def vol_hi(self):
        return self.x_hi | (self.y_hi << 8) | (self.z_hi << 16)


WHOLE_CUBE = Window()


@dataclass(frozen=True)
class Plane:
    valid: bool
    a: int
    b: int
    c: int
    saturated: int  # how many of a, b, c leave 32 bits


# A plane is valid when 0 < q3 < 2^23 and a, b and c each fit in 32 bits. The bounds of
# consecutive passes then follow the exact quotients, within less than one voxel row
# at every voxel on the detector, and cannot cross there.
STEEP_Q3 = 1 << 23


def plane(matrix, k):
    q = [matrix[4 + j] - k * matrix[8 + j] for j in range(4)]
    if q[2] <= 0 or q[2] >= STEEP_Q3:
        return Plane(False, 0, 0, 0, 0)
    a, b, c = (rdiv(-q[j] * ONE, q[2]) for j in (0, 1, 3))
    saturated = sum(saturates32(value) for value in (a, b, c))
    if saturated:
        return Plane(False, 0, 0, 0, saturated)
    return Plane(True, a, b, c, 0)


def view_planes(matrix):
    return [plane(matrix, k) for k in range(VIEW_ROWS)]


def geometry_error(planes, passes=PASSES):
    return not all(pass_valid(planes, r) for r in range(passes))


def plane_height(p, x, y):
    return p.c + p.a * x + p.b * y


def z_bound(p, x, y, window):
    height = plane_height(p, x, y)
    return clamp(-((-height) >> 16), window.z_lo, window.z_hi + 1)


def pass_valid(planes, r):
    return planes[r].valid and planes[r + 1].valid


# ENUMERATOR

def enumerate_view(planes, window, passes=PASSES):
    for r in range(passes):
        if not pass_valid(planes, r):
            continue
        for y in range(window.y_lo, window.y_hi + 1):
            for x in range(window.x_lo, window.x_hi + 1):
                z_start = z_bound(planes[r], x, y, window)
                z_end = z_bound(planes[r + 1], x, y, window)
                for z in range(z_start, z_end):
                    yield r, x, y, z


# PROJECTION

def reciprocal_seed(i):
    return math.floor(Fraction(1 << 23) / (128 + i + Fraction(1, 2)) + Fraction(1, 2))


RECIPROCAL_TABLE = [reciprocal_seed(i) for i in range(128)]


@dataclass(frozen=True)
class Projection:
    U: int
    V: int
    W: int
    on_range: bool
    rw: int
    u: int
    v: int
    on_detector: bool


def reciprocal(w):
    r0 = RECIPROCAL_TABLE[(w - ONE) >> 9]
    e = rnd((1 << 33) - w * r0, 16)
    return min(rnd(r0 * e, 16), ONE)


def project(matrix, x, y, z):
    U, V, W = (matrix[4 * i] * x + matrix[4 * i + 1] * y + matrix[4 * i + 2] * z
               + matrix[4 * i + 3] for i in range(3))
    on_range = ONE <= W < 2 * ONE
    if not on_range:
        return Projection(U, V, W, False, 0, 0, 0, False)
    rw = reciprocal(W)
    u = rnd(U * rw, 24)
    v = rnd(V * rw, 24)
    return Projection(U, V, W, True, rw, u, v, 0 <= u < (1 << 17))


# BAND FILL

@dataclass
class BandView:
    start: int      # stream index of its band_first
    rows: list      # rows that arrived whole, 512 values each
    error: int      # stream index of the framing error that cut it, or None


@dataclass
class BandFill:
    views: list             # every view that a band_first began, in stream order
    errors: list            # stream indices of framing errors
    drops: list             # (first, end) of each run taken and dropped after an error

    def running(self):
        # views with two rows or more start and run passes 0 to len(rows) - 2
        return [view for view in self.views if len(view.rows) >= 2]


def band_fill(words):
    # Rows and views as the fill takes a band stream. A framing error ends the view
    # and everything up to the next band_first is dropped.
    views = []
    errors = []
    drops = []
    view = None
    row = []
    dropping = False
    drop_from = 0
    for index, word in enumerate(words):
        first = bool(word >> 17 & 1)
        last = bool(word >> 16 & 1)
        value = signed16(word)
        if dropping:
            if not first:
                continue
            if index > drop_from:
                drops.append((drop_from, index))
            view = BandView(index, [], None)
            views.append(view)
            row = []
            dropping = False
        elif view is None:
            if not first:
                errors.append(index)
                dropping = True
                drop_from = index + 1
                continue
            view = BandView(index, [], None)
            views.append(view)
            row = []
        j = len(row)
        misplaced = (first and (j > 0 or view.rows)) or last != (j == ROW_LENGTH - 1)
        if misplaced:
            view.error = index
            errors.append(index)
            view = None
            dropping = True
            drop_from = index + 1
            continue
        row.append(value)
        if last:
            view.rows.append(row)
            row = []
            if len(view.rows) == VIEW_ROWS:
                view = None
    if dropping and len(words) > drop_from:
        drops.append((drop_from, len(words)))
    if view is not None and (row or view.rows):
        raise ValueError("the band stream ends inside a view")
    return BandFill(views, errors, drops)


# BAND AND INTERPOLATION

def band_words(samples):
    padded = list(samples) + [0]  # sample 512 reads as zero
    return [(padded[j] & 0xFFFF) | ((padded[j + 1] & 0xFFFF) << 16)
            for j in range(ROW_LENGTH)]


def read_pair(words, j):
    word = words[j]
    return signed16(word), signed16(word >> 16)


def row_fraction(v, r):
    return clamp(v - 256 * r, 0, 255)


def interpolate(band, r, u, v):
    iu = u >> 8
    fu = u & 255
    fv = row_fraction(v, r)
    left_top, right_top = read_pair(band[r], iu)
    left_bottom, right_bottom = read_pair(band[r + 1], iu)
    top = left_top * (256 - fu) + right_top * fu
    bottom = left_bottom * (256 - fu) + right_bottom * fu
    return top * (256 - fv) + bottom * fv


def contribution(value, rw):
    w2 = rnd(rw * rw, 16)
    return rnd(rnd(value, 8) * w2, 20)


def voxel_address(x, y, z):
    return z * 65536 + y * 256 + x


# GATHER

@dataclass(frozen=True)
class Visit:
    r: int
    x: int
    y: int
    z: int
    projection: Projection
    value: int     # interpolated val, 0 when off the detector
    cont: int
    old: int
    new: int
    saturated: bool = False  # counts in VOXEL_SATURATED


def gather_view(matrix, window, band_rows, volume):
    # Old values come from volume and new ones go back into it in request order. A view
    # cut after m rows runs passes 0 to m - 2.
    assert 2 <= len(band_rows) <= VIEW_ROWS
    passes = len(band_rows) - 1
    band = [band_words(row) for row in band_rows]
    planes = view_planes(matrix)
    visits = []
    for r, x, y, z in enumerate_view(planes, window, passes):
        p = project(matrix, x, y, z)
        if not p.on_detector:
            visits.append(Visit(r, x, y, z, p, 0, 0, 0, 0))
            continue
        value = interpolate(band, r, p.u, p.v)
        cont = contribution(value, p.rw)
        address = voxel_address(x, y, z)
        old = volume[address]
        new = sat32(old + cont)
        volume[address] = new
        visits.append(Visit(r, x, y, z, p, value, cont, old, new, saturates32(old + cont)))
    return visits, geometry_error(planes, passes)


# VIEW COUNTS

def _rnd_array(n, k):
    return np.sign(n) * ((np.abs(n) + (1 << (k - 1))) >> k)


def _z_bounds(p, window, xs, ys):
    height = p.c + p.a * xs + p.b * ys
    return np.clip(-((-height) >> 16), window.z_lo, window.z_hi + 1)


def _on_detector(matrix, xs, ys, zs):
    p = [np.int64(value) for value in matrix]
    U = p[0] * xs + p[1] * ys + p[2] * zs + p[3]
    W = p[8] * xs + p[9] * ys + p[10] * zs + p[11]
    on_range = (W >= ONE) & (W < 2 * ONE)
    table = np.array(RECIPROCAL_TABLE, dtype=np.int64)
    r0 = table[np.clip(W - ONE, 0, ONE - 1) >> 9]
    e = _rnd_array((np.int64(1) << 33) - W * r0, 16)
    rw = np.where(on_range, np.minimum(_rnd_array(r0 * e, 16), ONE), 0)
    u = _rnd_array(U * rw, 24)
    return on_range & (u >= 0) & (u < (1 << 17))


@dataclass
class ViewCounts:
    enumerated: int = 0
    on_detector: int = 0
    lines: int = 0
    passes: int = 0  # passes with a voxel on the detector

    def add(self, other):
        self.enumerated += other.enumerated
        self.on_detector += other.on_detector
        self.lines += other.lines
        self.passes += other.passes


def view_counts(matrix, window, passes=PASSES):
    # the same integer formulas as enumerate_view and project, vectorised
    planes = view_planes(matrix)
    ys, xs = np.meshgrid(np.arange(window.y_lo, window.y_hi + 1, dtype=np.int64),
                         np.arange(window.x_lo, window.x_hi + 1, dtype=np.int64),
                         indexing="ij")
    counts = ViewCounts()
    lower = _z_bounds(planes[0], window, xs, ys) if planes[0].valid else None
    for r in range(passes):
        upper = _z_bounds(planes[r + 1], window, xs, ys) if planes[r + 1].valid else None
        if pass_valid(planes, r):
            lengths = np.maximum(upper - lower, 0)
            total = int(lengths.sum())
            counts.enumerated += total
            counts.lines += int(np.count_nonzero(lengths.any(axis=1)))
            if total:
                flat = lengths.ravel()
                starts = np.repeat(lower.ravel(), flat)
                offsets = np.arange(total) - np.repeat(np.cumsum(flat) - flat, flat)
                inside = _on_detector(matrix, np.repeat(xs.ravel(), flat),
                                      np.repeat(ys.ravel(), flat), starts + offsets)
                hits = int(np.count_nonzero(inside))
                counts.on_detector += hits
                counts.passes += int(hits > 0)
        lower = upper
    return counts


# SATURATION COUNTS

COUNT_STOP = 0xFFFF


def saturation_reads(events, reads, writes=()):
    # events[c] is set where a sample or value is counted in cycle c, and reads
    # and writes hold the cycles in which the register file performs one at the address
    reads = set(reads)
    clears = reads | set(writes)
    assert all(0 <= cycle < len(events) for cycle in clears)
    count = 0
    values = []
    for cycle, event in enumerate(events):
        if cycle in reads:
            values.append(count)
        if cycle in clears:
            count = 1 if event else 0
        elif event and count < COUNT_STOP:
            count += 1
    return values, count


# With reads alone, every event lies in one read's value or in the count left,
# which holds only while the count stays below its stop.
def reads_hold_every_event(event_total, values, remaining):
    if COUNT_STOP in values or remaining == COUNT_STOP:
        raise ValueError("a count stood at 0xFFFF, so events may have gone uncounted")
    return sum(values) + remaining == event_total
