#!/usr/bin/env python3
"""Compare the port arcs of a level's Liberty view with the level's own timing.

Each case names a level, a corner, the view and the table that
scripts/arc_timing.tcl wrote from the routed level at that corner. A flagged
group is listed in signoff/pending under LEVEL_model_CORNER_GROUP_ARC, where
the key may hold a *. Exit 0 when every difference is within the tolerance or
listed, 1 when one is not or a pending row has nothing left to cover, 2 when
an input can't be read.
"""

import argparse
import csv
import fnmatch
import math
import pathlib
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# port groups, each timed against one clock
GROUPS = {
    "set_engine": [
        ("key", "input", r"key_(valid|tuple)\["),
        ("register", "input", r"(cmd_(valid|lane|op|row|flip_a|flip_b|data)|config_(enable|flip|write|select)|scrub_(valid|tree|row))(\[|$)"),
        ("scan", "input", r"scan_in\["),
        ("results", "output", r"res_"),
        ("acknowledge", "output", r"(cmd_done|scrub_done)$"),
        ("read_data", "output", r"read_(valid|word)"),
    ],
    "pasiphae_acl": [
        ("key", "input", r"key[01]_"),
        ("register", "input", r"reg_(req|write|addr|wdata)"),
        ("scan", "input", r"scan_in\["),
        ("scan_cfg", "input", r"scan_in_cfg$"),
        ("results", "output", r"res[01]_"),
        ("acknowledge", "output", r"reg_ack$"),
        ("read_data", "output", r"reg_rdata"),
    ],
}
ARCS = {"input": ("setup", "hold"), "output": ("late", "early")}


class InputError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    try:
        stream = list(tokens(pathlib.Path(path).read_text()))
    except OSError as problem:
        raise InputError(f"can't read {path}: {problem}")
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise InputError(f"{path} ends inside a group")
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            token = take()
            if token == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token)
                group.attributes[name] = " ".join(value).strip('"')
            elif token == "(":
                values = arguments()
                if position < len(stream) and stream[position] == "{":
                    take()
                    group.children.append(body(Group(name, values)))
                else:
                    if position < len(stream) and stream[position] == ";":
                        take()
                    group.attributes[name] = values
            else:
                raise InputError(f"{path}: unexpected {token!r} after {name!r}")

    if take() != "library" or take() != "(":
        raise InputError(f"{path} does not start with a library group")
    library = Group("library", arguments())
    if take() != "{":
        raise InputError(f"{path}: no body after the library name")
    return body(library)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def axis_value(axis, point):
    """Index and weight of point on a table axis, extrapolating from the end segments as STA does."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    template = templates.get(table.args[0] if table.args else "scalar", {})
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    axes = []
    for n, variable in enumerate(variables, 1):
        if variable is None:
            continue
        values = table.attributes.get(f"index_{n}") or template.get(f"index_{n}")
        if values is None:
            raise InputError(f"table on template {table.args} has no index_{n}")
        if variable not in point:
            raise InputError(f"no figure for the table variable {variable}")
        axes.append((numbers(values[0] if isinstance(values, list) else values), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, weight = axis_value(*axes[0])
        return values[index] + weight * (values[min(index + 1, len(values) - 1)] - values[index])
    (axis_1, point_1), (axis_2, point_2) = axes
    row, weight_1 = axis_value(axis_1, point_1)
    column, weight_2 = axis_value(axis_2, point_2)
    next_row, next_column = min(row + 1, len(rows) - 1), min(column + 1, len(rows[0]) - 1)
    low = rows[row][column] + weight_2 * (rows[row][next_column] - rows[row][column])
    high = rows[next_row][column] + weight_2 * (rows[next_row][next_column] - rows[next_row][column])
    return low + weight_1 * (high - low)


def model_arcs(path, loads):
    """{(port, arc, clock): figure} of the view, read at zero slew and at each output's load."""
    library = parse_liberty(path)
    templates = {}
    for template in library.groups("lu_table_template"):
        templates[template.args[0]] = {key: value for key, value in template.attributes.items()}
    cells = library.groups("cell")
    if len(cells) != 1:
        raise InputError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.groups("pin"))
    arcs = {}
    cross = []
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.groups("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                figures = [lookup(table, templates, point) for table in timing.children
                           if table.kind in ("rise_constraint", "fall_constraint")]
                merged = [max(figures)]
            elif kind == "rising_edge":
                if name not in loads:
                    raise InputError(f"no load for the output {name} in the own timing")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[name] + capacitance}
                figures = [lookup(table, templates, point) for table in timing.children
                           if table.kind in ("cell_rise", "cell_fall")]
                merged = None
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                cross.append(f"{name} {kind} to {clock}")
                continue
            if not figures:
                raise InputError(f"{path}: {name} has a {kind} arc without tables")
            if merged is None:
                # A reading STA takes the largest of the groups for late paths and the smallest for early ones.
                for arc, figure in (("late", max(figures)), ("early", min(figures))):
                    key = (name, arc, clock)
                    arcs[key] = figure if key not in arcs else (max if arc == "late" else min)(arcs[key], figure)
            else:
                key = (name, arc, clock)
                arcs[key] = max(arcs.get(key, -math.inf), merged[0])
    return arcs, cross


# own timing

def read_own(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows.append(row)
    except OSError as problem:
        raise InputError(f"can't read {path}: {problem}")
    if not rows or "value_ps" not in rows[0]:
        raise InputError(f"{path} holds no arcs")
    return rows


def read_derates(views, corner):
    path = pathlib.Path(views) / f"longlife_{corner}.tcl"
    try:
        text = path.read_text()
    except OSError as problem:
        raise InputError(f"can't read {path}: {problem}")
    figures = dict(re.findall(r"set ::longlife\((\w+)\) (\S+)", text))
    try:
        return float(figures["cell_late"]), float(figures["cell_early"])
    except (KeyError, ValueError):
        raise InputError(f"{path} gives no cell_late and cell_early derates")


def read_pending(path):
    keys = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.startswith("#"):
                keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def tolerance(figure):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure))


def compare(level, corner, liberty, own_path, views, partition_rows):
    """Rows of (group, clock, arc, model, own, difference, worst pin difference, estimate, flagged, problems)."""
    own_rows = read_own(own_path)
    loads = {row["port"]: float(row["load_ff"]) for row in own_rows if row["direction"] == "output"}
    model, cross = model_arcs(liberty, loads)
    late, early = read_derates(views, corner)
    own = {}
    marks = {}
    for row in own_rows:
        if row["clock"] == "-":
            continue
        key = (row["port"], row["arc"], row["clock"])
        figure = float(row["value_ps"])
        if key in own:
            figure = (min if row["arc"] == "early" else max)(own[key], figure)
        own[key] = figure
        estimate = "S" in row["marks"] or marks.get(key, False)
        if "P" in row["marks"] and partition_rows is not None:
            for pin in row["partition_pins"].split(","):
                inner = pin.split("/", 1)[1]
                estimate |= partition_rows.get(inner, True)
        elif "P" in row["marks"]:
            estimate = True
        marks[key] = estimate

    results = []
    for group, direction, pattern in GROUPS[level]:
        ports = sorted({row["port"] for row in own_rows
                        if row["direction"] == direction and re.match(pattern, row["port"])})
        if not ports:
            raise InputError(f"{level} has no {direction} port in the group {group}")
        for arc in ARCS[direction]:
            problems = []
            pairs = []
            clocks = set()
            for port in ports:
                own_keys = [key for key in own if key[0] == port and key[1] == arc]
                model_keys = [key for key in model if key[0] == port and key[1] == arc]
                for key in sorted(set(own_keys) | set(model_keys)):
                    clocks.add(key[2])
                    if key not in own:
                        problems.append(f"{port} has a {arc} arc to {key[2]} in the view only")
                    elif key not in model:
                        problems.append(f"{port} has a {arc} arc to {key[2]} in its own timing only")
                    else:
                        figure = model[key]
                        if arc == "late":
                            figure *= late
                        elif arc == "early":
                            figure *= early
                        pairs.append((port, figure, own[key], marks[key]))
            if len(clocks) > 1:
                raise InputError(f"{level} group {group} is timed against {sorted(clocks)}, not one clock")
            if not pairs:
                if problems:
                    results.append((group, "-", arc, None, None, None, None, False, True, problems))
                continue
            pick = min if arc == "early" else max
            model_worst = pick(figure for _, figure, _, _ in pairs)
            own_worst = pick(figure for _, _, figure, _ in pairs)
            port, figure, own_figure, _ = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
            difference = model_worst - own_worst
            flagged = (abs(difference) > tolerance(own_worst) or abs(figure - own_figure) > tolerance(own_figure)
                       or bool(problems))
            estimate = any(mark for _, _, _, mark in pairs)
            results.append((group, clocks.pop(), arc, model_worst, own_worst, difference,
                            (port, figure - own_figure), estimate, flagged, problems))
    return results, cross, (late, early)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "LIBERTY", "OWN"),
                        help="a level's view at one corner and its own timing there")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(pathlib.Path(args.pending))
    failures = 0
    flagged_keys = set()
    estimates = {}
    checked = set()
    print(f"tolerance: {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}% of the own figure, whichever is larger")
    print("clock to output is read from the view at zero clock slew and at the port's load, times the corner's"
          " data cell derate, which the reader's SDC applies to the view's delay arcs")
    print(f"{'level':<13} {'corner':<6} {'group':<12} {'clock':<8} {'arc':<6} {'model':>9} {'own':>9}"
          f" {'diff':>7}  largest difference of one port")
    for level, corner, liberty, own_path in sorted(args.case, key=lambda case: (case[0] != "set_engine", case[1])):
        if level not in GROUPS:
            print(f"error: no port groups for the level {level}")
            return 2
        checked.add((level, corner))
        partition_rows = estimates.get(("set_engine", corner)) if level != "set_engine" else None
        try:
            results, cross, derates = compare(level, corner, liberty, own_path, args.views, partition_rows)
        except InputError as problem:
            print(f"error: {level} {corner}: {problem}")
            return 2
        if level == "set_engine":
            sram_ports = estimates.setdefault((level, corner), {})
            for row in read_own(own_path):
                sram_ports[row["port"]] = sram_ports.get(row["port"], False) or "S" in row["marks"]
        for group, clock, arc, model, own, difference, worst, estimate, flagged, problems in results:
            key = f"{level}_model_{corner}_{group}_{arc}"
            if model is None:
                line = f"{level:<13} {corner:<6} {group:<12} {clock:<8} {arc:<6} {'-':>9} {'-':>9} {'-':>7}"
            else:
                line = (f"{level:<13} {corner:<6} {group:<12} {clock:<8} {arc:<6} {model:9.1f} {own:9.1f}"
                        f" {difference:+7.1f}  {worst[0]} {worst[1]:+.1f}")
            if estimate:
                line += ", estimate (typical-only SRAM view)"
            if flagged:
                rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
                flagged_keys.update(rows)
                if rows:
                    print(f"OPEN  {line}, pending: {rows[0]}")
                else:
                    print(f"FAIL  {line}, and signoff/pending does not list {key}")
                    failures += 1
            else:
                print(f"PASS  {line}")
            for problem in problems:
                print(f"      {problem}")
        if cross:
            print(f"      {level} {corner}: {len(cross)} arcs of other kinds are not compared, first {cross[0]}")
        print(f"      {level} {corner}: clock to output read with derates {derates[0]:.4f} late and {derates[1]:.4f} early")
    for key in sorted(pending):
        match = re.match(r"^(set_engine|pasiphae_acl)_model_([A-Z]+|\*)_", key)
        corners = {corner for level, corner in checked if level == (match.group(1) if match else None)}
        if match and (match.group(2) in corners or match.group(2) == "*" and corners) and key not in flagged_keys:
            print(f"FAIL  {key} is met, so its pending row must go")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
