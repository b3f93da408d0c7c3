#!/usr/bin/env python3
"""Write the manifest of the hand-off folder.

It lists every file with its size, sha256, revision and the verdict of the
sign-off configuration it belongs to, the commit of the checkout and whether
its tree was clean, and for each configuration how far its last whole run's
inputs match the files of today. Exit 0 when the manifest is written, 2 when
a file or the checkout can't be read or a file belongs to no part.
"""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as problem:
        raise InputError(f"git {' '.join(args)} failed: {problem}")


def verdict(report_path):
    """The verdict line of a configuration, its short form and the report, or None when there is no whole run."""
    if not report_path.exists():
        return "no whole run (no sign-off report)", "no whole run", None
    try:
        report = json.loads(report_path.read_text())
        found = report["verdict"]
        left_out = report.get("not_run", [])
    except (OSError, ValueError, KeyError) as problem:
        raise InputError(f"can't read the verdict of {report_path}: {problem}")
    if found == "PARTIAL" or left_out:
        return (f"no whole run (the last run ended {found} and left out {', '.join(left_out) or 'checks'})",
                "no whole run", None)
    return f"SIGNOFF {found} (signoff {report.get('version', '?')})", f"SIGNOFF {found}", report


def part_of(relative, parts):
    """The part whose path is relative or holds it, the longest of them."""
    found = None
    for part in parts:
        if relative == part["path"] or relative.startswith(part["path"] + "/"):
            if found is None or len(part["path"]) > len(found["path"]):
                found = part
    if found is None:
        raise InputError(f"{relative} belongs to no part of the hand-off, so it has no revision")
    return found


def read_parts(given):
    parts = []
    for path, revisions, configurations in given:
        path = path.strip("/")
        if any(part["path"] == path for part in parts):
            raise InputError(f"the part {path} is given twice")
        parts.append({"path": path, "revisions": revisions.split(","), "configurations": configurations.split(",")})
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--part", nargs=3, action="append", required=True,
                        metavar=("PATH", "REVISIONS", "CONFIGURATIONS"),
                        help="a folder or file under the root, its revisions and its sign-off configurations,"
                             " each list comma-separated")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    manifest = root / "MANIFEST.txt"
    try:
        parts = read_parts(args.part)
        revisions = sorted({revision for part in parts for revision in part["revisions"]})
        configurations = []
        for part in parts:
            configurations.extend(name for name in part["configurations"] if name not in configurations)

        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        lines = [f"hand-off of revisions {' and '.join(revisions)}", f"commit: {commit}"]
        if changes:
            lines.append(f"tree: not clean, {len(changes)} paths differ from the commit:")
            lines.extend(f"  {line}" for line in changes)
        else:
            lines.append("tree: clean")

        # verdict of each configuration
        signed = {}
        short = {}
        summary = []
        for name in configurations:
            served = sorted({revision for part in parts if name in part["configurations"]
                             for revision in part["revisions"]})
            text, short[name], report = verdict(pathlib.Path(args.signoff) / name / "report.json")
            line = f"{name} (revision {' and '.join(served)}): {text}"
            summary.append(line)
            lines.append("")
            lines.append(line)
            if report is None:
                continue
            inputs = report.get("inputs", {})
            same, changed, missing = 0, [], []
            for path, recorded in sorted(inputs.items()):
                if not pathlib.Path(path).exists():
                    missing.append(path)
                elif sha256(path) == recorded:
                    same += 1
                else:
                    changed.append(path)
                signed.setdefault(recorded, [])
                if name not in signed[recorded]:
                    signed[recorded].append(name)
            lines.append(f"  sign-off inputs: {same} of {len(inputs)} unchanged since that run")
            lines.extend(f"  changed since: {path}" for path in changed)
            lines.extend(f"  missing now: {path}" for path in missing)

        lines.append("")
        lines.append("parts (path under the hand-off folder, revision, sign-off configuration)")
        width = max(len(part["path"]) for part in parts) + 2
        for part in parts:
            lines.append(f"  {part['path']:<{width}} {','.join(part['revisions']):<8} {', '.join(part['configurations'])}")

        lines.append("")
        lines.append("files (sha256, bytes, revision, path under the hand-off folder, the verdict of its")
        lines.append("configuration, and the configurations whose last whole sign-off run read a file of")
        lines.append("the same sha256)")
        files = sorted(path for path in root.rglob("*") if path.is_file() and path != manifest)
        if not files:
            raise InputError(f"{root} holds no files")
        counts = {revision: 0 for revision in revisions}
        shared = 0
        for path in files:
            relative = path.relative_to(root).as_posix()
            part = part_of(relative, parts)
            for revision in part["revisions"]:
                counts[revision] += 1
            shared += len(part["revisions"]) > 1
            digest = sha256(path)
            verdicts = ", ".join(f"{name} {short[name]}" for name in part["configurations"])
            note = f", signed off in {' and '.join(signed[digest])}" if digest in signed else ""
            lines.append(f"{digest}  {path.stat().st_size:>11}  {','.join(part['revisions']):<7}  {relative}"
                         f"  [{verdicts}{note}]")
    except (OSError, InputError) as problem:
        print(f"error: {problem}")
        return 2

    partial = manifest.with_name(manifest.name + ".part")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(manifest)
    by_revision = ", ".join(f"{counts[revision]} of revision {revision}" for revision in revisions)
    print(f"{manifest}: {len(files)} files, {by_revision}, {shared} of them in more than one")
    for line in lines[:3] + summary:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
