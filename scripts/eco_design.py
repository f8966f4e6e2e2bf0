#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy, so that sign-off reads the patched sources from the root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{args.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
