#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FILL = re.compile(r"sg13g2_fill_\d+$")
KINDS = (                             # (kind, master name), first match wins
    ("SRAM", re.compile(r"RM_IHPSG13_")),
    ("fill", FILL),
    ("decap", re.compile(r"sg13g2_decap_")),
    ("antenna diode", re.compile(r"sg13g2_antenna")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("clock gate", re.compile(r"sg13g2_\w*lgcp")),
    ("flip-flop or latch", re.compile(r"sg13g2_\w*(df|dl[hl])")),
    ("delay", re.compile(r"sg13g2_dlygate")),
    ("buffer or inverter", re.compile(r"sg13g2_(buf|inv)_")),
    ("logic", re.compile(r"sg13g2_")),
)
WARNINGS_KNOWN = {"ORD-2011"}         # LEF masters without Liberty, which this session does not read

parser = argparse.ArgumentParser()
parser.add_argument("--pg-netlist", required=True, help="netlist with supply pins")
parser.add_argument("--netlist", required=True, help="plain netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line of the layout tool with {script}")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

failures = []
summary = []


def check(ok, text):
    line = ("ok    " if ok else "FAIL  ") + text
    print(line)
    summary.append(line)
    if not ok:
        failures.append(text)


def note(text):
    print(text)
    summary.append(text)


def finish():
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary) + "\n")
    if failures:
        print(f"SUPPLY READBACK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("SUPPLY READBACK DONE")
    sys.exit(0)


def listed(items, limit=5):
    items = sorted(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


os.makedirs(args.out, exist_ok=True)
for path in (args.pg_netlist, args.netlist):
    check(os.path.isfile(path), f"{path} exists")
if failures:
    finish()


# SESSIONS
def session(name, netlist, step):
    out = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff_supply.tcl")
    environment = dict(os.environ, READBACK_NETLIST=os.path.abspath(netlist), READBACK_STEP=step,
                       READBACK_OUT=os.path.abspath(out))
    try:
        with open(log, "w") as file:
            status = subprocess.run(args.run.format(script=os.path.abspath(script)), shell=True, env=environment,
                                    stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    check(status == 0 and os.path.isfile(out), f"{name}: the session ended with {status} ({log})")
    with open(log) as file:
        warnings = collections.Counter(match[1] for match in re.finditer(r"\[(?:WARNING|ERROR) (\S+)\]", file.read()))
    unknown = {code: count for code, count in warnings.items() if code not in WARNINGS_KNOWN}
    check(not unknown, f"{name}: no warnings but {', '.join(sorted(WARNINGS_KNOWN))}"
          + (f" ({', '.join(f'{code} {count}' for code, count in sorted(unknown.items()))})" if unknown else ""))
    if status != 0 or not os.path.isfile(out):
        finish()
    found = collections.defaultdict(list)
    with open(out) as file:
        for line in file:
            if line.strip():
                fields = line.split()
                found[fields[0]].append(fields[1:])
    return found


supplied = session("supply", args.pg_netlist, "supply")
plain = session("instances", args.netlist, "instances")

# PORTS
ports = {name: (direction, net) for name, direction, net in supplied["port"]}
plain_ports = {name: (direction, net) for name, direction, net in plain["port"]}
for name in ("VDD", "VSS"):
    check(ports.get(name) == ("INOUT", name), f"port {name}: {' on net '.join(ports.get(name, ('missing',)))}")
signal_ports = {name: value for name, value in ports.items() if name not in ("VDD", "VSS")}
check(signal_ports == plain_ports, f"ports: {len(signal_ports)} signal ports and VDD, VSS, against {len(plain_ports)} "
      "in the plain netlist")

# MASTERS
masters = {}                          # name -> (power pins, ground pins)
for name, power, ground in supplied["master"]:
    masters[name] = ([pin for pin in power.split(",") if pin != "-"], [pin for pin in ground.split(",") if pin != "-"])
bare = [name for name, (power, ground) in masters.items() if not power or not ground]
check(not bare, f"masters: each of {len(masters)} has a power and a ground pin" + (f", not {listed(bare)}" if bare else ""))
for name, (power, ground) in sorted(masters.items()):
    if not name.startswith("sg13g2_"):
        note(f"master {name}: power {' '.join(power)}, ground {' '.join(ground)}")


def kind(master):
    return next(label for label, pattern in KINDS + (("other", re.compile("")),) if pattern.match(master))


# INSTANCES BY KIND
instances = {name: master for name, master, _use in supplied["instance"]}
by_master = collections.Counter(instances.values())
by_kind = collections.Counter()
for master, count in by_master.items():
    by_kind[kind(master)] += count
note(f"instances: {len(instances)} in the netlist with supplies, of {len(by_master)} masters")
for label, count in by_kind.most_common():
    note(f"  {label:20s} {count:7d}")
with open(os.path.join(args.out, "masters.txt"), "w") as file:
    for master, count in sorted(by_master.items()):
        file.write(f"{master} {kind(master)} {count}\n")

# SUPPLY PINS
expected = collections.Counter()
for master, count in by_master.items():
    for use, pins in zip(("POWER", "GROUND"), masters.get(master, ([], []))):
        for pin in pins:
            expected[use, pin] += count
seen = collections.Counter()
for use, pin, net, count in supplied["supply"]:
    seen[use, pin] += int(count)
    if (use, net) in (("POWER", "VDD"), ("GROUND", "VSS")):
        note(f"supply pins {pin} ({use.lower()}) on {net}: {count}")
check(seen == expected, f"supply pins: {sum(seen.values())} visited of {sum(expected.values())} on the masters")
faults = supplied["fault"]
wrong = [f"{inst}/{pin} on {net}" for inst, pin, use, net in faults if net != "-"]
open_pins = [f"{inst}/{pin}" for inst, pin, use, net in faults if net == "-"]
check(not open_pins, f"supply pins unconnected: {len(open_pins)}" + (f" ({listed(open_pins)})" if open_pins else ""))
check(not wrong, f"supply pins on the wrong net: {len(wrong)}" + (f" ({listed(wrong)})" if wrong else ""))
strays = [f"{inst}/{pin} on {net}" for net, inst, pin in supplied["stray"]]
check(not strays, f"signal pins on VDD or VSS: {len(strays)}" + (f" ({listed(strays)})" if strays else ""))

# AGAINST THE PLAIN NETLIST
# Fill cells are left out of both hand-off netlists, and would be left out of the comparison too.
plain_instances = {name: master for name, master, _use in plain["instance"]}
fills = sum(1 for master in instances.values() if FILL.match(master)), \
    sum(1 for master in plain_instances.values() if FILL.match(master))
note(f"fill cells: {fills[0]} in the netlist with supplies, {fills[1]} in the plain one")
kept = {name: master for name, master in instances.items() if not FILL.match(master)}
plain_kept = {name: master for name, master in plain_instances.items() if not FILL.match(master)}
missing = set(plain_kept) - set(kept)
extra = set(kept) - set(plain_kept)
changed = [name for name in set(kept) & set(plain_kept) if kept[name] != plain_kept[name]]
check(not missing and not extra and not changed,
      f"instances: {len(kept)} against {len(plain_kept)} in the plain netlist"
      + (f", missing {listed(missing)}" if missing else "") + (f", extra {listed(extra)}" if extra else "")
      + (f", other master {listed(changed)}" if changed else ""))
finish()
