import numpy as np

from eie_model.fp32 import NEGATIVE_ZERO, POSITIVE_ZERO, fma32_array, from_float
from eie_model.recompute import recompute
from eie_model.step import issue_order, step
from eie_model.vectors import cases, step_inputs


def test_order_is_column_ascending():
    # 1e8 + 1 rounds back to 1e8, so only the ascending order gives exactly zero
    matrix = np.zeros((16, 24), np.uint32)
    matrix[0, 0] = from_float(1e8)
    matrix[0, 1] = from_float(1.0)
    matrix[0, 2] = from_float(-1e8)
    vector = [from_float(1.0)] * 16
    assert step(matrix, vector, [0] * 8)[0] == POSITIVE_ZERO
    matrix[0, 0], matrix[0, 2] = matrix[0, 2], matrix[0, 0]
    assert step(matrix, vector, [0] * 8)[0] == POSITIVE_ZERO
    matrix[0, 1], matrix[0, 2] = matrix[0, 2], matrix[0, 1]
    assert step(matrix, vector, [0] * 8)[0] == from_float(1.0)


def test_empty_row_gives_positive_zero():
    matrix = np.zeros((16, 24), np.uint32)
    matrix[3, 5] = NEGATIVE_ZERO
    assert step(matrix, [from_float(1.0)] * 16, [0] * 8)[3] == POSITIVE_ZERO


def test_against_vector_form():
    states, sources = step_inputs()
    for name, _, values in cases():
        result = recompute(values)
        if result.matrix is None:
            continue
        vector = np.array(states + sources[0], np.uint32)
        accumulator = np.zeros(16, np.uint32)
        for column in range(24):
            accumulator = fma32_array(result.matrix[:, column], vector[column], accumulator)
        assert step(result.matrix, states, sources[0]) == [int(value) for value in accumulator]


def test_issue_order():
    order = issue_order()
    assert len(order) == 384
    for row in range(16):
        columns = [column for _, lane, slot_row, column in order if slot_row == row]
        assert columns == list(range(24))
        lanes = {lane for _, lane, slot_row, _ in order if slot_row == row}
        assert lanes == {row % 4}
    assert order[-1] == (95, 3, 15, 23)
