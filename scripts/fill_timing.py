#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# CORNERS
# Sign-off's convention for the kit's one set of extraction rules: capacitance 12% up at the slow corner and 12% down
# at the fast one, resistance as extracted. The SRAMs' fast view exists only at -55 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}
VARIANTS = {"bare": "0", "filled": "1"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="final DEF with its fill")
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
parser.add_argument("--variants", nargs="+", default=list(VARIANTS))
parser.add_argument("--max-resistance", action="store_true",
                    help="wires at the technology LEF's sheet resistance, the kit's maximum, in place of the rules' target")
parser.add_argument("--cut", type=float, default=0.0, help="ns taken off every clock period, for the self-test")
parser.add_argument("--setup-margin", type=float, default=0.1, help="least setup slack with fill at the slow corner, ns")
parser.add_argument("--hold-margin", type=float, default=0.05, help="least hold slack with fill at the fast corner, ns")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line with {script}")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish():
    if failures:
        print(f"FILL TIMING FAIL: {len(failures)} problems")
        sys.exit(1)
    print("FILL TIMING PASS")
    sys.exit(0)


# INPUTS
modes = dict(item.split("=", 1) for item in args.sdc)
for path in [args.layout, *modes.values()]:
    check(os.path.isfile(path), f"{path} exists")
for corner in args.corners:
    check(corner in CORNERS, f"corner {corner} is known")
for variant in args.variants:
    check(variant in VARIANTS, f"variant {variant} is known")
if failures:
    finish()
fill_count = 0
routed = 0
with open(args.layout) as layout:
    for line in layout:
        match = re.match(r"FILLS (\d+) ;", line)
        if match:
            fill_count = int(match.group(1))
        if "+ ROUTED" in line:
            routed += 1
check(fill_count > 0, f"{args.layout} holds fill ({fill_count} shapes)")
check(routed > 0, f"{args.layout} holds routed nets ({routed})")
if failures:
    finish()
os.makedirs(args.out, exist_ok=True)

# CONSTRAINTS
# The self-test's constraints are the working ones with every clock period cut.
if args.cut:
    for mode, path in list(modes.items()):
        text = open(path).read()
        cut, count = re.subn(r"(create_clock\b[^\n]*-period\s+)([\d.]+)",
                             lambda match: f"{match.group(1)}{float(match.group(2)) - args.cut:g}", text)
        check(count > 0, f"{path}: {count} clock periods cut by {args.cut} ns")
        modes[mode] = os.path.join(args.out, f"{mode}_cut.sdc")
        with open(modes[mode], "w") as target:
            target.write(cut)

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_timing.tcl")


def session(name, environment):
    report = os.path.join(args.out, f"{name}.txt")
    log_path = os.path.join(args.out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, FILL_REPORT=os.path.abspath(report), FILL_DEF=os.path.abspath(args.layout),
                       **environment)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(args.run.replace("{script}", script), shell=True, stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"{name}: the session ends within {args.timeout} s"
    if status != 0:
        return name, None, f"{name}: the session exits 0 (exit {status}, log {log_path})"
    lines = [line.split() for line in open(report)]
    if not lines or lines[-1] != ["done"]:
        return name, None, f"{name}: the report {report} is complete"
    return name, lines, None


def run_all(jobs):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, lines, error in pool.map(lambda item: session(*item), jobs):
            check(error is None, error or f"{name}: session done")
            if lines is not None:
                results[name] = lines
    return results


# EXTRACTION
# The router's extraction, from a database read fresh from the DEF so that every via has the kit's resistance. The
# bare variant drops the fill shapes first.
extracted = run_all([(f"extract_{variant}", {"FILL_STEP": "extract", "FILL_KEEP": VARIANTS[variant],
                                              "FILL_MAX_RESISTANCE": "1" if args.max_resistance else "0",
                                              "FILL_SPEF": os.path.abspath(os.path.join(args.out, f"{variant}.spef"))})
                     for variant in args.variants])
if failures:
    finish()
for variant in args.variants:
    facts = {words[0]: words[1:] for words in extracted[f"extract_{variant}"] if words[0] in ("fills", "kept")}
    vias = {words[1]: float(words[2]) for words in extracted[f"extract_{variant}"] if words[0] == "via"}
    kept = int(facts["kept"][0])
    check(kept == (int(facts["fills"][0]) if variant == "filled" else 0),
          f"{variant}: {kept} of {facts['fills'][0]} fill shapes extracted")
    check(vias.get("Via1", 0) >= 5.0, f"{variant}: Via1 counts {vias.get('Via1')} ohm, at least the kit's minimum of 5")

# PARASITICS BY CORNER
scale = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scale_spef.py")
for variant in args.variants:
    for corner in args.corners:
        target = os.path.join(args.out, f"{variant}_{corner}.spef")
        status = subprocess.run([sys.executable, scale, "--factor", str(CORNERS[corner][2]),
                                 os.path.join(args.out, f"{variant}.spef"), target]).returncode
        check(status == 0, f"{variant} {corner}: parasitics scaled by {CORNERS[corner][2]}")
if failures:
    finish()

# TIMING
keys = [(variant, mode, corner) for variant in args.variants for mode in modes for corner in args.corners]
timed = run_all([(f"{variant}_{mode}_{corner}",
                  {"FILL_STEP": "time", "FILL_SDC": os.path.abspath(modes[mode]),
                   "FILL_CELL_CORNER": CORNERS[corner][0], "FILL_SRAM_CORNER": CORNERS[corner][1],
                   "FILL_SPEF": os.path.abspath(os.path.join(args.out, f"{variant}_{corner}.spef"))})
                 for variant, mode, corner in keys])
if failures:
    finish()

slack = {}
arrival = {}
for variant, mode, corner in keys:
    name = f"{variant}_{mode}_{corner}"
    for number, words in enumerate(timed[name], 1):
        try:
            if words[0] == "unannotated":
                check(int(words[3]) == 0, f"{name}: every loaded driver has parasitics ({words[1]} unannotated, "
                                          f"{words[3]} of them loaded {' '.join(words[4:])})")
            elif words[0] in ("setup", "hold"):
                slack[(variant, mode, corner, words[0])] = (float(words[1]), words[2])
            elif words[0] == "arrival":
                arrival[(variant, mode, corner, words[1])] = float(words[2])
            elif words != ["done"]:
                raise ValueError
        except (IndexError, ValueError):
            check(False, f"{name}.txt:{number} is read: '{' '.join(words)}'")
if failures:
    finish()

# VERDICT
# Only the filled layout must meet timing. The bare one measures the fill's share.
print(f"\n{'mode':6} {'corner':6} {'check':6} " + " ".join(f"{variant:>8}" for variant in args.variants)
      + ("  fill's share" if len(args.variants) == 2 else "") + "  worst endpoint with fill")
for mode in modes:
    for corner in args.corners:
        for kind in ("setup", "hold"):
            values = [slack[(variant, mode, corner, kind)][0] for variant in args.variants]
            share = f"  {values[1] - values[0]:+12.3f}" if len(values) == 2 else ""
            print(f"{mode:6} {corner:6} {kind:6} " + " ".join(f"{value:8.3f}" for value in values) + share
                  + f"  {slack[(args.variants[-1], mode, corner, kind)][1]}")
print(f"\n{'mode':6} {'corner':6} {'clock':8} " + " ".join(f"{variant:>8}" for variant in args.variants)
      + "  mean clock arrival at the registers, ns")
for mode in modes:
    for corner in args.corners:
        for clock in ("clk", "ring_clk"):
            print(f"{mode:6} {corner:6} {clock:8} "
                  + " ".join(f"{arrival[(variant, mode, corner, clock)]:8.3f}" for variant in args.variants))
print()
for mode in modes:
    for corner in args.corners:
        for kind in ("setup", "hold"):
            if "filled" in args.variants:
                value, endpoint = slack[("filled", mode, corner, kind)]
                if (corner, kind) == ("slow", "setup"):
                    least = args.setup_margin
                elif (corner, kind) == ("fast", "hold"):
                    least = args.hold_margin
                else:
                    least = 0.0
                check(value >= least, f"{mode} {corner} {kind} slack with fill {value:.3f} ns, at least {least:.2f} ns "
                      f"({endpoint})")
finish()
