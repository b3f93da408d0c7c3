#!/usr/bin/env python3
"""Copy an SDC without the commands named by --drop.

Exit 0 when the copy is written, 2 when the source can't be read or a named
command stands inside a block, where it can't be taken out alone.
"""

import argparse
import pathlib
import re
import sys


class InputError(Exception):
    pass


def commands(text):
    """The top-level commands of a Tcl file, each with its first line number."""
    found = []
    current = []
    depth = 0
    start = 0
    quoted = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        if not current:
            start = number
        current.append(line)
        escaped = False
        for character in line:
            if escaped:
                escaped = False
            elif character == "\\":
                escaped = True
            elif character == '"' and depth == 0:
                quoted = not quoted
            elif character in "{[" and not quoted:
                depth += 1
            elif character in "}]" and not quoted:
                depth -= 1
        continued = line.rstrip("\n").endswith("\\") and not line.rstrip("\n").endswith("\\\\")
        if depth == 0 and not quoted and not continued:
            found.append((start, "".join(current)))
            current = []
        elif depth < 0:
            raise InputError(f"unbalanced braces in the command from line {start}")
    if current:
        raise InputError(f"the command from line {start} never ends")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", action="append", required=True, help="a command name to leave out, once for each")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    try:
        text = source.read_text()
        kept = []
        dropped = 0
        for line, command in commands(text):
            words = command.split()
            if words and words[0] in args.drop:
                dropped += 1
                continue
            for name in args.drop:
                if not command.lstrip().startswith("#") and re.search(rf"(^|[\s\[{{;]){re.escape(name)}\b", command):
                    raise InputError(f"{source}:{line}: {name} stands inside a block and can't be left out alone")
            kept.append(command)
    except (OSError, InputError) as problem:
        print(f"error: {problem}")
        return 2

    target = pathlib.Path(args.target)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".part")
    partial.write_text(f"# {source} without {', '.join(args.drop)}, written by {sys.argv[0]}\n" + "".join(kept))
    partial.replace(target)
    print(f"{target}: {dropped} commands of {source} left out ({', '.join(args.drop)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
