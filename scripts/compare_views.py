#!/usr/bin/env python3
"""Largest change of each port group's timing arcs between two Liberty views."""

import argparse
import re
import sys


def arcs(path):
    """Map (pin, related pin, timing type, table) to its numbers, in ps."""
    found = {}
    pin = related = kind = None
    depth = 0
    pin_depth = None
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"compare_views: no time_unit in {path}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    # Join continued lines so that every values() list is on one line.
    text = re.sub(r"\\\s*\n", " ", text)
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', stripped)
        if match:
            kind = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', stripped)
        if match:
            table = match.group(1)
        match = re.match(r'values\s*\((.*)\)', stripped)
        if match and pin is not None:
            numbers = [scale * float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(1))]
            found[(pin, related, kind, table)] = numbers
        depth += stripped.count("{") - stripped.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = related = kind = None
            pin_depth = None
    return found


def group_of(pin):
    return re.sub(r"\[\d+\]", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    print(f"compare_views: reading {arguments.before} and {arguments.after}", file=sys.stderr)
    before = arcs(arguments.before)
    after = arcs(arguments.after)
    if not before or not after:
        sys.exit("compare_views: no timing table read")
    missing = set(before) ^ set(after)
    if missing:
        sys.exit(f"compare_views: {len(missing)} arcs are in one view only, for example {sorted(missing)[0]}")

    largest = {}
    for key, numbers in before.items():
        other = after[key]
        if len(other) != len(numbers):
            sys.exit(f"compare_views: table sizes differ at {key}")
        change = max((b - a for a, b in zip(numbers, other)), key=abs, default=0.0)
        group = (group_of(key[0]), key[2], key[3].split("_")[1] if key[3].endswith("constraint") else key[3])
        if group not in largest or abs(change) > abs(largest[group]):
            largest[group] = change

    print("| Pins | Arc | Table | Largest change (ps) |")
    print("|---|---|---|---|")
    for (pins, kind, table), change in sorted(largest.items()):
        print(f"| {pins} | {kind} | {table} | {change:+.1f} |")


if __name__ == "__main__":
    main()
