import math
from fractions import Fraction

import numpy as np

from eie_model.expm import expm64


def series(matrix, terms=60):
    # Plain Taylor series in exact rationals, for small matrices only
    size = len(matrix)
    exact = [[Fraction(value) for value in row] for row in matrix]
    power = [[Fraction(int(i == j)) for j in range(size)] for i in range(size)]
    total = [row[:] for row in power]
    for term in range(1, terms):
        power = [[sum(power[i][k] * exact[k][j] for k in range(size)) / term
                  for j in range(size)] for i in range(size)]
        total = [[total[i][j] + power[i][j] for j in range(size)] for i in range(size)]
    return np.array([[float(value) for value in row] for row in total])


def test_scalar_and_rotation():
    assert math.isclose(expm64([[-3.0]])[0, 0], math.exp(-3.0), rel_tol=1e-14)
    result = expm64([[0.0, 2.0], [-2.0, 0.0]])
    expected = [[math.cos(2), math.sin(2)], [-math.sin(2), math.cos(2)]]
    assert np.allclose(result, expected, rtol=0, atol=1e-14)


def test_against_series():
    rng = np.random.default_rng(7)
    for size, norm in ((3, 0.3), (4, 2.0), (5, 6.0)):
        matrix = rng.standard_normal((size, size))
        matrix *= norm / np.abs(matrix).sum(axis=0).max()
        exact = series(matrix.tolist())
        assert np.abs(expm64(matrix) - exact).max() <= 1e-13 * max(1.0, np.abs(exact).max())


def test_nilpotent():
    matrix = np.zeros((3, 3))
    matrix[0, 1] = 5.0
    matrix[1, 2] = 7.0
    expected = np.eye(3) + matrix + matrix @ matrix / 2
    assert np.array_equal(expm64(matrix), expected)


def test_series_check_detects_error():
    matrix = [[0.1, 0.2], [0.0, -0.3]]
    wrong = expm64(matrix) * (1 + 1e-9)
    assert np.abs(wrong - series(matrix)).max() > 1e-12
