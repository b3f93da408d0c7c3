"""Judges the slew lists that scripts/slew_pins.tcl writes with both margins 0.

    python3 scripts/slew_report.py LEVEL MODE CORNER FILE [LEVEL MODE CORNER FILE ...]

Each list holds every pin over the SDC's limits in one mode at one corner:
'over' lines for data pins, 'clock' lines for pins on clock paths, and a
closing 'done' line. One line an item, LEVEL:slew/MODE/CORNER, with PASS or
FAIL; the exit status is 1 if any pin is over and 2 if a list is missing,
incomplete or holds a line that is not understood.
"""

import sys


class Unread(Exception):
    pass


def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unread(f"no list {path}: {error.strerror}")
    data, clock, done = [], [], None
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words and words[0] == "over" and len(words) == 6:
                data.append((words[1], float(words[2]), float(words[3])))
            elif words and words[0] == "clock" and len(words) == 8:
                clock.append((words[1], float(words[2]), float(words[3])))
            elif words and words[0] == "done" and len(words) == 8 and done is None:
                done = {"pins": int(words[2]), "clock_pins": int(words[4]),
                        "worst_clock": (words[6], float(words[7]))}
            else:
                raise ValueError
        except ValueError:
            raise Unread(f"{path}:{number}: unread line: {line}")
    if done is None:
        raise Unread(f"{path}: no closing line, the list is not complete")
    if done["pins"] == 0 or done["clock_pins"] == 0:
        raise Unread(f"{path}: no pins were looked at")
    return data, clock, done


def ns(ps):
    return f"{ps / 1000:.5f} ns"


def main(argv):
    if len(argv) == 0 or len(argv) % 4:
        print(__doc__.strip())
        return 2
    status = 0
    for index in range(0, len(argv), 4):
        level, mode, corner, path = argv[index:index + 4]
        item = f"{level}:slew/{mode}/{corner}"
        try:
            data, clock, done = read_list(path)
        except Unread as error:
            print(f"ERROR {item}: {error}")
            status = 2
            continue
        worst_pin, worst_slew = done["worst_clock"]
        if not data and not clock:
            print(f"PASS  {item}: no pin over; {done['clock_pins']} pins on clock paths, "
                  f"slowest {worst_pin} {ns(worst_slew)}")
            continue
        over = sorted(data + clock, key=lambda row: row[1] - row[2], reverse=True)
        shown = ", ".join(f"{pin} {ns(slew)} (at most {ns(limit)})" for pin, slew, limit in over[:2])
        print(f"FAIL  {item}: {len(over)} pins over; worst {shown}; "
              f"{len(clock)} are over the SDC's limit on clock paths")
        status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
