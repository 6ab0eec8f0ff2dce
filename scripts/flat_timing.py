#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
CORNERS = ("ss", "ff")

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--spef", nargs=3, action="append", default=[], metavar=("CORNER", "TOP_SPEF", "TILE_SPEF"),
                    help="parasitics of both levels at one corner")
parser.add_argument("--no-parasitics", action="store_true", help="time on pin loads alone")
parser.add_argument("--ideal-clocks", action="store_true", help="read the SDC as before the clock tree")
parser.add_argument("--sdc", default="constraints/abancay_dpd_func.sdc")
parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
parser.add_argument("--insertion-max", type=float, default=595.0, help="ps, judged at SS")
parser.add_argument("--skew-max", type=float, default=100.0, help="ps, judged at SS")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True, help="report folder")
parser.add_argument("--sta", default="sta")
args = parser.parse_args()


def stop(message):
    print(f"flat_timing: {message}", flush=True)
    sys.exit(2)


# inputs
spef = {}
for corner, top, tile in args.spef:
    if corner not in CORNERS:
        stop(f"unknown corner {corner} in --spef")
    spef[corner] = (top, tile)
for corner in args.corners:
    if corner not in spef and not args.no_parasitics:
        stop(f"no parasitics for {corner}: give --spef {corner} TOP TILE or --no-parasitics")
inputs = [args.top_netlist, args.tile_netlist, args.sdc] + [path for corner in args.corners for path in spef.get(corner, ())]
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    stop(f"missing {' '.join(missing)}")

# SRAM Liberty for the macros that the top instantiates. The kit gives them a
# typical view only, which stands in at every corner.
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
with open(args.top_netlist) as handle:
    srams = sorted(set(re.findall(r"^\s*(fakeram\w*)\s", handle.read(), re.MULTILINE)))
sram_libs = [os.path.join(platform, "lib", "NLDM", f"{name}.lib") for name in srams]
missing = [path for path in sram_libs if not os.path.isfile(path)]
if missing:
    stop(f"missing SRAM Liberty {' '.join(missing)}")

os.makedirs(args.out, exist_ok=True)
summary = {}
failed = False
for corner in args.corners:
    cells = os.environ.get(f"LIB_{corner.upper()}", "").split()
    if not cells or not all(os.path.isfile(path) for path in cells):
        stop(f"LIB_{corner.upper()} is unset or names a missing file; run through make, which exports it")
    report = os.path.join(args.out, f"flat_{corner}.toml")
    if os.path.exists(report):
        os.remove(report)
    top_spef, tile_spef = spef.get(corner, ("", ""))
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_LIBERTY=" ".join(cells + sram_libs),
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_TILE_NETLIST=args.tile_netlist,
                       FLAT_TOP_SPEF=top_spef,
                       FLAT_TILE_SPEF=tile_spef,
                       FLAT_SDC=args.sdc,
                       FLAT_CLOCK_TREE_BUILT="0" if args.ideal_clocks else "1",
                       FLAT_JUDGE_CLOCK="1" if corner == "ss" else "0",
                       FLAT_INSERTION_MAX_PS=str(args.insertion_max),
                       FLAT_SKEW_MAX_PS=str(args.skew_max),
                       FLAT_REPORT_DIR=args.out)

    # run one sta session for the corner
    print(f"flat_timing: {corner} corner, {len(srams)} SRAM models, log {args.out}/flat_{corner}.log", flush=True)
    start = time.time()
    with open(os.path.join(args.out, f"flat_{corner}.log"), "w") as log:
        process = subprocess.Popen([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if not line.startswith(("Warning", "[WARNING")):
                print(line, end="", flush=True)
        process.wait()
    seconds = time.time() - start
    if process.returncode not in (0, 1) or not os.path.isfile(report):
        stop(f"{corner} session ended with code {process.returncode} and no report")
    with open(report, "rb") as handle:
        figures = tomllib.load(handle)
    figures["seconds"] = round(seconds)
    summary[corner] = figures
    failed = failed or bool(figures["failures"]) or process.returncode != 0


def worst(figures, key):
    values = [group[key] for group in figures["group"] if key in group]
    return min(values) if values else None


def text(value, unit=" ps"):
    return "n/a" if value is None else f"{value:.1f}{unit}"


# print the summary
print()
print(f"{'corner':8}{'hops setup':>14}{'hops hold':>14}{'all setup':>14}{'all hold':>14}{'insertion':>14}{'skew':>12}"
      f"{'time':>8}  result")
for corner, figures in summary.items():
    print(f"{corner:8}{text(worst(figures, 'setup_ps')):>14}{text(worst(figures, 'hold_ps')):>14}"
          f"{text(figures['setup_all_ps']):>14}{text(figures['hold_all_ps']):>14}"
          f"{text(figures.get('insertion_ps')):>14}{text(figures.get('skew_ps')):>12}{figures['seconds']:>7}s"
          f"  {'FAIL ' + ', '.join(figures['failures']) if figures['failures'] else 'pass'}")

# write the combined report
path = os.path.join(args.out, "flat_timing.toml")
with open(path, "w") as handle:
    handle.write("# Written by scripts/flat_timing.py\n")
    handle.write(f'top_netlist = "{args.top_netlist}"\ntile_netlist = "{args.tile_netlist}"\n')
    handle.write(f"insertion_max_ps = {args.insertion_max}\nskew_max_ps = {args.skew_max}\n")
    handle.write(f'result = "{"fail" if failed else "pass"}"\n')
    for corner, figures in summary.items():
        handle.write(f"\n[{corner}]\n")
        handle.write(f'parasitics = "{figures["parasitics"]}"\nclock = "{figures["clock"]}"\n')
        for key, label in (("setup_ps", "hops_setup_ps"), ("hold_ps", "hops_hold_ps")):
            if worst(figures, key) is not None:
                handle.write(f"{label} = {worst(figures, key):.1f}\n")
        for key in ("setup_all_ps", "hold_all_ps", "insertion_ps", "skew_ps", "seconds"):
            if key in figures:
                handle.write(f"{key} = {figures[key]}\n")
        handle.write(f"failures = {list(figures['failures'])!r}\n".replace("'", '"'))
print(f"flat_timing: wrote {path}")
print(f"flat_timing: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
