import numpy as np

from .fp32 import POSITIVE_ZERO, fma32

STATES = 16
SOURCES = 8
COLUMNS = STATES + SOURCES


def step(matrix, states, sources):
    """x' = [Phi | Gamma] [x; u] with each row accumulated from column 0 upwards."""
    matrix = np.asarray(matrix, dtype=np.uint32).reshape(STATES, COLUMNS)
    vector = [int(value) for value in states] + [int(value) for value in sources]
    result = []
    for row in range(STATES):
        accumulator = POSITIVE_ZERO
        for column in range(COLUMNS):
            accumulator = fma32(int(matrix[row, column]), vector[column], accumulator)
        result.append(accumulator)
    return result


def issue_order():
    """(cycle, lane, row, column) for the 96 issue cycles of a step on four lanes."""
    order = []
    for cycle in range(96):
        column, row_slot = divmod(cycle, 4)
        for lane in range(4):
            order.append((cycle, lane, lane + 4 * row_slot, column))
    return order
