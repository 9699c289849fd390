# ==============================================================================
# carillon_model.py: bit-exact reference model of the precoder data path
# ==============================================================================

import math

# A complex sample is a tuple (I, Q) of signed integers. Words that hold samples
# are unsigned integers laid out as the ports and memories show them.

SAMPLE_BITS      = 16
WEIGHT_BITS      = 10
WEIGHT_SHIFT     = 9
FRACTION_BITS    = 10
FARROW_K         = 10923
FARROW_SHIFT     = 16
CAPTURE_PAIRS    = 512
CAPTURE_BITS     = 8
PARTIAL_BITS     = 27
ACCUMULATOR_BITS = 40
CHAINS           = 4
LAYERS           = 4
DELAY_WORDS      = 256
MAX_COUNT        = 255

ZERO = (0, 0)


# ------------------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------------------

def round_nearest(value, shift):
    negative = 1 if value < 0 else 0
    return (value + (1 << (shift - 1)) - negative) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def fits(value, bits):
    return saturate(value, bits) == value


def to_signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ------------------------------------------------------------------------------
# Sample and frame words
# ------------------------------------------------------------------------------

def pack_sample(sample):
    real, imag = sample
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_frame(samples):
    word = 0
    for n, sample in enumerate(samples):
        word |= pack_sample(sample) << (32 * n)
    return word


def unpack_frame(word):
    return [unpack_sample(word >> (32 * n)) for n in range(4)]


# ------------------------------------------------------------------------------
# Matrix and calibration tables
# ------------------------------------------------------------------------------

def pack_matrix_entry(column):
    word = 0
    for a, (real, imag) in enumerate(column):
        word |= to_unsigned(real, WEIGHT_BITS) << (20 * a)
        word |= to_unsigned(imag, WEIGHT_BITS) << (20 * a + 10)
    return word


def unpack_matrix_entry(word):
    return [(to_signed(word >> (20 * a), WEIGHT_BITS), to_signed(word >> (20 * a + 10), WEIGHT_BITS))
            for a in range(CHAINS)]


def matrix_words(entry):
    return [entry & 0xFFFFFFFF, (entry >> 32) & 0xFFFFFFFF, (entry >> 64) & 0xFFFF, 0]


def matrix_weights(table, index):
    columns = [unpack_matrix_entry(table[4 * index + l]) for l in range(LAYERS)]
    return [[columns[l][a] for l in range(LAYERS)] for a in range(CHAINS)]


def matrix_entries(weights):
    return [pack_matrix_entry([weights[a][l] for a in range(CHAINS)]) for l in range(LAYERS)]


def pack_cal_entry(delay, fraction):
    return (to_unsigned(fraction, FRACTION_BITS) << 8) | to_unsigned(delay, 8)


def unpack_cal_entry(word):
    return (word & 0xFF, (word >> 8) & 0x3FF)


def cal_state(table, index):
    return [unpack_cal_entry(table[4 * index + c]) for c in range(CHAINS)]


# ------------------------------------------------------------------------------
# Precoder
# ------------------------------------------------------------------------------

def precoder_sums(weights, layers):
    sums = []
    for row in weights:
        real = 0
        imag = 0
        for (weight_real, weight_imag), (sample_real, sample_imag) in zip(row, layers):
            real += weight_real * sample_real - weight_imag * sample_imag
            imag += weight_real * sample_imag + weight_imag * sample_real
        sums.append((real, imag))
    return sums


def precoder_output(value):
    return saturate(round_nearest(value, WEIGHT_SHIFT), SAMPLE_BITS)


def precoder(weights, layers):
    return [(precoder_output(real), precoder_output(imag)) for real, imag in precoder_sums(weights, layers)]


# ------------------------------------------------------------------------------
# Probe
# ------------------------------------------------------------------------------

def build_sine_table():
    table = []
    for k in range(256):
        value = 32767 * math.sin(2 * math.pi * (2 * k + 1) / 2048)
        table.append(int(math.floor(value + 0.5)))
    return table


SINE_TABLE = build_sine_table()


def sine(phase):
    index = (phase >> 14) & 0x3FF
    quadrant = index >> 8
    k = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[k]
    if quadrant == 1:
        return SINE_TABLE[255 - k]
    if quadrant == 2:
        return -SINE_TABLE[k]
    return -SINE_TABLE[255 - k]


def cosine(phase):
    return sine((phase + (1 << 22)) & 0xFFFFFF)


def tone(phase):
    return (cosine(phase), sine(phase))


def probe_phase(frame, frequency):
    return (frame * frequency) & 0xFFFFFF


def probe_sample(phase0, phase1):
    real0, imag0 = tone(phase0)
    real1, imag1 = tone(phase1)
    return ((real0 + real1) >> 1, (imag0 + imag1) >> 1)


def probe_samples(frequency0, frequency1, count):
    return [probe_sample(probe_phase(t, frequency0), probe_phase(t, frequency1)) for t in range(count)]


# ------------------------------------------------------------------------------
# Delay line
# ------------------------------------------------------------------------------

class DelayLine:

    def __init__(self):
        self.memory = [ZERO] * DELAY_WORDS
        self.address = 0
        self.count = 0

    def frame(self, sample, delay, enabled=True):
        self.memory[self.address] = sample

        if self.count >= delay:
            output = self.memory[(self.address - delay) % DELAY_WORDS]
        else:
            output = ZERO

        self.address = (self.address + 1) % DELAY_WORDS
        if not enabled:
            self.count = 0
        elif self.count < MAX_COUNT:
            self.count += 1
        return output


# ------------------------------------------------------------------------------
# Farrow interpolator
# ------------------------------------------------------------------------------

def farrow_powers(fraction):
    power1 = (fraction * FARROW_K) >> 10
    power2 = (fraction ** 2 * FARROW_K) >> 20
    power3 = (fraction ** 3 * FARROW_K) >> 30
    return (power1, power2, power3)


def farrow_subfilters(x0, x1, x2, x3):
    c1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    c2 = 3 * x0 - 6 * x1 + 3 * x2
    c3 = -x0 + 3 * x1 - 3 * x2 + x3
    return (c1, c2, c3)


def farrow_sum(x0, x1, x2, x3, powers):
    c1, c2, c3 = farrow_subfilters(x0, x1, x2, x3)
    power1, power2, power3 = powers
    return (x1 << FARROW_SHIFT) + power1 * c1 + power2 * c2 + power3 * c3


def farrow_output(value):
    return saturate(round_nearest(value, FARROW_SHIFT), SAMPLE_BITS)


def farrow(window, fraction):
    powers = farrow_powers(fraction)
    real = farrow_sum(*[sample[0] for sample in window], powers)
    imag = farrow_sum(*[sample[1] for sample in window], powers)
    return (farrow_output(real), farrow_output(imag))


class FarrowInterpolator:

    def __init__(self):
        self.window = [ZERO] * 4

    def frame(self, sample, fraction):
        self.window = [sample] + self.window[:3]
        return farrow(self.window, fraction)


# ------------------------------------------------------------------------------
# Chain and expected output
# ------------------------------------------------------------------------------

def chain_windows(precoded, delay, chain, count):
    # Farrow output of frame t has x1 from frame t - 1, so one frame more is run
    # and the first window dropped.
    line = DelayLine()
    window = [ZERO] * 4
    for t in range(count + 1):
        sample = precoded[t][chain] if t < len(precoded) else ZERO
        window = [line.frame(sample, delay)] + window[:3]
        if t > 0:
            yield t - 1, window


def expected_lines(layer_frames, weights, calibration, count):
    precoded = [precoder(weights, frame) for frame in layer_frames]

    lines = [[ZERO] * CHAINS for _ in range(count)]
    for chain, (delay, fraction) in enumerate(calibration):
        for k, window in chain_windows(precoded, delay, chain, count):
            lines[k][chain] = farrow(window, fraction)
    return lines


def expected_count(frames):
    return frames + MAX_COUNT + 3


# ------------------------------------------------------------------------------
# Clip counters
# ------------------------------------------------------------------------------

CLIP_LIMIT = 65535


def outside(value):
    return not fits(value, SAMPLE_BITS)


def precoder_clips(weights, layers):
    return [outside(round_nearest(real, WEIGHT_SHIFT)) or outside(round_nearest(imag, WEIGHT_SHIFT))
            for real, imag in precoder_sums(weights, layers)]


def farrow_clips(window, fraction):
    powers = farrow_powers(fraction)
    return any(outside(round_nearest(farrow_sum(*[sample[part] for sample in window], powers), FARROW_SHIFT))
               for part in (0, 1))


def clip_lines(layer_frames, weights, calibration, count):
    # Line k holds the precoder flags of layer frame k and the interpolator
    # flags of expected line k, so a sample that saturates in both parts is one
    # flag.
    precoded = [precoder(weights, frame) for frame in layer_frames]
    lines = [([False] * CHAINS, [False] * CHAINS) for _ in range(count)]
    for k, frame in enumerate(layer_frames[:count]):
        lines[k][0][:] = precoder_clips(weights, frame)
    for chain, (delay, fraction) in enumerate(calibration):
        for k, window in chain_windows(precoded, delay, chain, count):
            lines[k][1][chain] = farrow_clips(window, fraction)
    return lines


def clip_counts(lines):
    precoder_counts = [0] * CHAINS
    farrow_counts = [0] * CHAINS
    for precoder_flags, farrow_flags in lines:
        for chain in range(CHAINS):
            precoder_counts[chain] = min(CLIP_LIMIT, precoder_counts[chain] + precoder_flags[chain])
            farrow_counts[chain] = min(CLIP_LIMIT, farrow_counts[chain] + farrow_flags[chain])
    return precoder_counts, farrow_counts


def pack_clip_line(line):
    precoder_flags, farrow_flags = line
    return sum(flag << chain for chain, flag in enumerate(precoder_flags)) \
        | sum(flag << (4 + chain) for chain, flag in enumerate(farrow_flags))


def unpack_clip_line(word):
    return ([bool(word >> chain & 1) for chain in range(CHAINS)],
            [bool(word >> (4 + chain) & 1) for chain in range(CHAINS)])


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

def round_feedback(value):
    return saturate(round_nearest(value, 4), CAPTURE_BITS)


def round_transmit(value):
    return saturate(round_nearest(value, 8), CAPTURE_BITS)


def capture_pair(fb_data, dac_sample):
    fb_real = to_signed(fb_data, 12)
    fb_imag = to_signed(fb_data >> 12, 12)
    tx_real, tx_imag = dac_sample
    return (round_feedback(fb_real), round_feedback(fb_imag), round_transmit(tx_real), round_transmit(tx_imag))


def pack_pair(pair):
    fb_real, fb_imag, tx_real, tx_imag = pair
    return ((to_unsigned(fb_real, 8) << 24) | (to_unsigned(fb_imag, 8) << 16)
            | (to_unsigned(tx_real, 8) << 8) | to_unsigned(tx_imag, 8))


def unpack_pair(word):
    return (to_signed(word >> 24, 8), to_signed(word >> 16, 8), to_signed(word >> 8, 8), to_signed(word, 8))


def capture_memory(pairs):
    words = [0] * (CAPTURE_PAIRS // 2)
    for n, pair in enumerate(pairs):
        words[n >> 1] |= pack_pair(pair) << (32 * (n & 1))
    return words


# ------------------------------------------------------------------------------
# Correlator
# ------------------------------------------------------------------------------

def correlation(pairs, lag):
    real = 0
    imag = 0
    if lag < CAPTURE_PAIRS:
        for n in range(lag, CAPTURE_PAIRS):
            fb_real, fb_imag = pairs[n][0], pairs[n][1]
            tx_real, tx_imag = pairs[n - lag][2], pairs[n - lag][3]
            real += fb_real * tx_real + fb_imag * tx_imag
            imag += fb_imag * tx_real - fb_real * tx_imag
    return (real, imag)


def correlator_pass(pairs, base_lag, lags):
    if base_lag % 2 or not 0 <= base_lag <= 510:
        raise ValueError("base lag must be even, 0 to 510")
    if len(pairs) != CAPTURE_PAIRS:
        raise ValueError("a pass needs the whole capture")

    partials = [correlation(pairs, base_lag + j) for j in range(lags)]
    for real, imag in partials:
        if not (fits(real, PARTIAL_BITS) and fits(imag, PARTIAL_BITS)):
            raise OverflowError("partial sum exceeds 27 bits")
    return partials


def merge(accumulator, partial, clear):
    if clear:
        return partial
    return saturate(accumulator + partial, ACCUMULATOR_BITS)


def merge_pass(accumulators, partials, clear):
    return [(merge(old[0], new[0], clear), merge(old[1], new[1], clear))
            for old, new in zip(accumulators, partials)]


def accumulator_words(value):
    low = to_unsigned(value, 32)
    high = to_unsigned(to_signed(value >> 32, 8), 32)
    return (low, high)


# ------------------------------------------------------------------------------
# Layer buffers
# ------------------------------------------------------------------------------

READY_LIMIT    = 444
HISTORY_MAX    = 64
BUFFER_SAMPLES = 512
FILL_EDGES     = 3
TAKEN_EDGES    = 2
STEP_MIN       = -128
STEP_MAX       = 127


def layer_ready_after(accepted, read_pointer):
    return accepted - read_pointer < READY_LIMIT


def visible_samples(accept_edges, boundary_edge):
    # Edges are numbered in unheld edges, because a held edge moves no pointer.
    count = 0
    for second in range(1, len(accept_edges), 2):
        if boundary_edge - accept_edges[second] < FILL_EDGES:
            break
        count += 2
    return count


def taken_samples(accept_edges, boundary_edge):
    return sum(1 for edge in accept_edges if boundary_edge - edge >= TAKEN_EDGES)


class LayerReadSide:
    IDLE = "idle"
    FILL = "fill"
    RUN  = "run"

    def __init__(self, start_level=32):
        self.start_level = start_level
        self.state = self.IDLE
        self.pointer = 0
        self.step = None
        self.underrun = False
        self.clamped = False

    def enable(self):
        if self.state == self.IDLE:
            self.state = self.FILL
            self.pointer = 0

    def disable(self):
        self.state = self.IDLE
        self.pointer = 0
        self.step = None

    def request_step(self, step):
        if not STEP_MIN <= step <= STEP_MAX:
            raise ValueError("step out of range")
        if self.state == self.IDLE:
            return False
        if self.step is not None:
            return False
        self.step = step
        return True

    def boundary(self, visible, taken=None):
        # Without the counts of accepted samples, the complete pairs stand in.
        if taken is None:
            taken = visible
        fills = [count - self.pointer for count in visible]

        if self.state == self.IDLE:
            return None

        if self.state == self.FILL:
            if min(fills) < self.start_level:
                return None
            self.state = self.RUN
        elif min(fills) == 0:
            self.underrun = True
            self.state = self.FILL
            return None

        # The boundary that starts reading counts as a Run boundary, so a step
        # pending from the Fill state is applied there.
        read = self.pointer
        advance = 1
        if self.step is not None:
            unread = max(count - read for count in taken)
            history = min(HISTORY_MAX, read + 1, BUFFER_SAMPLES - unread)
            fill = min(fills)
            applied = max(-history, min(fill - 1, self.step))
            if applied != self.step:
                self.clamped = True
            advance += applied
            self.step = None
        self.pointer = read + advance
        return read


def read_schedule(accept_edges, boundary_edges, start_level, steps=None):
    steps = steps or {}
    reader = LayerReadSide(start_level)
    reader.enable()

    schedule = []
    for position, edge in enumerate(boundary_edges):
        if position in steps:
            reader.request_step(steps[position])
        visible = [visible_samples(edges, edge) for edges in accept_edges]
        taken = [taken_samples(edges, edge) for edges in accept_edges]
        schedule.append(reader.boundary(visible, taken))
    return schedule, reader


def first_read_boundary(accept_edges, boundary_edges, start_level):
    schedule, _ = read_schedule(accept_edges, boundary_edges, start_level)
    for edge, read in zip(boundary_edges, schedule):
        if read is not None:
            return edge
    return None
