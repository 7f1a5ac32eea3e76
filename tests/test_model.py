import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import mlse_batch  # noqa: E402
from mlse_model import (Candidate, add_metric, branch_metric, cross_term, detect_window,  # noqa: E402
                        initial_survivors, intensity_term, pack_chunks, pack_parameters,
                        parse_parameters, rank, read_hex, rnd, satu, square_term, step,
                        unpack_chunks, window_samples, Stats)

CASES = ROOT / "tests" / "cases"
ZERO = (0, 0)


def taps_with(entries):
    """A 6 x 4 tap table that is zero except for the given {(k, l): (re, im)}."""
    return [[entries.get((k, l), ZERO) for l in range(4)] for k in range(6)]


# ARITHMETIC
def test_rnd_half_up_on_negative_values():
    assert rnd(3, 1) == 2          # 1.5
    assert rnd(-3, 1) == -1        # -1.5
    assert rnd(-5, 1) == -2        # -2.5
    assert rnd(-1, 1) == 0         # -0.5
    assert rnd(-384, 8) == -1      # -1.5
    assert rnd(-385, 8) == -2      # -1.504
    assert rnd(-2752, 7) == -21    # -21.5
    assert rnd(-2753, 7) == -22


def test_satu_edges():
    assert satu(-1, 12) == 0
    assert satu(0, 12) == 0
    assert satu(4095, 12) == 4095
    assert satu(4096, 12) == 4095
    assert add_metric(65535 - 7, 7) == 65535
    assert add_metric(65535 - 7, 8) == 65535
    assert add_metric(65000, 4095) == 65535


def test_branch_metric_saturates_from_256():
    assert branch_metric(0) == 0
    assert branch_metric(2) == 0       # 0.25
    assert branch_metric(-2) == 0
    assert branch_metric(3) == 1       # 0.5625
    assert branch_metric(255) == 4064
    assert branch_metric(-255) == 4064
    assert branch_metric(256) == 4095  # 4096 before the clamp
    assert branch_metric(-256) == 4095


def test_square_and_cross_terms():
    assert square_term(32, -16) == 5           # 1280 / 256 = 5.0
    assert square_term(48, 0) == 9             # 9.0
    assert square_term(64, 32) == 20           # 20.0
    assert square_term(-80, 12) == 26          # 25.56
    assert square_term(-2560, -2560) == 4095   # 51200
    assert square_term(8, 8) == 1              # 0.5
    assert cross_term((32, -16), (48, 0)) == 12          # 12.0
    assert cross_term((32, -16), (-80, 12)) == -21       # -21.5
    assert intensity_term(4095, 0, -5000) == 0
    assert intensity_term(4000, 200, 0) == 4095


def test_thirteen_bit_error_gives_the_same_branch_metric():
    # The sample plus offset spans -640 to 638 and I spans 0 to 4095, so an
    # exact error needs 14 bits. A 13-bit error wraps only where the branch
    # metric is saturated either way.
    yi = np.arange(-640, 639)[:, None]
    intensity = np.arange(0, 4096)[None, :]
    exact = yi - intensity
    wrapped = ((exact + 4096) & 8191) - 4096
    assert exact.min() < -4096
    branch = lambda e: np.clip((e * e + 8) >> 4, 0, 4095)
    assert np.array_equal(branch(exact), branch(wrapped))


# PARAMETER SETS
def test_parse_sign_extension_and_ignored_bits():
    taps = taps_with({(0, 0): (-512, 511), (0, 1): (-1, 1), (5, 3): (511, -512)})
    clean = pack_parameters(taps, -512)
    dirty = pack_parameters(taps, -512, (0xAB, 0x3FF, 0xFFFFF, 0x12345, 0x54321))
    assert clean[0] == 0x801FF
    assert clean[1] == 0xFFC01
    assert clean[23] == 0x7FE00
    assert clean[24] == 2044        # rnd(512^2 + 511^2, 8), 2044.004
    assert clean[28] == 0x200
    assert dirty[24] == 0xAB000 | 2044
    assert dirty[28] == 0xFFE00
    assert dirty[29:] == [0xFFFFF, 0x12345, 0x54321]
    prm = parse_parameters(dirty)
    assert prm == parse_parameters(clean)
    assert prm.field[0][0] == (-512, 511)
    assert prm.field[0][1] == (-1, 1)
    assert prm.field[5][3] == (511, -512)
    assert prm.offset == -512


def test_table_intensity_follows_field():
    entries = read_hex(CASES / "params.hex", 5)
    assert len(entries) == 512
    for p in range(16):
        prm = parse_parameters(entries[32 * p:32 * p + 32])
        assert prm.intensity == tuple(square_term(*prm.field[0][l]) for l in range(4))


# ONE STEP
STEP_TAPS = taps_with({(1, 0): (32, -16), (0, 1): (48, 0), (0, 2): (64, 32), (0, 3): (-80, 12)})


def test_initial_state():
    prm = parse_parameters(pack_parameters(
        taps_with({(k, 0): (k, -k) for k in range(6)} | {(1, 1): (100, 100)}), 0))
    survivors = initial_survivors(prm, 5)
    assert [s.valid for s in survivors] == [True, False, False, False, False]
    assert survivors[0].metric == 0
    assert survivors[0].history == (0,) * 24
    assert survivors[0].state == (1 + 2 + 3 + 4 + 5, -15)


def test_first_step_by_hand():
    # S = (32, -16), P = 5, Q = 0 9 20 26, X = 0 12 12 -21, yi = -10 + 20.
    prm = parse_parameters(pack_parameters(STEP_TAPS, 20))
    survivors, candidates, order = step(initial_survivors(prm, 4), -10, prm)
    valid = candidates[:4]
    assert [c.power for c in valid] == [5, 5, 5, 5]
    assert [c.cross for c in valid] == [0, 12, 12, -21]
    assert [c.intensity for c in valid] == [5, 26, 37, 10]
    assert [c.error for c in valid] == [5, -16, -27, 0]
    assert [c.branch for c in valid] == [2, 16, 46, 0]
    assert order[:4] == [3, 0, 1, 2]
    assert [s.metric for s in survivors] == [0, 2, 16, 46]
    assert [s.history[0] for s in survivors] == [3, 0, 1, 2]
    assert all(s.valid for s in survivors)
    assert survivors[0].state == (0, 0)
    assert survivors[1].state == (32, -16)


def test_invalid_never_beats_valid():
    # Candidate 7 (survivor 1, level 3) has metric 0 and candidate 2 has 46,
    # but candidate 7 descends from an invalid survivor.
    prm = parse_parameters(pack_parameters(STEP_TAPS, 20))
    survivors, candidates, order = step(initial_survivors(prm, 6), -10, prm)
    assert candidates[7].metric == 0 and not candidates[7].valid
    assert order[:4] == [3, 0, 1, 2]
    assert [s.valid for s in survivors] == [True] * 4 + [False] * 2
    assert [s.metric for s in survivors[4:]] == [0, 0]


def test_rank_key():
    def cand(valid, metric):
        return Candidate(0, 0, valid, 0, 0, 0, 0, 0, metric, (), ZERO)

    candidates = [cand(False, 0), cand(True, 9), cand(True, 5), cand(True, 5), cand(False, 1), cand(True, 70)]
    assert rank(candidates) == [2, 3, 1, 5, 0, 4]


def test_tie_goes_to_lower_index():
    # Levels 1 and 2 have equal cursor taps, so candidates 1 and 2 tie.
    taps = taps_with({(0, 0): (200, 0), (0, 1): (64, 0), (0, 2): (64, 0), (0, 3): (300, 0)})
    prm = parse_parameters(pack_parameters(taps, 0))
    survivors, candidates, order = step(initial_survivors(prm, 2), 16, prm)
    assert candidates[1].metric == candidates[2].metric == 0
    assert order[:2] == [1, 2]
    assert [s.history[0] for s in survivors] == [1, 2]


# WINDOW
def memoryless_case(seed):
    """A channel without memory and noiseless samples, so that every
    decision must equal the sent symbol."""
    amplitude = [16, 80, 128, 176]
    taps = taps_with({(0, l): (amplitude[l], 0) for l in range(4)})
    entries = pack_parameters(taps, 60)
    symbols = [int(a) for a in np.random.default_rng(seed).integers(0, 4, 160)]
    samples = [square_term(amplitude[a], 0) - 60 for a in symbols]
    return entries, symbols, samples


def test_decision_step_mapping():
    entries, symbols, samples = memoryless_case(1)
    trace = []
    chunks = detect_window(samples, entries, 4, trace=trace)
    for n in range(39, 159):
        assert trace[n]["survivors"][0].history[23] == symbols[n - 23]
    assert [trace[159]["survivors"][0].history[23 - j] for j in range(8)] == symbols[136:144]
    assert unpack_chunks(chunks) == symbols[16:144]


def test_chunk_packing():
    assert pack_chunks([j % 4 for j in range(128)]) == [0xE4E4] * 16
    assert pack_chunks([3] + [0] * 127)[0] == 0x0003
    assert pack_chunks([0] * 7 + [3] + [0] * 120)[0] == 0xC000
    assert pack_chunks([0] * 127 + [2])[15] == 0x8000
    entries, symbols, samples = memoryless_case(2)
    chunks = detect_window(samples, entries, 3)
    for k in range(16):
        expected = sum(symbols[16 + 8 * k + j] << (2 * j) for j in range(8))
        assert chunks[k] == expected


def test_beat_packing():
    samples = list(range(-80, 80))
    beats = gen_cases.beats_of(samples)
    assert beats[0] == 0xB7B6B5B4B3B2B1B0
    assert beats[19] == 0x4F4E4D4C4B4A4948
    assert window_samples(beats) == samples


@pytest.mark.parametrize("m", [4, 6])
def test_metric_bounds(m):
    # Survivor metrics stay at or below 4095 for M up to 4 and 8190 above,
    # candidate metrics at or below 12285, on the corner stream.
    entries = read_hex(CASES / "params.hex", 5)[32 * 15:32 * 16]
    beats = read_hex(CASES / "set15_in.hex", 16)
    stats = Stats()
    for w in range(24):
        detect_window(window_samples(beats[20 * w:20 * w + 20]), entries, m, stats=stats)
    assert stats.high["m"] <= (4095 if m <= 4 else 8190)
    assert stats.high["m'"] <= 12285
    assert stats.events["P > 4095"] > 0
    assert stats.events["B > 4095"] > 0


# CASE FILES
def case_windows(pset):
    beats = read_hex(CASES / f"set{pset}_in.hex", 16)
    assert len(beats) == 96 * 20
    return np.array([window_samples(beats[20 * w:20 * w + 20]) for w in range(96)])


def test_file_formats():
    for path in sorted(CASES.glob("*.hex")):
        assert path.read_text().splitlines()[0] == "// generated by model/gen_cases.py", path.name
    assert len(read_hex(CASES / "params.hex", 5)) == 512
    for pset in (0, 1, 2, 15):
        assert len(read_hex(CASES / f"set{pset}_in.hex", 16)) == 1920
        for m in range(2, 7):
            assert len(read_hex(CASES / f"set{pset}_m{m}_exp.hex", 4)) == 1536
    for pset in (0, 1, 2):
        assert len(read_hex(CASES / f"set{pset}_sym.hex", 4)) == 1536


@pytest.mark.parametrize("pset", [0, 1, 2, 15])
def test_reference_on_file_windows(pset):
    entries = read_hex(CASES / "params.hex", 5)[32 * pset:32 * pset + 32]
    windows = case_windows(pset)
    expected = read_hex(CASES / f"set{pset}_m4_exp.hex", 4)
    for w in (0, 1, 95):
        assert detect_window([int(v) for v in windows[w]], entries, 4) == expected[16 * w:16 * w + 16]


@pytest.mark.parametrize("pset", [0, 1, 2, 15])
@pytest.mark.parametrize("m", [2, 3, 4, 5, 6])
def test_batch_model_matches_files(pset, m):
    entries = read_hex(CASES / "params.hex", 5)[32 * pset:32 * pset + 32]
    chunks = mlse_batch.detect_windows(case_windows(pset), entries, m)
    assert chunks.ravel().tolist() == read_hex(CASES / f"set{pset}_m{m}_exp.hex", 4)


@pytest.mark.parametrize("pset", [0, 1, 2])
def test_error_rates(pset):
    truth = np.array(unpack_chunks(read_hex(CASES / f"set{pset}_sym.hex", 4)))
    decided = np.array(unpack_chunks(read_hex(CASES / f"set{pset}_m4_exp.hex", 4)))
    rate = np.mean(decided != truth)
    assert 1e-3 <= rate <= 1e-2
    symbols = np.zeros((96, 160), dtype=int)
    symbols[:, 16:144] = truth.reshape(96, 128)
    assert rate < channel.slicer_errors(symbols, case_windows(pset))[0]


def test_cases_are_fresh():
    files = gen_cases.build(jobs=2)[0]
    on_disk = {path.name for path in CASES.iterdir() if path.is_file()}
    assert on_disk == set(files)
    stale = [name for name, text in files.items() if (CASES / name).read_text() != text]
    assert stale == []
