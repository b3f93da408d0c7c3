#!/usr/bin/env python3
"""Hold the layout stages' slack and overflow to zero unless signoff/pending lists them."""
import argparse
import pathlib
import re
import sys

# figure key, report, pattern, bound kind
FIGURES = {
    "set_engine_placed_setup": (
        "build/pnr/set_engine/reports/place_summary.rpt",
        r"^setup at SS: WNS (-?[0-9.]+) ps",
        "slack",
    ),
    "set_engine_final_setup": (
        "build/pnr/set_engine/reports/final_summary.rpt",
        r"^setup at SS: WNS (-?[0-9.]+) ps",
        "slack",
    ),
    "set_engine_final_hold": (
        "build/pnr/set_engine/reports/final_summary.rpt",
        r"^hold at FF: WNS (-?[0-9.]+) ps",
        "slack",
    ),
    "set_engine_router_violations": (
        "build/pnr/set_engine/route.log",
        r"^route: ([0-9]+) router violations",
        "count",
    ),
    "set_engine_eco_router_violations": (
        "build/pnr/set_engine/eco.log",
        r"^eco: ([0-9]+) router violations",
        "count",
    ),
    "set_engine_eco_wiring_faults": (
        "build/pnr/set_engine/eco.log",
        r"^eco: [0-9]+ router violations, ([0-9]+) wiring faults",
        "count",
    ),
    "pasiphae_acl_placed_setup": (
        "build/pnr/pasiphae_acl/reports/place_timing.rpt",
        r"^wns max (-?[0-9.]+)",
        "slack",
    ),
    "pasiphae_acl_grouted_overflow": (
        "build/pnr/pasiphae_acl/groute.log",
        r"^groute: ([0-9]+) congested places",
        "count",
    ),
    "pasiphae_acl_router_violations": (
        "build/pnr/pasiphae_acl/eco.log",
        r"^eco: ([0-9]+) router violations",
        "count",
    ),
    "pasiphae_acl_wiring_faults": (
        "build/pnr/pasiphae_acl/eco.log",
        r"^eco: [0-9]+ router violations, ([0-9]+) wiring faults",
        "count",
    ),
    "pasiphae_acl_final_setup": (
        "build/pnr/pasiphae_acl/reports/final_summary.rpt",
        r"^setup at SS: WNS (-?[0-9.]+) ps",
        "slack",
    ),
    "pasiphae_acl_final_hold": (
        "build/pnr/pasiphae_acl/reports/final_summary.rpt",
        r"^hold at FF: WNS (-?[0-9.]+) ps",
        "slack",
    ),
}


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or line.startswith("#"):
            continue
        keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def read_figure(root, report, pattern):
    path = root / report
    if not path.exists():
        raise ValueError(f"{report} is missing")
    found = re.findall(pattern, path.read_text(), re.MULTILINE)
    if not found:
        raise ValueError(f"{report} has no line matching {pattern!r}")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("keys", nargs="*", help="figures to check, default all")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    pending = read_pending(root / args.pending)
    failures = 0
    for key in args.keys or FIGURES:
        report, pattern, kind = FIGURES[key]
        try:
            value = read_figure(root, report, pattern)
        except ValueError as problem:
            print(f"FAIL  {key}: {problem}")
            failures += 1
            continue
        met = value >= 0 if kind == "slack" else value == 0
        if met and key in pending:
            print(f"FAIL  {key} = {value:g} is met, so its pending row must go")
            failures += 1
        elif met:
            print(f"PASS  {key} = {value:g}")
        elif key in pending:
            print(f"OPEN  {key} = {value:g}, pending: {pending[key]}")
        else:
            print(f"FAIL  {key} = {value:g}, and signoff/pending does not list it")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
