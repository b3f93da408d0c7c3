#!/usr/bin/env python3
"""Hold a level's floorplan and placed DEF to the floorplan and scan targets.

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 1e-6


class InputError(Exception):
    pass


# settings

def read_settings(path):
    """Plain `set NAME VALUE` lines of a flow settings file; braces keep lists."""
    if not os.path.exists(path):
        raise InputError(f"no settings file {path}")
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"settings have no {name}")
    value = settings[name]
    if kind is float:
        return float(value)
    if kind is int:
        return int(value)
    return value


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"{name} is not a metal layer")
    return int(match.group(1))


# LEF

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": set()}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "PIN":
                masters[name]["pins"].add(words[1])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise InputError("no LEF masters read")
    return masters


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not paths:
        raise InputError(f"no cell LEFs in {lef_dir}")
    return paths


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def orient_point(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    if not os.path.exists(path):
        raise InputError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "path": path,
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "wire_layers": set(),
    }

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale, count_y))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        rects = []
        if place:
            origin = (int(place.group(2)), int(place.group(3)))
            for rect in re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                corners = [orient_point(place.group(4), int(rect[i]), int(rect[j])) for i, j in ((0, 1), (2, 3))]
                xs = [origin[0] + c[0] for c in corners]
                ys = [origin[1] + c[1] for c in corners]
                rects.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(layers),
            "rects": rects,
        }

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    for statement in def_statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    if not design["components"] or not design["pins"]:
        raise InputError(f"{path} has no components or pins")
    return design


def net_index(design):
    """(instance, pin) -> net name."""
    index = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            index[(inst, pin)] = net
    return index


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


# The width steps by 0.432 um, a multiple of the site width and of the M4
# and M5 pitches, so the outline is the narrowest on that grid whose floorplan
# stays within the target.
OUTLINE_STEP_X_UM = 0.432


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-4


# checks

class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, condition, text):
        (self.passes if condition else self.failures).append(text)
        return condition

    def note(self, text):
        print(f"note: {text}")


def pattern(settings, name):
    value = setting(settings, name)
    return re.compile(" ".join(value) if isinstance(value, list) else value)


def macro_role(name, settings):
    name = name.replace("\\", "")
    lane = pattern(settings, "macro_lane_pattern").search(name)
    bank = pattern(settings, "macro_bank_pattern").search(name)
    half = "high" if pattern(settings, "macro_high_pattern").search(name) else "low"
    return (int(lane.group(1)) if lane else None, int(bank.group(1)) if bank else 0, half)


def core_utilization(design, masters, settings, fillers):
    x0, y0, x1, y1 = design["die"]
    margin_x = setting(settings, "core_margin_x", float)
    margin_y = setting(settings, "core_margin_y", float)
    core = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise InputError(f"no LEF size for {component['master']} ({name})")
        if component["master"] in fillers:
            continue
        used += master["size"][0] * master["size"][1]
    return 100.0 * used / core


def check_utilization(floorplan, placed, masters, settings, report):
    target = setting(settings, "target_utilization", float)
    fillers = set(settings.get("filler_masters", []))
    die = (0.0, 0.0, setting(settings, "die_width", float), setting(settings, "die_height", float))
    report.check(all(abs(a - b) < TOLERANCE for a, b in zip(floorplan["die"], die)),
                 f"floorplan die {floorplan['die']} is the settings' {die}")
    synthesized = core_utilization(floorplan, masters, settings, fillers)
    report.check(synthesized <= target + TOLERANCE,
                 f"utilization of the floorplan (synthesized cells with scan, taps and macros) {synthesized:.2f}% <= {target}%")
    core_width = die[2] - 2 * setting(settings, "core_margin_x", float)
    narrower = synthesized * core_width / (core_width - OUTLINE_STEP_X_UM)
    report.check(narrower > target,
                 f"one outline step ({OUTLINE_STEP_X_UM} um) narrower the floorplan would be at {narrower:.2f}%, over {target}%")
    after = core_utilization(placed, masters, settings, fillers)
    report.note(f"utilization after placement and repair {after:.2f}%")
    report.check(floorplan["die"] == placed["die"], "placed die equals the floorplan's")


def check_macros(design, masters, settings, report):
    rule = setting(settings, "rule_macro")
    tree = setting(settings, "tree_macro")
    lanes = setting(settings, "lanes", int)
    halo = setting(settings, "macro_halo", float)
    min_row = setting(settings, "min_row_width", float)
    step_x = setting(settings, "macro_step_x", float)
    step_y = setting(settings, "macro_step_y", float)
    x0, y0, x1, y1 = design["die"]
    core_x0 = x0 + setting(settings, "core_margin_x", float)
    core_x1 = x1 - setting(settings, "core_margin_x", float)
    core_y1 = y1 - setting(settings, "core_margin_y", float)

    macros = {n: c for n, c in design["components"].items() if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    rules = {n: c for n, c in macros.items() if c["master"] == rule}
    trees = {n: c for n, c in macros.items() if c["master"] == tree}
    report.check(len(rules) == 4 * lanes and len(trees) == lanes and len(macros) == 5 * lanes,
                 f"{4 * lanes} {rule} and {lanes} {tree} and no other macro ({len(rules)}, {len(trees)}, {len(macros)})")

    for name, component in macros.items():
        report.check(component["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({component['status']})")
        report.check(on_grid(component["x"], step_x) and on_grid(component["y"], step_y),
                     f"{name} at ({component['x']}, {component['y']}) is on the {step_x} x {step_y} um macro grid")
        b = box(design, masters, name)
        report.check(b[0] >= x0 - TOLERANCE and b[1] >= y0 - TOLERANCE and b[2] <= x1 + TOLERANCE and b[3] <= y1 + TOLERANCE,
                     f"{name} lies inside the die")

    # rule banks: low half MY west of high half R0, pins facing one channel
    banks = defaultdict(dict)
    for name, component in rules.items():
        lane, bank, half = macro_role(name, settings)
        report.check(lane is not None, f"{name} names its lane")
        banks[(lane, bank)][half] = name
    for (lane, bank), halves in sorted(banks.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        if not report.check(set(halves) == {"low", "high"}, f"lane {lane} bank {bank} has a low and a high half"):
            continue
        low, high = halves["low"], halves["high"]
        low_box, high_box = box(design, masters, low), box(design, masters, high)
        report.check(ORIENT_NAMES[rules[low]["orient"]] == "MY" and ORIENT_NAMES[rules[high]["orient"]] == "R0",
                     f"lane {lane} bank {bank}: low half MY, high half R0 ({ORIENT_NAMES[rules[low]['orient']]}, {ORIENT_NAMES[rules[high]['orient']]})")
        channel = high_box[0] - low_box[2]
        report.check(channel - 2 * halo >= min_row - TOLERANCE,
                     f"lane {lane} bank {bank}: pin channel {channel:.3f} um leaves rows of {min_row} um or more")
        report.check(core_y1 - max(low_box[3], high_box[3]) < step_y + TOLERANCE, f"lane {lane} bank {bank} stands at the north edge")
        centre = (low_box[0] + high_box[2]) / 2
        if lanes == 2:
            west = centre < (x0 + x1) / 2
            report.check(west if lane == 0 else not west, f"lane {lane} bank {bank} lies in its lane's half")

    for name, component in trees.items():
        lane, _, _ = macro_role(name, settings)
        b = box(design, masters, name)
        orient = ORIENT_NAMES[component["orient"]]
        if lane == 0:
            report.check(orient == "MY" and abs(b[0] - core_x0) < step_x,
                         f"{name} on the west edge, pins facing east ({orient})")
        else:
            report.check(orient == "R0" and core_x1 - b[2] < step_x,
                         f"{name} on the east edge, pins facing west ({orient})")
        below = all(b[3] <= box(design, masters, r)[1] + TOLERANCE for r in rules)
        report.check(below, f"{name} stands below the rule banks")

    # keep-outs: no cell and no row inside a macro's halo
    halos = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, b in ((n, box(design, masters, n)) for n in macros)]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        cell_box = box(design, masters, name)
        for macro, area in halos:
            if overlaps(cell_box, area):
                intruders.append(f"{name} in {macro}")
                break
    report.check(not intruders, f"no cell inside a macro halo of {halo} um ({len(intruders)}: {', '.join(intruders[:5])})")
    short = [r for r in design["rows"] if r[2] < min_row - TOLERANCE]
    report.check(not short, f"no row piece under {min_row} um ({len(short)})")


def check_pins(design, settings, limits, report):
    lanes = setting(settings, "lanes", int)
    allowed = {setting(settings, "pin_hor_layer"), setting(settings, "pin_ver_layer")}
    supply_layer = limits["routing"]["top_supply_layer"]
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2

    off_edge, off_layer, supply_wrong = [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {supply_layer}:
                supply_wrong.append(name)
            continue
        if not pin["rects"] or any(abs(r[1] - y0) > TOLERANCE for r in pin["rects"]):
            off_edge.append(name)
        if not pin["layers"] or not pin["layers"] <= allowed:
            off_layer.append(name)
    report.check(not off_edge, f"every signal pin on the south edge ({len(off_edge)} off: {' '.join(off_edge[:5])})")
    report.check(not off_layer, f"every signal pin on {'/'.join(sorted(allowed))} ({len(off_layer)} off: {' '.join(off_layer[:5])})")
    report.check(not supply_wrong, f"supply pins on {supply_layer} ({' '.join(supply_wrong)})")
    report.check(any(p["use"] == "POWER" for p in design["pins"].values()) and any(p["use"] == "GROUND" for p in design["pins"].values()),
                 "the design has power and ground pins")

    wrong_half = []
    buses = setting(settings, "lane_buses")
    for bus in buses if isinstance(buses, list) else [buses]:
        bits = {}
        for name in design["pins"]:
            match = re.fullmatch(rf"{re.escape(bus)}(?:\[(\d+)\])?", name)
            if match:
                bits[name] = int(match.group(1) or 0)
        if not report.check(bits and len(bits) % lanes == 0, f"lane bus {bus} has a multiple of {lanes} bits ({len(bits)})"):
            continue
        per_lane = len(bits) // lanes
        for name, index in bits.items():
            lane = index // per_lane
            rect = design["pins"][name]["rects"][0] if design["pins"][name]["rects"] else None
            if rect is None:
                wrong_half.append(name)
                continue
            x = (rect[0] + rect[2]) / 2
            if lanes == 2 and ((lane == 0 and x > middle) or (lane == 1 and x < middle)):
                wrong_half.append(name)
    report.check(not wrong_half, f"lane pins in their lane's half of the edge ({len(wrong_half)} off: {' '.join(wrong_half[:5])})")


def check_layers(design, settings, limits, report):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    report.check(layer_number(setting(settings, "max_routing_layer")) <= layer_number(top),
                 f"flow routes signals up to {settings['max_routing_layer']}, the limit is {top}")
    report.check(setting(settings, "supply_pin_layer") == supply, f"flow puts supply pins on {settings['supply_pin_layer']}, the limit is {supply}")
    high = sorted(l for l in design["wire_layers"] if layer_number(l) > layer_number(top))
    report.check(not high, f"no signal wire above {top} ({' '.join(high)})")
    high = sorted(l for l in design["special_layers"] if layer_number(l) > layer_number(supply))
    report.check(not high, f"no supply wire above {supply} ({' '.join(high)})")
    pins_high = sorted(n for n, p in design["pins"].items() if any(layer_number(l) > layer_number(top) for l in p["layers"]))
    report.check(not pins_high, f"no pin above {top} ({' '.join(pins_high[:5])})")


def trace_to_port(design, nets_of, start_net, port, stop_masters=("BUF", "INV", "ICG")):
    """Follows a net back through buffers, inverters and clock gates to a port."""
    driver_pins = {"BUF": "A", "INV": "A", "ICG": "CLK"}
    net = start_net
    for _ in range(64):
        connections = design["nets"].get(net, [])
        if ("PIN", port) in connections:
            return True
        driver = None
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            for prefix in stop_masters:
                if master.startswith(prefix) and pin in ("Y", "GCLK"):
                    driver = nets_of.get((inst, driver_pins[prefix]))
        if driver is None:
            return False
        net = driver
    return False


def chain_loads(design, nets_of, net, flops):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    loads, ports, todo, visited = [], [], [net], set()
    while todo:
        current = todo.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == current and pin.startswith("scan_out"):
                    ports.append(pin)
            elif pin == "SI" and inst in flops:
                loads.append(inst)
            elif pin == "A" and design["components"][inst]["master"].startswith(("BUF", "INV")):
                todo.append(nets_of.get((inst, "Y")))
    return loads, ports


def check_scan(design, masters, settings, report):
    count = setting(settings, "scan_chain_count", int)
    scan_in = setting(settings, "scan_in_port")
    scan_out = setting(settings, "scan_out_port")
    enable = setting(settings, "scan_enable")
    clock = setting(settings, "scan_clock")
    skip = settings.get("scan_skip_patterns", [])
    skip = skip if isinstance(skip, list) else [skip]
    twins = settings.get("scan_twins", [])
    plain_flops = set(twins[0::2])
    scan_masters = {n for n, m in masters.items() if {"SI", "SE", "QN", "CLK"} <= m["pins"]}

    nets_of = net_index(design)
    flops = {n for n, c in design["components"].items() if c["master"] in scan_masters}
    leftover = sorted(n for n, c in design["components"].items() if c["master"] in plain_flops)
    skipped = [n for n in leftover if any(re.fullmatch(p.replace("*", ".*"), n) for p in skip)]
    report.check(len(leftover) == len(skipped), f"every flop but the synchronizer first stages is a scan flop ({len(leftover) - len(skipped)} plain)")

    seen = set()
    lengths = []
    for chain in range(count):
        port_in, port_out = f"{scan_in}[{chain}]", f"{scan_out}[{chain}]"
        if not report.check(port_in in design["pins"] and port_out in design["pins"], f"chain {chain} has ports {port_in} and {port_out}"):
            continue
        net = design["pins"][port_in]["net"]
        length, ended, fault = 0, False, None
        while net is not None and length <= len(flops):
            loads, ports = chain_loads(design, nets_of, net, flops)
            if port_out in ports and not loads:
                ended = True
                break
            if len(loads) != 1 or ports:
                fault = f"net {net} feeds {len(loads)} scan inputs and ports {' '.join(ports)}"
                break
            inst = loads[0]
            if inst in seen:
                fault = f"{inst} is on two chains or twice on one"
                break
            seen.add(inst)
            length += 1
            if any(re.fullmatch(p.replace("*", ".*"), inst) for p in skip):
                fault = f"{inst} is a synchronizer first stage"
                break
            if not trace_to_port(design, nets_of, nets_of.get((inst, "SE")), enable):
                fault = f"{inst} SE does not come from {enable}"
                break
            if not trace_to_port(design, nets_of, nets_of.get((inst, "CLK")), clock):
                fault = f"{inst} is not clocked by {clock}"
                break
            net = nets_of.get((inst, "QN"))
        report.check(ended and fault is None, f"chain {chain} runs from {port_in} to {port_out} through {length} flops{': ' + fault if fault else ''}")
        lengths.append(length)

    missing = len(flops - seen)
    report.check(missing == 0, f"every scan flop is on a chain ({missing} off)")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")


LEVELS = {
    "set_engine": [check_macros, check_pins, check_layers, check_scan],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--limits", required=True, help="the level's locked sign-off limits")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", nargs="*", help="LEFs of the cells and macros (default: the kit's)")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        if "routing" not in limits:
            raise InputError(f"{args.limits} has no [routing] table")
        masters = read_lef_masters(args.lef or kit_lefs())
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(floorplan, placed, masters, settings, report)
        for check in LEVELS[args.level]:
            if check in (check_pins, check_layers):
                check(placed, settings, limits, report)
            elif check in (check_macros, check_scan):
                check(placed, masters, settings, report)
            else:
                check(placed, settings, report)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("FLOORPLAN CHECK FAILED (input)")
        return 2

    if args.verbose:
        for text in report.passes:
            print(f"pass: {text}")
    for text in report.failures:
        print(f"FAIL: {text}")
    print(f"{len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
