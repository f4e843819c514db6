# ==============================================================
# test_model.py
# Checks of the reference model and its cases
# ==============================================================

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dnr_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASE_NAMES = ["smoke", "workload", "edges", "config_switch", "textured", "malformed", "chroma", "restart",
              "slot_reuse", "clear_sources", "clear_bit_zero", "clear_race", "clear_dropped", "clear_pairs",
              "clear_in_flight", "clear_cut", "clear_after_cut", "clear_first"]
CASES = ROOT / "tests" / "cases"


# --------------------------------------------------------------
# Helpers
# --------------------------------------------------------------

def plane_stream(scene, width, height, config, motion=None):
    case = gen_cases.Case()
    rng = np.random.default_rng(7)
    case.stream.packet(model.CONFIG_PACKET, gen_cases.config_words(rng, width, height, *config))
    gen_cases.send_plane(case, rng, scene, width, height, motion or gen_cases.Motion(), gen_cases.Plan())
    return case.stream.beats


def picture(result, width, height):
    rows = []
    for stripe in range(height):
        rows.append(np.concatenate(result.outputs[stripe * width:(stripe + 1) * width], axis=1))
    return np.concatenate(rows, axis=0)


# --------------------------------------------------------------
# Weight table
# --------------------------------------------------------------

def test_weight_table_rounds_256_over_count():
    for count in range(1, 257):
        rounded = int(Fraction(256, count) + Fraction(1, 2))
        assert model.WEIGHT_TABLE[count] == min(255, max(1, rounded)), count
    assert model.WEIGHT_TABLE[0] == 255


def test_weight_table_limits():
    table = model.WEIGHT_TABLE[1:257]
    assert table.min() == 1 and table.max() == 255
    assert np.all(np.diff(table) <= 0)


def test_weight_table_values():
    table = model.WEIGHT_TABLE[1:257].tolist()
    assert len(set(table)) == 31
    assert table.index(1) + 1 == 171


# --------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------

@pytest.mark.parametrize("level", [0, 1, 2, 511, 512, 1000, 1023])
def test_flat_static_block_unchanged(level):
    rng = np.random.default_rng(level)
    groups = np.full((16, 4, 8, 8), level)
    noise = rng.integers(0, 256, 16)
    weights = (0, *rng.integers(0, 256, 3))
    samples, _, counts = model.filter_blocks(groups, noise, weights, 0)
    assert np.all(samples == level)
    assert np.all(counts <= 1)


def test_flat_static_plane_unchanged():
    scene = gen_cases.make_scene(np.random.default_rng(3), 64, 64, 0.0, 0.0, (0, 0), (0, 0))
    scene.frames[:] = 637
    result = model.run(plane_stream(scene, 2, 2, (0, (0, 22, 22, 22))))
    assert result.tiles == 4 and not result.error
    assert np.all(picture(result, 2, 2) == 637)


def test_bypass_copies_input():
    scene = gen_cases.make_scene(np.random.default_rng(4), 96, 64, 30.0, 300.0, (2, 1), (-1, 1))
    result = model.run(plane_stream(scene, 3, 2, (1, (0, 22, 22, 22))))
    assert result.tiles == 6 and not result.error
    assert np.array_equal(picture(result, 3, 2), scene.frames[0])


def test_bypass_mixes_carry_of_filtered_neighbour():
    scene = gen_cases.make_scene(np.random.default_rng(5), 64, 32, 30.0, 300.0, (1, 0), (0, 1))
    case = gen_cases.Case()
    rng = np.random.default_rng(8)
    plan = gen_cases.Plan()
    plan.before[0] = [(model.CONFIG_PACKET, gen_cases.config_words(rng, 2, 1, 0, (0, 22, 22, 22)))]
    plan.before[1] = [(model.CONFIG_PACKET, gen_cases.config_words(rng, 2, 1, 1, (0, 22, 22, 22)))]
    gen_cases.send_plane(case, rng, scene, 2, 1, gen_cases.Motion(), plan)
    result = model.run(case.stream.beats)
    copied = result.outputs[1] == scene.frames[0][:, 32:]
    assert np.all(copied[:, 6:])
    assert not np.all(copied[:, :6])


# --------------------------------------------------------------
# Input stream
# --------------------------------------------------------------

def test_short_config_keeps_old_set():
    scene = gen_cases.make_scene(np.random.default_rng(6), 32, 32, 10.0, 100.0, (0, 0), (0, 0))
    beats = plane_stream(scene, 1, 1, (1, (0, 22, 22, 22)))
    cut = [(1, model.CONFIG_PACKET, gen_cases.config_words(None, 1, 1, 0, (0, 9, 9, 9))[0])]
    result = model.run(beats[:2] + cut + beats[2:])
    assert result.error
    assert np.array_equal(result.outputs[0], scene.frames[0])


def test_short_sample_packet_completed_with_zeros():
    scene = gen_cases.make_scene(np.random.default_rng(9), 32, 32, 10.0, 100.0, (0, 0), (0, 0))
    beats = plane_stream(scene, 1, 1, (1, (0, 22, 22, 22)))
    start = 2 + 46 + 2 * 200
    shortened = beats[:start + 29] + [(1, 0, beats[start + 29][2])] + beats[start + 200:]
    result = model.run(shortened)
    assert result.error and result.tiles == 1
    expected = scene.frames[0].copy()
    expected[:, 10:22] = np.where(np.arange(32)[:, None] + 9 < 30, expected[:, 10:22], 0)
    assert np.array_equal(result.outputs[0], expected)


def test_out_of_range_vector_clamped():
    record = gen_cases.record_word([(12, -6), (-9, 3), (8, -3)], 40)
    state = model.StreamState()
    vectors, noise = model.decode_records([record], 1, state)
    assert state.error
    assert vectors[0, 1:].tolist() == [[8, -3], [-8, 3], [8, -3]] and noise[0] == 40


# --------------------------------------------------------------
# Error clear (release 1.2)
# --------------------------------------------------------------

RESERVED = (1, model.RESERVED_PACKET, 5)


def config_beats(width=1, height=1, bypass=0, weights=(0, 22, 22, 22), clear=False, junk=False, seed=0):
    rng = np.random.default_rng(seed)
    words = gen_cases.config_words(rng, width, height, bypass, weights, junk=junk, clear=clear)
    return [(0, model.CONFIG_PACKET, words[0]), (1, model.CONFIG_PACKET, words[1])]


def test_clear_after_error():
    result = model.run([RESERVED] + config_beats(clear=True))
    assert not result.error and result.clears == 1
    result = model.run([RESERVED] + config_beats(clear=True) + [RESERVED])
    assert result.error and result.clears == 1


def test_clear_without_error_changes_nothing():
    result = model.run(config_beats(clear=True))
    assert not result.error and result.clears == 0


def test_bit_zero_leaves_error_set():
    for seed in range(20):
        result = model.run([RESERVED] + config_beats(junk=True, seed=seed))
        assert result.error and result.clears == 0


def test_junk_never_fills_clear_bit():
    for seed in range(200):
        head, tail = gen_cases.config_words(np.random.default_rng(seed), 3, 2, 1, (1, 2, 3, 4), junk=True)
        rng = np.random.default_rng(seed)
        rng.integers(0, 1 << 62)
        drawn = int(rng.integers(0, 1 << 62)) << 32
        assert not tail & model.CLEAR_ERROR
        assert tail == (0x04030201 | drawn) & ~model.CLEAR_ERROR


def test_dropped_config_with_clear_bit_sets_error():
    head, tail = gen_cases.config_words(None, 1, 1, 0, (0, 9, 9, 9), clear=True)
    dropped = [[(1, 2, head | model.CLEAR_ERROR)],
               [(0, 2, head & ~0xFF), (1, 2, tail)],
               [(0, 2, head & ~0xFF00), (1, 2, tail)],
               [(0, 2, head), (0, 2, tail), (1, 2, tail)],
               [(0, 2, head), (0, 2, tail), (0, 2, tail), (1, 2, tail)]]
    for beats in dropped:
        for before in ([], [RESERVED]):
            result = model.run(before + beats)
            assert result.error and result.clears == 0
            assert model.parse_stream(before + beats).config == model.Config()


def test_clearing_packet_sets_as_without_bit():
    weights = (4, 30, 40, 50)
    assert (model.parse_stream(config_beats(2, 3, 1, weights, clear=True)).config
            == model.parse_stream(config_beats(2, 3, 1, weights)).config == model.Config(2, 3, 1, weights))


# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_reproduced(name):
    folder = CASES / name
    for file, digits in (("in.hex", 33), ("out.hex", 21), ("info.hex", 8)):
        lines = (folder / file).read_text().splitlines()
        assert lines[0] == model.HEADER
        assert {len(line) for line in lines[1:]} == {digits}

    result = model.run(model.read_input(folder / "in.hex"))
    expected = model.read_output(folder / "out.hex")
    info = model.read_info(folder / "info.hex")
    assert len(expected) == 128 * info[1] == len(result.beats)
    assert result.beats == expected
    assert int(result.error) == info[0]
    assert result.clears == info[3]


def test_cases_match_generator(tmp_path):
    assert gen_cases.write_cases(tmp_path) == 0
    for name in CASE_NAMES:
        for file in ("in.hex", "out.hex", "info.hex"):
            assert (tmp_path / name / file).read_bytes() == (CASES / name / file).read_bytes(), (name, file)
    assert (tmp_path / "README.rst").read_bytes() == (CASES / "README.rst").read_bytes()
