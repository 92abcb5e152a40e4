import numpy as np

from .fp32 import CANONICAL_NAN, ONE, SIGN_BIT, fma32, fma32_array

ROWS = 16
COLUMNS = 24
VALUES = ROWS * COLUMNS
MAX_SCALE = 6

PADE = [0x3F800000, 0x3F000000, 0x3DE8BA2F, 0x3C783E10, 0x3AA57EB5, 0x3884655E, 0x35C9BF09]
MINUS_ONE = 0xBF800000
TWO = 0x40000000

COMPLETE = 'complete'
REJECTED = 'rejected'


def seed_table():
    """f_i = round(256 * (2 / (1 + (2i + 1) / 128) - 1)) for i = 0..63, in integers."""
    table = []
    for index in range(64):
        denominator = 129 + 2 * index
        table.append((2 * 65536 + denominator) // (2 * denominator) - 256)
    return table


SEED_TABLE = seed_table()


def reciprocal_seed(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0 or exponent >= 253:
        return CANONICAL_NAN
    fraction = SEED_TABLE[(bits >> 17) & 0x3F]
    return (sign << 31) | ((253 - exponent) << 23) | (fraction << 15)


def norm_term(bits):
    """Norm term of one value in units of 2^-27, or None for a value that forces a reject."""
    exponent = (bits >> 23) & 0xFF
    if exponent >= 134:
        return None
    if exponent == 0:
        return 0
    if exponent < 103:
        return 1
    return (9 + ((bits >> 20) & 0x7)) << (exponent - 103)


def norm_bound(values):
    """(bound, s, reason); reason is None, 'nonfinite', 'range' or 'scale'."""
    values = [int(value) for value in values]
    reason = None
    sums = [0] * COLUMNS
    for index, bits in enumerate(values):
        if (bits >> 23) & 0xFF == 255:
            return None, None, 'nonfinite'
        term = norm_term(bits)
        if term is None:
            reason = 'range'
            continue
        sums[index % COLUMNS] += term
    if reason:
        return None, None, reason
    bound = max(sums)
    scale = 0
    while bound > 1 << (27 + scale):
        scale += 1
    if scale > MAX_SCALE:
        return bound, scale, 'scale'
    return bound, scale, None


def scalar_fma(a, b, c):
    a, b, c = np.broadcast_arrays(np.asarray(a, np.uint32), np.asarray(b, np.uint32),
                                  np.asarray(c, np.uint32))
    result = np.empty(a.shape, np.uint32)
    for index in np.ndindex(a.shape):
        result[index] = fma32(int(a[index]), int(b[index]), int(c[index]))
    return result


class Datapath:
    """Element-wise FMA that counts multiply-adds by phase."""

    def __init__(self, fma):
        self.fma = fma
        self.counts = {}
        self.phase = None

    def __call__(self, a, b, c):
        result = self.fma(a, b, c)
        self.counts[self.phase] = self.counts.get(self.phase, 0) + result.size
        return result


class Result:
    def __init__(self, outcome, scale, bound, reason, matrix, counts):
        self.outcome = outcome
        self.scale = scale
        self.bound = bound
        self.reason = reason
        self.matrix = matrix
        self.counts = counts

    @property
    def total(self):
        return sum(self.counts.values())


def negate(bits):
    return np.asarray(bits, np.uint32) ^ np.uint32(SIGN_BIT)


def constant(bits, shape=()):
    return np.full(shape, bits, np.uint32)


def multiply(fma, left, right, addend):
    """left (16 x 16) times right (16 x n), starting from addend, k in ascending order."""
    accumulator = addend.copy()
    for k in range(ROWS):
        accumulator = fma(left[:, k:k + 1], right[k:k + 1, :], accumulator)
    return accumulator


def identity_addend(diagonal, columns):
    addend = np.zeros((ROWS, columns), np.uint32)
    for row in range(ROWS):
        addend[row, row] = diagonal
    return addend


def recompute(values, fma=fma32_array):
    """Recompute of one fill. values are the 384 patterns in value index order."""
    values = np.asarray(values, dtype=np.uint32).reshape(ROWS, COLUMNS)
    bound, scale, reason = norm_bound(values.ravel())
    if reason:
        return Result(REJECTED, scale, bound, reason, None, {})
    datapath = Datapath(fma)
    zero = np.zeros((ROWS, COLUMNS), np.uint32)

    # SCALE
    datapath.phase = 'scale'
    matrix = datapath(values, constant((127 - scale) << 23), zero)

    # POWERS
    datapath.phase = 'powers'
    left = matrix[:, :ROWS]
    square = multiply(datapath, left, matrix, zero)
    fourth = multiply(datapath, square[:, :ROWS], square, zero)
    sixth = multiply(datapath, fourth[:, :ROWS], square, zero)

    # PADE POLYNOMIALS
    datapath.phase = 'polynomials'
    # Only the left block of V reaches the solve, so its right block is never formed.
    even = datapath(constant(PADE[2]), square[:, :ROWS], identity_addend(PADE[0], ROWS))
    even = datapath(constant(PADE[4]), fourth[:, :ROWS], even)
    even = datapath(constant(PADE[6]), sixth[:, :ROWS], even)
    odd = datapath(constant(PADE[3]), square[:, :ROWS], identity_addend(PADE[1], ROWS))
    odd = datapath(constant(PADE[5]), fourth[:, :ROWS], odd)

    # ODD PRODUCT
    datapath.phase = 'product'
    odd_product = multiply(datapath, odd, matrix, zero)

    # AUGMENTED SYSTEM
    datapath.phase = 'augment'
    system = np.zeros((ROWS, ROWS + COLUMNS), np.uint32)
    system[:, :ROWS] = datapath(constant(MINUS_ONE), odd_product[:, :ROWS], even[:, :ROWS])
    system[:, ROWS:2 * ROWS] = datapath(constant(ONE), odd_product[:, :ROWS], even[:, :ROWS])
    system[:, 2 * ROWS:] = datapath(constant(TWO), odd_product[:, ROWS:],
                                    np.zeros((ROWS, COLUMNS - ROWS), np.uint32))

    # GAUSS-JORDAN
    datapath.phase = 'solve'
    for pivot in range(ROWS):
        divisor = system[pivot, pivot]
        estimate = constant(reciprocal_seed(int(divisor)))
        error = datapath(negate(divisor), estimate, constant(ONE))
        estimate = datapath(estimate, error, estimate)
        error = datapath(negate(divisor), estimate, constant(ONE))
        reciprocal = datapath(estimate, error, estimate)

        tail = slice(pivot + 1, ROWS + COLUMNS)
        system[pivot, tail] = datapath(system[pivot, tail], reciprocal,
                                       np.zeros(system[pivot, tail].shape, np.uint32))
        others = [row for row in range(ROWS) if row != pivot]
        factors = negate(system[others, pivot])[:, None]
        system[np.ix_(others, range(pivot + 1, ROWS + COLUMNS))] = datapath(
            factors, system[pivot:pivot + 1, tail], system[others, tail])
    result = system[:, ROWS:].copy()

    # SQUARING
    for number in range(1, scale + 1):
        datapath.phase = 'square %d' % number
        addend = np.zeros((ROWS, COLUMNS), np.uint32)
        addend[:, ROWS:] = result[:, ROWS:]
        result = multiply(datapath, result[:, :ROWS], result, addend)

    return Result(COMPLETE, scale, bound, None, result, datapath.counts)
