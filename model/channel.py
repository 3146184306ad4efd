import math
import random

WORD_SAMPLES = 16


class Channel:
    def __init__(self, period, seed=0, jitter=0.0, distribution="gaussian", offset=0.0,
                 start=None, pattern="random", level=0, stuck_word=None, step=0.0, step_bits=0):
        if period <= 1.0:
            raise ValueError("period must exceed one sample")
        if distribution not in ("gaussian", "uniform"):
            raise ValueError("distribution must be gaussian or uniform")
        if pattern not in ("random", "alternating", "idle"):
            raise ValueError("pattern must be random, alternating or idle")

        # offset is the relative rate error, positive for a faster channel
        self.period = period / (1.0 + offset)
        self.jitter = jitter
        self.distribution = distribution
        self.pattern = pattern
        self.level = level & 1
        self.stuck_word = stuck_word
        self.step = step
        self.step_bits = step_bits
        self.bit_random = random.Random(2 * seed)
        self.jitter_random = random.Random(2 * seed + 1)
        self.start = self.bit_random.uniform(0.0, self.period) if start is None else start

        # bit k lies between boundaries k and k + 1
        self.bits = []
        self.boundaries = []
        self._add_bit()
        self.current = 0
        self.word_index = 0

    def word(self):
        value = 0
        for i in range(WORD_SAMPLES):
            time = WORD_SAMPLES * self.word_index + i
            while self._boundary(self.current + 1) <= time:
                self.current += 1
            value |= self.bits[self.current] << i
        if self.stuck_word is not None and self.word_index >= self.stuck_word:
            value = 0
        self.word_index += 1
        return value

    def words(self, count):
        return [self.word() for _ in range(count)]

    def _boundary(self, index):
        while len(self.boundaries) <= index:
            self._add_bit()
        return self.boundaries[index]

    def _add_bit(self):
        index = len(self.bits)
        if index == 0:
            self.boundaries.append(-math.inf)
        else:
            boundary = self.start + (index - 1) * self.period + self._noise()

            # every other run of step_bits bits is moved later by step samples, a phase step at each end
            if self.step_bits and (index - 1) // self.step_bits % 2:
                boundary += self.step

            # a step back with jitter could otherwise put a boundary ahead of the one before it
            self.boundaries.append(max(boundary, self.boundaries[-1]))

        if self.pattern == "random":
            bit = self.bit_random.getrandbits(1)
        elif self.pattern == "alternating":
            bit = self.level ^ (index & 1)
        else:
            bit = self.level
        self.bits.append(bit)

    def _noise(self):
        if self.jitter <= 0.0:
            return 0.0
        if self.distribution == "gaussian":
            noise = self.jitter_random.gauss(0.0, self.jitter)
        else:
            width = self.jitter * math.sqrt(3.0)
            noise = self.jitter_random.uniform(-width, width)

        # clipped so that boundaries stay in order
        limit = 0.45 * self.period
        return max(-limit, min(limit, noise))
