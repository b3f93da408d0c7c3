#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists.

eqcheck compares the two netlists register by register and stops at the
first point that differs. The point's register then has its data input tied
low in both copies, and the comparison runs again, until the copies are
equal. The points found are written one a line.

    eco_difference.py OLD.v NEW.v BOXES.v JOB_TEMPLATE.yaml WORK_DIR OUT.txt

JOB_TEMPLATE is the equivalence job that synthesis writes; its libraries and
clocks are taken. WORK_DIR must be a real folder, not under a link.
"""

import json
import os
import re
import subprocess
import sys
import time

LIMIT = 1000


def tie_data(text, register):
    name = "\\" + register + " "
    start = text.find(name)
    if start < 0:
        sys.exit(f"error: register {register} is not in the netlist")
    end = text.find(");", start)
    block = text[start:end]
    tied, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", block)
    if count != 1:
        sys.exit(f"error: register {register} has {count} data pins")
    return text[:start] + tied + text[end:]


def main():
    old_path, new_path, boxes, template, work, out = sys.argv[1:7]
    work = os.path.realpath(work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)
    texts = [open(old_path).read(), open(new_path).read()]
    with open(boxes) as handle:
        boxes_text = handle.read()
    with open(os.path.join(work, "in", "boxes.v"), "w") as handle:
        handle.write(boxes_text)

    keep = []
    for line in open(template):
        if line.startswith(("liberty_files:", "clock:", "control_rule:")):
            keep.append(line.rstrip("\n"))
    job = "\n".join([
        "input_paths:",
        "  - ['in/old.v', 'in/boxes.v']",
        "  - ['in/new.v', 'in/boxes.v']",
        "verilog_design1_top: 'pasiphae_acl'",
        "verilog_design2_top: 'pasiphae_acl'",
        *keep,
        "registers: paired",
        "coarse_cells: true",
        "threads: 4",
        "budget_wall_s: 900",
        "report_json: 'difference.json'",
    ]) + "\n"
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    points = []
    started = time.time()
    for round_number in range(LIMIT):
        for text, name in zip(texts, ("old.v", "new.v")):
            with open(os.path.join(work, "in", name), "w") as handle:
                handle.write(text)
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(work, "round.log"), "w") as handle:
            handle.write(log)
        if result.returncode == 0:
            break
        if result.returncode != 1:
            sys.exit(f"error: the comparison gave exit {result.returncode} in round {round_number}; see {work}/round.log")
        report = json.load(open(os.path.join(work, "difference.json")))
        found = [item["golden"] for item in report["comparison"].get("differences", [])]
        found += [item["golden"] for item in report["diagnosis"].get("failing", [])]
        found = sorted(set(found))
        if not found:
            sys.exit(f"error: no differing point read in round {round_number}; see {work}/round.log")
        for point in found:
            if not point.endswith(":data"):
                sys.exit(f"error: point {point} is not a register's data input")
            register = point[:-len(":data")]
            if register in points:
                sys.exit(f"error: register {register} still differs with its data tied")
            points.append(register)
            texts = [tie_data(text, register) for text in texts]
        print(f"round {round_number}: {', '.join(found)}", flush=True)
    else:
        sys.exit(f"error: still different after {LIMIT} rounds")

    with open(out, "w") as handle:
        handle.write("".join(point + "\n" for point in points))
    print(f"{len(points)} registers differ, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
