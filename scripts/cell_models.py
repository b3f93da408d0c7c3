#!/usr/bin/env python3
"""Write run-time copies of the kit's ASAP7 cell models for every flavour.

The platform ships Verilog models of the RVT cells only. The LVT and SLVT
cells behave the same, so their copies rename the modules and leave out the
primitives, which the RVT copy defines once.
"""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    missing = [path for path in sources if not os.path.exists(path)]
    if len(sources) < 6 or missing:
        print(f"cell models missing in {args.kit}: {missing or 'fewer than five families'}", file=sys.stderr)
        return 2
    text = "".join(open(path).read() + "\n" for path in sources)
    if "primitive altos_dff " not in text:
        print("the cell models define no altos_dff primitive", file=sys.stderr)
        return 2

    os.makedirs(args.out, exist_ok=True)
    without_primitives = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
    for flavour in FLAVOURS:
        body = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", without_primitives)
        path = os.path.join(args.out, f"asap7_cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(body)
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    print(f"cell models: {modules} cells in each of {len(FLAVOURS)} flavours in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
