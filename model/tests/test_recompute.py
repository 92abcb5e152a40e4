import os
import random
import tempfile

import numpy as np
import pytest

from eie_model import circuits
from eie_model.expm import accuracy, augmented, expm64
from eie_model.fp32 import (CANONICAL_NAN, ONE, POSITIVE_ZERO, fma32, from_float,
                            to_float, to_float_array)
from eie_model.recompute import (COMPLETE, PADE, REJECTED, SEED_TABLE, norm_bound,
                                 reciprocal_seed, recompute, scalar_fma)
from eie_model.vectors import cases, generate

REPOSITORY = os.path.join(os.path.dirname(__file__), '..', '..')
CASES = dict((name, values) for name, _, values in cases())


def error_bound(scale):
    return 2.0 ** (scale - 19)


# OPERATION COUNTS

def test_counts_six_squarings():
    result = recompute(CASES['s6'])
    assert result.scale == 6
    expected = {'scale': 384, 'powers': 18432, 'polynomials': 1280, 'product': 6144,
                'augment': 640, 'solve': 8128}
    for number in range(1, 7):
        expected['square %d' % number] = 6144
    assert result.counts == expected
    assert result.total == 71872


def test_counts_without_squaring():
    result = recompute(CASES['buck'])
    assert result.scale == 0
    assert result.total == 71872 - 6 * 6144


# DESIGN REVIEW CASES

def test_scalar_gamma():
    result = recompute(CASES['scalar_r1'])
    gamma = to_float(int(result.matrix[0, 16]))
    exact = 0.025 * np.expm1(-0.01) / -0.01
    assert abs(gamma - exact) <= error_bound(result.scale)
    assert abs(to_float(int(result.matrix[0, 0])) - np.exp(-0.01)) <= error_bound(0)
    assert accuracy(CASES['scalar_r1'], result.matrix) <= error_bound(result.scale)


def test_dropped_right_block_is_caught():
    # Solving Da X = [Na | Nb] in place of [Na | 2 Ub] gives about half of Gamma
    full = augmented(CASES['scalar_r1'])
    m = full.copy()
    powers = [np.eye(24), m]
    for _ in range(5):
        powers.append(powers[-1] @ m)
    coefficients = [to_float(value) for value in PADE]
    even = sum(coefficients[k] * powers[k] for k in (0, 2, 4, 6))
    odd = sum(coefficients[k] * powers[k - 1] for k in (1, 3, 5)) @ m
    numerator = even + odd
    denominator = even - odd
    wrong = np.linalg.solve(denominator[:16, :16], numerator[:16, :])
    exact = expm64(full)[:16, :]
    assert abs(wrong[0, 16] / exact[0, 16] - 0.5) < 0.01
    assert np.abs(wrong - exact).max() > 1000 * error_bound(0)


def test_small_norm_without_squaring():
    result = recompute(CASES['buck'])
    assert result.outcome == COMPLETE and result.scale == 0
    assert accuracy(CASES['buck'], result.matrix) <= error_bound(0)


def test_zero_matrix_is_exact():
    result = recompute(CASES['zero'])
    assert result.scale == 0
    expected = np.zeros((16, 24), np.uint32)
    for row in range(16):
        expected[row, row] = ONE
    assert np.array_equal(result.matrix, expected)


def test_flushed_inputs_read_as_zero():
    assert np.array_equal(recompute(CASES['flush']).matrix, recompute(CASES['buck']).matrix)


@pytest.mark.parametrize('name', ['norm34', 'norm56', 's6'])
def test_large_norms_accepted(name):
    result = recompute(CASES[name])
    assert result.outcome == COMPLETE and result.scale == 6
    assert accuracy(CASES[name], result.matrix) <= error_bound(6)


def test_norm65_rejected():
    result = recompute(CASES['norm65'])
    assert result.outcome == REJECTED and result.reason == 'scale' and result.scale == 7


@pytest.mark.parametrize('bits', [0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF])
@pytest.mark.parametrize('index', [0, 17, 383])
def test_nonfinite_rejected(bits, index):
    values = np.zeros(384, np.uint32)
    values[index] = bits
    result = recompute(values)
    assert result.outcome == REJECTED and result.reason == 'nonfinite'


def test_range_rejected():
    assert recompute(CASES['range']).reason == 'range'
    values = np.zeros(384, np.uint32)
    values[5] = from_float(-63.99)
    assert recompute(values).outcome == COMPLETE


# NORM BOUND

def test_norm_bound_limits():
    rng = random.Random(11)
    for _ in range(300):
        top = np.array([[circuits.uniform(rng, -1, 1) * 2.0 ** circuits.integer(rng, -20, 5)
                         for _ in range(24)] for _ in range(16)])
        values = circuits.patterns(top)
        exact = np.abs(to_float_array(values).reshape(16, 24)).sum(axis=0).max()
        bound, scale, reason = norm_bound(values)
        assert exact <= bound / 2.0 ** 27 <= 1.125 * exact
        if reason is None:
            assert exact <= 2.0 ** scale


def test_norm_thresholds():
    def single(value):
        values = np.zeros(384, np.uint32)
        values[0] = from_float(value)
        return norm_bound(values)

    assert single(0.0)[1] == 0
    assert single(1.0)[1] == 1
    assert single(0.875)[1] == 0
    assert single(56.0)[1] == 6
    assert single(56.0)[2] is None
    assert single(63.99)[2] is None
    assert single(64.0)[2] == 'scale'


# RECIPROCAL SEED

def test_seed_table(capsys):
    with capsys.disabled():
        print('\nseed table f_i, i = 0..63:')
        for start in range(0, 64, 16):
            print(' '.join('%3d' % value for value in SEED_TABLE[start:start + 16]))
    for index, value in enumerate(SEED_TABLE):
        real = 256 * (2 / (1 + (2 * index + 1) / 128) - 1)
        assert value == int(np.floor(real + 0.5))
    assert SEED_TABLE[0] == 252 and SEED_TABLE[63] == 1


def newton(divisor):
    estimate = reciprocal_seed(divisor)
    negative = divisor ^ 0x80000000
    error = fma32(negative, estimate, ONE)
    estimate = fma32(estimate, error, estimate)
    error = fma32(negative, estimate, ONE)
    return fma32(estimate, error, estimate)


def test_reciprocal_after_two_steps():
    rng = random.Random(5)
    for _ in range(3000):
        value = circuits.uniform(rng, 1.0, 2.0) * 2.0 ** circuits.integer(rng, -20, 20)
        value *= circuits.sign(rng)
        divisor = from_float(value)
        seed = to_float(reciprocal_seed(divisor))
        assert abs(seed * to_float(divisor) - 1) < 0.0085
        reciprocal = to_float(newton(divisor))
        assert abs(reciprocal * to_float(divisor) - 1) < 2.5 * 2.0 ** -24


def test_seed_special_pivots():
    assert reciprocal_seed(POSITIVE_ZERO) == CANONICAL_NAN
    assert reciprocal_seed(0x00400000) == CANONICAL_NAN
    assert reciprocal_seed(253 << 23) == CANONICAL_NAN
    assert reciprocal_seed(0x7F800000) == CANONICAL_NAN
    assert reciprocal_seed(252 << 23) == 1 << 23 | SEED_TABLE[0] << 15
    assert reciprocal_seed(ONE | 0x80000000) == 0x80000000 | 126 << 23 | SEED_TABLE[0] << 15


# ACCURACY

def random_cases():
    rng = random.Random(77)
    for _ in range(12):
        states, sources = circuits.integer(rng, 1, 16), circuits.integer(rng, 1, 8)
        norm = 2.0 ** circuits.uniform(rng, -6, 5.8)
        yield circuits.rlc_network(rng, states, sources, norm)
        yield circuits.random_dense(rng, states, sources, norm)


def test_accuracy_bound():
    for values in list(random_cases()) + [CASES[name] for name in CASES]:
        result = recompute(values)
        if result.outcome == COMPLETE:
            assert accuracy(values, result.matrix) <= error_bound(result.scale)


def test_accuracy_measure_fails_on_one_bad_value():
    result = recompute(CASES['random_2'])
    broken = result.matrix.copy()
    broken[7, 7] ^= 1 << 16
    assert accuracy(CASES['random_2'], broken) > error_bound(result.scale)


# BIT EXACTNESS

@pytest.mark.parametrize('name', ['s6', 'scalar_r1', 'random_4'])
def test_scalar_and_vector_paths_agree(name):
    fast = recompute(CASES[name])
    slow = recompute(CASES[name], fma=scalar_fma)
    assert np.array_equal(fast.matrix, slow.matrix)


def test_committed_vectors_are_current():
    committed = os.path.join(REPOSITORY, 'tests', 'cases', 'recompute')
    assert os.path.isdir(committed), 'no committed vectors'
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(os.listdir(scratch))
        assert names == sorted(os.listdir(committed))
        for name in names:
            with open(os.path.join(scratch, name)) as fresh, \
                    open(os.path.join(committed, name)) as stored:
                assert fresh.read() == stored.read(), name


def test_fill_file_layout():
    committed = os.path.join(REPOSITORY, 'tests', 'cases', 'recompute')
    for name, pattern, values in cases():
        with open(os.path.join(committed, name + '.fill.hex')) as stream:
            lines = [line.strip() for line in stream if not line.startswith('//')]
        assert len(lines) == 193
        assert int(lines[0], 16) == pattern
        for beat in range(192):
            word = int(lines[1 + beat], 16)
            assert word & 0xFFFFFFFF == values[2 * beat]
            assert word >> 32 == values[2 * beat + 1]


def test_pade_constants():
    for k, denominator in enumerate([1, 2, 44 / 5, 66, 792, 15840, 665280]):
        assert PADE[k] == from_float(1.0 / denominator)
