#!/usr/bin/env python3
"""Hold the top's placed DEF to its floorplan targets.

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import re
import sys
import tomllib

from check_floorplan import (InputError, Report, box, kit_lefs, layer_number, read_def,
                             read_lef_masters, read_settings, setting)

PARTITION = "set_engine"
CHANNEL_LIMIT_UM = 12.0
ASPECT_RANGE = (1.7, 2.3)
EDGE_UM = 0.01

# port groups and the edge each belongs on
WEST_PORTS = re.compile(r"^(key[01]_\w+|scan_en|scan_in)(\[\d+\])?$")
EAST_PORTS = re.compile(r"^(res[01]_\w+|scan_out)(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^(reg_\w+|cfg_clk|cfg_rst_n|core_clk|core_rst_n|scan_in_cfg|scan_out_cfg)(\[\d+\])?$")


def partitions_by_set(design, masters, report):
    found = {}
    for name, component in design["components"].items():
        if component["master"] != PARTITION:
            continue
        match = re.search(r"(\d+)$", name.replace("\\", ""))
        if not match:
            raise InputError(f"no set number in {name}")
        found[int(match.group(1))] = (name, component, box(design, masters, name))
    report.check(sorted(found) == list(range(6)), f"six partitions u_set_0 to u_set_5 (found sets {sorted(found)})")
    if sorted(found) != list(range(6)):
        raise InputError("the partitions are not all there, so the spine can't be found")
    return found


def check_partitions(design, masters, report):
    parts = partitions_by_set(design, masters, report)
    for number, (name, component, _) in parts.items():
        expected = "N" if number < 3 else "FS"
        report.check(component["orient"] == expected,
                     f"{name} in {'R0' if expected == 'N' else 'MX'} ({component['orient']})")

    north = [parts[n][2] for n in range(3)]
    south = [parts[n][2] for n in range(3, 6)]
    spine_low = max(b[3] for b in south)
    spine_high = min(b[1] for b in north)
    report.check(spine_high > spine_low, f"a spine between the rows of partitions ({spine_low:.3f} to {spine_high:.3f} um)")
    report.check(all(abs(b[3] - spine_low) < EDGE_UM for b in south) and all(abs(b[1] - spine_high) < EDGE_UM for b in north),
                 "every partition's pin edge on the spine")

    channels = []
    for row, name in ((north, "north"), (south, "south")):
        xs = [b[0] for b in row]
        report.check(xs == sorted(xs), f"{name} partitions west to east by set number")
        for west, east in zip(row, row[1:]):
            channels.append((west[2], east[0]))
            width = east[0] - west[2]
            report.check(0 <= width <= CHANNEL_LIMIT_UM + EDGE_UM,
                         f"{name} channel {west[2]:.3f} to {east[0]:.3f} um is {width:.3f} um, at most {CHANNEL_LIMIT_UM} um")

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"die {width:.3f} x {height:.3f} um has an aspect of {aspect:.3f}, about 2:1 ({ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")
    return spine_low, spine_high, channels


def check_cells(design, masters, spine_low, spine_high, channels, report):
    outside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        if not master["class"] or not master["class"].startswith("CORE") or component["x"] is None:
            continue
        cell = box(design, masters, name)
        in_spine = cell[1] >= spine_low - EDGE_UM and cell[3] <= spine_high + EDGE_UM
        in_channel = any(cell[0] >= west - EDGE_UM and cell[2] <= east + EDGE_UM for west, east in channels)
        if not in_spine and not in_channel:
            outside.append(name)
    report.check(not outside, f"every standard cell in the spine or a channel ({len(outside)} outside: {' '.join(outside[:5])})")


def check_ports(design, spine_low, spine_high, channels, report):
    die = design["die"]
    misplaced = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bare = name.replace("\\", "")
        if not pin["rects"]:
            unplaced.append(bare)
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if WEST_PORTS.match(bare):
            good = x1 <= die[0] + EDGE_UM and spine_low <= y <= spine_high
        elif EAST_PORTS.match(bare):
            good = x2 >= die[2] - EDGE_UM and spine_low <= y <= spine_high
        elif SOUTH_PORTS.match(bare):
            good = y1 <= die[1] + EDGE_UM and any(west <= x <= east for west, east in channels)
        else:
            good = False
        if not good:
            misplaced.append(bare)
    report.check(not unplaced, f"every port placed ({len(unplaced)} not: {' '.join(unplaced[:5])})")
    report.check(not misplaced, "keys and scan inputs west at the spine, results and scan outputs east at the spine, "
                 f"register port, clocks and resets south at a channel ({len(misplaced)} off: {' '.join(misplaced[:5])})")


def check_layers(design, settings, limits, report):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    report.check(layer_number(setting(settings, "max_routing_layer")) <= layer_number(top),
                 f"flow routes signals up to {settings['max_routing_layer']}, the limit is {top}")
    high = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(top))
    report.check(not high, f"no signal wire above {top} ({' '.join(high)})")
    high = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply))
    report.check(not high, f"no supply wire above {supply} ({' '.join(high)})")
    report.check(f"M{layer_number(supply)}" in design["special_layers"], f"supply straps on {supply}, where the bumps land")
    pins_high = sorted(n for n, p in design["pins"].items()
                       if p["use"] not in ("POWER", "GROUND") and any(layer_number(l) > layer_number(top) for l in p["layers"]))
    report.check(not pins_high, f"no signal pin above {top} ({' '.join(pins_high[:5])})")


def check_sources(config_path, generated_path, report):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    with open(generated_path, "rb") as handle:
        generated = tomllib.load(handle)
    committed = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        with open(path, "rb") as handle:
            for net, points in tomllib.load(handle).get("power", {}).get("sources", {}).items():
                committed[net] = committed.get(net, []) + points
    for net in ("VDD", "VSS"):
        want = sorted(tuple(point) for point in generated.get("power", {}).get("sources", {}).get(net, []))
        have = sorted(tuple(point) for point in committed.get(net, []))
        report.check(bool(want), f"the grid gives {net} bump points")
        report.check(have == want, f"[power] sources.{net} in {config_path} are the grid's {len(want)} bump points ({len(have)} given)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the top's flow settings (Tcl)")
    parser.add_argument("--limits", required=True, help="the top's locked sign-off limits")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract")
    parser.add_argument("--config", help="the top's sign-off configuration, whose bump points are checked")
    parser.add_argument("--sources", help="bump points that the power grid stage wrote")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        if "routing" not in limits:
            raise InputError(f"{args.limits} has no [routing] table")
        masters = read_lef_masters(kit_lefs() + [args.partition_lef])
        placed = read_def(args.placed)
        spine_low, spine_high, channels = check_partitions(placed, masters, report)
        check_cells(placed, masters, spine_low, spine_high, channels, report)
        check_ports(placed, spine_low, spine_high, channels, report)
        check_layers(placed, settings, limits, report)
        if bool(args.config) != bool(args.sources):
            raise InputError("--config and --sources go together")
        if args.config:
            check_sources(args.config, args.sources, report)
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
