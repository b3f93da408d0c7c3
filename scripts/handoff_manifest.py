#!/usr/bin/env python3
"""Write the manifest of the hand-off folder.

It lists every file with its size and sha256, the commit of the checkout and
whether its tree was clean, and the verdict of each level's last whole
sign-off run with how far that run's inputs match the files of today. Exit 0
when the manifest is written, 2 when a file or the checkout can't be read.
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
    """The verdict line of a level and the report, or None when there is no whole run."""
    if not report_path.exists():
        return "no whole run (no sign-off report)", None
    try:
        report = json.loads(report_path.read_text())
        found = report["verdict"]
        left_out = report.get("not_run", [])
    except (OSError, ValueError, KeyError) as problem:
        raise InputError(f"can't read the verdict of {report_path}: {problem}")
    if found == "PARTIAL" or left_out:
        return f"no whole run (the last run ended {found} and left out {', '.join(left_out) or 'checks'})", None
    return f"SIGNOFF {found} (signoff {report.get('version', '?')})", report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    manifest = root / "MANIFEST.txt"
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        lines = [f"hand-off of {' and '.join(args.levels)}", f"commit: {commit}"]
        if changes:
            lines.append(f"tree: not clean, {len(changes)} paths differ from the commit:")
            lines.extend(f"  {line}" for line in changes)
        else:
            lines.append("tree: clean")

        signed = {}
        for level in args.levels:
            text, report = verdict(pathlib.Path(args.signoff) / level / "report.json")
            lines.append("")
            lines.append(f"{level}: {text}")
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
                if level not in signed[recorded]:
                    signed[recorded].append(level)
            lines.append(f"  sign-off inputs: {same} of {len(inputs)} unchanged since that run")
            lines.extend(f"  changed since: {path}" for path in changed)
            lines.extend(f"  missing now: {path}" for path in missing)

        lines.append("")
        lines.append("files (sha256, bytes, path under the hand-off folder, and the levels whose last whole")
        lines.append("sign-off run read a file of the same sha256)")
        files = sorted(path for path in root.rglob("*") if path.is_file() and path != manifest)
        if not files:
            raise InputError(f"{root} holds no files")
        for path in files:
            digest = sha256(path)
            note = f"  signed off in {' and '.join(signed[digest])}" if digest in signed else ""
            lines.append(f"{digest}  {path.stat().st_size:>11}  {path.relative_to(root)}{note}")
    except (OSError, InputError) as problem:
        print(f"error: {problem}")
        return 2

    partial = manifest.with_name(manifest.name + ".part")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(manifest)
    print(f"{manifest}: {len(files)} files")
    for line in lines:
        if line.startswith(tuple(args.levels)) or line.startswith(("commit", "tree")):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
