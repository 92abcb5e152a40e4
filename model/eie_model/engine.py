import numpy as np

from .fp32 import POSITIVE_ZERO
from .recompute import COMPLETE, VALUES, recompute
from .step import step as compute_step

SLOTS = 21
FREE, LIVE, REFILL, PRELOAD, REJECTED = range(5)
STATE_NAMES = ('FREE', 'LIVE', 'REFILL', 'PRELOAD', 'REJECTED')
DATA_BEATS = VALUES // 2

OKAY = 0
ERROR = 1

# REGISTER MAP
ID_VALUE = 0x45494501
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
COMMAND = 0x000C
STEP_COUNT = 0x0010
STALE_COUNT = 0x0014
MISS_COUNT = 0x0018
FILL_DISCARD_COUNT = 0x001C
REJECT_COUNT = 0x0020
LAST_SCALE = 0x0024
PRELOAD_PATTERN = 0x0030
PRELOAD_COMMIT = 0x0034
WINDOW_SLOT = 0x0038
STATE_BASE = 0x0040
SOURCE_BASE = 0x0080
SLOT_BASE = 0x0100
WINDOW_BASE = 0x1000

COUNTERS = ('step', 'stale', 'miss', 'fill_discard', 'reject')


class Entry:
    def __init__(self):
        self.state = FREE
        self.key = 0


class Engine:
    """Transaction-level model of eie_engine. Refill completion is an explicit call."""

    def __init__(self):
        self.cache = [[POSITIVE_ZERO] * VALUES for _ in range(SLOTS)]
        self.reset()

    # RESET
    def reset(self):
        """Core reset. Cache contents are not reset, as in the SRAMs."""
        self.entries = [Entry() for _ in range(SLOTS)]
        self.recency = list(range(SLOTS))
        self.miss_outstanding = False
        self.refill_requested = False
        self.kept_values = None
        self.states = [POSITIVE_ZERO] * 16
        self.sources = [POSITIVE_ZERO] * 8
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.miss_enable = 1
        self.window_slot = 0
        self.last_scale = 0
        self.last_result = None

    # DIRECTORY
    def find(self, pattern):
        for index, entry in enumerate(self.entries):
            if entry.state != FREE and entry.key == pattern:
                return index
        return None

    def slot_in(self, state):
        for index, entry in enumerate(self.entries):
            if entry.state == state:
                return index
        return None

    def touch(self, index):
        self.recency.remove(index)
        self.recency.append(index)

    def victim(self):
        free = self.slot_in(FREE)
        if free is not None:
            return free
        for index in self.recency:
            if self.entries[index].state in (LIVE, REJECTED):
                return index
        raise AssertionError('no victim among 21 slots')

    def allocate(self, pattern, state):
        index = self.victim()
        self.entries[index].state = state
        self.entries[index].key = pattern
        return index

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    @property
    def refill_slot(self):
        return self.slot_in(REFILL)

    @property
    def preload_slot(self):
        return self.slot_in(PRELOAD)

    # STEP
    def step(self, pattern, sources):
        """One step. Returns (16 state patterns, stale flag)."""
        self.count('step')
        self.sources = [int(value) & 0xFFFFFFFF for value in sources]
        index = self.find(pattern)
        if index is not None and self.entries[index].state == LIVE:
            self.touch(index)
            self.states = compute_step(self.cache[index], self.states, self.sources)
            return list(self.states), False

        self.count('stale')
        if index is not None and self.entries[index].state == REJECTED:
            self.touch(index)
        if index is None and self.refill_slot is None and self.miss_enable:
            self.allocate(pattern, REFILL)
            self.miss_outstanding = True
            self.refill_requested = False
        return list(self.states), True

    # MISS LINK
    def miss_request(self):
        """Pattern on the miss link, or None."""
        if self.miss_outstanding:
            return self.entries[self.refill_slot].key
        return None

    def accept_miss(self):
        pattern = self.miss_request()
        assert pattern is not None, 'no miss request to accept'
        self.miss_outstanding = False
        self.refill_requested = True
        self.count('miss')
        return pattern

    # FILL LINK
    def fill(self, beats):
        """One fill: beats are the 64-bit words, header first, fill_last on the final one.

        Returns 'kept', 'aborted' or 'discarded'.
        """
        header = int(beats[0]) & 0xFFFF
        index = self.refill_slot
        matching = (index is not None and self.entries[index].key == header
                    and self.refill_requested and self.kept_values is None)
        if not matching:
            self.count('fill_discard')
            return 'discarded'
        if len(beats) != 1 + DATA_BEATS:
            self.count('fill_discard')
            self.entries[index].state = FREE
            self.refill_requested = False
            return 'aborted'
        values = []
        for beat in beats[1:]:
            values.append(int(beat) & 0xFFFFFFFF)
            values.append((int(beat) >> 32) & 0xFFFFFFFF)
        self.kept_values = values
        return 'kept'

    def fill_values(self, pattern, values):
        return self.fill(fill_beats(pattern, values))

    @property
    def recompute_busy(self):
        return self.kept_values is not None

    def complete_refill(self, result=None):
        """Runs (or takes) the recompute of the kept fill and applies its outcome."""
        assert self.kept_values is not None, 'no kept fill'
        if result is None:
            result = recompute(self.kept_values)
        index = self.refill_slot
        self.kept_values = None
        self.refill_requested = False
        self.last_result = result
        if result.outcome == COMPLETE:
            self.cache[index] = [int(value) for value in np.ravel(result.matrix)]
            self.entries[index].state = LIVE
            self.last_scale = result.scale
        else:
            self.entries[index].state = REJECTED
            self.last_scale = 7
            self.count('reject')
        self.touch(index)
        return result

    # PRELOAD
    def preload_open(self, pattern):
        pattern &= 0xFFFF
        if self.preload_slot is not None:
            return ERROR
        index = self.find(pattern)
        if index is not None and self.entries[index].state in (LIVE, REFILL):
            return ERROR
        if index is not None:
            self.entries[index].state = PRELOAD
        else:
            self.allocate(pattern, PRELOAD)
        return OKAY

    def preload_commit(self):
        index = self.preload_slot
        if index is None:
            return ERROR
        self.entries[index].state = LIVE
        self.touch(index)
        return OKAY

    def clear_rejected(self):
        for entry in self.entries:
            if entry.state == REJECTED:
                entry.state = FREE

    # REGISTERS
    def status(self):
        return ((self.refill_slot is not None)
                | (self.recompute_busy << 1)
                | (self.miss_outstanding << 3)
                | ((self.preload_slot is not None) << 4))

    def read(self, address):
        """AHB word read. Returns (data, response)."""
        if address & 3 or not 0 <= address < 0x2000:
            return 0, ERROR
        simple = {
            ID: ID_VALUE,
            CONTROL: self.miss_enable,
            STATUS: self.status(),
            STEP_COUNT: self.counters['step'],
            STALE_COUNT: self.counters['stale'],
            MISS_COUNT: self.counters['miss'],
            FILL_DISCARD_COUNT: self.counters['fill_discard'],
            REJECT_COUNT: self.counters['reject'],
            LAST_SCALE: self.last_scale,
            WINDOW_SLOT: self.window_slot,
            COMMAND: 0,
            PRELOAD_PATTERN: 0,
            PRELOAD_COMMIT: 0,
        }
        if address in simple:
            return simple[address], OKAY
        if STATE_BASE <= address < STATE_BASE + 64:
            return self.states[(address - STATE_BASE) >> 2], OKAY
        if SOURCE_BASE <= address < SOURCE_BASE + 32:
            return self.sources[(address - SOURCE_BASE) >> 2], OKAY
        if SLOT_BASE <= address < SLOT_BASE + 4 * SLOTS:
            entry = self.entries[(address - SLOT_BASE) >> 2]
            if entry.state == FREE:
                return 0, OKAY
            return entry.key | (entry.state << 16), OKAY
        if WINDOW_BASE <= address < WINDOW_BASE + 4 * VALUES:
            return self.cache[self.window_slot][(address - WINDOW_BASE) >> 2], OKAY
        return 0, ERROR

    def write(self, address, data):
        """AHB word write. Returns the response."""
        data &= 0xFFFFFFFF
        if address & 3 or not 0 <= address < 0x2000:
            return ERROR
        if address == CONTROL:
            self.miss_enable = data & 1
            return OKAY
        if address == COMMAND:
            if data & 1:
                self.clear_rejected()
            if data & 2:
                self.counters = dict.fromkeys(COUNTERS, 0)
            return OKAY
        if address == PRELOAD_PATTERN:
            return self.preload_open(data)
        if address == PRELOAD_COMMIT:
            return self.preload_commit()
        if address == WINDOW_SLOT:
            if data >= SLOTS:
                return ERROR
            self.window_slot = data
            return OKAY
        if STATE_BASE <= address < STATE_BASE + 64:
            self.states[(address - STATE_BASE) >> 2] = data
            return OKAY
        if SOURCE_BASE <= address < SOURCE_BASE + 32:
            self.sources[(address - SOURCE_BASE) >> 2] = data
            return OKAY
        if WINDOW_BASE <= address < WINDOW_BASE + 4 * VALUES:
            if self.entries[self.window_slot].state != PRELOAD:
                return ERROR
            self.cache[self.window_slot][(address - WINDOW_BASE) >> 2] = data
            return OKAY
        return ERROR


def fill_beats(pattern, values):
    """Header beat then 192 data beats, two values a beat, lower index in bits 31:0."""
    values = [int(value) for value in np.ravel(values)]
    beats = [pattern & 0xFFFF]
    for beat in range(len(values) // 2):
        beats.append(values[2 * beat] | (values[2 * beat + 1] << 32))
    return beats
