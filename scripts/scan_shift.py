#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell"
WINDOW = 100
TAIL = 16

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module simulated")
parser.add_argument("--netlist", action="append", required=True, help="gate netlist, once per hardened level")
parser.add_argument("--chains", action="append", required=True, metavar="MODULE=REPORT",
                    help="scan chain report of the flow for one module")
parser.add_argument("--model", action="append", default=[], help="macro simulation model")
parser.add_argument("--clocks", default="clk,reg_clk", help="clock ports that run during the shift")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
args = parser.parse_args()


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    log(message)
    log("SCAN SHIFT FAIL")
    sys.exit(1)


# Netlist reading

TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+|//[^\n]*|\S")


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, tokens):
    """Bits of a connection expression, most significant first."""
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            bits.extend(f"1'b{value}" for value in constant.group(2).replace("_", "")[-int(constant.group(1)):])
            continue
        part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", token)
        if part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            bits.extend(f"{part.group(1)}[{index}]" for index in range(msb, lsb + step, step))
            continue
        bits.extend([token] if token.startswith("\\") else module.bits(token))
    return bits


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith("//")]
    position = 0

    def until(stop):
        nonlocal position
        start = position
        while tokens[position] != stop:
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        until(";")
        while tokens[position] != "endmodule":
            statement = until(";")
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                body = statement[1:]
                width = (None, None)
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if width[0] is not None:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                for left, right in zip(expand(module, statement[1:equals]), expand(module, statement[equals + 1:])):
                    module.assigns[left] = right
            else:
                master, name = statement[0], statement[1]
                pins = {}
                index = 2
                while index < len(statement):
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth, end = 0, index + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = expand(module, statement[index + 3:end])
                        index = end
                    index += 1
                module.instances[name] = (master, pins)
        position += 1
        modules[module.name] = module


modules = {}
for path in args.netlist:
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    log(f"reading {path}")
    read_netlist(path, modules)
if args.top not in modules:
    fail(f"no module {args.top} in {' '.join(args.netlist)}")

# Chain reports

reported = {}
for entry in args.chains:
    name, _, path = entry.partition("=")
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    with open(path) as handle:
        lengths = {int(match.group(1)): int(match.group(2))
                   for match in re.finditer(r"^chain (\d+): (\d+) flops", handle.read(), re.M)}
    if not lengths:
        fail(f"no chains in {path}")
    reported[name] = lengths
    log(f"{name}: {len(lengths)} chains in {path}")

# Cell models

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
kit_text = ""
for file in sorted(os.listdir(os.path.join(flow_home, KIT_MODELS))):
    if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", file):
        with open(os.path.join(flow_home, KIT_MODELS, file)) as handle:
            kit_text += handle.read() + "\n"
kit_modules = {match.group(1): match.group(0)
               for match in re.finditer(r"module (\w+)_ASAP7_75t_R\b.*?endmodule", kit_text, re.S)}
primitives = {}
for match in re.finditer(r"primitive (\w+).*?endprimitive", kit_text, re.S):
    primitives.setdefault(match.group(1), match.group(0))

masters = {master for module in modules.values() for master, _ in module.instances.values()}
cells = sorted(master for master in masters if master not in modules and "_ASAP7_75t_" in master)
pin_directions = {}
model_lines = ["`timescale 1ns/10ps"] + list(primitives.values())
for cell in cells:
    function = cell.split("_ASAP7_75t_")[0]
    if function not in kit_modules:
        if any(master == cell and any(pins.values()) for module in modules.values()
               for master, pins in module.instances.values()):
            fail(f"no kit model for {cell}")
        model_lines.append(f"module {cell};\nendmodule")
        continue
    text = kit_modules[function].replace(f"{function}_ASAP7_75t_R", cell, 1)

    # Delay every flop output by 50 ps, so that a zero-delay clock tree or
    # clock gate never races the data of the next flop on the chain.
    if "altos_dff" in text:
        text, delayed = re.subn(r"\bbuf \(", "buf #0.05 (", text)
        if delayed != 1:
            fail(f"kit model of {cell} has {delayed} output buffers")
    pin_directions[cell] = {name: direction for direction, names in
                            re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M)
                            for name in re.split(r"\s*,\s*", names.strip())}
    model_lines += ["`celldefine", text, "`endcelldefine"]
missing = sorted(master for master in masters if master not in modules and "_ASAP7_75t_" not in master)
log(f"{len(cells)} cell types from the kit's RVT models, macros from models: {' '.join(missing) or 'none'}")

os.makedirs(args.out, exist_ok=True)
models_path = os.path.join(args.out, "cells.v")

# Drop the specify blocks of the macro models, which Icarus cannot parse
macro_models = []
for path in args.model:
    if not os.path.isfile(path):
        fail(f"no model {path}")
    with open(path) as handle:
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
    macro_models.append(os.path.join(args.out, os.path.basename(path)))
    with open(macro_models[-1], "w") as handle:
        handle.write(text)
with open(models_path, "w") as handle:
    handle.write("// Written by scripts/scan_shift.py from the ASAP7 kit's RVT models\n")
    handle.write("\n".join(model_lines) + "\n")

# Chain tracing


def drivers(module):
    found = {}
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(port):
                found[bit] = ("port", bit)
    for left, right in module.assigns.items():
        found[left] = ("assign", right)
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if master in modules:
                child = modules[master]
                if child.ports.get(pin) == "output":
                    for bit, net in zip(child.bits(pin), nets):
                        found[net] = ("instance", name, bit)
            elif pin_directions.get(master, {}).get(pin) == "output":
                found[nets[0]] = ("instance", name, pin)
    return found


driver_tables = {}
traces = {}


def trace(module_name, net):
    """Walk back from a net to an input port: flops, inversions, sub-chains, start port or a break."""
    key = (module_name, net)
    if key in traces:
        return traces[key]
    module = modules[module_name]
    if module_name not in driver_tables:
        driver_tables[module_name] = drivers(module)
    table = driver_tables[module_name]
    flops, inversions, parts = 0, 0, []
    start, broken = None, None
    for _ in range(1_000_000):
        source = table.get(net)
        if source is None:
            broken = f"net {net} has no driver"
            break
        if source[0] == "port":
            start = net
            break
        if source[0] == "assign":
            net = source[1]
            continue
        _, name, pin = source
        master, pins = module.instances[name]
        if master in modules:
            inner = trace(master, pin)
            flops += inner["flops"]
            inversions += inner["inversions"]
            parts.append((master, name, pin, inner))
            if inner["broken"]:
                broken = f"{name}: {inner['broken']}"
                break
            port = inner["start"].split("[")[0]
            net = pins[port][modules[master].bits(port).index(inner["start"])]
            continue
        function = master.split("_ASAP7")[0]
        if function.startswith("SDFH") and pin == "QN":
            if not pins.get("SI"):
                broken = f"{name} pin SI is not connected"
                break
            flops += 1
            inversions += 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", function):
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", function):
            inversions += 1
            net = pins["A"][0]
        else:
            broken = f"chain passes through {master} {name} pin {pin}"
            break
    else:
        broken = "chain does not end"
    traces[key] = {"flops": flops, "inversions": inversions, "parts": parts, "start": start, "broken": broken}
    return traces[key]


def expected_length(module_name, chain, path):
    if chain in reported.get(module_name, {}):
        return reported[module_name][chain]
    if path["broken"]:
        return None
    total = path["flops"] - sum(inner["flops"] for _, _, _, inner in path["parts"])
    for master, _, pin, inner in path["parts"]:
        length = expected_length(master, bit_index(pin), inner)
        if length is None:
            return None
        total += length
    return total


top = modules[args.top]
scan_in = top.bits("scan_in")
scan_out = top.bits("scan_out")
chains = sorted(bit_index(bit) for bit in scan_out)
expected = {}
paths = {}
for chain in chains:
    path = trace(args.top, f"scan_out[{chain}]")
    if not path["broken"] and path["start"] != f"scan_in[{chain}]":
        path["broken"] = f"chain starts at {path['start']}"
    paths[chain] = path
    expected[chain] = expected_length(args.top, chain, path)
    if path["broken"]:
        log(f"chain {chain}: trace broken, {path['broken']}")
    else:
        through = ", ".join(f"{name} {pin}" for _, name, pin, _ in path["parts"]) or "top only"
        log(f"chain {chain}: traced {path['flops']} flops and {path['inversions']} inversions "
            f"from {path['start']} ({through})")

# Bench

# Send a random window, then zeros. Every flop inverts, so a constant input
# leaves the chain static behind the window, which keeps the run short.
longest = max([length for length in expected.values() if length] + [path["flops"] for path in paths.values()])
cycles = longest + WINDOW + TAIL
width = len(scan_in)
generator = random.Random(1)
patterns = {chain: [generator.randint(0, 1) for _ in range(WINDOW)] + [0] * (cycles - WINDOW) for chain in chains}
with open(os.path.join(args.out, "scan_in.mem"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[bit_index(bit)][cycle]) for bit in scan_in) + "\n")

clocks = [clock for clock in args.clocks.split(",") if clock in top.ports]
if not clocks:
    fail(f"{args.top} has none of the clocks {args.clocks}")
declarations, connections = [], []
for port, direction in top.ports.items():
    msb, lsb = top.widths.get(port, (None, None))
    vector = f"[{msb}:{lsb}] " if msb is not None else ""
    declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{port};")
    connections.append(f"    .{port}({port})")
held = [port for port, direction in top.ports.items()
        if direction == "input" and port not in clocks + [args.scan_enable, "scan_in"]]
bench = [
    "// Written by scripts/scan_shift.py",
    "`timescale 1ns/1ps",
    "",
    "module scan_shift_tb;",
    "",
    *declarations,
    "  logic [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
    "  integer dump;",
    "",
    f"  {args.top} dut (",
    ",\n".join(connections),
    "  );",
    "",
    "  initial begin",
    '    $readmemb("scan_in.mem", pattern);',
    '    dump = $fopen("scan_out.txt", "w");',
    *[f"    {port} = 0;" for port in held],
    f"    {args.scan_enable} = 1;",
    *[f"    {clock} = 0;" for clock in clocks],
    "    scan_in = pattern[0];",
    f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    "      #5;",
    *[f"      {clock} = 1;" for clock in clocks],
    "      #5;",
    *[f"      {clock} = 0;" for clock in clocks],
    '      $fwrite(dump, "%b\\n", scan_out);',
    f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
    "      if ((cycle + 1) % 250 == 0) begin",
    f'        $display("scan_shift: cycle %0d of {cycles}", cycle + 1);',
    "        $fflush();",
    "      end",
    "    end",
    "    $fclose(dump);",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
bench_path = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench_path, "w") as handle:
    handle.write("\n".join(bench) + "\n")

# Compile and shift

log(f"compiling {args.top} with Icarus")
started = time.time()
binary = os.path.join(args.out, "scan_shift_tb.vvp")
compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                           models_path, *macro_models, *args.netlist, bench_path],
                          capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print(compiled.stderr[-3000:], flush=True)
    fail("compilation failed")
compile_seconds = time.time() - started
log(f"compiled in {compile_seconds:.0f} s, shifting {cycles} cycles at 10 ns on {', '.join(clocks)}")

started = time.time()
process = subprocess.Popen(["vvp", "-n", os.path.basename(binary)], cwd=args.out, text=True,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
timer = threading.Timer(args.timeout, process.kill)
timer.start()
macro_warnings = 0
for line in process.stdout:
    if re.match(r"warning: ce_in=", line):
        macro_warnings += 1
    else:
        print(line, end="", flush=True)
process.wait()
timed_out = not timer.is_alive()
timer.cancel()
run_seconds = time.time() - started
if timed_out:
    fail(f"simulation took more than {args.timeout} s")
if process.returncode != 0:
    fail(f"simulation ended with code {process.returncode}")
if macro_warnings:
    log(f"{macro_warnings} warnings of the SRAM models on unknown addresses left out")
log(f"simulated in {run_seconds:.0f} s")

# Measure each chain


def measure(sent, received):
    """Shortest shift count and inversion that return the whole pattern."""
    for length in range(1, cycles - WINDOW + 2):
        for inverted in (0, 1):
            if all(received[cycle] == str(sent[cycle - length + 1] ^ inverted)
                   for cycle in range(length - 1, cycles)):
                return length, inverted
    return None, None


with open(os.path.join(args.out, "scan_out.txt")) as handle:
    dumped = [line.strip() for line in handle]
if len(dumped) != cycles:
    fail(f"scan_out.txt has {len(dumped)} cycles, not {cycles}")

def shown(value):
    if value is None:
        return "none"
    if isinstance(value, bool):
        return "yes" if value else "no"
    return str(value)


failures = 0
log(f"{'chain':>5} {'expected':>8} {'traced':>7} {'measured':>8} {'inverts':>7} {'returns':>7}  result")
for chain in chains:
    column = scan_out.index(f"scan_out[{chain}]")
    received = [line[column] for line in dumped]
    length, inverted = measure(patterns[chain], received)
    path = paths[chain]
    traced = None if path["broken"] else path["flops"]
    inverts = None if path["broken"] else bool(path["inversions"] % 2)
    returns = None if inverted is None else bool(inverted)
    passed = length is not None and length == expected[chain] == traced and returns == inverts
    failures += not passed
    log(f"{chain:>5} {shown(expected[chain]):>8} {'broken' if path['broken'] else traced:>7} {shown(length):>8} "
        f"{shown(inverts):>7} {shown(returns):>7}  {'pass' if passed else 'FAIL'}")
log(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
if failures:
    fail(f"{failures} of {len(chains)} chains failed")
log(f"SCAN SHIFT PASS, {len(chains)} chains")
