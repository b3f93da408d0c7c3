#!/usr/bin/env python3
"""Write the eqcheck job that proves a level's final netlist against its RTL.

The job runs in the level's real build folder, with the reference and the
netlist copy one folder below it (eqcheck refuses paths through the build
link and inputs in its own folder). Scan is held off by scan_en = 0, and the
scan outputs are off both designs before the job is written.
"""

import argparse
import os
import re
import sys


def longlife_libraries(path):
    text = open(path).read()
    libraries = []
    for key in ("cell_libs", "sram_libs"):
        match = re.search(r"^set ::longlife\(" + key + r"\) \{([^}]*)\}", text, re.M)
        if not match:
            raise ValueError(f"no {key} in {path}")
        libraries.extend(match.group(1).split())
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        raise ValueError(f"missing views: {missing[:3]}")
    return [os.path.abspath(library) for library in libraries]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="folder below the run folder that holds ref.v and netlist.v")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hints", required=True, help="stages folder of the level's synthesis")
    parser.add_argument("--views", default="build/views/longlife_SS.tcl")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        libraries = longlife_libraries(args.views)
        if not os.path.isdir(args.hints):
            raise ValueError(f"no synthesis stages in {args.hints}")
    except (OSError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    folder = args.folder
    lines = [
        "input_paths:",
        f"  - ['{folder}/ref.v', '{folder}/ref.v.boxes']",
        f"  - ['{folder}/netlist.v', '{folder}/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # with two clocks the control rule would refuse the crossings, which
    # signoff checks instead
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    lines += [
        "constants: {scan_en: 0}",
        f"hints: ['{os.path.realpath(args.hints)}']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{folder}/equiv.json'",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
