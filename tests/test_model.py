"""Reference model checks."""
import cmath
import math
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cfr_model as m  # noqa: E402
from gen_rsqrt_table import rsqrt_table  # noqa: E402


def random_matrix(rng, spread=40):
    # unitary DFT rows with a random phase per row, in Q1.9
    matrix = []
    for t in range(16):
        phase = rng.uniform(0, 2 * math.pi)
        row = []
        for a in range(16):
            value = 0.25 * cmath.exp(1j * (phase - 2 * math.pi * t * a / 16))
            value += complex(rng.gauss(0, spread), rng.gauss(0, spread)) / 512 / 16
            row.append((round(value.real * 512), round(value.imag * 512)))
        matrix.append(row)
    return matrix


def random_vector(rng, sigma=5000):
    return [(m.sat16(round(rng.gauss(0, sigma))), m.sat16(round(rng.gauss(0, sigma))))
            for _ in range(16)]


def as_complex(sample):
    return complex(sample[0], sample[1])


def float_iteration(matrix, samples, threshold, limit):
    weights = [[complex(w[0], w[1]) / 512 for w in row] for row in matrix]
    beams = [sum(weights[t][a] * samples[a] for a in range(16)) for t in range(16)]
    errors = [b * (1 - threshold / abs(b)) if abs(b) > threshold else 0 for b in beams]
    projected = [sum(weights[b][t].conjugate() * errors[b] for b in range(16)) for t in range(16)]
    result = []
    for t in range(16):
        y = samples[t] - projected[t]
        result.append(y * limit / abs(y) if abs(y) > limit else y)
    return result


def float_correction(matrix, samples, threshold, limit):
    x = [as_complex(s) for s in samples]
    first = float_iteration(matrix, x, threshold, limit)
    second = float_iteration(matrix, first, threshold, limit)
    return [x[t] - second[t] for t in range(16)]


# Rounding and saturation

def test_rnd_ties_away_from_zero():
    print("rnd: ties and signs")
    assert m.rnd(3, 1) == 2
    assert m.rnd(-3, 1) == -2
    assert m.rnd(5, 2) == 1
    assert m.rnd(6, 2) == 2
    assert m.rnd(-6, 2) == -2
    assert m.rnd(-5, 2) == -1
    assert m.rnd(255, 9) == 0
    assert m.rnd(256, 9) == 1
    assert m.rnd(-256, 9) == -1
    assert m.rnd(-255, 9) == 0


def test_sat16_clamps():
    assert m.sat16(40000) == 32767
    assert m.sat16(-40000) == -32768
    assert m.sat16(-32768) == -32768
    assert m.sat16(1234) == 1234


# RSQRT table

def test_table_values():
    table = rsqrt_table()
    assert len(table) == 256
    assert all(value == 0 for value in table[:64])
    assert table[64] == 65281
    for i in range(64, 256):
        exact = 2 ** 19 / math.sqrt(i + 0.5)
        assert abs(table[i] - exact) <= 0.5, i
        assert 0 < table[i] < 65536
    assert all(table[i] > table[i + 1] for i in range(64, 255))
    print("table: 192 entries within half an LSB")


# Multiply-accumulate

def test_mac_matches_exact_sum():
    rng = random.Random(11)
    for trial in range(200):
        row = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(16)]
        samples = random_vector(rng, 3000)
        forward = sum(complex(*w) * complex(*s) for w, s in zip(row, samples)) / 512
        conjugate = sum(complex(*w).conjugate() * complex(*s) for w, s in zip(row, samples)) / 512
        for got, want in ((m.mac_forward(row, samples), forward),
                          (m.mac_conjugate(row, samples), conjugate)):
            for part, exact in zip(got, (want.real, want.imag)):
                if -32768 <= exact <= 32767:
                    assert abs(part - exact) <= 0.5
                else:
                    assert part == (32767 if exact > 0 else -32768)


def test_mac_full_scale_saturates():
    row = [(-512, -512)] * 16
    samples = [(-32768, 32767)] * 16
    assert m.mac_forward(row, samples) == (32767, 16)
    assert m.mac_conjugate(row, samples) == (16, -32768)


# Clip and bound

def test_clip_below_threshold_is_zero():
    rng = random.Random(3)
    for _ in range(2000):
        limit = rng.randint(0, 65535)
        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if sample[0] ** 2 + sample[1] ** 2 <= limit * limit:
            assert m.clip(sample, limit) == (0, 0)
    assert m.clip((3, 4), 5) == (0, 0)
    assert m.clip((0, 0), 0) == (0, 0)


def test_bound_below_limit_is_identity():
    rng = random.Random(4)
    for _ in range(2000):
        limit = rng.randint(0, 65535)
        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if sample[0] ** 2 + sample[1] ** 2 <= limit * limit:
            assert m.bound(sample, limit) == sample
    assert m.bound((3, 4), 5) == (3, 4)
    assert m.bound((-32768, -32768), 65535) == (-32768, -32768)


def test_clip_and_bound_against_float():
    # the 8-bit table index gives 1/sqrt to about 0.4 percent
    rng = random.Random(5)
    worst = 0.0
    for _ in range(5000):
        limit = rng.randint(1, 40000)
        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        z = as_complex(sample)
        if abs(z) <= limit:
            continue
        want_clip = z * (1 - limit / abs(z))
        want_bound = z * limit / abs(z)
        got_clip = as_complex(m.clip(sample, limit))
        got_bound = as_complex(m.bound(sample, limit))
        tolerance = 0.004 * limit + 2
        assert abs(got_clip - want_clip) <= tolerance
        assert abs(got_bound - want_bound) <= tolerance
        assert abs(got_bound) <= limit * 1.004 + 2
        worst = max(worst, abs(got_clip - want_clip) / tolerance, abs(got_bound - want_bound) / tolerance)
    print(f"clip: worst error {worst:.2f} of the tolerance")


def test_clip_extremes():
    assert m.clip((-32768, -32768), 0) == (-32768, -32768)
    assert m.clip((32767, -32768), 0) == (32767, -32768)
    assert m.clip((-32768, 32767), 65535) == (0, 0)
    assert m.bound((-32768, 32767), 0) == (0, 0)
    assert m.bound((1, 0), 0) == (0, 0)
    assert m.scale_factor(1, 0, False) == 65536
    assert m.scale_factor(2 ** 31, 65535, True) == 65536


# One vector

def test_vector_against_float():
    rng = random.Random(6)
    worst = 0.0
    for trial in range(40):
        matrix = random_matrix(rng)
        samples = random_vector(rng, 5000)
        threshold = rng.randint(6000, 12000)
        limit = rng.randint(12000, 20000)
        got = m.vector_correction(matrix, samples, threshold, limit)
        want = float_correction(matrix, samples, threshold, limit)
        for t in range(16):
            error = abs(as_complex(got[t]) - want[t])
            worst = max(worst, error)
            assert error <= 0.012 * limit + 40
    print(f"vector: worst error {worst:.1f} LSB")


def test_vector_below_thresholds_gives_zero():
    rng = random.Random(7)
    matrix = random_matrix(rng)
    samples = random_vector(rng, 300)
    assert m.vector_correction(matrix, samples, 65535, 65535) == [(0, 0)] * 16
    assert m.vector_correction(matrix, [(0, 0)] * 16, 0, 0) == [(0, 0)] * 16


# Filter window

def test_window_full_and_cut():
    same = [1] * 16
    assert m.window_mask(same) == [True] * 16

    newer_cut = [0, 0, 0, 0] + [1] * 12
    assert m.window_mask(newer_cut) == [False] * 4 + [True] * 12

    older_cut = [1] * 11 + [0] * 5
    assert m.window_mask(older_cut) == [True] * 11 + [False] * 5

    # P, a one-vector Q, R: R has the bit of P but Q cuts it off
    pqr = [0, 0, 1, 0] + [0] * 12
    assert m.window_mask(pqr) == [False] * 3 + [True] * 13


def test_filter_symmetric_sum():
    history = [(1000 * (k + 1), -500 * (k + 1)) for k in range(16)]
    coefficients = [1 << 12] * 8
    got = m.filter_sample(history, [0] * 16, coefficients)
    total_i = sum(h[0] for h in history)
    total_q = sum(h[1] for h in history)
    assert got == (m.rnd(total_i << 12, 15), m.rnd(total_q << 12, 15))

    cut = m.filter_sample(history, [1] * 7 + [0] * 9, coefficients)
    assert cut == (m.rnd(sum(h[0] for h in history[7:]) << 12, 15),
                   m.rnd(sum(h[1] for h in history[7:]) << 12, 15))


def test_filter_saturates():
    history = [(32767, -32768)] * 16
    coefficients = [32767] * 8
    assert m.filter_sample(history, [0] * 16, coefficients) == (32767, -32768)
    coefficients = [-32768] * 8
    assert m.filter_sample(history, [0] * 16, coefficients) == (-32768, 32767)


# Stream

def make_jobs(rng, count, matrix, coefficients):
    return [m.Job(random_vector(rng, 6000), matrix, 7000, 15000, coefficients)
            for _ in range(count)]


def test_output_independent_of_fill_count():
    rng = random.Random(8)
    matrix = random_matrix(rng)
    coefficients = [-300, -900, 0, 2400, 4200, 6300, 8000, 8700]
    bursts = [make_jobs(rng, 9, matrix, coefficients),
              make_jobs(rng, 1, matrix, coefficients),
              make_jobs(rng, 12, matrix, coefficients)]
    reference = m.burst_outputs(bursts)
    assert len(reference) == 22

    # launch with every count of fills between bursts that a restart allows
    for fills in range(0, 8):
        engine = m.Engine()
        outputs = []
        bit = 0
        for index, burst in enumerate(bursts):
            bit ^= 1
            for job in burst:
                outputs.append(engine.launch(job, bit))
            tail = 7 if index == len(bursts) - 1 else fills
            for _ in range(tail):
                outputs.append(engine.launch(None, bit))
        outputs = [o for o in outputs if o is not None]
        assert outputs == reference, fills
    print("stream: outputs equal for 0 to 7 fills")


def test_burst_cut_changes_output():
    rng = random.Random(9)
    matrix = random_matrix(rng)
    coefficients = [-300, -900, 0, 2400, 4200, 6300, 8000, 8700]
    jobs = make_jobs(rng, 20, matrix, coefficients)
    joined = m.burst_outputs([jobs])
    split = m.burst_outputs([jobs[:10], jobs[10:]])
    assert joined[:2] == split[:2]
    assert joined[9] != split[9]
    assert joined[10] != split[10]


def test_packing():
    samples = [(a - 8, -a * 1000) for a in range(16)]
    word = m.pack_vector(samples)
    for a in range(16):
        assert m.unpack_sample(word >> (32 * a)) == samples[a]
    matrix = [[(r * 16 + c - 256, 255 - r * 16 - c) for c in range(16)] for r in range(16)]
    for j in range(16):
        word = m.store_word(matrix, j)
        for c in range(16):
            entry = (word >> (20 * c)) & 0xFFFFF
            weight = (m.to_signed(entry, 10), m.to_signed(entry >> 10, 10))
            assert weight == matrix[(c + j) % 16][c]


# Committed cases

def test_cases_are_current(tmp_path):
    root = Path(__file__).resolve().parent.parent
    subprocess.run([sys.executable, str(root / "model" / "gen_cases.py"), str(tmp_path)], check=True,
                   capture_output=True)
    committed = sorted(p.name for p in (root / "tests" / "cases").glob("*.*"))
    fresh = sorted(p.name for p in tmp_path.glob("*.*"))
    assert committed == fresh
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (root / "tests" / "cases" / name).read_bytes(), name
    print(f"cases: {len(fresh)} files match the generator")
