import os
import random
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import det_model as model
import det_schedule as schedule
import gen_cases

CASES = os.path.join(ROOT, "tests", "cases")


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (4096, 13, 1),
    (-4096, 13, -1),
    (4095, 13, 0),
    (-4095, 13, 0),
    (12288, 13, 2),
    (-12288, 13, -2),
    (8192, 14, 1),
    (-8192, 14, -1),
    (8191, 14, 0),
    (-8193, 14, -1),
    (3 * 8192, 14, 2),
    (-3 * 8192, 14, -2),
    (0, 13, 0),
])
def test_round_ties_away_from_zero(value, shift, expected):
    assert model.round_shift(value, shift) == expected


@pytest.mark.parametrize("shift", [13, 14])
def test_negative_rounding_matches_arithmetic_shift_form(shift):
    half = 1 << (shift - 1)
    for value in range(-5 * (1 << shift), 0, 7):
        assert model.round_shift(value, shift) == (value + half - 1) >> shift


@pytest.mark.parametrize("value, expected", [
    ((32767 << 13), (32767, False)),
    ((32767 << 13) + 4095, (32767, False)),
    ((32767 << 13) + 4096, (32767, True)),
    (-(32768 << 13), (-32768, False)),
    (-(32768 << 13) - 4095, (-32768, False)),
    (-(32768 << 13) - 4096, (-32768, True)),
    (1 << 38, (32767, True)),
    (-(1 << 38), (-32768, True)),
])
def test_saturation_at_both_ends(value, expected):
    assert model.round_saturate(value, 13) == expected


def test_accumulator_bound():
    model.check_accumulator((1 << 39) - 1)
    model.check_accumulator(-(1 << 39))
    with pytest.raises(OverflowError):
        model.check_accumulator(1 << 39)
    with pytest.raises(OverflowError):
        model.check_accumulator(-(1 << 39) - 1)

    # the largest sum, 8 * 2^31, fits in 40 bits
    low = [[(-32768, -32768)] * 8 for _ in range(8)]
    rows, flags = model.array_product(low, low, 13)
    assert rows[0][0] == (0, 32767)
    assert all(not real and imag for row in flags for real, imag in row)


def test_array_product_against_complex_arithmetic():
    rng = random.Random(7)
    for shift in (13, 14):
        held = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)] for _ in range(4)]
        stream = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)] for _ in range(8)]
        rows, _ = model.array_product(held, stream, shift)
        for g, held_row in enumerate(held):
            for column in range(8):
                total = sum(complex(*held_row[k]) * complex(*stream[k][column]) for k in range(8))
                for part, expected in zip(rows[g][column], (int(total.real), int(total.imag))):
                    rounded = (expected + (1 << (shift - 1)) - (expected < 0)) >> shift
                    assert part == max(-32768, min(32767, rounded))


# 2I - P

def test_two_i_minus_p():
    p_rows = [[(0, 0)] * 8 for _ in range(8)]
    flags = [[(False, False)] * 8 for _ in range(8)]
    p_rows[0][0] = (0, -32768)              # diagonal p = 0, imaginary -32768
    p_rows[1][1] = (-32768, 0)
    p_rows[2][2] = (1, 0)
    p_rows[3][3] = (32767, 0)
    p_rows[4][5] = (-32768, 32767)
    p_rows[5][4] = (32767, -32767)
    p_rows[6][6] = (32767, 0)
    flags[6][6] = (True, False)             # rounding saturated, no step saturation
    p_rows[7][0] = (-32768, -32768)
    flags[7][0] = (True, True)              # both steps saturated, counted once

    q_rows, q_flags = model.two_i_minus_p(p_rows, flags)
    assert q_rows[0][0] == (32767, 32767) and q_flags[0][0] == (True, True)
    assert q_rows[1][1] == (32767, 0) and q_flags[1][1] == (True, False)
    assert q_rows[2][2] == (32767, 0) and q_flags[2][2] == (False, False)
    assert q_rows[3][3] == (1, 0)
    assert q_rows[4][5] == (32767, -32767) and q_flags[4][5] == (True, False)
    assert q_rows[5][4] == (-32767, 32767) and q_flags[5][4] == (False, False)
    assert q_rows[6][6] == (1, 0) and q_flags[6][6] == (True, False)
    assert q_rows[7][0] == (32767, 32767) and q_flags[7][0] == (True, True)
    assert q_rows[7][7] == (32767, 0) and q_flags[7][7] == (True, False)
    assert model.count_flags(q_flags) == 10


# SEED

@pytest.mark.parametrize("g, expected", [
    (0, (32767, True)),
    (1, (32767, True)),
    (4095, (32767, True)),
    (4096, (32767, True)),
    (4097, (32760, False)),
    (-4096, (-32768, False)),
    (-4097, (-32760, False)),
    (32767, (4096, False)),
    (-32768, (-4096, False)),
    (16384, (8192, False)),
])
def test_seed_values(g, expected):
    assert model.seed(g) == expected


def test_seed_equals_rounded_reciprocal_for_every_value():
    for g in range(-32768, 32768):
        if g == 0:
            continue
        exact = Fraction(1 << 27, abs(g))
        magnitude = int(exact + Fraction(1, 2))
        value = magnitude if g > 0 else -magnitude
        clamped = max(-32768, min(32767, value))
        assert model.seed(g) == (clamped, clamped != value), g


def test_seed_ignores_imaginary_diagonal():
    gram = [[(16384, 999) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    assert model.detect(gram, [[(0, 0)] * 8] * 12).seeds == [8192] * 8


# CONVERGENCE

def inverse(matrix):
    size = len(matrix)
    rows = [list(row) + [1 if i == j else 0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [value / scale for value in rows[column]]
        for row in range(size):
            if row != column:
                factor = rows[row][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [row[size:] for row in rows]


def test_x3_is_close_to_the_inverse():
    rng = random.Random(11)
    for _ in range(6):
        gram = gen_cases.random_gram(rng)
        detection = model.detect(gen_cases.hermitian_to_rows(gram), [[(0, 0)] * 8] * 12)
        exact = inverse([[value / (1 << 14) for value in row] for row in gram])
        x3_t = detection.iterates[3]
        error = max(abs(complex(*x3_t[j][i]) / (1 << 13) - exact[i][j]) for i in range(8) for j in range(8))
        assert error < 4 / (1 << 13)
        assert detection.sat_count == 0 and not detection.seed_sat


def test_symbols_are_recovered():
    rng = random.Random(12)
    gram = gen_cases.random_gram(rng)
    symbols = [complex(rng.choice((-5734, 5734)), rng.choice((-5734, 5734))) for _ in range(8)]
    vector = [sum(gram[i][j] * symbols[j] for j in range(8)) / (1 << 14) for i in range(8)]
    vector = [(round(value.real), round(value.imag)) for value in vector]
    detection = model.detect(gen_cases.hermitian_to_rows(gram), [vector] * 12)
    for element, symbol in zip(detection.symbols[0], symbols):
        assert abs(complex(*element) - symbol) < 16


# FRAMES

def make_frame(tag=5, exponent=-3, seed=1):
    rng = random.Random(seed)
    gram = gen_cases.random_gram(rng)
    return model.build_frame(tag, exponent, gen_cases.hermitian_to_rows(gram), gen_cases.random_vectors(rng, gram))


def test_frame_layout_and_egress_header():
    identity = [[(16384, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    vectors = [[(100 * j + k, -k) for k in range(8)] for j in range(12)]
    beats = model.build_frame(0xA5, -127, identity, vectors)
    assert len(beats) == 81 and beats[0] == 0xC300_0000_0000_A581
    assert beats[1] == 0x0000_0000_0000_4000
    assert beats[33] == ((0xFFFF << 48) | (1 << 32) | (0 << 16) | 0)
    result = model.process_frame(beats)
    assert len(result.beats) == 49
    assert result.beats[0] == 0x3C00_0000_0000_A57F
    assert [model.beats_row(result.beats[4 * j + 1:4 * j + 5]) for j in range(12)] == vectors
    assert result.sat_count == 0 and not result.seed_sat


@pytest.mark.parametrize("header, bad", [
    (0xC300_0000_0000_0000, False),
    (0xC300_0000_0000_FF7F, False),
    (0xC300_0000_0000_0081, False),
    (0xC200_0000_0000_0000, True),
    (0xC380_0000_0000_0000, True),
    (0xC300_0000_0001_0000, True),
    (0xC300_0000_0000_0080, True),
])
def test_header_check(header, bad):
    assert model.header_is_bad(header) == bad


def stream_of(beats, first=0, last=None):
    last = len(beats) - 1 if last is None else last
    return [(index == first, index == last, beat) for index, beat in enumerate(beats)]


def test_good_frames_pass():
    frames = [make_frame(seed=1), make_frame(seed=2)]
    check = model.check_frames(stream_of(frames[0]) + stream_of(frames[1]))
    assert check.frames == frames and check.frame_errors == 0 and check.beat_drops == 0


def test_short_frame():
    frame = make_frame()
    check = model.check_frames(stream_of(frame[:40]) + stream_of(frame))
    assert check.frames == [frame] and check.frame_errors == 1 and check.beat_drops == 0


def test_long_frame():
    frame = make_frame()
    check = model.check_frames(stream_of(frame + [1]) + stream_of(frame))
    assert check.frames == [frame] and check.frame_errors == 1 and check.beat_drops == 0
    assert check.dispositions[80] == "bad" and check.dispositions[81] == "bad"


@pytest.mark.parametrize("header", [0xC200_0000_0000_0000, 0xC300_0000_8000_0000, 0xC300_0000_0000_0080])
def test_bad_header(header):
    frame = make_frame()
    bad = [header] + frame[1:]
    check = model.check_frames(stream_of(bad) + stream_of(frame))
    assert check.frames == [frame] and check.frame_errors == 1 and check.beat_drops == 0


def test_header_inside_frame():
    frame = make_frame()
    interrupted = [(index == 0, False, beat) for index, beat in enumerate(frame[:30])]
    check = model.check_frames(interrupted + stream_of(frame))
    assert check.frames == [frame] and check.frame_errors == 1 and check.beat_drops == 0


def test_stray_beats_and_one_beat_frame():
    frame = make_frame()
    stream = [(False, False, 7), (False, True, 8), (True, True, 0xC300_0000_0000_0000)] + stream_of(frame)
    check = model.check_frames(stream)
    assert check.frames == [frame] and check.frame_errors == 1 and check.beat_drops == 2


def test_check_fails_on_a_frame_without_last():
    frame = make_frame()
    check = model.check_frames(stream_of(frame, last=-1))
    assert check.frames == [] and check.frame_errors == 1


# ERR_COUNT

def err_count_of(stream):
    return model.run_stream(stream).err_count


def test_err_count_short_frame():
    frame = make_frame()
    assert err_count_of(stream_of(frame[:40]) + stream_of(frame)) == 1
    assert err_count_of(stream_of(frame[:1]) + stream_of(frame)) == 1


def test_err_count_long_frame():
    frame = make_frame()
    assert err_count_of(stream_of(frame + [1]) + stream_of(frame)) == 1


@pytest.mark.parametrize("header", [0xC200_0000_0000_0000, 0xC300_0000_8000_0000, 0xC300_0000_0000_0080])
def test_err_count_bad_header(header):
    frame = make_frame()
    assert err_count_of(stream_of([header] + frame[1:]) + stream_of(frame)) == 1


def test_err_count_two_discards_are_two_events():
    frame = make_frame()
    bad = 0xC200_0000_0000_0000
    assert err_count_of(stream_of(frame[:1]) + stream_of(frame[:1]) + stream_of(frame)) == 2
    assert err_count_of([(True, False, bad), (True, False, bad)] + stream_of(frame)) == 2
    assert err_count_of(stream_of(frame[:20]) + stream_of(frame + [1]) + stream_of(frame)) == 2


def test_err_count_frame_cut_by_bad_header_is_one_event():
    frame = make_frame()
    cut = [(index == 0, False, beat) for index, beat in enumerate(frame[:30])]
    result = model.run_stream(cut + stream_of([0xC200_0000_0000_0000] + frame[1:]) + stream_of(frame))
    assert result.check.frame_errors == 2
    assert result.err_count == 1


def test_err_count_saturates():
    bad = (True, False, 0xC200_0000_0000_0000)
    assert err_count_of([bad] * 0xFFFE) == 0xFFFE
    assert err_count_of([bad] * 0xFFFF) == 0xFFFF
    assert err_count_of([bad] * 0x10005 + stream_of(make_frame())) == 0xFFFF
    assert model.err_count_step(0xFFFE, False, True) == 0xFFFF
    assert model.err_count_step(0xFFFF, False, True) == 0xFFFF


def test_err_count_cleared_by_start():
    assert model.err_count_edges([model.Edge(start=True)], count=0xFFFF) == (0, [])
    assert model.err_count_edges([model.Edge(start=True), model.Edge(frame_error=True)], count=12) == (1, [])


def test_err_count_start_wins_over_a_discard():
    assert model.err_count_edges([model.Edge(start=True, frame_error=True)], count=7) == (0, [])
    assert model.err_count_edges([model.Edge(start=True, frame_error=True)], count=0xFFFF) == (0, [])


def test_err_count_kept_by_an_ignored_start():
    edges = [model.Edge(start=True, busy=True), model.Edge(start=True, busy=True, frame_error=True)]
    assert model.err_count_edges(edges, count=7) == (8, [])
    assert model.err_count_edges(edges[:1], count=0xFFFF) == (0xFFFF, [])


def test_err_count_read_at_an_increment():
    edges = [model.Edge(frame_error=True, read=True), model.Edge(read=True), model.Edge(read=True, frame_error=True)]
    assert model.err_count_edges(edges, count=3) == (5, [3, 4, 4])


# ERR_LOST

LOST = 1 << 6
FULL = 0xFFFF


def test_err_lost_not_set_by_reaching_the_limit():
    bad = (True, False, 0xC200_0000_0000_0000)
    result = model.run_stream([bad] * FULL + stream_of(make_frame()))
    assert result.err_count == FULL
    assert result.status_sticky & LOST == 0
    assert model.err_lost_step(False, FULL - 1, True, False) is False
    assert model.err_lost_edges([model.Edge(frame_error=True)], count=FULL - 1) == (FULL, False, [])


def test_err_lost_set_by_the_first_uncounted_event():
    bad = (True, False, 0xC200_0000_0000_0000)
    result = model.run_stream([bad] * (FULL + 1) + stream_of(make_frame()))
    assert result.err_count == FULL
    assert result.status_sticky == LOST | 1 << 2
    assert model.run_stream([bad] * 0x10005).status_sticky & LOST == LOST
    edges = [model.Edge(frame_error=True), model.Edge(frame_error=True)]
    assert model.err_lost_edges(edges, count=FULL - 1) == (FULL, True, [])


def test_err_lost_sticks():
    edges = [model.Edge(), model.Edge(frame_error=True), model.Edge(start=True, busy=True)]
    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, True, [])


def test_err_lost_cleared_by_clear():
    assert model.err_lost_edges([model.Edge(clear=True)], count=FULL, lost=True) == (FULL, False, [])
    assert model.err_lost_edges([model.Edge(clear=True, start=True)], count=FULL, lost=True) == (0, False, [])


def test_err_lost_cleared_by_a_write_of_one():
    assert model.err_lost_edges([model.Edge(status_write=LOST)], count=FULL, lost=True) == (FULL, False, [])
    assert model.err_lost_edges([model.Edge(status_write=0xFFFF_FFFF)], count=FULL, lost=True) == (FULL, False, [])


def test_err_lost_kept_by_writes_of_other_bits():
    for value in (0x3F, 0x80, 0xFFFF_FFBF):
        assert model.err_lost_edges([model.Edge(status_write=value)], count=FULL, lost=True) == (FULL, True, [])


def test_err_lost_set_wins_over_a_clear():
    assert model.err_lost_edges([model.Edge(clear=True, frame_error=True)], count=FULL, lost=True) == (FULL, True, [])
    edges = [model.Edge(status_write=LOST, frame_error=True)]
    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, True, [])
    assert model.err_lost_edges(edges, count=FULL, lost=False) == (FULL, True, [])


def test_err_lost_kept_by_start():
    assert model.err_lost_edges([model.Edge(start=True)], count=FULL, lost=True) == (0, True, [])
    assert model.err_lost_edges([model.Edge(start=True, busy=True)], count=FULL, lost=True) == (FULL, True, [])
    assert model.err_lost_edges([model.Edge(start=True)], count=12, lost=False) == (0, False, [])


def test_err_lost_set_at_the_edge_of_start():
    edges = [model.Edge(start=True, frame_error=True)]
    assert model.err_lost_edges(edges, count=FULL) == (0, True, [])
    assert model.err_lost_edges(edges, count=FULL - 1) == (0, False, [])


def test_err_lost_cleared_by_reset():
    edges = [model.Edge(reset=True, frame_error=True), model.Edge(status_read=True)]
    assert model.err_lost_edges(edges, count=FULL, lost=True) == (0, False, [False])


def test_err_lost_read_at_a_set():
    edges = [model.Edge(frame_error=True, status_read=True), model.Edge(status_read=True)]
    assert model.err_lost_edges(edges, count=FULL) == (FULL, True, [False, True])
    edges = [model.Edge(clear=True, status_read=True), model.Edge(status_read=True)]
    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, False, [True, False])


@pytest.mark.parametrize("tiles, expected", [(16, 0x5A0D_0410), (12, 0x5A0D_040C)])
def test_id(tiles, expected):
    assert model.id_value(tiles) == expected


# SCHEDULE

@pytest.mark.parametrize("tiles, windows, cycles, latency", [(16, 30, 120, 13), (12, 44, 176, 12)])
def test_schedule_figures(tiles, windows, cycles, latency):
    report = schedule.analyse(tiles)
    assert report.errors == []
    assert report.windows_per_pair == windows
    assert report.windows_per_pair * schedule.WINDOW_CYCLES // 2 == cycles
    assert report.latency == latency <= schedule.LATENCY_BOUND


@pytest.mark.parametrize("tiles", [16, 12])
@pytest.mark.parametrize("gap, idle", [(1, ()), (3, ()), (0, {(1, 1)}), (0, {(1, 0)})])
def test_schedule_variants_pass(tiles, gap, idle):
    assert schedule.analyse(tiles, gap=gap, idle_slots=idle).errors == []


@pytest.mark.parametrize("tiles, store_passes", [(16, 3 * 2 * 2 + 3 * 2), (12, 3 * 3 * 2 + 4 * 2)])
def test_store_streams_every_x_and_apply_pass(tiles, store_passes):
    report = schedule.analyse(tiles)
    reads = [access for access in report.accesses
             if access.memory in schedule.STORES and not access.write and access.value[1] == 1]
    assert len(reads) == store_passes * 8


def checks_of(errors):
    return {error[:3] for error in errors}


@pytest.mark.parametrize("tiles", [16, 12])
def test_apply_streaming_from_iterate_sram_fails(tiles):
    errors = schedule.analyse(tiles, fault="apply_from_iterate").errors
    assert "(a)" in checks_of(errors)
    assert any("iterate has 2 accesses" in error for error in errors)


def test_early_x3_store_write_fails():
    assert "(b)" in checks_of(schedule.analyse(12, fault="x3_store_early").errors)
    # At 16 tiles every X2 row is read before the early write, so only the latency check sees it.
    assert checks_of(schedule.analyse(16, fault="x3_store_early").errors) == {"(d)"}


@pytest.mark.parametrize("tiles", [16, 12])
def test_shared_store_fails(tiles):
    assert "(b)" in checks_of(schedule.analyse(tiles, fault="shared_store").errors)


@pytest.mark.parametrize("tiles", [16, 12])
def test_serial_slots_fail(tiles):
    assert "(c)" in checks_of(schedule.analyse(tiles, fault="serial_slots").errors)


def test_schedule_command_line(capsys):
    assert schedule.main(["--tiles", "12", "--table"]) == 0
    text = capsys.readouterr().out
    assert "windows per pair 44, cycles per RB 176" in text and "schedule PASS" in text
    assert schedule.main(["--fault", "apply_from_iterate"]) == 1


# GENERATED CASES

def test_committed_cases_match_generation():
    generated = gen_cases.generate()
    for name, text in generated.items():
        path = os.path.join(CASES, name)
        assert os.path.exists(path), f"{name} missing, run model/gen_cases.py"
        with open(path) as handle:
            assert handle.read() == text, f"{name} differs from model/gen_cases.py"
        assert text.startswith("// generated by model/gen_cases.py")


def test_case_streams_through_the_model(tmp_path):
    for name in ("random", "corner", "framing"):
        out = tmp_path / f"{name}_out.hex"
        sat = tmp_path / f"{name}_sat.hex"
        assert model.main(["run", os.path.join(CASES, f"{name}_in.hex"), "--out", str(out), "--sat", str(sat)]) == 0
        assert model.read_hex(out) == model.read_hex(os.path.join(CASES, f"{name}_out.hex"))
        assert model.read_hex(sat) == model.read_hex(os.path.join(CASES, f"{name}_sat.hex"))


def test_result_rows_command(tmp_path):
    rows = tmp_path / "rows.hex"
    assert model.main(["rows", os.path.join(CASES, "corner_in.hex"), "--out", str(rows)]) == 0
    words = model.read_hex(rows)
    assert len(words) == 9 * (8 + 3 * 16 + 12)
    assert model.word_row(words[0])[0] == (8192, 0)


def test_framing_case_totals():
    result = model.run_stream(model.read_stream(os.path.join(CASES, "framing_in.hex")))
    assert len(result.frames) == 8
    assert result.check.frame_errors == 8
    assert result.check.beat_drops == 3
    assert result.check.error_events == 7 and result.err_count == 7
    assert [frame.beats[0] & 0xFF for frame in result.frames][-2:] == [0x81, 0x7F]
