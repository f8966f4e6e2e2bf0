#!/usr/bin/env python3
"""Writes CI's copy of a sign-off configuration without the long [[extra_bench]] runs, and the simulator's file list
and plusargs for each run that it leaves out."""
import argparse
import json
import os
import re
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the committed configuration")
parser.add_argument("--leave-out", nargs="+", required=True, metavar="PLUSARG",
                    help="a run is left out when its plusargs hold one of these words")
parser.add_argument("--models", nargs="*", default=[], help="kit models for the simulator's file lists")
parser.add_argument("--out", required=True, help="folder for the configuration and the left-out runs")
args = parser.parse_args()


def value_text(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(value_text(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key_text(key)} = {value_text(item)}" for key, item in value.items()) + " }"
    raise SystemExit(f"no TOML form for {value!r}")


def key_text(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def is_table_array(value):
    return isinstance(value, list) and value and all(isinstance(item, dict) for item in value)


# Keys come first, then tables, then arrays of tables. Tables inside an array's entries are written inline.
def table_text(table, path, inline_tables):
    lines = []
    for key, value in table.items():
        if is_table_array(value) or (isinstance(value, dict) and not inline_tables):
            continue
        lines.append(f"{key_text(key)} = {value_text(value)}")
    for key, value in table.items():
        if isinstance(value, dict) and not inline_tables:
            name = path + [key]
            lines += ["", "[" + ".".join(key_text(part) for part in name) + "]"]
            lines += table_text(value, name, False)
    for key, value in table.items():
        if is_table_array(value):
            name = path + [key]
            for entry in value:
                lines += ["", "[[" + ".".join(key_text(part) for part in name) + "]]"]
                lines += table_text(entry, name, True)
    return lines


with open(args.config, "rb") as handle:
    config = tomllib.load(handle)
with open(config["design"]) as handle:
    design = json.load(handle)
period = design["clocks"][0]["period_ns"]

# SPLIT THE RUNS
left_out = []
matched = set()
kept_benches = []
for bench in config.get("extra_bench", []):
    kept = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        hits = [word for word in args.leave_out if word in words]
        if hits:
            matched.update(hits)
            left_out.append((bench, plusargs))
        else:
            kept.append(plusargs)
    if kept:
        kept_benches.append(dict(bench, plusargs=kept))
unmatched = [word for word in args.leave_out if word not in matched]
if unmatched:
    raise SystemExit(f"{args.config}: no [[extra_bench]] run has {', '.join(unmatched)}")
ci_config = dict(config)
if kept_benches:
    ci_config["extra_bench"] = kept_benches
else:
    ci_config.pop("extra_bench", None)

# CONFIGURATION
text = "\n".join([f"# Written by scripts/ci_config.py from {args.config}, without the runs with "
                  f"{', '.join(args.leave_out)}", ""] + table_text(ci_config, [], False)) + "\n"
# The copy must read back as the committed configuration less the left-out runs.
if tomllib.loads(text) != ci_config:
    raise SystemExit("the written configuration does not read back as the one meant")
os.makedirs(args.out, exist_ok=True)
name = os.path.basename(args.config)
with open(os.path.join(args.out, name), "w") as handle:
    handle.write(text)

# LEFT-OUT RUNS
# Each line gives the bench's top, its file list and the plusargs, with the first clock's period last as sign-off
# adds it.
lines = []
for number, (bench, plusargs) in enumerate(left_out, 1):
    file_list = os.path.join(args.out, f"long_{number}.f")
    with open(file_list, "w") as handle:
        includes = design.get("inc", []) + bench.get("inc", [])
        entries = design["files"] + ["+incdir+" + path for path in includes] + bench["files"] + args.models
        handle.write("\n".join(entries) + "\n")
    lines.append(f"{bench['top']} {file_list} {plusargs} +period_ns={period}")
with open(os.path.join(args.out, "long_runs.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{os.path.join(args.out, name)}: {sum(len(bench['plusargs']) for bench in kept_benches)} extra bench runs kept, "
      f"{len(left_out)} left out")
