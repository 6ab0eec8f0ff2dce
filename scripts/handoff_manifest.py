#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", help="folder of the hand-off views")
parser.add_argument("--out", help="manifest to write")
parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("NAME", "SOURCE", "STAGE", "DATABASE"),
                    help="a view under --handoff, the build file it was copied from, the stage that wrote that file "
                         "and the database it was written from (- for none)")
parser.add_argument("--signoff", help="folder of the sign-off runs, one NAME/report.json for each level")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                    help="a level's sign-off run under another name than the level's")
parser.add_argument("--pins", nargs="+", metavar=("LEVEL", "FILE"),
                    help="only check that these LEF, Liberty and netlist files of LEVEL have the same pins")
args = parser.parse_args()


def stop(message):
    print(f"handoff_manifest: {message}", flush=True)
    sys.exit(1)


# Pins of each view kind. The LEF marks the supply pins, which the timing
# model lists as plain inputs and the netlist leaves out.
def lef_pins(path, level):
    pins = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro == level:
                pin = words[1]
                pins[pin] = False
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                pins[pin] = True
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
    if macro != level:
        stop(f"{path} has no macro {level}")
    return pins


def liberty_pins(path, level):
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text, re.MULTILINE):
        stop(f"{path} has no cell {level}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE))


def netlist_pins(path, level):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(level)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        stop(f"{path} has no module {level}")
    pins = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   module.group(1), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                pins.add(name)
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            pins.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return pins


def check_pins(level, paths):
    readers = {".lef": lef_pins, ".lib": liberty_pins, ".v": netlist_pins}
    found = {}
    for path in paths:
        extension = os.path.splitext(path)[1]
        if extension not in readers:
            stop(f"no pin reader for {path}")
        found[path] = readers[extension](path, level)
    if len({os.path.splitext(path)[1] for path in paths}) < 2:
        stop(f"{level}: the pin check needs views of two kinds at least")
    supply = {pin for pins in found.values() if isinstance(pins, dict) for pin, power in pins.items() if power}
    if not supply:
        stop(f"{level}: no LEF among {' '.join(paths)} names a supply pin")
    found = {path: set(pins) - supply for path, pins in found.items()}
    reference = paths[0]
    failed = False
    for path in paths[1:]:
        missing = sorted(found[reference] - found[path])
        extra = sorted(found[path] - found[reference])
        if missing or extra:
            failed = True
            print(f"handoff_manifest: {path} differs from {reference}: "
                  f"{len(missing)} pins missing {missing[:5]}, {len(extra)} extra {extra[:5]}", flush=True)
    print(f"handoff_manifest: {level}: {len(found[reference])} signal pins and {len(supply)} supplies in {len(paths)} views, "
          f"{'FAIL' if failed else 'pass'}", flush=True)
    return not failed


if args.pins:
    if len(args.pins) < 3:
        stop("--pins needs a level and two files at least")
    missing = [path for path in args.pins[1:] if not os.path.isfile(path)]
    if missing:
        stop(f"missing {' '.join(missing)}")
    sys.exit(0 if check_pins(args.pins[0], args.pins[1:]) else 1)

if not (args.handoff and args.out and args.view):
    stop("give --handoff, --out and --view, or --pins")


hashes = {}


def sha256(path):
    if path not in hashes:
        total = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        hashes[path] = total.hexdigest()
    return hashes[path]


# Compare a SPEF without its *DATE line, which every extraction renews.
def same_content(first, second):
    if first.endswith(".spef"):
        with open(first, "rb") as one, open(second, "rb") as two:
            return ([line for line in one if not line.startswith(b"*DATE")]
                    == [line for line in two if not line.startswith(b"*DATE")])
    return sha256(first) == sha256(second)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        stop(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# views and their sources
views = []
for name, source, stage, database in args.view:
    path = os.path.join(args.handoff, name)
    for needed in (path, source) + ((database,) if database != "-" else ()):
        if not os.path.isfile(needed):
            stop(f"missing {needed}")
    if sha256(path) != sha256(source):
        stop(f"{path} differs from its source {source}")
    views.append({"name": name, "level": name.split("/")[0], "path": path, "source": source,
                  "stage": stage, "database": database})
levels = sorted({view["level"] for view in views})

# pins of each level's LEF, Liberty and netlist
failed = False
for level in levels:
    paths = [view["path"] for view in views if view["level"] == level and view["path"].endswith((".lef", ".lib", ".v"))]
    failed = not check_pins(level, paths) or failed
if failed:
    stop("the views of a level disagree on their pins, so no manifest is written")

# sign-off runs: the hashes each one read, and its own netlist and parasitics
run_names = dict(entry.split("=", 1) for entry in args.run)
runs = {}
for level in levels:
    report = os.path.join(args.signoff, run_names.get(level, level), "report.json") if args.signoff else None
    if not report or not os.path.isfile(report):
        print(f"handoff_manifest: {level}: no sign-off report at {report}", flush=True)
        continue
    with open(report) as handle:
        data = json.load(handle)
    runs[level] = {"report": report, "verdict": data.get("verdict", "none"),
                   "read": set(data.get("inputs", {}).values()), "folder": os.path.dirname(report)}


def signoff_facts(view):
    read = [level for level, run in runs.items() if sha256(view["path"]) in run["read"]]
    equal = ""
    run = runs.get(view["level"])
    if run:
        corner = re.search(r"_(ss|tt|ff)\.spef$", view["name"])
        own = {".v": os.path.join("layout", "final.v")}
        if corner:
            own[".spef"] = os.path.join("parasitics", corner.group(1).upper() + ".spef")
        extension = os.path.splitext(view["name"])[1]
        if extension in own:
            candidate = os.path.join(run["folder"], own[extension])
            if os.path.isfile(candidate) and same_content(view["path"], candidate):
                equal = candidate
    return read, equal


# write the manifest
commit = git("rev-parse", "HEAD").strip()
dirty = bool(git("status", "--porcelain").strip())
lines = ["# Written by scripts/handoff_manifest.py",
         f'commit = "{commit}"',
         f"dirty = {str(dirty).lower()}",
         f'written = "{datetime.datetime.now().astimezone().isoformat(timespec="seconds")}"']
for level, run in runs.items():
    databases = sorted({view["database"] for view in views if view["level"] == level and view["database"] != "-"})
    judged = [database for database in databases if sha256(database) in run["read"]]
    lines += ["", f"[signoff.{level}]", f'report = "{run["report"]}"', f'verdict = "{run["verdict"]}"',
              "databases_read = [" + ", ".join(f'"{database}"' for database in judged) + "]"]
    print(f"handoff_manifest: {level}: sign-off {run['verdict']}, "
          f"{'read ' + ', '.join(judged) if judged else 'read none of ' + ', '.join(databases)}", flush=True)
for view in views:
    read, equal = signoff_facts(view)
    lines += ["", "[[view]]",
              f'file = "{view["name"]}"',
              f"bytes = {os.path.getsize(view['path'])}",
              f'sha256 = "{sha256(view["path"])}"',
              f'source = "{view["source"]}"',
              f'stage = "{view["stage"]}"']
    if view["database"] != "-":
        lines += [f'database = "{view["database"]}"', f'database_sha256 = "{sha256(view["database"])}"']
    lines.append("signoff_read = [" + ", ".join(f'"{level}"' for level in read) + "]")
    if equal:
        lines.append(f'signoff_equal = "{equal}"')
    print(f"handoff_manifest: {view['name']:36} {os.path.getsize(view['path']):>11} bytes"
          f"{'  read by ' + ', '.join(read) if read else ''}{'  equals ' + equal if equal else ''}", flush=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_manifest: wrote {args.out} at commit {commit[:7]}{' (dirty)' if dirty else ''}", flush=True)
