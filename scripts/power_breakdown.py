#!/usr/bin/env python3
"""Power of a level by unit, cell family, drive and threshold flavour."""

import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("lane", re.compile(r"^\\?(g_lane\[|dac_code\[)")),
    ("coefficient bank", re.compile(r"^\\?(u_bank\.|east_coef_out\[|commit_reg)")),
    ("feedthrough", re.compile(r"^\\?(u_ft\.|east_sym_out\[|east_prev_out\[|west_next_out|east_rst_out)")),
    ("LMS engine", re.compile(r"^\\?u_lms\.")),
    ("capture", re.compile(r"^\\?u_capture\.")),
    ("feeder", re.compile(r"^\\?u_feeder\.")),
    ("coefficient master", re.compile(r"^\\?u_coef_master\.")),
    ("register port", re.compile(r"^\\?(u_regport\.|u_regfile\.)")),
    ("resets", re.compile(r"^\\?u_reset_sync\.")),
]
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK = re.compile(r"^\\?(clkbuf|clkload)")


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat netlist."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", body))
        cells[name.strip()] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return cells


OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist} and {arguments.instances}", file=sys.stderr)
    cells = read_netlist(arguments.netlist)
    power = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = row

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append(name)

    # Each logic cell belongs to the unit of the first register downstream;
    # buffers and inverters to the register that drives them, so that the
    # broadcast nets of the coefficient bank and the feedthrough show apart.
    def downstream(start):
        seen = {start}
        queue = collections.deque([start])
        while queue:
            name = queue.popleft()
            cell, pins = cells[name]
            for pin, net in pins.items():
                if pin not in OUTPUTS:
                    continue
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    load_cell = cells[load][0]
                    if REGISTER.match(load_cell):
                        return unit_of(load) or "other"
                    queue.append(load)
        return "ports and macros"

    def upstream(start):
        name = start
        for _ in range(64):
            cell, pins = cells[name]
            source = None
            for pin, net in pins.items():
                if pin == "A" and net in driver:
                    source = driver[net]
            if source is None:
                return None
            if not BUFFER.match(cells[source][0]):
                return source
            name = source
        return None

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    families = collections.defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        key = name if name in cells else "\\" + name
        cell = row["cell"]
        values = [float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if cell.startswith("fakeram"):
            unit = "SRAMs"
        elif cell == "dpd_tile":
            unit = "tiles"
        elif CLOCK.search(name) or cell.startswith("ICG"):
            unit = "clock tree and gates"
        elif key not in cells:
            unit = "fill and taps"
        elif REGISTER.match(cell):
            unit = (unit_of(name) or "other") + ", registers"
        elif BUFFER.match(cell) and not cell.startswith("HB"):
            source = upstream(key)
            source_unit = unit_of(source) if source and REGISTER.match(cells[source][0]) else None
            if source_unit in ("coefficient bank", "feedthrough"):
                unit = source_unit + ", broadcast buffers"
            else:
                unit = downstream(key) + ", logic"
        else:
            unit = downstream(key) + ", logic"
        group = groups[unit]
        group[0] += 1
        for index, value in enumerate(values):
            group[index + 1] += value
        match = re.match(r"(.*?)(x\d+\w*|xp\d+\w*)?_ASAP7_75t_(\w+)$", cell)
        if match:
            family = f"{match.group(1)} {match.group(2) or ''} {match.group(3)}VT"
            families[family][0] += 1
            families[family][1] += values[3]

    total = sum(group[4] for group in groups.values())
    print(f"Generated by scripts/power_breakdown.py from {arguments.netlist} and {arguments.instances}.")
    print()
    print("| Unit | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Share |")
    print("|---|---|---|---|---|---|---|")
    for unit, group in sorted(groups.items(), key=lambda item: -item[1][4]):
        count, internal, switching, leakage, unit_total = group
        print(f"| {unit} | {count} | {internal*1e3:.3f} | {switching*1e3:.3f} | {leakage*1e3:.4f} "
              f"| {unit_total*1e3:.3f} | {100*unit_total/total:.1f}% |")
    print(f"| total | {sum(g[0] for g in groups.values())} | | | | {total*1e3:.3f} | |")
    print()
    print("| Cell, drive, flavour | Cells | Total (mW) |")
    print("|---|---|---|")
    for family, (count, family_total) in sorted(families.items(), key=lambda item: -item[1][1])[:20]:
        print(f"| {family} | {count} | {family_total*1e3:.3f} |")


if __name__ == "__main__":
    main()
