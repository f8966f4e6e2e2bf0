#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import gen_cases
import gudgeon_model as model
from gen_cases import Volume, extreme_band, smooth_band
from gen_eco1_cases import flat_matrix

GENERATOR = "model/gen_view_cases.py"
ONE = model.ONE
ROW = model.ROW_LENGTH
FIRST = 1 << 17
LAST = 1 << 16

# ERROR bits
GEOMETRY = 1 << 2
BAND_FRAME = 1 << 4

# PLANES OUT OF 32 BITS
# c leaves 32 bits from plane 13 (q3 = 42) and b from plane 52, and q3 <= 0 from
# plane 55. Without the rule, plane 53's saturated c and b put pass 53 over the
# whole window again, which pass 4 to 9 have covered.
PLANES_MATRIX = [-4050, 226293, -669, 6455532, -7714, 126295, 55, -347277, 0, 0, 1, 87555]
PLANES_WINDOW = model.Window(81, 84, 11, 14, 0, 255)
TWICE_READ = model.voxel_address(81, 11, 0)

# STEEP PLANES
# P33 = -2.0 puts 238 detector rows a voxel along z at column (233, 216), where the
# rounded bounds of planes 177 and 178 swap and voxel (233, 216, 128) would be read in
# passes 176 and 178. q3 reaches 2^23 at plane 63, so passes 62 to 254 emit nothing.
STEEP_MATRIX = [0, 0, 0, 25165824, -142448, 292421, 167357, -33950200, 0, 0, -131072, 16875520]
STEEP_WINDOW = model.Window(233, 236, 216, 219, 0, 255)

# CUT AND WHOLE VIEWS
# The cut view has voxels in passes 0 to 93, and q3 <= 0 from plane 200,
# so that passes it must skip would emit voxels and set GEOMETRY. Its window lies
# beside the whole view's, so that no request of one fits a pass of the other.
CUT_MATRIX = ([2 * ONE, ONE // 8, 300 * 300, 300 * 70000]
              + [0, 0, 60000, 0]
              + [0, 0, 300, 70000])
CUT_WINDOW = model.Window(8, 11, 0, 3, 0, 255)
WHOLE_MATRIX = flat_matrix(200, 2, 1 / 8, 0.9)
WHOLE_WINDOW = model.Window(0, 3, 0, 3, 0, 255)


# STREAMS
# Each stream is a list of pieces: ("view", rows) sends rows with band_first on the
# first and band_last on sample 511 of each; the other pieces send one row with a
# framing error, or rows that a sender goes on with after one.

def view_words(rows):
    return model.stream_words(rows, [k == 0 for k in range(len(rows))])


def last_early(row, sample):
    words = view_words([row[:sample + 1]])
    words[0] &= ~FIRST
    return words


def last_missing(row):
    words = view_words([row])
    words[0] &= ~FIRST
    words[-1] &= ~LAST
    return words


def first_late(row):
    return view_words([row])


def tail_rows(rows):
    words = view_words(rows)
    words[0] &= ~FIRST
    return words


# CASES

@dataclass
class ViewCase:
    name: str
    words: list     # the band stream as sent
    sets: list      # (matrix, window) of each view that runs, in order
    volume: Volume
    note: str


def cut_stream(kind, cut_band, whole_band, m):
    words = view_words(cut_band[:m])
    if kind == "last_early":
        words += last_early(cut_band[m], 300)
    elif kind == "last_missing":
        words += last_missing(cut_band[m])
    else:
        words += first_late(cut_band[m])
    words += tail_rows(cut_band[m + 1:m + 3])
    return words + view_words(whole_band)


def short_stream(cut_band, whole_band):
    # row 0 ends on sample 100, then a view whose row 1 has no band_last on 511
    words = last_early(cut_band[0], 100)
    words[0] |= FIRST
    words += tail_rows(cut_band[1:2])
    words += view_words(cut_band[:1]) + last_missing(cut_band[1]) + tail_rows(cut_band[2:3])
    return words + view_words(whole_band)


def build_cases():
    rng = random.Random(20261601)
    cases = [ViewCase("vw_planes", view_words(smooth_band(rng)), [(PLANES_MATRIX, PLANES_WINDOW)],
                      Volume(61, 0.1, 1 << 17), "whole view of planes that leave 32 bits from plane 13")]
    cases.append(ViewCase("vw_steep", view_words(smooth_band(random.Random(3))), [(STEEP_MATRIX, STEEP_WINDOW)],
                          Volume(37, 0.1, 1 << 17), "whole view of planes steeper than 2^23 in q3"))
    for seed, (kind, m) in enumerate((("last_early", 5), ("last_missing", 2), ("first_late", 4)), 62):
        cut_band = extreme_band(rng)
        whole_band = smooth_band(rng)
        cases.append(ViewCase(f"vw_{kind}", cut_stream(kind, cut_band, whole_band, m),
                              [(CUT_MATRIX, CUT_WINDOW), (WHOLE_MATRIX, WHOLE_WINDOW)],
                              Volume(seed, 0.1, 1 << 17), f"{kind.replace('_', ' ')} in row {m}"))
    cut_band = extreme_band(rng)
    whole_band = smooth_band(rng)
    cases.append(ViewCase("vw_short", short_stream(cut_band, whole_band), [(WHOLE_MATRIX, WHOLE_WINDOW)],
                          Volume(65, 0.1, 1 << 17), "views cut in rows 0 and 1"))
    return cases


# RESULTS

def case_results(case):
    fill = model.band_fill(case.words)
    running = fill.running()
    if len(running) != len(case.sets):
        raise SystemExit(f"{case.name}: {len(running)} views run, {len(case.sets)} gather sets")
    views = []
    requests = []
    roi = model.ViewCounts()
    error = BAND_FRAME if fill.errors else 0
    for view, (matrix, window) in zip(running, case.sets):
        visits, geometry = model.gather_view(matrix, window, view.rows, case.volume)
        counts = model.view_counts(matrix, window, len(view.rows) - 1)
        assert counts.enumerated == len(visits)
        assert counts.on_detector == sum(v.projection.on_detector for v in visits)
        roi.add(counts)
        requests += [v for v in visits if v.projection.on_detector]
        views.append((matrix, window, view, visits, geometry))
        error |= GEOMETRY if geometry else 0
    matrix, _ = case.sets[0]
    full = model.view_counts(matrix, model.WHOLE_CUBE, len(running[0].rows) - 1)
    gather = gen_cases.Case(case.name, gen_cases.WORKLOAD_GAIN, [], [(m, w, None) for m, w in case.sets])
    writes = gen_cases.register_writes(gather)
    counts = [len(writes), 0, 0, len(case.words), len(requests), 0, len(running), full.enumerated,
              full.on_detector, roi.enumerated, roi.on_detector, full.lines, roi.lines, roi.passes, 0, 0]
    return fill, views, requests, writes, counts, error


def check_case(case, fill, views, requests, error):
    addresses = [model.voxel_address(v.x, v.y, v.z) for v in requests]
    if len(set(addresses)) != len(addresses):
        raise SystemExit(f"{case.name}: a voxel is requested twice")
    if case.name == "vw_planes":
        if addresses.count(TWICE_READ) != 1 or not error & GEOMETRY:
            raise SystemExit(f"{case.name}: {TWICE_READ:06x} requested {addresses.count(TWICE_READ)} times, "
                             f"ERROR {error:02x}")
        return
    if case.name == "vw_steep":
        # without the rule the view reads a voxel twice
        bound = model.STEEP_Q3
        model.STEEP_Q3 = 1 << 40
        visits, _ = model.gather_view(STEEP_MATRIX, STEEP_WINDOW, views[0][2].rows, case.volume)
        model.STEEP_Q3 = bound
        unbounded = [model.voxel_address(v.x, v.y, v.z) for v in visits if v.projection.on_detector]
        if len(set(unbounded)) == len(unbounded) or not error & GEOMETRY:
            raise SystemExit(f"{case.name}: {len(unbounded)} requests without the rule, none twice, "
                             f"or ERROR {error:02x}")
        return
    # every cut view has voxels in the passes that it skips
    for matrix, window, view, visits, _ in views:
        if len(view.rows) < model.VIEW_ROWS:
            skipped = model.view_counts(matrix, window).on_detector - len(
                [v for v in visits if v.projection.on_detector])
            if not visits or skipped == 0:
                raise SystemExit(f"{case.name}: the cut view has no voxels on one side of its cut")
    if error != BAND_FRAME or len(fill.views[-1].rows) != model.VIEW_ROWS:
        raise SystemExit(f"{case.name}: ERROR {error:02x}, the last view has {len(fill.views[-1].rows)} rows")


def summary_lines(case, fill, views, counts, error):
    lines = [f"case {case.name}: {case.note}",
             "counts: " + ", ".join(f"{name} {value}" for name, value in zip(gen_cases.COUNT_NAMES, counts)),
             f"band stream: {len(case.words)} samples, framing errors at {fill.errors or 'none'}, "
             f"dropped {fill.drops or 'none'}",
             "views begun (band_first, whole rows, error): "
             + ", ".join(f"({view.start}, {len(view.rows)}, {view.error})" for view in fill.views),
             f"ERROR at the end: {error:02x}"]
    for index, (matrix, window, view, visits, geometry) in enumerate(views):
        lines.append(f"view {index} runs passes 0 to {len(view.rows) - 2}")
        band = view.rows + [[0] * ROW] * (model.VIEW_ROWS - len(view.rows))
        lines += gen_cases.summarize_view(index, matrix, window, band, visits, geometry)
    return lines


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    fill, views, requests, writes, counts, error = case_results(case)
    check_case(case, fill, views, requests, error)
    gen_cases.write_lines(folder, "counts.hex", [f"{value:08x}" for value in counts])
    gen_cases.write_lines(folder, "regs.hex", [f"{phase:01x}{address:04x}{data & 0xFFFFFFFF:08x}"
                                               for phase, address, data in writes])
    for name in ("det.hex", "frow.hex", "rows.hex"):
        gen_cases.write_lines(folder, name, [])
    gen_cases.write_lines(folder, "band.hex", [f"{word:05x}" for word in case.words])
    gen_cases.write_lines(folder, "vox.hex", gen_cases.vox_lines(requests))
    gen_cases.write_lines(folder, "error.hex", [f"{error:08x}"])
    gen_cases.write_lines(folder, "drops.hex", [f"{len(fill.drops):08x}"]
                          + [f"{index:08x}" for drop in fill.drops for index in drop])
    (folder / "GENERATED").write_text(f"Generated by {GENERATOR}; do not edit.\n")
    lines = summary_lines(case, fill, views, counts, error)
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    for case in build_cases():
        write_case(out / case.name, case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
