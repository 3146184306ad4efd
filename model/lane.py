from dataclasses import dataclass

ONE = 4096
HALF = 2048
WORD_SAMPLES = 16
WORD_END = WORD_SAMPLES * ONE
PERIOD_MIN = 4 * ONE
PERIOD_MAX = (1 << 27) - 1
PHASE_MAX = (1 << 28) - 1
ERROR_LIMIT = 8 * ONE
COUNT_MAX = 65535
GAP_MAX = 65535
QUIET_MAX = 65535
LIMITS_MAX = 65535
WINDOW_SUM_MAX = (1 << 32) - 1
WINDOW_EDGES = 64
BINS = 256

CTRL = 0
BIN_SHIFT = 1
LOOP_GAIN = 2
PERIOD = 3
PHASE = 4
LOCK_THRESHOLD = 5
LOCK_TIMEOUT = 6
STATUS = 7
LIMITS = 8


@dataclass
class EdgeStage:
    valid: bool = False
    samples: int = 0
    slots: tuple = ()
    edge_count: int = 0
    last_index: int = 0


@dataclass
class SampleStage:
    valid: bool = False
    loop_valid: bool = False
    update: bool = False
    bin: int = 0
    errors: tuple = ()
    bits: int = 0
    count: int = 0


@dataclass
class FilterStage:
    valid: bool = False
    corr: int = 0
    dper: int = 0
    limited: bool = False
    bits: int = 0
    count: int = 0


@dataclass
class LaneOutput:
    valid: bool = False
    bits: int = 0
    count: int = 0
    lock: bool = False


def first_at_or_after(centres, time):
    return next(j for j, centre in enumerate(centres) if centre >= time)


def clamp(value, low, high):
    return max(low, min(high, value))


class Lane:
    def __init__(self, edge_slots=2):
        if not 2 <= edge_slots <= 4:
            raise ValueError("edge_slots must be 2 to 4")
        self.edge_slots = edge_slots

        # lane registers
        self.enable = False
        self.shift = 0
        self.kp = 3
        self.ki = 10
        self.lock_threshold = 0x0800
        self.lock_timeout = 64
        self.limits = 0

        # nco
        self.period = 16 * ONE
        self.phase = 0
        self.align = True

        # datapath pipeline
        self.input_word = 0
        self.input_valid = False
        self.prev = 0
        self.edge_stage = EdgeStage()
        self.sample_stage = SampleStage()
        self.filter_stage = FilterStage()
        self.lane_output = LaneOutput()
        self.output = (0, 0, 0)
        self.gap = 0
        self.gap_valid = False

        # lock detector
        self.lock = False
        self.window_sum = 0
        self.window_count = 0
        self.quiet = 0

        # histogram
        self.bins = [0] * BINS
        self.pending = [None, None]
        self.frozen = False
        self.hist_sat = False
        self.clearing = False
        self.clear_index = 0
        self._start_clear()

    def write(self, addr, value):
        addr &= 15
        if addr == CTRL:
            enable = bool(value & 1)
            if enable and not self.enable:
                self._restart()
            self.enable = enable
            if value & 2:
                self._start_clear()
        elif addr == BIN_SHIFT:
            self.shift = value & 7
            self._start_clear()
        elif addr == LOOP_GAIN:
            self.kp = value & 15
            self.ki = (value >> 8) & 15
        elif addr == PERIOD:
            self.period = max(value & PERIOD_MAX, PERIOD_MIN)
            self.align = True
        elif addr == LOCK_THRESHOLD:
            self.lock_threshold = value & 0xFFFF
        elif addr == LOCK_TIMEOUT:
            self.lock_timeout = value & 0xFFFF
        elif addr == LIMITS:
            self.limits = 0

    def read(self, addr):
        addr &= 15
        if addr == CTRL:
            return int(self.enable) | int(self.clearing) << 1
        if addr == BIN_SHIFT:
            return self.shift
        if addr == LOOP_GAIN:
            return self.kp | self.ki << 8
        if addr == PERIOD:
            return self.period
        if addr == PHASE:
            return self.phase
        if addr == LOCK_THRESHOLD:
            return self.lock_threshold
        if addr == LOCK_TIMEOUT:
            return self.lock_timeout
        if addr == STATUS:
            return (int(self.lock) | int(self.hist_sat) << 1 | int(self.clearing) << 2
                    | int(self.align) << 3 | int(self.enable) << 4)
        if addr == LIMITS:
            return self.limits
        return 0

    def hist(self):
        return list(self.bins)

    def freeze(self, state):
        if self.frozen and not state:
            self.hist_sat = False
        self.frozen = bool(state)

    def read_clear(self, bin):
        if not self.frozen or self.clearing:
            return 0
        value = self.bins[bin]
        self.bins[bin] = 0
        return value

    def step(self, word):
        shown = self.output

        # partition output register, forced to zero while disabled
        lane_output = self.lane_output
        if self.enable and lane_output.valid:
            self.output = (lane_output.bits, lane_output.count, int(lane_output.lock))
        else:
            self.output = (0, 0, 0)

        sample_stage = self.sample_stage
        self._clock_histogram(self.enable and sample_stage.valid and sample_stage.update, sample_stage.bin)

        if self.enable:
            self._clock_datapath(word & 0xFFFF)
        return shown

    def _restart(self):
        self.input_valid = False
        self.edge_stage = EdgeStage()
        self.sample_stage = SampleStage()
        self.filter_stage = FilterStage()
        self.lane_output = LaneOutput()
        self.prev = 0
        self.gap_valid = False
        self.align = True
        self._clear_lock()

    def _clear_lock(self):
        self.lock = False
        self.window_sum = 0
        self.window_count = 0
        self.quiet = 0

    def _start_clear(self):
        self.clearing = True
        self.clear_index = 0
        self.pending = [None, None]
        self.gap_valid = False
        self.hist_sat = False

    def _clock_histogram(self, request, bin):
        issue = None
        if request and not (self.frozen or self.hist_sat or self.clearing):
            issue = bin

        # write of the update issued two cycles ago
        due = self.pending[0]
        if due is not None:
            value = min(self.bins[due] + 1, COUNT_MAX)
            self.bins[due] = value
            if value == COUNT_MAX:
                self.hist_sat = True
        self.pending = [self.pending[1], issue]

        if self.clearing:
            self.bins[self.clear_index] = 0
            self.clear_index += 1
            self.clearing = self.clear_index < BINS

    def _clock_datapath(self, word):
        centres = [self.phase + j * self.period for j in range(5)]

        lane_output = LaneOutput(self.filter_stage.valid, self.filter_stage.bits,
                                 self.filter_stage.count, self.lock)
        filter_stage = self._filter(self.sample_stage)
        sample_stage, aligning = self._sample(self.edge_stage, centres)
        self._update_nco(centres, aligning)
        edge_stage = self._find_edges()

        self.lane_output = lane_output
        self.filter_stage = filter_stage
        self.sample_stage = sample_stage
        self.edge_stage = edge_stage
        self.input_word = word
        self.input_valid = True

    def _find_edges(self):
        if not self.input_valid:
            return EdgeStage()
        word = self.input_word
        edges = (word ^ ((word << 1) | self.prev)) & 0xFFFF
        indices = [i for i in range(WORD_SAMPLES) if edges >> i & 1]
        self.prev = word >> 15
        last_index = indices[-1] if indices else 0
        return EdgeStage(True, word, tuple(indices[:self.edge_slots]), len(indices), last_index)

    def _sample(self, edge_stage, centres):
        if not edge_stage.valid:
            return SampleStage(), False
        period = self.period

        # bit centres in this word
        count = 0
        if not self.align:
            count = sum(1 for centre in centres[:4] if centre < WORD_END)
        bits = 0
        for j in range(count):
            bits |= (edge_stage.samples >> (centres[j] >> 12) & 1) << j

        # phase error of each slot
        errors = []
        for index in edge_stage.slots:
            time = (index << 12) - HALF
            nearest = centres[first_at_or_after(centres, time)]
            errors.append(clamp(time + (period >> 1) - nearest, -ERROR_LIMIT, ERROR_LIMIT))

        # interval and bin
        update = False
        bin = 0
        if edge_stage.edge_count:
            interval = min(self.gap + edge_stage.slots[0], GAP_MAX)
            update = self.gap_valid
            bin = min(interval >> self.shift, BINS - 1)
            self.gap = WORD_SAMPLES - edge_stage.last_index
            self.gap_valid = True
        else:
            self.gap = min(self.gap + WORD_SAMPLES, GAP_MAX)

        aligning = self.align and bool(edge_stage.slots)
        stage = SampleStage(True, not self.align, update, bin, tuple(errors), bits, count)
        return stage, aligning

    def _filter(self, stage):
        if not (stage.valid and stage.loop_valid):
            return FilterStage(stage.valid, 0, 0, False, stage.bits, stage.count)
        error_sum = sum(stage.errors)
        limit = self.period >> 1
        proportional = error_sum >> self.kp
        corr = clamp(proportional, -limit, limit)
        dper = error_sum >> self.ki
        self._detect_lock(stage)
        return FilterStage(True, corr, dper, corr != proportional, stage.bits, stage.count)

    def _detect_lock(self, stage):
        if stage.errors:
            self.window_sum = min(self.window_sum + sum(abs(error) for error in stage.errors), WINDOW_SUM_MAX)
            self.window_count += len(stage.errors)
            if self.window_count >= WINDOW_EDGES:
                self.lock = (self.window_sum >> 6) < self.lock_threshold
                self.window_sum = 0
                self.window_count = 0
            self.quiet = 0
            return
        self.quiet = min(self.quiet + stage.count, QUIET_MAX)
        if self.quiet > self.lock_timeout:
            self.lock = False
            self.window_sum = 0
            self.window_count = 0

    def _update_nco(self, centres, aligning):
        period = self.period

        # alignment to the first edge
        if aligning:
            first = (self.edge_stage.slots[0] << 12) - HALF + (period >> 1)
            aligned = [first + j * period for j in range(5)]
            self.phase = aligned[first_at_or_after(aligned, WORD_END)] - WORD_END
            self.align = False
            self._clear_lock()
            return

        base = centres[first_at_or_after(centres, WORD_END)] - WORD_END
        if self.align:
            self.phase = base
            return

        # tracking
        limited = self.filter_stage.limited
        phase = base + self.filter_stage.corr
        if phase < 0:
            phase = 0
            limited = True
        self.phase = min(phase, PHASE_MAX)
        period += self.filter_stage.dper
        if not PERIOD_MIN <= period <= PERIOD_MAX:
            period = clamp(period, PERIOD_MIN, PERIOD_MAX)
            limited = True
        self.period = period
        if limited:
            self.limits = min(self.limits + 1, LIMITS_MAX)
