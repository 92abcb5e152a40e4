import math

import numpy as np

from .fp32 import to_float_array

ROWS = 16
COLUMNS = 24


def expm64(matrix, order=20):
    """Matrix exponential in float64 by scaling and squaring with a Taylor polynomial."""
    matrix = np.asarray(matrix, dtype=np.float64)
    norm = np.abs(matrix).sum(axis=0).max() if matrix.size else 0.0
    squarings = max(0, math.ceil(math.log2(norm / 0.5))) if norm > 0.5 else 0
    scaled = matrix / 2.0 ** squarings

    # Horner form keeps the truncation below 0.5^21 / 21!
    size = matrix.shape[0]
    identity = np.eye(size)
    result = identity.copy()
    for term in range(order, 0, -1):
        result = identity + scaled @ result / term
    for _ in range(squarings):
        result = result @ result
    return result


def augmented(values):
    """Full 24 x 24 matrix [[A, B], [0, 0]] (step-scaled) from the 384 fill patterns."""
    top = to_float_array(np.asarray(values, np.uint32)).reshape(ROWS, COLUMNS)
    full = np.zeros((COLUMNS, COLUMNS))
    full[:ROWS, :] = top
    return full


def exact_discretization(values):
    """[Phi | Gamma] in float64 for the fill values."""
    return expm64(augmented(values))[:ROWS, :]


def accuracy(values, result):
    """Error of an FP32 [Phi | Gamma] against the float64 exponential.

    The measure is the largest element error divided by max(1, largest element of the
    exact result).
    """
    reference = exact_discretization(values)
    computed = to_float_array(np.asarray(result, np.uint32)).reshape(ROWS, COLUMNS)
    if not np.all(np.isfinite(computed)):
        return math.inf
    scale = max(1.0, float(np.abs(reference).max()))
    return float(np.abs(computed - reference).max()) / scale
