"""Penola-DSC reference model, one lane at frame and channel level."""

import math
from collections import deque
from dataclasses import dataclass

# Sizes
FRAME_SAMPLES = 512
CHANNELS = 256
BUFFER_SAMPLES = 4096
HISTORY_LIMIT = BUFFER_SAMPLES - FRAME_SAMPLES
DECISION_TOLERANCE = 64
REPLAY_FRAMES = 3
SLOPE_DEPTH = 8
SWITCH_LEAD = 3
COUNT_LIMIT = 0xFFFF

# Fixed point, UQ10.22 and SQ10.22
FRACTION_BITS = 22
ONE = 1 << FRACTION_BITS
DELAY_LIMIT = FRAME_SAMPLES * ONE
WORD_MASK = (1 << 32) - 1

# Table and rotation
TABLE_WORDS = 256
UNIT = 32768
ROUND_HALF = 1 << 14
PRODUCT_SHIFT = 15

# STATUS bits
SATURATED_LOW = 1 << 0
SATURATED_HIGH = 1 << 1
STEP_DEFERRED = 1 << 2
SPECTRUM_DROPPED = 1 << 3
QUEUE_OVERFLOW = 1 << 4


class ModelError(Exception):
    pass


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value & (1 << 31) else value


def to_fixed(samples):
    return round(samples * ONE)


def saturate16(value):
    return max(-32768, min(32767, value))


# Sine table

def table_entry(i):
    angle = 2.0 * math.pi * i / 1024.0
    cosine = math.floor(UNIT * math.cos(angle) + 0.5)
    sine = math.floor(UNIT * math.sin(angle) + 0.5)
    return cosine, sine


def table_word(i):
    cosine, sine = table_entry(i)
    return (sine << 16) | cosine


def expected_table():
    return [table_word(i) for i in range(TABLE_WORDS)]


# Phase and rotation

def slope_from_residual(residual):
    """(2 r) mod 1024 as UQ10.22, for a signed residual r in Q10.22."""
    return (2 * residual) & WORD_MASK


def channel_phase(channel, slope):
    return (channel * slope) & WORD_MASK


def table_index(phase):
    return phase >> FRACTION_BITS


def fold(index, table):
    quadrant = index >> 8
    word = table[index & 0xFF]
    cosine = word & 0xFFFF
    sine = word >> 16
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def rotate(real, imaginary, index, table):
    cosine, sine = fold(index, table)
    out_real = (real * cosine + imaginary * sine + ROUND_HALF) >> PRODUCT_SHIFT
    out_imaginary = (imaginary * cosine - real * sine + ROUND_HALF) >> PRODUCT_SHIFT
    return saturate16(out_real), saturate16(out_imaginary)


def rotate_spectrum(channels, slope, table):
    result = []
    for channel, (real, imaginary) in enumerate(channels):
        index = table_index(channel_phase(channel, slope))
        result.append(rotate(real, imaginary, index, table))
    return result


def pack_channel(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_channel(word):
    real = word & 0xFFFF
    imaginary = (word >> 16) & 0xFFFF
    return real - 0x10000 * (real >> 15), imaginary - 0x10000 * (imaginary >> 15)


# Frames and samples

@dataclass
class Frame:
    index: int
    delay: int
    replay: bool
    model_delay: int
    residual: int
    slope: int
    need: int = None

    @property
    def first_sample(self):
        return FRAME_SAMPLES * self.index - self.delay

    @property
    def last_sample(self):
        return self.first_sample + FRAME_SAMPLES - 1

    @property
    def near_limit(self):
        """The bench accepts either decision this close to the limit."""
        return self.need is not None and abs(self.need - HISTORY_LIMIT) <= DECISION_TOLERANCE


def frame_samples(stream, frame):
    """Samples of a frame from the lane's input stream; None where never received."""
    result = []
    for number in range(frame.first_sample, frame.first_sample + FRAME_SAMPLES):
        result.append(stream[number] if 0 <= number < len(stream) else None)
    return result


def frame_beats(samples):
    beats = []
    for i in range(0, len(samples), 2):
        earlier, later = samples[i], samples[i + 1]
        if earlier is None or later is None:
            beats.append(None)
        else:
            beats.append((later << 8) | earlier)
    return beats


def stream_from_beats(beats):
    stream = []
    for beat in beats:
        stream.append(beat & 0xFF)
        stream.append((beat >> 8) & 0xFF)
    return stream


def switch_index(samples_received):
    """Switch index that an epoch event names, from lane 0's received sample count."""
    return samples_received // FRAME_SAMPLES + SWITCH_LEAD


# Delay model

class DelayModel:

    def __init__(self):
        self.delay = 0
        self.rate = 0
        self.pending = None
        self.computed = -1
        self.status = 0

    def load_pending(self, delay, rate, index):
        if index <= self.computed:
            raise ModelError(f"switch index {index} named after index {self.computed} was computed")
        self.pending = (delay & WORD_MASK, signed32(rate), index)

    def advance(self):
        index = self.computed + 1
        if self.pending is not None and self.pending[2] == index:
            delay, self.rate, _ = self.pending
            self.pending = None

            # A pending delay above 512.0 is clamped and flagged like any other saturation.
            if delay > DELAY_LIMIT:
                delay = DELAY_LIMIT
                self.status |= SATURATED_HIGH
        else:
            delay = self.delay + self.rate
            if delay < 0:
                delay = 0
                self.status |= SATURATED_LOW
            elif delay > DELAY_LIMIT:
                delay = DELAY_LIMIT
                self.status |= SATURATED_HIGH
        self.delay = delay
        self.computed = index
        return delay


# Lane

class Lane:

    def __init__(self, table=None):
        self.model = DelayModel()
        self.shadow_delay = 0
        self.shadow_rate = 0
        self.rotate_enable = False
        self.table = list(table) if table is not None else expected_table()
        self.used_delay = None
        self.defer_count = 0
        self.drop_count = 0
        self.events = 0
        self.slopes = deque()

    @property
    def status(self):
        return self.model.status | self.events

    @property
    def next_index(self):
        return self.model.computed + 1

    def epoch(self, index):
        self.model.load_pending(self.shadow_delay, self.shadow_rate, index)

    def frames(self, received=None):
        """Frames for the next index in issue order.

        received is W, the samples received before cycle 64 of the slot in which
        the previous index is sent. It is needed only when a step is due.
        """
        index = self.next_index
        model_delay = self.model.advance()
        target = model_delay >> FRACTION_BITS

        # Reset priming and steady state
        if self.used_delay is None or target == self.used_delay:
            self.used_delay = target
            return [self._frame(index, target, index < REPLAY_FRAMES, model_delay)]

        if index < REPLAY_FRAMES:
            raise ModelError(f"step at index {index}, before any frame can be replayed")
        if received is None:
            raise ModelError(f"step at index {index} needs the received sample count")

        # History need at the decision
        need = received - (FRAME_SAMPLES * (index - REPLAY_FRAMES) - target)
        if need > HISTORY_LIMIT:
            self.events |= STEP_DEFERRED
            self.defer_count = min(self.defer_count + 1, COUNT_LIMIT)
            frame = self._frame(index, self.used_delay, False, model_delay)
            frame.need = need
            return [frame]

        # Step with three replays
        self.used_delay = target
        issued = []
        for replayed in range(index - REPLAY_FRAMES, index):
            issued.append(self._frame(replayed, target, True, model_delay))
        issued.append(self._frame(index, target, False, model_delay))
        for frame in issued:
            frame.need = need
        return issued

    def _frame(self, index, delay, replay, model_delay):
        residual = model_delay - (delay << FRACTION_BITS)
        return Frame(index, delay, replay, model_delay, residual, slope_from_residual(residual))

    def send(self, frame):
        if len(self.slopes) == SLOPE_DEPTH:
            self.events |= QUEUE_OVERFLOW
            return
        self.slopes.append(frame.slope)

    def spectrum(self, channels, replay):
        """Output channels for one returning spectrum, or None if it leaves none."""
        if not self.slopes:
            self.events |= SPECTRUM_DROPPED
            self.drop_count = min(self.drop_count + 1, COUNT_LIMIT)
            return None
        slope = self.slopes.popleft()
        if replay:
            return None
        if not self.rotate_enable:
            return list(channels)
        return rotate_spectrum(channels, slope, self.table)

    def clear_status(self, mask):
        self.model.status &= ~mask
        self.events &= ~mask


class Block:
    """Lanes that share the frame timer's epoch."""

    def __init__(self, lanes=8, table=None):
        self.lanes = [Lane(table) for _ in range(lanes)]

    def epoch(self, samples_received):
        index = switch_index(samples_received)
        for lane in self.lanes:
            lane.epoch(index)
        return index
