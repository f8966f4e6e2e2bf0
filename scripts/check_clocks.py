#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys

# TARGETS
# The SRAMs are clocked ahead of their DOUT registers, judged at the slow corner where the macros' hold and access
# times are given.
LEAD_NS = (0.6, 1.0)
LEAD_CORNER = "slow"
ROOT_SINKS = 32                       # more pins than this on a clock port means no tree is built
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
RING_PORTS = re.compile(r"ring_")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spef", default="", help="one SPEF for every corner, or CORNER=PATH items separated by commas")
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line with {script}")
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish():
    if failures:
        print(f"CLOCKS FAIL: {len(failures)} problems")
        sys.exit(1)
    print("CLOCKS PASS")
    sys.exit(0)


# INPUTS
modes = dict(item.split("=", 1) for item in args.sdc)
spefs = {}
if "=" in args.spef:
    spefs = dict(item.split("=", 1) for item in args.spef.split(","))
elif args.spef:
    spefs = {corner: args.spef for corner in args.corners}
for path in [args.layout, *modes.values(), *spefs.values()]:
    check(os.path.isfile(path), f"{path} exists")
for corner in args.corners:
    check(corner in CORNERS, f"corner {corner} is known")
if failures:
    finish()
if not spefs:
    print("note: no SPEF given, so wire parasitics are estimated from placement")

# CLOCK SLEW LIMIT
slew_limits = {}
for mode, path in modes.items():
    for line in open(path):
        if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
            match = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
            check(match is not None, f"{path}: clock slew limit read from '{line.strip()}'")
            if match:
                slew_limits[mode] = min(float(match.group(1)), slew_limits.get(mode, float("inf")))
if not slew_limits:
    print("skipped: clock pin slew, because no SDC sets a clock slew limit (set_max_transition -clock_path) in "
          + ", ".join(modes.values()))

# SESSIONS
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")
os.makedirs(args.out, exist_ok=True)
reports = {}
for mode, sdc in modes.items():
    for corner in args.corners:
        report = os.path.join(args.out, f"{mode}_{corner}.txt")
        log_path = os.path.join(args.out, f"{mode}_{corner}.log")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_CELL_CORNER=CORNERS[corner][0],
                           CHECK_SRAM_CORNER=CORNERS[corner][1], CHECK_REPORT=os.path.abspath(report),
                           CHECK_DEF=os.path.abspath(args.layout), CHECK_SDC=os.path.abspath(sdc),
                           CHECK_SPEF=os.path.abspath(spefs[corner]) if corner in spefs else "",
                           CHECK_SLEW="1" if mode in slew_limits else "")
        command = args.run.replace("{script}", script)
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            check(False, f"{mode} {corner}: the timing session ends within {args.timeout} s")
            continue
        check(status == 0, f"{mode} {corner}: the timing session exits 0 (exit {status}, log {log_path})")
        if status == 0:
            reports[(mode, corner)] = report
if failures:
    finish()


# REPORTS
def read_report(path):
    data = {"root": {}, "sram": {}, "dout": {}, "port": [], "slew": [], "done": False}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "parasitics":
                continue
            if words[0] == "root":
                data["root"][words[1]] = int(words[2])
            elif words[0] == "sram":
                data["sram"][(words[1], words[2])] = float(words[3])
            elif words[0] == "dout":
                data["dout"].setdefault(words[1], []).append(float(words[3]))
            elif words[0] == "port":
                data["port"].append((words[1], float(words[3])))
            elif words[0] == "slew":
                data["slew"].append((words[1], max(float(words[2]), float(words[3]))))
            elif words == ["done"]:
                data["done"] = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            check(False, f"{path}:{number} is read: '{line.strip()}'")
    check(data["done"], f"{path} is complete")
    return data


results = {key: read_report(path) for key, path in reports.items()}
if failures:
    finish()

# CLOCK TREE
order = [(mode, corner) for mode in modes for corner in args.corners]
for mode in modes:
    for clock, sinks in sorted(results[(mode, args.corners[0])]["root"].items()):
        check(sinks <= ROOT_SINKS, f"{mode}: {clock} has a clock tree (the port drives {sinks} pins)")

# SRAM CLOCK LEAD
print(f"\nSRAM clock lead over the DOUT registers, ns")
print(f"{'mode':6} {'corner':6} {'pin':28} {'sram':>8} {'registers':>10} {'lead':>7}")
leads = []
for mode, corner in order:
    data = results[(mode, corner)]
    check(len(data["sram"]) > 0, f"{mode} {corner}: SRAM clock pins are found")
    for (inst, pin), arrival in sorted(data["sram"].items()):
        registers = data["dout"].get(inst, [])
        if not registers:
            check(False, f"{mode} {corner}: {inst} has DOUT registers")
            continue
        mean = statistics.fmean(registers)
        print(f"{mode:6} {corner:6} {inst + '/' + pin:28} {arrival:8.3f} {mean:10.3f} {mean - arrival:7.3f}")
        if corner == LEAD_CORNER:
            leads.append((f"{mode} {corner}: {inst}/{pin}", mean - arrival))
for name, lead in leads:
    check(LEAD_NS[0] <= lead <= LEAD_NS[1], f"{name} leads its registers by {lead:.3f} ns "
          f"(target {LEAD_NS[0]} to {LEAD_NS[1]})")

# PORT REGISTERS
# Printed for the record: sign-off itself bounds the spread of these arrivals against their mean.
print("\nclock insertion delay at the port registers, ns")
print(f"{'mode':6} {'corner':6} {'interface':10} {'clock':9} {'registers':>9} {'mean':>7} {'least':>7} {'most':>7} {'skew':>7}")
for mode, corner in order:
    data = results[(mode, corner)]
    registers = {}
    for port, arrival in data["port"]:
        registers.setdefault(port.split("_")[0] + "_", []).append(arrival)
    for clock in ["clk", "ring_clk"]:
        every = []
        for interface, arrivals in sorted(registers.items()):
            if (RING_PORTS.match(interface) is not None) != (clock == "ring_clk"):
                continue
            every += arrivals
            print(f"{mode:6} {corner:6} {interface:10} {clock:9} {len(arrivals):9d} {statistics.fmean(arrivals):7.3f} "
                  f"{min(arrivals):7.3f} {max(arrivals):7.3f} {max(arrivals) - min(arrivals):7.3f}")
        if every:
            print(f"{mode:6} {corner:6} {'all':10} {clock:9} {len(every):9d} {statistics.fmean(every):7.3f} "
                  f"{min(every):7.3f} {max(every):7.3f} {max(every) - min(every):7.3f}")
    check(len(data["port"]) > 0, f"{mode} {corner}: port registers are found")

# CLOCK PIN SLEW
for mode, corner in order:
    data = results[(mode, corner)]
    if mode not in slew_limits:
        continue
    check(len(data["slew"]) > 0, f"{mode} {corner}: clock pins are found for the slew limit")
    worst = max(data["slew"], key=lambda item: item[1], default=("none", 0.0))
    over = [pin for pin, slew in data["slew"] if slew > slew_limits[mode]]
    check(not over, f"{mode} {corner}: clock pin slew at most {slew_limits[mode]} ns "
          f"(worst {worst[1]:.3f} at {worst[0]}, {len(over)} pins over)")

finish()
