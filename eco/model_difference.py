#!/usr/bin/env python3
# ======================================================================
# model_difference.py: timing-model arcs that moved between two releases
# ======================================================================

"""Prints, for each pin, the largest change of any timing value between
two Liberty files written by the same flow, where the change exceeds
both 0.5 ps and 1%, the sign-off command's tolerance."""

import collections
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)')
NUMBER = re.compile(r"-?\d+\.\d+")


def moved(released, changed):
    found = collections.defaultdict(float)
    pin = None
    old_lines = open(released).read().splitlines()
    new_lines = open(changed).read().splitlines()
    if len(old_lines) != len(new_lines):
        sys.exit(f"{released} and {changed} differ in structure")
    for old, new in zip(old_lines, new_lines):
        match = PIN.search(old)
        if match:
            pin = match.group(1)
        if old == new or pin is None:
            continue
        for before, after in zip(NUMBER.findall(old), NUMBER.findall(new)):
            change = float(after) - float(before)
            if abs(change) > 0.0005 and abs(change) > 0.01 * abs(float(before)):
                if abs(change) > abs(found[pin]):
                    found[pin] = change
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_difference.py RELEASED.lib CHANGED.lib")
    for pin, change in sorted(moved(sys.argv[1], sys.argv[2]).items()):
        print(f"{pin:20s} {change:+8.3f}")


if __name__ == "__main__":
    main()
