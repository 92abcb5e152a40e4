from eie_model import engine as eng
from eie_model.engine import (ERROR, FREE, LIVE, OKAY, PRELOAD, REFILL, REJECTED, SLOTS,
                              Engine, fill_beats)
from eie_model.fp32 import ONE, from_float
from eie_model.step import step
from eie_model.vectors import cases

CASES = dict((name, values) for name, _, values in cases())
SOURCES = [from_float(float(index + 1)) for index in range(8)]


def slot_of(engine, pattern):
    for index in range(SLOTS):
        value, response = engine.read(eng.SLOT_BASE + 4 * index)
        if value & 0xFFFF == pattern and value >> 16 != FREE:
            return index, value >> 16
    return None, FREE


def serve_miss(engine, values):
    pattern = engine.accept_miss()
    assert engine.fill_values(pattern, values) == 'kept'
    return engine.complete_refill()


# MISS AND REFILL

def test_miss_refill_then_hit():
    engine = Engine()
    engine.write(eng.STATE_BASE, from_float(1.5))
    states, stale = engine.step(0x0001, SOURCES)
    assert stale and states[0] == from_float(1.5)
    assert engine.miss_request() == 0x0001
    assert slot_of(engine, 0x0001)[1] == REFILL
    assert engine.read(eng.STATUS)[0] == 0b01001

    result = serve_miss(engine, CASES['buck'])
    assert slot_of(engine, 0x0001)[1] == LIVE
    before = list(engine.states)
    states, stale = engine.step(0x0001, SOURCES)
    assert not stale
    assert states == step(result.matrix, before, SOURCES)
    assert engine.read(eng.LAST_SCALE)[0] == 0
    counts = [engine.read(address)[0] for address in (eng.STEP_COUNT, eng.STALE_COUNT,
                                                        eng.MISS_COUNT, eng.FILL_DISCARD_COUNT)]
    assert counts == [2, 1, 1, 0]


def test_window_reads_refilled_slot():
    engine = Engine()
    engine.step(0x0400, SOURCES)
    result = serve_miss(engine, CASES['s6'])
    index, _ = slot_of(engine, 0x0400)
    assert engine.write(eng.WINDOW_SLOT, index) == OKAY
    for value_index in (0, 17, 383):
        value, response = engine.read(eng.WINDOW_BASE + 4 * value_index)
        assert response == OKAY and value == int(result.matrix.ravel()[value_index])
    assert engine.read(eng.LAST_SCALE)[0] == 6


def test_wrong_length_fill_aborts_refill():
    engine = Engine()
    engine.step(0x0042, SOURCES)
    pattern = engine.accept_miss()
    beats = fill_beats(pattern, CASES['buck'])
    assert engine.fill(beats[:100]) == 'aborted'
    assert slot_of(engine, 0x0042)[1] == FREE
    assert engine.read(eng.FILL_DISCARD_COUNT)[0] == 1
    assert engine.miss_request() is None

    states, stale = engine.step(0x0042, SOURCES)
    assert stale and engine.miss_request() == 0x0042
    pattern = engine.accept_miss()
    assert engine.fill(beats + [0]) == 'aborted'
    engine.step(0x0042, SOURCES)
    serve_miss(engine, CASES['buck'])
    assert not engine.step(0x0042, SOURCES)[1]
    assert engine.read(eng.MISS_COUNT)[0] == 3


def test_fills_that_are_not_kept():
    engine = Engine()
    assert engine.fill_values(0x0001, CASES['buck']) == 'discarded'
    engine.step(0x0001, SOURCES)

    # Before the miss handshake the fill does not match, whatever its length
    assert engine.fill_values(0x0001, CASES['buck']) == 'discarded'
    assert engine.fill(fill_beats(0x0001, CASES['buck'])[:5]) == 'discarded'
    assert slot_of(engine, 0x0001)[1] == REFILL
    engine.accept_miss()
    assert engine.fill_values(0x0002, CASES['buck']) == 'discarded'
    assert engine.fill_values(0x0001, CASES['buck']) == 'kept'
    assert engine.fill_values(0x0001, CASES['buck']) == 'discarded'
    assert engine.read(eng.STATUS)[0] & 0b11 == 0b11
    engine.complete_refill()
    assert engine.read(eng.FILL_DISCARD_COUNT)[0] == 5
    assert engine.read(eng.STATUS)[0] == 0


def test_one_refill_at_a_time():
    engine = Engine()
    engine.step(0x0001, SOURCES)
    engine.step(0x0002, SOURCES)
    assert engine.miss_request() == 0x0001
    assert slot_of(engine, 0x0002)[0] is None
    serve_miss(engine, CASES['buck'])
    engine.step(0x0002, SOURCES)
    assert engine.miss_request() == 0x0002


def test_miss_enable():
    engine = Engine()
    assert engine.read(eng.CONTROL)[0] == 1
    engine.write(eng.CONTROL, 0)
    assert engine.step(0x0007, SOURCES)[1]
    assert engine.miss_request() is None and slot_of(engine, 0x0007)[0] is None
    engine.write(eng.CONTROL, 1)
    engine.step(0x0007, SOURCES)
    assert engine.miss_request() == 0x0007


# REJECTED PATTERNS

def test_reject_and_clear():
    engine = Engine()
    engine.step(0x0700, SOURCES)
    result = serve_miss(engine, CASES['norm65'])
    assert result.outcome == 'rejected'
    assert slot_of(engine, 0x0700)[1] == REJECTED
    assert engine.read(eng.REJECT_COUNT)[0] == 1
    assert engine.read(eng.LAST_SCALE)[0] == 7

    assert engine.step(0x0700, SOURCES)[1]
    assert engine.miss_request() is None
    engine.step(0x0800, SOURCES)
    assert engine.miss_request() == 0x0800
    serve_miss(engine, CASES['nonfinite'])
    assert engine.read(eng.REJECT_COUNT)[0] == 2

    assert engine.write(eng.COMMAND, 1) == OKAY
    assert slot_of(engine, 0x0700)[0] is None and slot_of(engine, 0x0800)[0] is None
    engine.step(0x0700, SOURCES)
    assert engine.miss_request() == 0x0700


# LRU

def fill_directory(engine):
    for index in range(SLOTS):
        engine.step(index + 1, SOURCES)
        serve_miss(engine, CASES['zero'])


def test_lru_victim():
    engine = Engine()
    fill_directory(engine)
    assert [slot_of(engine, index + 1)[0] for index in range(SLOTS)] == list(range(SLOTS))

    # Touching pattern 1 makes pattern 2 the oldest
    assert not engine.step(1, SOURCES)[1]
    engine.step(100, SOURCES)
    assert slot_of(engine, 100) == (1, REFILL)
    assert slot_of(engine, 2)[0] is None


def test_rejected_entries_age():
    engine = Engine()
    engine.step(0x0700, SOURCES)
    serve_miss(engine, CASES['norm65'])
    for index in range(1, SLOTS):
        engine.step(index, SOURCES)
        serve_miss(engine, CASES['zero'])
    engine.step(0x0700, SOURCES)
    engine.step(200, SOURCES)
    assert slot_of(engine, 200) == (1, REFILL)
    engine.reset()
    engine.step(0x0700, SOURCES)
    engine.step(201, SOURCES)
    assert slot_of(engine, 0x0700) == (0, REFILL)


def test_identity_step():
    engine = Engine()
    engine.step(0x0100, SOURCES)
    serve_miss(engine, CASES['zero'])
    engine.write(eng.STATE_BASE + 8, from_float(-3.25))
    states, stale = engine.step(0x0100, SOURCES)
    assert not stale and states[2] == from_float(-3.25) and states[0] == 0


# PRELOAD

def test_preload():
    engine = Engine()
    assert engine.write(eng.PRELOAD_PATTERN, 0x0055) == OKAY
    index, state = slot_of(engine, 0x0055)
    assert (index, state) == (0, PRELOAD)
    assert engine.read(eng.STATUS)[0] == 0b10000
    assert engine.write(eng.PRELOAD_PATTERN, 0x0056) == ERROR
    assert engine.step(0x0055, SOURCES)[1] and engine.miss_request() is None

    assert engine.write(eng.WINDOW_SLOT, index) == OKAY
    for row in range(16):
        assert engine.write(eng.WINDOW_BASE + 4 * (row * 24 + row), ONE) == OKAY
    assert engine.write(eng.PRELOAD_COMMIT, 0) == OKAY
    assert slot_of(engine, 0x0055)[1] == LIVE
    assert engine.write(eng.PRELOAD_COMMIT, 0) == ERROR
    assert engine.write(eng.WINDOW_BASE, ONE) == ERROR
    engine.write(eng.STATE_BASE + 4, from_float(2.0))
    assert engine.step(0x0055, SOURCES) == (engine.states, False)
    assert engine.states[1] == from_float(2.0)


def test_preload_against_refill_and_rejected():
    engine = Engine()
    engine.step(0x0001, SOURCES)
    assert engine.write(eng.PRELOAD_PATTERN, 0x0001) == ERROR
    engine.accept_miss()
    engine.fill_values(0x0001, CASES['norm65'])
    engine.complete_refill()
    rejected_slot = slot_of(engine, 0x0001)[0]
    assert engine.write(eng.PRELOAD_PATTERN, 0x0001) == OKAY
    assert slot_of(engine, 0x0001) == (rejected_slot, PRELOAD)
    assert engine.write(eng.PRELOAD_COMMIT, 0) == OKAY
    assert not engine.step(0x0001, SOURCES)[1]
    assert engine.write(eng.PRELOAD_PATTERN, 0x0001) == ERROR
    assert slot_of(engine, 0x0001) == (rejected_slot, LIVE)


# REGISTER MAP

def test_register_map():
    engine = Engine()
    assert engine.read(eng.ID) == (0x45494501, OKAY)
    for address in (eng.COMMAND, eng.PRELOAD_PATTERN, eng.PRELOAD_COMMIT):
        assert engine.read(address) == (0, OKAY)
    for address in (0x0028, 0x002C, 0x003C, 0x00A0, 0x0154, 0x0FFC, 0x1600, 0x1FFC, 0x0002):
        assert engine.read(address)[1] == ERROR
        assert engine.write(address, 0) == ERROR
    assert engine.write(eng.ID, 0) == ERROR
    assert engine.write(eng.STEP_COUNT, 0) == ERROR
    assert engine.write(eng.WINDOW_SLOT, 21) == ERROR
    assert engine.write(eng.WINDOW_SLOT, 20) == OKAY
    assert engine.read(eng.WINDOW_SLOT)[0] == 20
    engine.write(eng.SOURCE_BASE + 28, 0x12345678)
    assert engine.read(eng.SOURCE_BASE + 28)[0] == 0x12345678
    engine.step(0x0009, SOURCES)
    assert engine.read(eng.SOURCE_BASE + 28)[0] == SOURCES[7]
    engine.write(eng.COMMAND, 2)
    assert all(engine.read(address)[0] == 0 for address in range(0x10, 0x24, 4))


def test_core_reset():
    engine = Engine()
    engine.step(0x0001, SOURCES)
    engine.write(eng.CONTROL, 0)
    engine.reset()
    assert engine.miss_request() is None
    assert all(engine.read(eng.SLOT_BASE + 4 * index)[0] >> 16 == FREE for index in range(SLOTS))
    assert engine.read(eng.CONTROL)[0] == 1 and engine.read(eng.STEP_COUNT)[0] == 0
