#!/usr/bin/env python3
import argparse
import json
import tomllib
from pathlib import Path

# The design's bench and the named extra benches of a sign-off configuration, each with
# the design's RTL, the checks and the models: one file list a bench, one run a line.
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--benches", nargs="*", default=[])
parser.add_argument("--no-design-bench", action="store_true", help="the named extra benches alone")
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
bench = design["bench"]
benches = [] if args.no_design_bench else [(bench["top"], bench.get("inc", []), bench["files"], bench["plusargs"])]
config = tomllib.loads(Path(args.config).read_text())
for extra in config.get("extra_bench", []):
    if extra["top"] in args.benches:
        benches.append((extra["top"], extra.get("inc", []), extra["files"], extra["plusargs"]))
missing = set(args.benches) - {top for top, _, _, _ in benches}
if missing:
    raise SystemExit(f"no extra bench {' '.join(sorted(missing))} in {args.config}")

out = Path(args.out)
runs = []
for top, inc, files, plusargs in benches:
    lines = design["files"] + ["+incdir+" + folder for folder in inc] + files + args.files
    (out / f"files_{top}.f").write_text("\n".join(lines) + "\n")
    runs += [f"{top} {plusarg}" for plusarg in plusargs]
(out / "runs.txt").write_text("\n".join(runs) + "\n")
