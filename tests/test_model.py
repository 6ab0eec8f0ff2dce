# Reference model against hand-computed cases

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import dpd_model as model

LAYOUT = model.Layout(4)
SQUELCH = (0, 0)


def word(symbols):
    return (1, model.make_word(symbols))


def codes_of(words, coefficients, layout=LAYOUT):
    return model.stream_codes(words, [coefficients] * len(words), layout)


def only(entry, value, layout=LAYOUT):
    coefficients = [0] * layout.entries
    coefficients[entry] = value
    return coefficients


def test_package_line(tmp_path):
    package = tmp_path / "dpd_pkg.sv"
    package.write_text("package p;\n  localparam int KERNEL_MEMORY = 5;\nendpackage\n")
    assert model.kernel_memory(package) == 5
    package.write_text("localparam int KERNEL_MEMORY = 6;\n")
    with pytest.raises(ValueError):
        model.kernel_memory(package)


def test_layout_at_every_memory():
    assert [model.Layout(m).entries for m in (3, 4, 5)] == [77, 81, 86]
    assert LAYOUT.param_register() == 0x5104
    assert LAYOUT.entry_name(3) == "c[0]"
    assert LAYOUT.entry_name(8) == "h[0][1]"
    assert LAYOUT.entry_name(16) == "h[3][3]"
    assert LAYOUT.entry_name(17) == "t[0]"


def test_reset_set_codes():
    reset = LAYOUT.reset_set()
    for gray, code in [(0b00, 32), (0b01, 96), (0b11, 160), (0b10, 224)]:
        assert codes_of([word([gray] * 48)], reset)[0] == [code] * 48


def test_round_half_up_and_clamp():
    # 6/4 = 1.5 rounds to 2 and -6/4 = -1.5 rounds to -1
    assert codes_of([word([0b11] * 48)], only(3, 6))[0][5] == 130
    assert codes_of([word([0b01] * 48)], only(3, 6))[0][5] == 127
    assert codes_of([word([0b10] * 48)], only(3, 511))[0][5] == 255
    assert codes_of([word([0b00] * 48)], only(3, 511))[0][5] == 0


def test_linear_tap_direction():
    # Entry 0 is c[-3], which multiplies x[n+3]
    symbols = [0b00] * 48
    symbols[10] = 0b10
    codes = codes_of([word(symbols)], only(0, 4))[0]
    assert codes[7] == 131
    assert codes[6] == 125
    assert codes[45:48] == [128, 128, 128]


def test_volterra_neighbour_product():
    # h[0][1] * x[n] * x[n-1] with x[20] = -1 and every other level +3
    symbols = [0b10] * 48
    symbols[20] = 0b01
    codes = codes_of([word(symbols)], only(8, 8))[0]
    assert codes[20] == 122
    assert codes[21] == 122
    assert codes[22] == 146
    assert codes[0] == 128


@pytest.mark.parametrize("memory", [3, 4, 5])
def test_volterra_depth(memory):
    # h[M-1][M-1] reaches back M-1 symbols and sees 0 before the word
    layout = model.Layout(memory)
    codes = codes_of([word([0b10] * 48)], only(layout.table_base - 1, 4, layout), layout)[0]
    assert codes[memory - 2] == 128
    assert codes[memory - 1] == 137


def test_table_pattern():
    # l(9) = 0, l(10) = 3, l(11) = 1 selects t[13]
    symbols = [0b00] * 48
    symbols[10] = 0b10
    symbols[11] = 0b01
    codes = codes_of([word(symbols)], only(LAYOUT.table_base + 13, 40))[0]
    assert codes[10] == 138
    assert codes[9] == 128
    assert codes[11] == 128


def test_squelch_neighbours():
    coefficients = only(LAYOUT.table_base + 0, 40)
    coefficients[3] = 128
    codes = codes_of([SQUELCH, word([0b00] * 48), SQUELCH], coefficients)
    assert codes[0] == [128] * 48
    assert codes[2] == [128] * 48
    # t[0] = 40 adds 10 inside the word, but not next to a squelch word
    assert codes[1][0] == 32
    assert codes[1][1] == 42
    assert codes[1][46] == 42
    assert codes[1][47] == 32


def test_squelch_level_zero_across_words():
    # c[1] * x[n-1] from the previous word, which is valid only in the first case
    first = codes_of([word([0b10] * 48), word([0b00] * 48)], only(4, 8))[1][0]
    second = codes_of([SQUELCH, word([0b00] * 48)], only(4, 8))[1][0]
    assert first == 128 + 6
    assert second == 128


def test_commit_switches_marked_word():
    reset = LAYOUT.reset_set()
    other = only(3, 64)
    sets = model.sets_in_force(3, reset, {1: other})
    codes = model.stream_codes([word([0b10] * 48)] * 3, sets, LAYOUT)
    assert [c[24] for c in codes] == [224, 176, 176]


def lms_block(words, errors, start, mu, loop_delay=0):
    words = words + [SQUELCH] * (256 - len(words))
    errors = errors + [(0, 0)] * (256 + loop_delay - len(errors))
    return model.lms_update(words, errors, start, mu, loop_delay, LAYOUT)


def test_lms_single_sample():
    # One word of +1 levels, error 1 on symbol 12: every linear and Volterra sum is 1
    result = lms_block([word([0b11] * 48)], [(1, 0x0001)], [0] * 81, 0)
    assert result[0:7] == [-1] * 7
    assert result[7:17] == [-1] * 10
    assert result[17 + 42] == -1
    assert sum(result[17:]) == -1


def test_lms_second_sample_window():
    # Error 2 on symbol 36 with x[39] = +3: c[-3] gets 6 and c[-2] gets 2
    symbols = [0b11] * 48
    symbols[39] = 0b10
    result = lms_block([word(symbols)], [(1, 0x0200)], [0] * 81, 0)
    assert result[0] == -6
    assert result[1] == -2


def test_lms_rounding():
    # (S + 2^(MU-1)) >> MU: 1 -> 1, -1 -> 0 at MU 1, and -3 -> -1 at MU 2
    assert lms_block([word([0b11] * 48)], [(1, 0x0001)], [0] * 81, 1)[3] == -1
    assert lms_block([word([0b11] * 48)], [(1, 0x00FF)], [0] * 81, 1)[3] == 0
    assert lms_block([word([0b11] * 48)], [(1, 0x00FD)], [0] * 81, 2)[3] == 1


def test_lms_saturation():
    # e = -100 at every sample of +1 levels drives 500 past 511
    start = [500] * 81
    assert lms_block([word([0b11] * 48)], [(1, 0x009C)], start, 0)[3] == 511
    start = [-500] * 81
    assert lms_block([word([0b11] * 48)], [(1, 0x0064)], start, 0)[3] == -512


def test_lms_loop_delay_and_skips():
    # With LOOP_DELAY 2 the word's error is two cycles later; invalid words and samples add nothing
    errors = [(1, 0x0005), (1, 0x0005), (1, 0x0001)]
    assert lms_block([word([0b11] * 48)], errors, [0] * 81, 0, loop_delay=2)[3] == -1
    assert lms_block([word([0b11] * 48)], [(0, 0x0001)], [0] * 81, 0)[3] == 0
    assert lms_block([(0, model.make_word([0b11] * 48))], [(1, 0x0001)], [0] * 81, 0)[3] == 0


def test_selftest_passes():
    assert model.selftest(LAYOUT) == 0
