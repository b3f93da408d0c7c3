#!/usr/bin/env python3
"""Hold a level's layout to the targets that sign-off does not measure.

Exit 0 when the target is met, 1 when it is missed, 2 when an input can't be
read or the figure can't be measured.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import OUTLINE_STEP_X_UM, InputError, kit_lefs, orient_point, read_settings, setting  # noqa: E402

HOLD_AREA_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 32.0
UTILIZATION_TARGET_PCT = 66.0
CHANNEL_LIMIT_UM = 12.0
IR_LIMIT_PCT = 2.0
TOLERANCE = 1e-6

# A via stack from a cell's pin up to the trunk layers jogs between tracks
# over the cell, so wire below the trunk layers that stays within one row
# height of a standard cell or port on the net counts as pin access and not as
# trunk wire. Macros and partitions are too large to count so.
PIN_ACCESS_MARGIN_UM = 0.27

# OpenROAD's hold repair names each buffer it adds hold<N>
HOLD_PATTERN = r"hold\d+"
SLVT_PATTERN = r"_SL$"
BUFFER_PATTERN = r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(R|L|SL)$"
GATE_PATTERN = r"^ICG\w*_ASAP7_75t_(R|L|SL)$"
PARTITION = "set_engine"
PARTITION_INSTANCE = re.compile(r"^u_set_(\d+)$")

ORIENT_SWAPS = {"W", "E", "FW", "FE"}


# LEF

def tech_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set, so the kit's technology LEF cannot be found")
    path = os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
    if not os.path.exists(path):
        raise InputError(f"no technology LEF at {path}")
    return path


def read_lef(paths):
    """Masters with class, size and pin directions; routing layers; vias with their metal layers."""
    masters, routing_layers, vias = {}, [], {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"no LEF {path}")
        master = pin = layer = via = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = masters[words[1]] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif key == "LAYER" and master is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                routing_layers.append(layer)
            elif key == "VIA" and master is None:
                via = vias[words[1]] = set()
                layer = None
            elif key == "LAYER" and via is not None:
                via.add(words[1])
            elif key == "END" and via is not None and len(words) > 1 and words[1] in vias:
                via = None
            elif key == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif master is None:
                continue
            elif key == "CLASS" and pin is None and not master["class"]:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif key == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
                master = None
    if not masters:
        raise InputError("no LEF masters read")
    return masters, routing_layers, vias


def lef_paths(extra):
    return kit_lefs() + list(extra or [])


def master_of(masters, name):
    if name not in masters:
        raise InputError(f"no LEF for master {name}")
    master = masters[name]
    if master["size"] is None:
        raise InputError(f"LEF gives no size for {name}")
    return master


def is_standard_cell(master):
    """Logic cells and ties; fill, decap, taps, end caps and blocks are left out."""
    kind = master["class"].split()
    return bool(kind) and kind[0] == "CORE" and (len(kind) == 1 or kind[1] in ("TIEHIGH", "TIELOW"))


def is_filler(master):
    return master["class"].split()[:2] == ["CORE", "SPACER"]


def area(master):
    return master["size"][0] * master["size"][1]


# DEF

def sections(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path, routing=False):
    """Components, ports and vias; with routing, each net's connections and wiring too."""
    if not os.path.exists(path):
        raise InputError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"path": path, "scale": scale, "die": tuple(int(v) / scale for v in die.groups()),
              "components": {}, "pins": {}, "nets": {}, "wires": {}, "vias": {}}

    components = sections(text, "COMPONENTS")
    if components is None:
        raise InputError(f"{path} has no COMPONENTS section")
    for statement in components:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in sections(text, "PINS") or []:
        net = re.search(r"\+ NET (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        boxes = []
        if place:
            origin = (int(place.group(1)), int(place.group(2)))
            for rect in re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                corners = [orient_point(place.group(3), int(rect[i]), int(rect[j])) for i, j in ((0, 1), (2, 3))]
                xs = [(origin[0] + c[0]) / scale for c in corners]
                ys = [(origin[1] + c[1]) / scale for c in corners]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        design["pins"][statement.split()[1].replace("\\", "")] = {
            "net": net.group(1).replace("\\", "") if net else None,
            "boxes": boxes,
        }

    for statement in sections(text, "VIAS") or []:
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if rule:
            layers.update(rule.groups())
        design["vias"][statement.split()[1]] = layers

    if not routing:
        return design
    nets = sections(text, "NETS")
    if nets is None:
        raise InputError(f"{path} has no NETS section")
    for statement in nets:
        name = statement.split()[1].replace("\\", "")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["wires"][name] = statement
    return design


WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wire_segments(statement, scale, via_layers, routing_layers):
    """Every wire segment of one net's regular wiring, as (layer, x0, y0, x1, y1) in um.

    A via changes the path's layer to its other metal, as the DEF format has
    it. Vias, patches (RECT) and virtual joins are not wire segments.
    """
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    index = 0
    layer = last = None
    in_wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            in_wiring = keyword in WIRE_KEYWORDS
            if in_wiring:
                layer, last = tokens[index + 2], None
                index += 3
            else:
                index += 2
            continue
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            last = (float(tokens[index + 2]), float(tokens[index + 3]))
            index += 5
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2 or ("*" in values[:2] and last is None):
                raise InputError(f"bad routing point {' '.join(tokens[index:close + 1])}")
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None and (x, y) != last:
                if layer not in routing_layers:
                    raise InputError(f"wire on {layer}, which is no routing layer")
                segments.append((layer, last[0] / scale, last[1] / scale, x / scale, y / scale))
            last = (x, y)
            index = close + 1
        else:
            # a via at the last point
            layers = via_layers.get(token)
            if layers is None:
                raise InputError(f"via {token} is in neither the DEF nor the LEF")
            metals = [name for name in routing_layers if name in layers]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return segments


# report

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, condition, text):
        print(f"{'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            self.failed += 1
        return condition

    @staticmethod
    def figure(text):
        print(f"figure: {text}")


# checks

def standard_cells(design, masters):
    cells = {}
    for name, component in design["components"].items():
        master = master_of(masters, component["master"])
        if is_standard_cell(master):
            cells[name] = component["master"]
    if not cells:
        raise InputError(f"{design['path']} holds no standard cell")
    return cells


def check_hold(args, report):
    masters, _, _ = read_lef(lef_paths(args.lef))
    design = read_def(args.def_file)
    cells = standard_cells(design, masters)
    pattern = re.compile(args.pattern)
    cell_area = sum(area(masters[m]) for m in cells.values())
    hold = {name: m for name, m in cells.items() if pattern.fullmatch(name)}
    hold_area = sum(area(masters[m]) for m in hold.values())
    by_master = defaultdict(int)
    for m in hold.values():
        by_master[m] += 1
    share = 100.0 * hold_area / cell_area
    report.figure(f"{len(hold)} hold buffers (instances named {args.pattern}) of {len(cells)} standard cells")
    if by_master:
        report.figure("hold buffers by master: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))
    report.figure(f"hold buffer area {hold_area:.2f} um2 of {cell_area:.2f} um2 standard cell area "
                  "(fill, decap, taps and macros left out)")
    report.check(share < HOLD_AREA_LIMIT_PCT, f"hold buffer area {share:.2f}% of cell area, under {HOLD_AREA_LIMIT_PCT}%")


def check_slvt(args, report):
    masters, _, _ = read_lef(lef_paths(args.lef))
    design = read_def(args.def_file)
    cells = standard_cells(design, masters)
    flavours = defaultdict(int)
    for m in cells.values():
        match = re.search(r"_(R|L|SL)$", m)
        flavours[match.group(1) if match else "other"] += 1
    slvt = sum(1 for m in cells.values() if re.search(SLVT_PATTERN, m))
    share = 100.0 * slvt / len(cells)
    report.figure(f"{len(cells)} standard cells (logic and ties; fill, decap, taps and macros left out): "
                  + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))
    report.check(share <= SLVT_LIMIT_PCT + TOLERANCE, f"SLVT {slvt} of {len(cells)} cells, {share:.2f}%, at most {SLVT_LIMIT_PCT}%")


def utilization(design, masters, margin_x, margin_y):
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
    used = 0.0
    for component in design["components"].values():
        master = master_of(masters, component["master"])
        if not is_filler(master):
            used += area(master)
    return 100.0 * used / core, used, core


def check_utilization(args, report):
    masters, _, _ = read_lef(lef_paths(args.lef))
    settings = read_settings(args.settings)
    margin_x = setting(settings, "core_margin_x", float)
    margin_y = setting(settings, "core_margin_y", float)
    floorplan = read_def(args.floorplan)
    share, used, core = utilization(floorplan, masters, margin_x, margin_y)
    x0, y0, x1, y1 = floorplan["die"]
    core_height = y1 - y0 - 2 * margin_y
    narrower = 100.0 * used / (core - OUTLINE_STEP_X_UM * core_height)
    report.figure(f"floorplan: {used:.1f} um2 of cells, taps and macros on a core of {core:.1f} um2, "
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um")
    report.check(share <= UTILIZATION_TARGET_PCT + TOLERANCE,
                 f"utilization at the floorplan {share:.2f}%, at most {UTILIZATION_TARGET_PCT:g}%")
    report.check(narrower > UTILIZATION_TARGET_PCT,
                 f"one outline step ({OUTLINE_STEP_X_UM} um) narrower the floorplan would be at {narrower:.2f}%, "
                 f"over {UTILIZATION_TARGET_PCT:g}%, so the outline is within one step of the target")
    if args.final:
        final = read_def(args.final)
        share, used, core = utilization(final, masters, margin_x, margin_y)
        report.figure(f"utilization of {args.final} {share:.2f}% ({used:.1f} um2, fill and decap left out)")


def partition_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        match = PARTITION_INSTANCE.match(name)
        if not match or component["master"] != PARTITION:
            continue
        if component["x"] is None:
            raise InputError(f"{name} is not placed")
        width, height = master_of(masters, PARTITION)["size"]
        if component["orient"] in ORIENT_SWAPS:
            width, height = height, width
        boxes[int(match.group(1))] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if sorted(boxes) != list(range(6)):
        raise InputError(f"the DEF holds partitions {sorted(boxes)}, not u_set_0 to u_set_5")
    return boxes


def check_channels(args, report):
    masters, _, _ = read_lef([args.partition_lef])
    design = read_def(args.def_file)
    boxes = partition_boxes(design, masters)

    # neighbours share a row: their y spans overlap, and no partition stands between them
    channels = []
    for a, box_a in boxes.items():
        for b, box_b in boxes.items():
            if box_a[0] >= box_b[0] or min(box_a[3], box_b[3]) - max(box_a[1], box_b[1]) <= TOLERANCE:
                continue
            between = [c for c, box_c in boxes.items() if c not in (a, b)
                       and box_c[0] >= box_a[0] and box_c[2] <= box_b[2]
                       and min(box_c[3], box_a[3]) - max(box_c[1], box_a[1]) > TOLERANCE]
            if not between:
                channels.append((a, b, box_b[0] - box_a[2]))
    if len(channels) != 4:
        raise InputError(f"found {len(channels)} channels between neighbouring partitions, not four")
    for a, b, width in sorted(channels):
        report.check(0.0 <= width <= CHANNEL_LIMIT_UM + TOLERANCE,
                     f"channel u_set_{a} to u_set_{b} is {width:.3f} um, at most {CHANNEL_LIMIT_UM} um")
    north = min(boxes[n][1] for n in range(3))
    south = max(boxes[n][3] for n in range(3, 6))
    report.figure(f"spine between the rows {north - south:.3f} um high, the top's own region and no channel")


def ir_drops(path):
    """Drop per rail in percent of the supply, from a sign-off report's ir check."""
    if not os.path.exists(path):
        raise InputError(f"no sign-off report {path}")
    with open(path) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("ir")
    if not check:
        raise InputError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if item.get("status") == "error":
            raise InputError(f"{path}: the ir check could not run ({item['name']}: {item.get('text', '')})")
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            raise InputError(f"{path}: no drop in '{item.get('text', '')}'")
        drops[match.group(1)] = float(value.group(1))
    if check.get("status") == "error" or not drops:
        raise InputError(f"{path}: the ir check gave no drop per rail (status {check.get('status')})")
    return drops


def check_ir(args, report):
    partition = ir_drops(args.partition)
    top = ir_drops(args.top)
    if set(partition) != set(top):
        raise InputError(f"the levels' rails differ: partition {sorted(partition)}, top {sorted(top)}")
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        report.check(total <= IR_LIMIT_PCT + TOLERANCE,
                     f"{rail}: partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}%, at most {IR_LIMIT_PCT}%")


def clock_network(design, masters, roots, buffer_pattern, gate_pattern):
    """Nets of the clock network from each root port; the trunk nets, which
    drive a buffer, inverter or clock gate of the tree; and those of them that
    also reach a register, macro or partition."""
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    frontier = []
    for root in roots:
        if root not in design["pins"] or not design["pins"][root]["net"]:
            raise InputError(f"no port {root} with a net in {design['path']}")
        frontier.append(design["pins"][root]["net"])

    seen, trunk, mixed = set(), set(), set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = False
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component is None:
                raise InputError(f"net {net} names no component {inst}")
            master = master_of(masters, component["master"])
            if master["pins"].get(pin, "INPUT") != "INPUT":
                continue
            if buffer_pattern.match(component["master"]) or (gate_pattern.match(component["master"]) and pin == "CLK"):
                trunk.add(net)
                for out_pin, direction in master["pins"].items():
                    if direction == "OUTPUT" and (inst, out_pin) in net_of:
                        frontier.append(net_of[(inst, out_pin)])
            else:
                sinks = True
        if sinks and net in trunk:
            mixed.add(net)
    return seen, trunk, mixed


def cell_box(design, masters, name):
    component = design["components"][name]
    if component["x"] is None:
        raise InputError(f"{name} is not placed")
    width, height = master_of(masters, component["master"])["size"]
    if component["orient"] in ORIENT_SWAPS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def within(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def check_trunk(args, report):
    masters, routing_layers, lef_vias = read_lef([tech_lef()] + lef_paths(args.lef))
    design = read_def(args.def_file, routing=True)
    vias = dict(lef_vias)
    vias.update(design["vias"])
    allowed = set(args.layers)
    network, trunk, mixed = clock_network(design, masters, args.clock,
                                   re.compile(args.buffer_pattern), re.compile(GATE_PATTERN))
    if not trunk:
        raise InputError(f"no clock net from {' '.join(args.clock)} drives a buffer, so there is no trunk")
    lowest = min(routing_layers.index(layer) for layer in allowed)

    by_layer = defaultdict(float)
    access = defaultdict(float)
    off_nets = []
    for net in sorted(trunk):
        ends = []
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                ends.extend(design["pins"].get(pin, {}).get("boxes", []))
            elif master_of(masters, design["components"][inst]["master"])["class"].startswith("CORE"):
                ends.append(cell_box(design, masters, inst))
        off = 0.0
        for layer, x0, y0, x1, y1 in wire_segments(design["wires"][net], design["scale"], vias, routing_layers):
            length = abs(x1 - x0) + abs(y1 - y0)
            below = routing_layers.index(layer) < lowest
            if below and any(within(box, x0, y0, PIN_ACCESS_MARGIN_UM) and within(box, x1, y1, PIN_ACCESS_MARGIN_UM)
                             for box in ends):
                access[layer] += length
                continue
            by_layer[layer] += length
            if layer not in allowed:
                off += length
        if off > TOLERANCE:
            off_nets.append((off, net))
    total = sum(by_layer.values())
    if total <= TOLERANCE:
        raise InputError(f"the {len(trunk)} trunk nets carry no routed wire")

    on = sum(length for layer, length in by_layer.items() if layer in allowed)
    report.figure(f"{len(network)} clock nets from {' '.join(args.clock)}, {len(trunk)} of them trunk nets "
                  f"(each drives a buffer, inverter or clock gate of the tree; {len(mixed)} of these also reach a sink)")
    report.figure("trunk wire by layer: " + ", ".join(
        f"{layer} {length:.2f} um ({100.0 * length / total:.2f}%)" for layer, length in sorted(by_layer.items())))
    report.figure(f"pin access below {'/'.join(args.layers)}, within {PIN_ACCESS_MARGIN_UM} um of a cell or port "
                  "on the net, left out: " + (", ".join(f"{layer} {length:.2f} um" for layer, length in sorted(access.items()))
                                              or "none"))
    for off, net in sorted(off_nets, reverse=True)[:10]:
        report.figure(f"{net} has {off:.2f} um off {'/'.join(args.layers)}")
    share = 100.0 * on / total
    report.check(on >= total - TOLERANCE,
                 f"trunk wire on {'/'.join(args.layers)}: {on:.2f} of {total:.2f} um, {share:.2f}% (100% required)")


def level_cells(design, masters, roots, blocks):
    """Instances of one level by kind; blocks named in blocks are counted apart."""
    network, _, _ = clock_network(design, masters, roots, re.compile(BUFFER_PATTERN), re.compile(GATE_PATTERN))
    drivers = set()
    for net in network:
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and inst in design["components"]:
                master = master_of(masters, design["components"][inst]["master"])
                if master["pins"].get(pin) == "OUTPUT":
                    drivers.add(inst)
    hold = re.compile(HOLD_PATTERN)
    counts = defaultdict(int)
    for name, component in design["components"].items():
        master = master_of(masters, component["master"])
        kind = master["class"].split()
        if component["master"] in blocks:
            counts["partitions"] += 1
        elif kind[:1] == ["BLOCK"]:
            counts["macros"] += 1
        elif kind[:2] == ["CORE", "WELLTAP"]:
            counts["taps"] += 1
        elif is_filler(master):
            counts["fill and decap"] += 1
        elif not is_standard_cell(master):
            raise InputError(f"{name} of {component['master']} has class {master['class']!r}, which no kind counts")
        elif name in drivers:
            counts["clock tree"] += 1
        elif hold.fullmatch(name):
            counts["hold buffers"] += 1
        else:
            counts["logic"] += 1
    return counts


def check_cells(args, report):
    masters, _, _ = read_lef(lef_paths(args.lef))
    partition = level_cells(read_def(args.partition_def, routing=True), masters, args.partition_clock, set())
    top = level_cells(read_def(args.top_def, routing=True), masters, args.top_clock, {PARTITION})
    copies = top.pop("partitions", 0)
    kinds = ("logic", "clock tree", "hold buffers", "taps", "fill and decap", "macros")
    for level, counts in (("partition", partition), ("top's own", top)):
        report.figure(f"{level} cells as placed: " + ", ".join(f"{kind} {counts[kind]}" for kind in kinds))
    whole = {kind: copies * partition[kind] + top[kind] for kind in kinds}
    placed = sum(whole[kind] for kind in kinds if kind not in ("fill and decap", "macros"))
    report.figure(f"whole die, {copies} partitions and the top's own cells: "
                  + ", ".join(f"{kind} {whole[kind]}" for kind in kinds))
    report.figure(f"whole die: {placed} cells as placed (logic, clock tree, hold buffers and taps; "
                  f"fill, decap and macros left out), {placed + whole['fill and decap']} with fill and decap")
    report.check(copies == args.partitions, f"{copies} partitions placed, {args.partitions} expected")
    report.check(whole["macros"] == args.macros, f"{whole['macros']} SRAM macros placed, {args.macros} expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="hold buffer area under 7% of cell area")
    hold.add_argument("--def", dest="def_file", required=True)
    hold.add_argument("--pattern", default=HOLD_PATTERN, help="instance names of hold buffers")
    hold.set_defaults(run=check_hold)

    slvt = commands.add_parser("slvt", help="SLVT cells at most 32%% of cells")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.set_defaults(run=check_slvt)

    util = commands.add_parser("utilization", help="partition utilization at the floorplan")
    util.add_argument("--floorplan", required=True)
    util.add_argument("--final", help="a later DEF whose figure is given too")
    util.add_argument("--settings", required=True, help="the level's flow settings, for the core margins")
    util.set_defaults(run=check_utilization)

    channels = commands.add_parser("channels", help="channels between neighbouring partitions at most 12 um")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--partition-lef", required=True)
    channels.set_defaults(run=check_channels)

    ir = commands.add_parser("ir", help="drop of partition and top added, at most 2% per rail")
    ir.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    ir.add_argument("--top", required=True, help="the top's sign-off report.json")
    ir.set_defaults(run=check_ir)

    trunk = commands.add_parser("trunk", help="clock trunk wire on its layers")
    trunk.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    trunk.add_argument("--clock", nargs="+", required=True, help="root ports")
    trunk.add_argument("--layers", nargs="+", required=True)
    trunk.add_argument("--buffer-pattern", default=BUFFER_PATTERN)
    trunk.set_defaults(run=check_trunk)

    cells = commands.add_parser("cells", help="cells of the whole die as placed, and its SRAM macros")
    cells.add_argument("--partition-def", required=True)
    cells.add_argument("--top-def", required=True)
    cells.add_argument("--partition-clock", nargs="+", default=["core_clk"])
    cells.add_argument("--top-clock", nargs="+", default=["core_clk", "cfg_clk"])
    cells.add_argument("--partitions", type=int, default=6)
    cells.add_argument("--macros", type=int, default=60)
    cells.set_defaults(run=check_cells)

    for command in (hold, slvt, util, trunk, cells):
        command.add_argument("--lef", nargs="*", help="LEFs beside the kit's cells and SRAMs")

    args = parser.parse_args()
    report = Report()
    try:
        args.run(args, report)
    except (InputError, OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"error: {error}")
        print(f"TARGET CHECK {args.command} FAILED (not measured)")
        return 2
    if report.failed:
        print(f"TARGET CHECK {args.command} FAILED")
        return 1
    print(f"TARGET CHECK {args.command} PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
