#!/usr/bin/env python3
# Abancay-DPD reference model

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "dpd_pkg.sv"
CASES = ROOT / "tests" / "cases"

SYMBOLS = 48
LINEAR_TAPS = 7
TABLE_ENTRIES = 64
CAPTURE_WORDS = 256
ERROR_SYMBOLS = (12, 36)
SQUELCH_CODE = 128

GRAY_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
GRAY_INDEX = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}
INDEX_GRAY = {index: gray for gray, index in GRAY_INDEX.items()}


def kernel_memory(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+KERNEL_MEMORY\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{package}: no KERNEL_MEMORY line")
    memory = int(match.group(1))
    if not 3 <= memory <= 5:
        raise ValueError(f"{package}: KERNEL_MEMORY = {memory}, outside 3..5")
    return memory


class Layout:
    def __init__(self, memory):
        self.memory = memory
        self.pairs = [(i, j) for i in range(memory) for j in range(i, memory)]
        self.volterra_base = LINEAR_TAPS
        self.table_base = LINEAR_TAPS + len(self.pairs)
        self.entries = self.table_base + TABLE_ENTRIES
        self.window_back = max(3, memory - 1)

    def reset_set(self):
        coefficients = [0] * self.entries
        coefficients[3] = 128
        return coefficients

    def param_register(self):
        return (self.entries << 8) | self.memory

    def entry_name(self, entry):
        if entry < LINEAR_TAPS:
            return f"c[{entry - 3}]"
        if entry < self.table_base:
            i, j = self.pairs[entry - self.volterra_base]
            return f"h[{i}][{j}]"
        return f"t[{entry - self.table_base}]"


def sign8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sign10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def sat10(value):
    return max(-512, min(511, value))


def word_symbols(data):
    return [(data >> (2 * i)) & 3 for i in range(SYMBOLS)]


def make_word(symbols):
    data = 0
    for i, gray in enumerate(symbols):
        data |= (gray & 3) << (2 * i)
    return data


def stream_levels(words):
    # Squelch symbols get level 0 and no level index
    levels = []
    indices = []
    for valid, data in words:
        for gray in word_symbols(data):
            levels.append(GRAY_LEVEL[gray] if valid else 0)
            indices.append(GRAY_INDEX[gray] if valid else None)
    return levels, indices


def symbol_code(levels, indices, n, coefficients, layout):
    def level(position):
        return levels[position] if 0 <= position < len(levels) else 0

    def index(position):
        return indices[position] if 0 <= position < len(indices) else None

    linear = sum(coefficients[entry] * level(n + 3 - entry) for entry in range(LINEAR_TAPS))
    volterra = 0
    for offset, (i, j) in enumerate(layout.pairs):
        volterra += coefficients[layout.volterra_base + offset] * level(n - i) * level(n - j)
    table = 0
    if index(n - 1) is not None and index(n + 1) is not None:
        pattern = 16 * index(n - 1) + 4 * index(n) + index(n + 1)
        table = coefficients[layout.table_base + pattern]
    value = (linear + volterra + table + 2) >> 2
    return max(-128, min(127, value)) + 128


def stream_codes(words, sets, layout):
    """Codes of every word; words[w] = (valid, data) uses sets[w], outside words are squelch."""
    levels, indices = stream_levels(words)
    result = []
    for w, (valid, _) in enumerate(words):
        if not valid:
            result.append([SQUELCH_CODE] * SYMBOLS)
            continue
        base = SYMBOLS * w
        result.append([symbol_code(levels, indices, base + i, sets[w], layout) for i in range(SYMBOLS)])
    return result


def sets_in_force(count, initial, commits):
    """A commit {word: set} switches that word and every later one."""
    current = initial
    sets = []
    for w in range(count):
        current = commits.get(w, current)
        sets.append(current)
    return sets


def codes_value(codes):
    value = 0
    for i, code in enumerate(codes):
        value |= code << (8 * i)
    return value


def lms_sums(words, errors, loop_delay, layout):
    """Block sums; errors[c] = (lb_valid, lb_err) per cycle, word k owns errors[k + loop_delay]."""
    sums = [0] * layout.entries
    for k, (valid, data) in enumerate(words[:CAPTURE_WORDS]):
        lb_valid, error_pair = errors[k + loop_delay]
        if not (valid and lb_valid):
            continue
        symbols = word_symbols(data)
        x = [GRAY_LEVEL[gray] for gray in symbols]
        l = [GRAY_INDEX[gray] for gray in symbols]
        for sample, n in enumerate(ERROR_SYMBOLS):
            error = sign8(error_pair >> (8 * sample))
            for entry in range(LINEAR_TAPS):
                sums[entry] += error * x[n - (entry - 3)]
            for offset, (i, j) in enumerate(layout.pairs):
                sums[layout.volterra_base + offset] += error * x[n - i] * x[n - j]
            sums[layout.table_base + 16 * l[n - 1] + 4 * l[n] + l[n + 1]] += error
    return sums


def lms_update(words, errors, start_set, mu, loop_delay, layout):
    sums = lms_sums(words, errors, loop_delay, layout)
    rounding = (1 << (mu - 1)) if mu > 0 else 0
    return [sat10(start_set[e] - ((sums[e] + rounding) >> mu)) for e in range(layout.entries)]


# Vector generation

def random_set(rng, layout, span):
    return [rng.randint(-span, span) if span < 512 else rng.randint(-512, 511) for _ in range(layout.entries)]


def random_data(rng):
    return rng.getrandbits(2 * SYMBOLS)


def datapath_case(rng, layout):
    # Sets: the reset set, a small one, a full-range one and a mixed one
    sets = [layout.reset_set(), random_set(rng, layout, 40), random_set(rng, layout, 512)]
    mixed = random_set(rng, layout, 120)
    mixed[3] = rng.choice([-400, 400])
    sets.append(mixed)

    # Words: bursts with gaps of one to three, a set change after some gaps
    words = []
    word_sets = []
    current = 0
    for burst in range(24):
        if burst in (6, 12, 18):
            current += 1
            words.append((0, 0))
            word_sets.append(current)
        for _ in range(rng.randint(4, 14)):
            words.append((1, random_data(rng)))
            word_sets.append(current)
        for _ in range(rng.randint(1, 3)):
            words.append((0, 0))
            word_sets.append(current)
    for _ in range(3):
        words.append((0, 0))
        word_sets.append(current)
    codes = stream_codes(words, [sets[s] for s in word_sets], layout)
    return sets, words, word_sets, codes


def lms_case(rng, layout, mu, loop_delay, span):
    start_set = random_set(rng, layout, span)
    words = []
    for _ in range(CAPTURE_WORDS):
        valid = 0 if rng.random() < 0.08 else 1
        words.append((valid, random_data(rng) if valid else 0))
    errors = []
    for _ in range(CAPTURE_WORDS + loop_delay):
        lb_valid = 0 if rng.random() < 0.06 else 1
        errors.append((lb_valid, rng.getrandbits(16)))
    expected = lms_update(words, errors, start_set, mu, loop_delay, layout)
    return start_set, words, errors, expected


def header(args, layout, what):
    return [
        f"// Generated by model/dpd_model.py generate --seed {args.seed}, do not edit",
        f"// {what}, KERNEL_MEMORY {layout.memory}, {layout.entries} entries",
    ]


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines)} lines)")


def generate(args, layout):
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the datapath replay case
    sets, words, word_sets, codes = datapath_case(rng, layout)
    lines = header(args, layout, "datapath config: memory, entries, words, sets")
    lines += [f"{layout.memory:x}", f"{layout.entries:x}", f"{len(words):x}", f"{len(sets):x}"]
    write_lines(out / "datapath_config.hex", lines)

    lines = header(args, layout, "datapath coefficient sets, one entry a line, set after set")
    lines += [f"{value & 0x3FF:03x}" for coefficients in sets for value in coefficients]
    write_lines(out / "datapath_sets.hex", lines)

    lines = header(args, layout, "datapath words: [103:100] set, [96] valid, [95:0] sym_data")
    lines += [f"{(s << 100) | (valid << 96) | data:026x}" for (valid, data), s in zip(words, word_sets)]
    write_lines(out / "datapath_words.hex", lines)

    lines = header(args, layout, "datapath expected dac_code[383:0] per word")
    lines += [f"{codes_value(word_codes):096x}" for word_codes in codes]
    write_lines(out / "datapath_codes.hex", lines)

    # Write the LMS cases: a plain one and one that saturates
    for case, (mu, loop_delay, span) in enumerate([(6, 5, 200), (1, 0, 512)]):
        start_set, words, errors, expected = lms_case(rng, layout, mu, loop_delay, span)
        lines = header(args, layout, f"LMS case {case} config: memory, entries, MU, LOOP_DELAY")
        lines += [f"{layout.memory:x}", f"{layout.entries:x}", f"{mu:x}", f"{loop_delay:x}"]
        write_lines(out / f"lms{case}_config.hex", lines)

        lines = header(args, layout, f"LMS case {case} captured words: [96] valid, [95:0] sym_data")
        lines += [f"{(valid << 96) | data:025x}" for valid, data in words]
        write_lines(out / f"lms{case}_words.hex", lines)

        lines = header(args, layout, f"LMS case {case} errors per cycle: [16] lb_valid, [15:0] lb_err")
        lines += [f"{(lb_valid << 16) | pair:05x}" for lb_valid, pair in errors]
        write_lines(out / f"lms{case}_errors.hex", lines)

        lines = header(args, layout, f"LMS case {case} starting set, then expected updated set")
        lines += [f"{value & 0x3FF:03x}" for value in start_set + expected]
        write_lines(out / f"lms{case}_sets.hex", lines)
    return 0


# Self-test

def check(name, got, expected, failures):
    status = "ok" if got == expected else "FAIL"
    print(f"  {status:4} {name}")
    if got != expected:
        print(f"       expected {expected}\n       got      {got}")
        failures.append(name)


def selftest(layout):
    failures = []
    print(f"self-test at KERNEL_MEMORY {layout.memory} ({layout.entries} entries)")
    reset = layout.reset_set()

    # Check the reset set on every level
    for gray, code in [(0b00, 32), (0b01, 96), (0b11, 160), (0b10, 224)]:
        word = (1, make_word([gray] * SYMBOLS))
        got = stream_codes([word], [reset], layout)[0]
        check(f"reset set, Gray {gray:02b}", got, [code] * SYMBOLS, failures)

    # Check rounding half up and the clamp
    for c0, gray, code in [(6, 0b11, 130), (6, 0b01, 127), (511, 0b10, 255), (511, 0b00, 0), (-2, 0b11, 128)]:
        coefficients = [0] * layout.entries
        coefficients[3] = c0
        got = stream_codes([(1, make_word([gray] * SYMBOLS))], [coefficients], layout)[0][20]
        check(f"c[0] = {c0}, Gray {gray:02b}", got, code, failures)

    # Check squelch words and their neighbours
    words = [(1, make_word([0b10] * SYMBOLS)), (0, 0), (1, make_word([0b10] * SYMBOLS))]
    coefficients = [0] * layout.entries
    coefficients[0] = 4
    got = stream_codes(words, [coefficients] * 3, layout)
    check("squelch word codes", got[1], [SQUELCH_CODE] * SYMBOLS, failures)
    check("c[-3] next to a gap", got[0][44:48], [131, 128, 128, 128], failures)

    # Check a commit switching between two words
    sets = sets_in_force(4, "a", {2: "b"})
    check("commit switches its own word", sets, ["a", "a", "b", "b"], failures)

    # Check an LMS block against its own sums
    rng = random.Random(1)
    start_set, words, errors, expected = lms_case(rng, layout, 3, 7, 300)
    sums = lms_sums(words, errors, 7, layout)
    manual = [sat10(start_set[e] - ((sums[e] + 4) >> 3)) for e in range(layout.entries)]
    check("LMS update formula", expected, manual, failures)
    check("LMS sums are finite and nonzero", any(sums), True, failures)

    print(f"self-test {'PASS' if not failures else 'FAIL'}: {len(failures)} failed")
    return 0 if not failures else 1


# Command line

def parse_word(text):
    if text in ("-", "squelch"):
        return (0, 0)
    return (1, int(text, 16) & ((1 << (2 * SYMBOLS)) - 1))


def read_set(path, layout):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            values.append(int(line, 0))
    if len(values) != layout.entries:
        raise ValueError(f"{path}: {len(values)} entries, expected {layout.entries}")
    return [sign10(v) if v >= 512 else v for v in values]


def print_codes(args, layout):
    coefficients = read_set(args.coef, layout) if args.coef else layout.reset_set()
    words = [parse_word(text) for text in args.words]
    for number, codes in enumerate(stream_codes(words, [coefficients] * len(words), layout)):
        print(f"word {number}: " + " ".join(str(code) for code in codes))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Abancay-DPD reference model")
    parser.add_argument("--memory", type=int, help="kernel memory M (default: KERNEL_MEMORY from rtl/dpd_pkg.sv)")
    commands = parser.add_subparsers(dest="command", required=True)

    codes = commands.add_parser("codes", help="print the 48 codes of each word")
    codes.add_argument("words", nargs="+", help="sym_data as hex, or - for a squelch word; words are consecutive")
    codes.add_argument("--coef", help="coefficient set, one entry a line (default: the reset set)")

    commands.add_parser("selftest", help="run the built-in checks")

    gen = commands.add_parser("generate", help="write the testbench vector files")
    gen.add_argument("--out", default=str(CASES))
    gen.add_argument("--seed", type=int, default=1)

    args = parser.parse_args(argv)
    memory = args.memory if args.memory is not None else kernel_memory()
    layout = Layout(memory)
    if args.command == "codes":
        return print_codes(args, layout)
    if args.command == "selftest":
        return selftest(layout)
    return generate(args, layout)


if __name__ == "__main__":
    sys.exit(main())
