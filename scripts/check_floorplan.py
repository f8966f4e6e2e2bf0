#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

# TARGETS
UTILIZATION = 0.54
UTILIZATION_CEILING = 0.60
ASPECT = 1.5
CHANNEL_UM = 40.0
BAND_CHANNEL_UM = 120.0
TOP_ROUTING_LAYER = "Metal5"
CLK_CHAINS = 7
RING_CHAINS = 1
ORIENTATIONS = {
    "u_row_ram0.u_sram": "N", "u_row_ram1.u_sram": "N", "u_kernel_ram.u_sram": "N",
    "u_band_ram0.u_sram": "FS", "u_band_ram1.u_sram": "FS", "u_band_ram2.u_sram": "N", "u_band_ram3.u_sram": "N",
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--limits", default="signoff/gudgeon.limits.toml")
parser.add_argument("--def", dest="layout", help="the layout to read, the placed DEF of the build by default")
parser.add_argument("--spares-only", action="store_true", help="check only the spare cells, as on the final layout")
parser.add_argument("--used", help="list of the spare cells that an ECO uses, with the net of each pin")
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        value = match.group(2)
        values[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def lef_pins(path):
    pins = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", open(path).read(), re.M | re.S):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            if direction and "USE SIGNAL" in pin.group(2):
                pins.setdefault(macro.group(1), {})[pin.group(1)] = direction.group(1)
    return pins


# INPUTS
settings = read_settings(args.settings)
limits = tomllib.load(open(args.limits, "rb"))
outline = {}
for line in open(os.path.join(args.build, "floorplan", "outline.txt")):
    words = line.split()
    outline.setdefault(words[0], []).append(words[1:])

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_lefs = [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in
             ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
cell_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
sizes = lef_sizes([cell_lef] + sram_lefs)

definition = open(args.layout or os.path.join(args.build, "placed", "placed.def")).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
components = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", definition, re.M):
    components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
pins = {}
pin_section = definition[definition.index("\nPINS"):definition.index("END PINS")]
for block in pin_section.split("\n    - ")[1:]:
    name = block.split()[0]
    layer = re.search(r"\+ LAYER (\S+)", block)
    place = re.search(r"\+ PLACED \( (\S+) (\S+) \)", block)
    if layer and place and "USE POWER" not in block and "USE GROUND" not in block:
        pins[name] = (layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
blockages = []
blockage_section = definition[definition.index("\nBLOCKAGES"):definition.index("END BLOCKAGES")]
for soft, x0, y0, x1, y1 in re.findall(r"- PLACEMENT (\+ SOFT )?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockage_section):
    blockages.append((bool(soft), *[float(v) / scale for v in (x0, y0, x1, y1)]))

nets = definition[definition.index("\nNETS"):]

# MACROS
halo = float(settings["halo"])
channel = float(settings["channel"])
macros = {}
for name, (master, x, y, orient) in components.items():
    if master.startswith("RM_IHPSG13"):
        width, height = sizes[master]
        macros[name] = (x, y, x + width, y + height)
        if not args.spares_only:
            check(orient == ORIENTATIONS.get(name), f"{name} orientation {orient}, planned {ORIENTATIONS.get(name)}")

if not args.spares_only:
    # SETTINGS AGAINST THE TARGETS
    check(abs(float(settings["utilization"]) - UTILIZATION) < 1e-6, f"utilization setting {settings['utilization']} is {UTILIZATION}")
    check(abs(float(settings["aspect"]) - ASPECT) < 1e-6, f"aspect setting {settings['aspect']} is {ASPECT}")
    check(float(settings["channel"]) >= CHANNEL_UM, f"channel setting {settings['channel']} um is at least {CHANNEL_UM}")
    check(float(settings["band_channel"]) >= BAND_CHANNEL_UM, f"band channel setting {settings['band_channel']} um is at least {BAND_CHANNEL_UM}")
    low, high = settings["routing_layers"].split("-")
    check(high == TOP_ROUTING_LAYER == limits["routing"]["top_layer"],
          f"routing layers {settings['routing_layers']} end on {TOP_ROUTING_LAYER}, the limits' top layer")
    check(int(settings["clk_chains"]) == CLK_CHAINS, f"{settings['clk_chains']} chains on clk, {CLK_CHAINS} planned")

    # OUTLINE
    cell_area = float(outline["cell_area_um2"][0][0])
    macro_area = float(outline["macro_area_um2"][0][0])
    die_width, die_height = (float(v) for v in outline["die_um"][0])
    core = [float(v) for v in outline["core_um"][0]]
    utilization = (cell_area + macro_area) / (die_width * die_height)
    # The setting sized the outline at the freeze of release 1.1, and later releases keep that outline, so a later
    # synthesis may fill it further, up to a share that leaves the layout routable (release 1.0.1 routed at 62.7%).
    check(float(settings["utilization"]) - 0.01 < utilization <= UTILIZATION_CEILING,
          f"floorplan utilization {utilization:.3f}, from the setting {settings['utilization']} of the frozen outline to "
          f"{UTILIZATION_CEILING}")
    check(abs(die_height / die_width - float(settings["aspect"])) < 0.01,
          f"die {die_width:.1f} x {die_height:.1f} um, aspect {die_height / die_width:.3f}")
    check(abs(die[2] - die_width) < 0.01 and abs(die[3] - die_height) < 0.01, "placed die equals the floorplan outline")
    frozen = (float(settings.get("die_width", "nan")), float(settings.get("die_height", "nan")))
    check(abs(die_width - frozen[0]) < 0.01 and abs(die_height - frozen[1]) < 0.01,
          f"die {die_width:.2f} x {die_height:.2f} um, frozen at {frozen[0]} x {frozen[1]}")

    check(len(macros) == 7, f"{len(macros)} macros placed")
    for name, (x0, y0, x1, y1) in macros.items():
        margins = (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1)
        check(min(margins) >= channel - 0.01, f"{name} stands {min(margins):.1f} um from the core edge")
        covered = any(not soft and b[1] <= x0 - halo + 0.01 and b[2] <= y0 - halo + 0.01 and
                      b[3] >= x1 + halo - 0.01 and b[4] >= y1 + halo - 0.01 for soft, *b in [(s, 0, *r) for s, *r in blockages])
        check(covered, f"{name} has a hard keep-out of {halo} um")
    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = macros[names[first]], macros[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            check(max(gap_x, gap_y) >= channel - 0.01, f"channel between {names[first]} and {names[second]}: {max(gap_x, gap_y):.1f} um")
    band_gap = macros["u_band_ram2.u_sram"][1] - macros["u_band_ram0.u_sram"][3]
    check(band_gap >= BAND_CHANNEL_UM - 0.01, f"band channel {band_gap:.1f} um")
    check(macros["u_band_ram0.u_sram"][0] < die_width / 2 and macros["u_band_ram3.u_sram"][3] < die_height / 2,
          "band SRAMs form the south-west block")
    check(min(macros["u_row_ram0.u_sram"][1], macros["u_row_ram1.u_sram"][1]) > die_height / 2, "row buffers stand in the north half")
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        width, height = sizes[master]
        for box in macros.values():
            if x < box[2] + halo - 0.01 and box[0] - halo + 0.01 < x + width and y < box[3] + halo - 0.01 and box[1] - halo + 0.01 < y + height:
                intruders.append(name)
    check(not intruders, f"no cell inside a macro's keep-out {intruders[:3]}")

    # PINS
    ring_gap = (macros["u_row_ram0.u_sram"][2], macros["u_row_ram1.u_sram"][0])
    west = lambda x, y: abs(x - die[0]) < 2
    east = lambda x, y: abs(x - die[2]) < 2
    south = lambda x, y: abs(y - die[1]) < 2
    north = lambda x, y: abs(y - die[3]) < 2
    rules = [
        ("det_", west),
        ("frow_", lambda x, y: east(x, y) and y >= die_height / 2),
        ("band_", lambda x, y: east(x, y) and y <= die_height / 2),
        ("vox_", lambda x, y: east(x, y) and y <= die_height / 2),
        ("ring_", lambda x, y: north(x, y) and ring_gap[0] <= x <= ring_gap[1]),
        ("clk", south),
        ("rst_n", south),
        ("scan_", south),
        ("test_mode", south),
    ]
    top_index = LAYERS.index(TOP_ROUTING_LAYER)
    for name, (layer, x, y) in sorted(pins.items()):
        rule = next((test for prefix, test in rules if name == prefix or name.startswith(prefix) and prefix.endswith("_")), None)
        check(rule is not None and rule(x, y), f"pin {name} at ({x:.1f}, {y:.1f}) on its planned side")
        check(LAYERS.index(layer) <= top_index, f"pin {name} on {layer}")
    check(len(pins) == 192, f"{len(pins)} signal pins placed")

    # SCAN CHAINS
    chains = [line.split() for line in open(os.path.join(args.build, "scan_stitch", "chains.txt"))]
    check(len(chains) == CLK_CHAINS + RING_CHAINS, f"{len(chains)} scan chains")
    lengths = [int(chain[3]) for chain in chains if chain[2] == "clk"]
    check(len(lengths) == CLK_CHAINS and max(lengths) - min(lengths) <= 2, f"clk chains balanced: {lengths}")
    check([chain[2] for chain in chains if chain[2] == "ring_clk"] == ["ring_clk"] and chains[-1][2] == "ring_clk",
          "chain 7 alone on ring_clk")
    for chain in chains:
        check(".stage1" not in chain[5], f"chain {chain[1]} ends on {chain[5]}, not on a synchronizer's first stage")
    for index in range(len(chains)):
        net = re.search(r"^\s*- scan_out\\?\[%d\\?\] (.*?);" % index, nets, re.M | re.S)
        check(net is not None and f"scan_out_gate_{index}" in net.group(1), f"scan_out[{index}] comes from its test-mode gate")

    for net in re.findall(r"^\s*- \S+ (.*?);", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\w+) \)", net)
        first = [name for name, pin in pins if pin == "Q" and ".stage1" in name]
        if first:
            stage = first[0].replace("\\", "")
            readers = {name.replace("\\", "") for name, pin in pins if pin != "Q"}
            second = stage.split(".stage1")[0] + ".stage2"
            check(all(reader.startswith(second) for reader in readers), f"{stage} feeds only its second stage")

# SPARE CELLS
spare_mix = [(kind, master, int(count)) for kind, master, count in zip(*[iter(settings["spare_mix"])] * 3)]
spare_groups = [(group, part) for group, part, slice_, slices in zip(*[iter(settings["spare_groups"])] * 4)]
tie_fanout = int(settings["spare_tie_fanout"])
clearance = float(settings["spare_clearance"])
neighbours = int(settings["spare_neighbours"])
region_exceptions = dict(zip(*[iter(settings.get("spare_region_exceptions", []))] * 2))
directions = lef_pins(cell_lef)
kinds = "|".join([re.escape(kind) for kind, _, _ in spare_mix] + ["tielo", "tiehi"])
spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
registers = [(match.group(1), x, y) for name, (master, x, y, orient) in components.items()
             for match in [re.match(r"(u_intake|u_filter|u_gather|u_regs|u_ring)\.", name)] if match]

net_of = {}
loads_of = {}
driver_of = {}
ports_of = {}
for net, body in re.findall(r"^\s*- (\S+) (.*?);", nets, re.M | re.S):
    net = net.replace("\\", "")
    # the connections come before the first property; a routed net's points follow
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", body, maxsplit=1)[0]):
        inst = inst.replace("\\", "")
        if inst == "PIN":
            ports_of.setdefault(net, []).append(pin)
            continue
        net_of[(inst, pin)] = net
        master = components.get(inst, ("",))[0]
        if directions.get(master, {}).get(pin) == "OUTPUT":
            driver_of[net] = inst
        else:
            loads_of.setdefault(net, []).append(inst)

known = {group for group, _ in spare_groups}
stray = [name for name in spares
         if not any(re.fullmatch(rf"spare_{re.escape(group)}_({kinds})_\d+", name) for group in known)]
check(not stray, "every spare cell belongs to a group of the settings" + (f" (not so: {', '.join(stray[:3])})" if stray else ""))
group_size = sum(count for _, _, count in spare_mix)

# USED SPARES
# One line a spare: its name, then PIN=NET for every pin, where NET is the net that the pin must be on or 'function'
# for any net that a function cell drives or loads.
used = {}
if args.used:
    for number, line in enumerate(open(args.used), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        pins = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        master = spares.get(words[0], ("",))[0]
        wanted = set(directions.get(master, {}))
        good = words[0] in spares and len(pins) == len(words) - 1 and set(pins) == wanted and all(pins.values())
        check(good, f"used spares line {number}: {words[0]} ({master or 'no such spare cell'}) with a net for each of "
              f"its pins {', '.join(sorted(wanted))}" + ("" if good else f", given: {' '.join(words[1:])}"))
        if words[0] in used:
            check(False, f"used spares line {number}: {words[0]} listed before")
        used[words[0]] = pins
checked = set()
inputs_of = {}
for (inst, pin), net in net_of.items():
    inputs_of.setdefault(inst, {})[pin] = net


# Before the tree a flop's CLK is on the clk port's net, after it on a leaf that buffers and clock gates lead
# back to that port.
def on_clk(net):
    for _ in range(64):
        if "clk" in ports_of.get(net, []):
            return True
        driver = driver_of.get(net)
        if driver is None:
            return False
        master = components.get(driver, ("",))[0]
        pin = "CLK" if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp") else "A"
        net = inputs_of.get(driver, {}).get(pin)
    return False


for group, part in spare_groups:
    unit = part.split(".")[0]
    prefix = f"spare_{group}_"
    members = {name: entry for name, entry in spares.items() if name.startswith(prefix)
               and re.fullmatch(rf"({kinds})_\d+", name[len(prefix):])}
    wrong = []
    for kind, master, count in spare_mix:
        found = sorted(name for name in members if re.fullmatch(rf"{prefix}{kind}_\d+", name))
        if found != [f"{prefix}{kind}_{index}" for index in range(count)] or \
                any(members[name][0] != master for name in found):
            wrong.append(f"{len(found)} {kind} of {count}")
    ties = {name: master for name, (master, *_) in members.items() if re.fullmatch(rf"{prefix}tie(lo|hi)_\d+", name)}
    cells = len(members) - len(ties)
    check(not wrong and cells == group_size and ties and all(re.fullmatch(r"sg13g2_tie(lo|hi)", m) for m in ties.values()),
          f"spare group {group}: {cells} of {group_size} cells and {len(ties)} tie cells"
          + (f", {', '.join(wrong)}" if wrong else ""))
    if not members:
        continue

    # Inputs
    open_pins = []
    for name, (master, *_) in members.items():
        if name in ties or name in used:
            continue
        for pin, direction in directions.get(master, {}).items():
            net = net_of.get((name, pin))
            driver = driver_of.get(net)
            if "CLK" in directions.get(master, {}):
                good = {"D": driver in ties and ties[driver] == "sg13g2_tielo",
                        "RESET_B": driver in ties and ties[driver] == "sg13g2_tiehi",
                        "CLK": on_clk(net),
                        "Q": net is not None}.get(pin, net is not None)
            elif direction == "OUTPUT":
                good = not loads_of.get(net) and not ports_of.get(net)
            else:
                good = driver in ties
            if not good:
                open_pins.append(f"{name}/{pin}")
    in_use = sorted(name for name in members if name in used)
    check(not open_pins, f"spare group {group}: inputs tied by its own tie cells, flops on clk, gate outputs open"
          + (f", but for the {len(in_use)} in use" if in_use else "")
          + (f" (not so: {', '.join(open_pins[:4])})" if open_pins else ""))

    # A used spare's inputs are off the tie nets, each on a net with a driver, and its output drives a load. A pin
    # may stay on a tie net that the list names, as the held input of a gate that an ECO uses as a buffer.
    for name in in_use:
        checked.add(name)
        master = members[name][0]
        faults = []
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = net_of.get((name, pin))
            wanted = used[name].get(pin)
            if wanted != "function" and net != wanted:
                faults.append(f"{pin} on {net or 'no net'}, not {wanted}")
            elif direction == "OUTPUT":
                if not loads_of.get(net) and not ports_of.get(net):
                    faults.append(f"{pin} drives nothing")
            elif net is None or (driver_of.get(net) is None and not ports_of.get(net)):
                faults.append(f"{pin} on {net or 'no net'}, which has no driver")
            elif wanted == "function" and re.fullmatch(r"sg13g2_tie(lo|hi)", components.get(driver_of.get(net), ("",))[0]):
                faults.append(f"{pin} still on tie net {net}")
        connections = ", ".join(f"{pin} {net_of.get((name, pin)) or '-'}" for pin in sorted(directions.get(master, {})))
        check(not faults, f"spare {name} ({master}) of group {group} in use: {connections}"
              + (f" (not so: {'; '.join(faults)})" if faults else ""))
    heavy = [name for name in ties if len(loads_of.get(net_of.get((name, "L_LO"), net_of.get((name, "L_HI"))), [])) > tie_fanout]
    check(not heavy, f"spare group {group}: every tie cell drives at most {tie_fanout} pins"
          + (f" (not so: {', '.join(heavy[:3])})" if heavy else ""))

    # Region
    outside = []
    near_sram = []
    for name, (master, x, y, orient) in members.items():
        nearest = sorted(registers, key=lambda register: (register[1] - x) ** 2 + (register[2] - y) ** 2)[:neighbours]
        if sum(owner == unit for owner, *_ in nearest) * 2 <= neighbours:
            outside.append(name)
        width, height = sizes[master]
        for x0, y0, x1, y1 in macros.values():
            gap = math.hypot(max(x0 - (x + width), 0, x - x1), max(y0 - (y + height), 0, y - y1))
            if gap < clearance:
                near_sram.append(name)
                break
    xs = [entry[1] for entry in members.values()]
    ys = [entry[2] for entry in members.values()]
    # Every cell of a group lies in its unit's region, but for the groups that the settings list with the count of
    # their cells that must lie there.
    least = int(region_exceptions.get(group, len(members)))
    inside = len(members) - len(outside)
    check(inside >= least,
          f"spare group {group} at ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) lies in the region of {unit}, "
          f"which has most of the {neighbours} registers nearest {'each' if least == len(members) else least} of its cells"
          + (f" ({len(outside)} of {len(members)} cells not so: {', '.join(outside[:3])})" if outside else ""))
    check(not near_sram, f"spare group {group} stands at least {clearance} um from every SRAM"
          + (f" (not so: {', '.join(near_sram[:3])})" if near_sram else ""))

if args.used:
    unchecked = sorted(set(used) - checked)
    check(not unchecked, f"every spare of the used list is in a spare group"
          + (f" (not so: {', '.join(unchecked[:4])})" if unchecked else ""))

logic = [name for name, (master, *_) in components.items() if not name.startswith("spare_")
         and not re.match(r"RM_IHPSG13|sg13g2_(fill|decap)_", master)]
print(f"spare cells: {len(spares)} in {len(known)} groups, {100 * len(spares) / len(logic):.2f}% of the {len(logic)} other cells"
      + (f", {len(used)} in use" if args.used else ""))

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
