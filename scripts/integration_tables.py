#!/usr/bin/env python3
# Figure tables of the integration notes

import argparse
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, NAME/report.json for each level")
parser.add_argument("--tile-run", required=True, help="run name of the tile's sign-off in the run table")
parser.add_argument("--top-run", required=True, help="run name of the top's sign-off in the run table")
parser.add_argument("--flat", help="flat timing report (flat_timing.toml)")
parser.add_argument("--flat-run", help="run name of the flat timing in the run table")
parser.add_argument("--tile-config", default="dpd_tile", help="sign-off configuration of the tile, its report folder's name")
parser.add_argument("--top-config", default="abancay_dpd", help="sign-off configuration of the top, its report folder's name")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
args = parser.parse_args()

TILE = "dpd_tile"
TOP = "abancay_dpd"
CONFIG = {TILE: args.tile_config, TOP: args.top_config}
CORNERS = ("SS", "FF")


def stop(message):
    print(f"integration_tables: {message}", flush=True)
    sys.exit(1)


if not (args.tile_run and args.top_run):
    stop("name the tile's and the top's sign-off runs")
if bool(args.flat) != bool(args.flat_run):
    stop("give --flat and --flat-run together")


# sign-off reports
def load_report(level):
    path = os.path.join(args.signoff, CONFIG[level], "report.json")
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    print(f"integration_tables: {level}: {path}, verdict {report.get('verdict')}", flush=True)
    return report


def figure(report, level, key):
    if key not in report.get("figures", {}):
        stop(f"{level} report.json has no figure {key}")
    return report["figures"][key]


def item(report, level, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    stop(f"{level} report.json has no item {check}/{name}")


# Read a timing session's facts: register clock arrivals, endpoint slacks
# and the port delays that the session applied.
def load_session(level, mode, corner):
    path = os.path.join(args.signoff, CONFIG[level], "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        stop(f"missing {path}")
    sinks, slacks, delays = {}, [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000)
            elif fields[0] == "slack":
                slacks.append((fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                port = fields[-1].removeprefix("ports:")
                delays[port] = max(delays.get(port, 0.0), float(fields[2]) * 1000)
    if not sinks or not slacks:
        stop(f"{path} has no sink or no slack rows")
    print(f"integration_tables: {level} {mode} {corner}: {sum(map(len, sinks.values()))} register clock pins, "
          f"{len(slacks)} endpoints", flush=True)
    return {"sinks": sinks, "slacks": slacks, "delays": delays}


def spread(values):
    return min(values), max(values), sum(values) / len(values)


tile_report = load_report(TILE)
top_report = load_report(TOP)
sessions = {(level, mode, corner): load_session(level, mode, corner)
            for level, modes in ((TILE, ("func",)), (TOP, ("func", "shift")))
            for mode in modes for corner in CORNERS}


# Flat timing gives, under [func.CORNER], one [[arrival]] table for all
# registers of clk, one for those of reg_clk and one for the tile clock pins
# (u_tile*/clk), each with min_ps, max_ps and mean_ps.
def flat_arrivals():
    if not args.flat:
        return None
    if not os.path.isfile(args.flat):
        stop(f"missing {args.flat}")
    with open(args.flat, "rb") as handle:
        flat = tomllib.load(handle)
    found = {}
    for corner in CORNERS:
        table = flat.get("func", {}).get(corner.lower())
        if table is None:
            stop(f"{args.flat} has no [func.{corner.lower()}] table")
        entries = {entry.get("name"): entry for entry in table.get("arrival", [])}
        for name in ("clk", "reg_clk", "u_tile*/clk"):
            entry = entries.get(name)
            missing = [key for key in ("min_ps", "max_ps", "mean_ps") if entry is None or key not in entry]
            if missing:
                stop(f"{args.flat} [[func.{corner.lower()}.arrival]] named {name} lacks {', '.join(missing)}")
            found[name, corner] = (entry["min_ps"], entry["max_ps"], entry["mean_ps"])
    print(f"integration_tables: flat timing {args.flat}", flush=True)
    return found


flat = flat_arrivals()


# reStructuredText
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def ps(value):
    return f"{value:,.1f}"


def part(name, lines):
    return ["", f".. {name}-start", ""] + lines + ["", f".. {name}-end"]


runs = f"{args.tile_run} ({CONFIG[TILE]}) and {args.top_run} ({CONFIG[TOP]})"
if args.flat:
    runs += f", and the flat timing run {args.flat_run}"
output = [f".. Generated by scripts/integration_tables.py from the sign-off runs {runs}. Do not edit.",
          "",
          f"These figures were generated by ``scripts/integration_tables.py`` from the sign-off runs {runs}."]

# clock arrival
rows = []


def arrival_row(label, run, values):
    rows.append([label, run] + [ps(value) for corner in CORNERS for value in values[corner]])


for clock in ("clk", "reg_clk"):
    if flat:
        arrival_row(f"``{clock}``, every register", args.flat_run, {corner: flat[clock, corner] for corner in CORNERS})
        if clock == "clk":
            arrival_row("``clk``, tile clock pins", args.flat_run,
                        {corner: flat["u_tile*/clk", corner] for corner in CORNERS})
    arrival_row(f"``{clock}``, the top's registers", args.top_run,
                {corner: spread(sessions[TOP, "func", corner]["sinks"][clock]) for corner in CORNERS})
    if clock == "clk":
        arrival_row("``clk``, tile registers from the tile's pin", args.tile_run,
                    {corner: spread(sessions[TILE, "func", corner]["sinks"]["clk"]) for corner in CORNERS})
clock_lines = table(["Clock and sinks", "Run", "SS min", "SS max", "SS mean", "FF min", "FF max", "FF mean"], rows)
if not flat:
    clock_lines += ["", "Flat timing was not read for these tables, so they lack the arrival at every register "
                    "of the block and at the tile clock pins."]
output += part("clock-arrival", clock_lines)

# port timing of the top's interfaces, by mode
INTERFACES = (
    ("Symbols", "in", "func", "``clk``", ("sym_data", "sym_valid")),
    ("``sym_ready``", "out", "func", "``clk``", ("sym_ready",)),
    ("Loopback errors", "in", "func", "``clk``", ("lb_err", "lb_valid")),
    ("DAC codes", "out", "func", "``clk``", ("dac_code",)),
    ("Register port", "in", "func", "``reg_clk``", ("reg_req", "reg_we", "reg_addr", "reg_wdata")),
    ("Register port", "out", "func", "``reg_clk``", ("reg_ack", "reg_rdata")),
    ("Scan chains", "in", "shift", "both", ("scan_in",)),
    ("Scan chains", "out", "shift", "both", ("scan_out",)),
)


def port_of(name, stems):
    return re.sub(r"\[\d+\]$", "", name) in stems


rows = []
for label, direction, mode, clock, stems in INTERFACES:
    cells = []
    budget = set()
    for corner in CORNERS:
        session = sessions[TOP, mode, corner]
        budget |= {delay for port, delay in session["delays"].items() if port_of(port, stems)}
        for check in ("setup", "hold"):
            if direction == "in":
                found = [slack for kind, slack, end, start in session["slacks"] if kind == check and port_of(start, stems)]
            else:
                found = [slack for kind, slack, end, start in session["slacks"]
                         if kind == f"output {check}" and port_of(end, stems)]
            if not found:
                stop(f"{TOP} {mode} {corner}: no {check} endpoint for {label} ({direction})")
            cells.append(ps(min(found)))
    if len(budget) != 1:
        stop(f"{TOP} {mode}: {label} ({direction}) has port delays {sorted(budget)}, expected one")
    rows.append([f"{label}, {direction}", f"``{mode}``", clock, f"{budget.pop():,.0f}"] + cells)
port_lines = table(["Interface", "Mode", "Clock", "Budget", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows)
output += part("port-timing", port_lines)

# sign-off summary
rows = []
for level, report, run in ((TILE, tile_report, args.tile_run), (TOP, top_report, args.top_run)):
    rows.append([f"``{level}``", run, report["verdict"],
                 ps(figure(report, level, "setup_slack_func_SS_ns") * 1000),
                 ps(figure(report, level, "hold_slack_func_FF_ns") * 1000),
                 ps(figure(report, level, "clock_skew_ns") * 1000)])
output += part("signoff", table(["Level", "Run", "Verdict", "Setup SS", "Hold FF", "Own skew SS"], rows))

# power
tile_power = figure(tile_report, TILE, "power_mw")
top_power = figure(top_report, TOP, "power_mw")
own = sum(figure(top_report, TOP, key) for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
macros = figure(top_report, TOP, "macro_power_mw")
notes = " ".join(top_report["checks"].get("power", {}).get("notes", []))
counted = re.search(r"each dpd_tile counts with the ([0-9.]+) mW", notes)
if not counted:
    stop(f"{TOP} report.json power notes do not give the tile's power")
instances = os.path.join(args.signoff, CONFIG[TOP], "power", "instances.tsv")
if not os.path.isfile(instances):
    stop(f"missing {instances}")
with open(instances) as handle:
    tile_count = sum(1 for line in handle if line.split("\t")[1:2] == [TILE])
srams = macros - tile_count * float(counted.group(1))
rows = [
    [f"``{TILE}``, one tile", args.tile_run, f"{tile_power:.2f}"],
    [f"``{TOP}``, whole block", args.top_run, f"{top_power:.1f}"],
    ["The top's own cells", args.top_run, f"{own:.1f}"],
    [f"{tile_count} tiles at {float(counted.group(1)):.2f} mW each", args.top_run,
     f"{tile_count * float(counted.group(1)):.1f}"],
    ["Four SRAMs (estimate)", args.top_run, f"{srams:.1f}"],
]
power_lines = table(["Part", "Run", "Power (mW)"], rows)
rows = []
for level, report, run in ((TILE, tile_report, args.tile_run), (TOP, top_report, args.top_run)):
    for rail in ("VDD", "VSS"):
        text = item(report, level, "ir", f"drop/{rail}")["text"]
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", text)
        if not match:
            stop(f"{level} ir item drop/{rail} reads '{text}'")
        percent, limit, millivolts, place = match.groups()
        rows.append([f"``{level}``", rail, run, f"{float(percent):.2f}", f"{float(millivolts):.1f}", limit,
                     f"``{place}``"])
power_lines += [""] + table(["Level", "Rail", "Run", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst place"], rows)
output += part("power", power_lines)

with open(args.out, "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"integration_tables: wrote {args.out}", flush=True)
