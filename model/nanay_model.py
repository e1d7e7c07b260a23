import numpy as np

PN_MASK = 0x7FFF
PN_PERIOD = 32768
HALF_CHIPS = 512
HALF_BEATS = 1024
WORDS = 256
STROBE_CHIPS = 128
BURST_FIRST_CHIP = 208
BURST_LAST_CHIP = 303

MODE_SEARCH = 0
MODE_FINGER = 1
MODE_EVDO_SEARCH = 2
MODE_EVDO_FINGER = 3

KIND_ENERGY = 0
KIND_FINGER_ANT0 = 1
KIND_FINGER_ANT1 = 2

U32_MAX = (1 << 32) - 1
EL_MAX = (1 << 23) - 1
EL_MIN = -(1 << 23)
POSITION_MASK = (1 << 18) - 1
MAX_BINS = 128


# BIT HELPERS
def bit(value, index):
    return (value >> index) & 1


def parity(value):
    return bin(value).count("1") & 1


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def unsigned(value, width):
    return value & ((1 << width) - 1)


# PN CODES
# The standard short codes: the taps of a 15-stage linear sequence, with a 0 inserted after its
# run of 14 zeros. The extra term is set on the all-zero window of the 14 other stages.
I_FORWARD_TAPS = (1, 5, 6, 7, 9, 14)
I_BACK_TAPS = (0, 2, 6, 7, 8, 10)
Q_FORWARD_TAPS = (2, 3, 4, 8, 9, 10, 11, 14)
Q_BACK_TAPS = (0, 3, 4, 5, 9, 10, 11, 12)
INSERTED_ZERO = 0x0000                          # state of the inserted chip
BEFORE_ZERO = 0x4000                            # a 1 and then 14 zeros
HALF_JUMP = 512


def _forward(state, taps):
    feedback = int(state & 0x3FFF == 0)
    for tap in taps:
        feedback ^= bit(state, tap)
    return ((state << 1) & PN_MASK) | feedback


def _back(state, taps):
    feedback = int(state >> 1 == 0)
    for tap in taps:
        feedback ^= bit(state, tap)
    return (state >> 1) | (feedback << 14)


def pn_i_forward(state):
    return _forward(state, I_FORWARD_TAPS)


def pn_i_back(state):
    return _back(state, I_BACK_TAPS)


def pn_q_forward(state):
    return _forward(state, Q_FORWARD_TAPS)


def pn_q_back(state):
    return _back(state, Q_BACK_TAPS)


def pn_steps(state, count, step):
    for _ in range(count):
        state = step(state)
    return state


# The inserted zero makes the step nonlinear, so a jump is read from the period's order of
# states rather than from a matrix power.
class _Period:
    def __init__(self, step):
        self.order = []
        state = 1
        for _ in range(PN_PERIOD):
            self.order.append(state)
            state = step(state)
        self.position = {state: index for index, state in enumerate(self.order)}

    def advance(self, state, count):
        return self.order[(self.position[state] + count) % PN_PERIOD]


_periods = {}


def _period(step):
    if step not in _periods:
        _periods[step] = _Period(step)
    return _periods[step]


def pn_i_jump(state):
    return _period(pn_i_forward).advance(state & PN_MASK, HALF_JUMP)


def pn_q_jump(state):
    return _period(pn_q_forward).advance(state & PN_MASK, HALF_JUMP)


def pn_position(state, step):
    """Chips from state 0x0001 to the state, along the code that step advances."""
    return _period(step).position[state & PN_MASK]


def pn_state(position, step):
    return _period(step).order[position % PN_PERIOD]


def pn_chips(state, count, step):
    """Chip bits 0..count-1 from the state of chip 0 (bit 0 is +1, bit 1 is -1)."""
    chips = np.zeros(count, dtype=np.int64)
    for n in range(count):
        chips[n] = state & 1
        state = step(state)
    return chips


def chip_sign(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


# WALSH
def walsh_chip(index, count):
    return parity(index & count & 0x3F)


def walsh_chips(index, first_count, length):
    return np.array([walsh_chip(index, (first_count + n) & 0x3F) for n in range(length)], dtype=np.int64)


# GRANT WORD
def grant_word(lane, mode, pn_i, pn_q, walsh, walsh_cnt, phase, segment, tag, nc_shift):
    return (
        (lane & 0xFF)
        | (mode & 3) << 8
        | (pn_i & PN_MASK) << 10
        | (pn_q & PN_MASK) << 25
        | (walsh & 0x3F) << 40
        | (walsh_cnt & 0x3F) << 46
        | (phase & 1) << 52
        | (segment & 3) << 53
        | (tag & 0xFFFF) << 55
        | (nc_shift & 0xF) << 71
    )


def grant_fields(word):
    return dict(
        lane=word & 0xFF,
        mode=(word >> 8) & 3,
        pn_i=(word >> 10) & PN_MASK,
        pn_q=(word >> 25) & PN_MASK,
        walsh=(word >> 40) & 0x3F,
        walsh_cnt=(word >> 46) & 0x3F,
        phase=(word >> 52) & 1,
        segment=(word >> 53) & 3,
        tag=(word >> 55) & 0xFFFF,
        nc_shift=(word >> 71) & 0xF,
    )


def search_tag(h, window_parity):
    return (window_parity & 1) << 15 | (h & 0xFFF)


def finger_tag(finger, sub):
    return (sub & 3) << 4 | (finger & 0xF)


# RESULT WORD
def result_word(value, tag, lane, kind):
    return (value & U32_MAX) | (tag & 0xFFFF) << 32 | (lane & 0xFF) << 48 | (kind & 3) << 56


def result_fields(word):
    return dict(
        value=word & U32_MAX,
        tag=(word >> 32) & 0xFFFF,
        lane=(word >> 48) & 0xFF,
        kind=(word >> 56) & 3,
    )


def pack_pair(low, high):
    return unsigned(low, 16) | unsigned(high, 16) << 16


def unpack_pair(value):
    return wrap(value & 0xFFFF, 16), wrap((value >> 16) & 0xFFFF, 16)


# SAMPLES AND BROADCAST WORDS
# A half is an int array [1024 beats, 2 antennas, 2 (I, Q)] of 8-bit values.
def sample_beat(samples, beat):
    word = 0
    for antenna in range(2):
        word |= unsigned(int(samples[beat, antenna, 0]), 8) << (16 * antenna)
        word |= unsigned(int(samples[beat, antenna, 1]), 8) << (16 * antenna + 8)
    return word


def broadcast_words(samples):
    words = []
    for w in range(WORDS):
        word = 0
        for antenna in range(2):
            for b in range(4):
                beat = 4 * w + b
                pair = unsigned(int(samples[beat, antenna, 0]), 8) | unsigned(int(samples[beat, antenna, 1]), 8) << 8
                word |= pair << (64 * antenna + 16 * b)
        words.append(word)
    return words


def samples_from_words(words):
    samples = np.zeros((HALF_BEATS, 2, 2), dtype=np.int64)
    for w, word in enumerate(words):
        for antenna in range(2):
            for b in range(4):
                pair = (word >> (64 * antenna + 16 * b)) & 0xFFFF
                samples[4 * w + b, antenna, 0] = wrap(pair & 0xFF, 8)
                samples[4 * w + b, antenna, 1] = wrap(pair >> 8, 8)
    return samples


# CORRELATOR LANE
def segment_chips(segment):
    return (128, 256, 512)[segment]


def dump(acc, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    return saturate((acc + rounding) >> shift, 16)


def lane_chip_terms(samples, pn_i, pn_q, walsh, walsh_cnt, phase):
    """Per-chip despread terms [512, antenna, I/Q] for one lane."""
    p_i = chip_sign(pn_chips(pn_i, HALF_CHIPS, pn_i_forward))
    p_q = chip_sign(pn_chips(pn_q, HALF_CHIPS, pn_q_forward))
    w = chip_sign(walsh_chips(walsh, walsh_cnt, HALF_CHIPS))
    beats = 2 * np.arange(HALF_CHIPS) + (phase & 1)
    terms = np.zeros((HALF_CHIPS, 2, 2), dtype=np.int64)
    for antenna in range(2):
        sample_i = samples[beats, antenna, 0].astype(np.int64)
        sample_q = samples[beats, antenna, 1].astype(np.int64)
        terms[:, antenna, 0] = w * (sample_i * p_i + sample_q * p_q)
        terms[:, antenna, 1] = w * (sample_q * p_i - sample_i * p_q)
    return terms


def accumulate(terms, first, last):
    """19-bit accumulators over chips first..last, as (I0, Q0, I1, Q1)."""
    sums = terms[first:last + 1].sum(axis=0)
    return tuple(wrap(int(sums[antenna, part]), 19) for antenna in range(2) for part in range(2))


def lane_dumps(samples, mode, pn_i, pn_q, walsh, walsh_cnt, phase, segment):
    """Dumped 16-bit sums (I0, Q0, I1, Q1) of each segment of the pass."""
    terms = lane_chip_terms(samples, pn_i, pn_q, walsh, walsh_cnt, phase)
    if mode in (MODE_EVDO_SEARCH, MODE_EVDO_FINGER):
        sums = accumulate(terms, BURST_FIRST_CHIP, BURST_LAST_CHIP)
        return [tuple(dump(acc, 0) for acc in sums)]
    if mode == MODE_FINGER:
        segment = 2
    length = segment_chips(segment)
    shift = {128: 0, 256: 1, 512: 2}[length]
    dumps = []
    for first in range(0, HALF_CHIPS, length):
        sums = accumulate(terms, first, first + length - 1)
        dumps.append(tuple(dump(acc, shift) for acc in sums))
    return dumps


# ENERGY UNIT
def segment_energy(dumped):
    return sum(value * value for value in dumped)


def noncoherent_sum(dumps, nc_shift):
    total = 0
    for dumped in dumps:
        total = min(total + (segment_energy(dumped) >> nc_shift), U32_MAX)
    return total


def lane_results(samples, grant):
    """Result words of one granted lane for a pass over the given half."""
    g = grant_fields(grant)
    if g["segment"] == 3:
        return []
    dumps = lane_dumps(samples, g["mode"], g["pn_i"], g["pn_q"], g["walsh"], g["walsh_cnt"], g["phase"], g["segment"])
    if g["mode"] in (MODE_SEARCH, MODE_EVDO_SEARCH):
        return [result_word(noncoherent_sum(dumps, g["nc_shift"]), g["tag"], g["lane"], KIND_ENERGY)]
    i0, q0, i1, q1 = dumps[-1]
    return [
        result_word(pack_pair(i0, q0), g["tag"], g["lane"], KIND_FINGER_ANT0),
        result_word(pack_pair(i1, q1), g["tag"], g["lane"], KIND_FINGER_ANT1),
    ]


def pass_results(samples, grants):
    """Result words of a pass. A later grant for a lane replaces an earlier one, and segment 3 leaves it idle."""
    final = {}
    for grant in grants:
        final[grant_fields(grant)["lane"]] = grant
    results = []
    for grant in final.values():
        results += lane_results(samples, grant)
    return results


# ENERGY COMPRESSION
def compress(energy):
    energy = min(max(energy, 0), U32_MAX)
    if energy < 2048:
        return energy
    top = energy.bit_length() - 1
    return ((top - 10) << 11) | ((energy >> (top - 11)) & 0x7FF)


# PEAK SORTER
def peak_word(delay, energy, rank, last):
    return (delay & 0xFFFF) | (energy & 0xFFFF) << 16 | (rank & 0xF) << 32 | (last & 1) << 36


def peak_fields(word):
    return dict(delay=word & 0xFFFF, energy=(word >> 16) & 0xFFFF, rank=(word >> 32) & 0xF, last=(word >> 36) & 1)


def _better(a, b):
    """a and b are (c, h); larger c wins, then the smaller h."""
    return a[0] > b[0] or (a[0] == b[0] and a[1] < b[1])


def peak_list(results, start, bin_shift, bin_thr):
    """results: iterable of (h, noncoherent sum). Returns the peak link words."""
    threshold = max(bin_thr, 1)
    bins = {}
    for h, energy in results:
        index = h >> bin_shift
        if index >= MAX_BINS:
            raise ValueError("hypothesis %d falls in bin %d, beyond the %d bins of a window" % (h, index, MAX_BINS))
        c = compress(energy)
        if c < threshold:
            continue
        if index not in bins or _better((c, h), bins[index]):
            bins[index] = (c, h)
    best = sorted(bins.values(), key=lambda entry: (-entry[0], entry[1]))[:16]
    if not best:
        return [peak_word(0, 0, 0, 1)]
    return [
        peak_word(start + h, c, rank, int(rank == len(best) - 1))
        for rank, (c, h) in enumerate(best)
    ]


# FINGER DATAPATH
class FingerState:
    def __init__(self, position, evdo=False):
        self.position = position & POSITION_MASK
        self.evdo = evdo
        self.filt = [[0, 0], [0, 0]]                # [antenna][I, Q]
        self.el = 0


def interpolate(first, second, fraction):
    return ((4 - fraction) * first + fraction * second) >> 2


def power(pair):
    return pair[0] * pair[0] + pair[1] * pair[1]


def finger_update(state, sums, alpha, el_shift, el_thr_high):
    """One finger update from sums[sub][antenna] = (I, Q); returns (report fields, drc signal, drc noise).

    el_thr_high is the register field, so the threshold is el_thr_high << 8.
    """
    fraction = state.position & 3
    threshold = (el_thr_high & 0xFF) << 8
    early_late = 0
    signal = 0
    noise = 0
    for antenna in range(2):
        early = [interpolate(sums[0][antenna][part], sums[1][antenna][part], fraction) for part in range(2)]
        ontime = [interpolate(sums[1][antenna][part], sums[2][antenna][part], fraction) for part in range(2)]
        late = [interpolate(sums[2][antenna][part], sums[3][antenna][part], fraction) for part in range(2)]
        previous = state.filt[antenna]
        signal += power(ontime)
        noise += power([ontime[part] - previous[part] for part in range(2)])
        state.filt[antenna] = [wrap(previous[part] + ((ontime[part] - previous[part]) >> alpha), 16) for part in range(2)]
        early_late += power(early) - power(late)

    state.el = max(EL_MIN, min(EL_MAX, state.el + (early_late >> el_shift)))
    if state.el > threshold:
        state.position = (state.position - 1) & POSITION_MASK
        state.el = 0
    elif state.el < -threshold:
        state.position = (state.position + 1) & POSITION_MASK
        state.el = 0
    return signal, noise


def finger_report(finger, state):
    word = (finger & 0xF) | (state.position & POSITION_MASK) << 4
    fields = (state.filt[0][0], state.filt[0][1], state.filt[1][0], state.filt[1][1])
    for index, value in enumerate(fields):
        word |= unsigned(value, 16) << (22 + 16 * index)
    return word


# DRC ESTIMATOR
def drc_report(signal, noise, drc_noise, thresholds, slot):
    """One slot's report. signal and noise are the slot's sums; thresholds are 16-bit signed."""
    sinr = compress(min(signal, U32_MAX)) - compress(min(noise + drc_noise, U32_MAX))
    if signal == 0:
        index = 0
    else:
        index = min(15, sum(1 for threshold in thresholds if wrap(threshold, 16) <= sinr))
    return (index & 0xF) | unsigned(saturate(sinr, 16), 16) << 4 | (slot & 0xF) << 20


def drc_fields(word):
    return dict(drc=word & 0xF, sinr=wrap((word >> 4) & 0xFFFF, 16), slot=(word >> 20) & 0xF)


# SIGNAL GENERATOR
class NoiseSource:
    """xorshift32 with a sum of four uniforms, so streams never depend on numpy's generators."""

    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1

    def uniform(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x / 4294967296.0

    def gauss(self, sigma):
        return (sum(self.uniform() for _ in range(4)) - 2.0) * sigma * 1.7320508


def code_chips(pn_i, pn_q, first, last):
    """Chip signs for chips first..last (first may be negative) from the states of chip 0."""
    back_i, back_q = pn_i, pn_q
    for _ in range(-first if first < 0 else 0):
        back_i = pn_i_back(back_i)
        back_q = pn_q_back(back_q)
    start_i = back_i if first < 0 else pn_steps(pn_i, first, pn_i_forward)
    start_q = back_q if first < 0 else pn_steps(pn_q, first, pn_q_forward)
    count = last - first + 1
    return chip_sign(pn_chips(start_i, count, pn_i_forward)), chip_sign(pn_chips(start_q, count, pn_q_forward))


def pilot_half(pn_i, pn_q, delay_eighths, amplitudes=(100, 100), rotations=(0.0, 0.0), sigma=0.0, seed=1,
               paths=None):
    """Samples of one half: pilot chips (I + jQ) with a triangular pulse, per antenna.

    pn_i/pn_q are the code states of the half's chip 0 at zero delay. Beat b sees chip position
    (4b - delay_eighths) / 8. paths adds further (delay_eighths, amplitude scale) rays.
    """
    rays = [(delay_eighths, 1.0)] + list(paths or [])
    largest = max(delay for delay, _ in rays)
    smallest = min(delay for delay, _ in rays)
    first = -(largest // 8) - 2
    last = HALF_CHIPS + 2 - min(0, smallest // 8)
    code_i, code_q = code_chips(pn_i, pn_q, first, last)
    noise = NoiseSource(seed)
    samples = np.zeros((HALF_BEATS, 2, 2), dtype=np.int64)
    for antenna in range(2):
        turn = np.exp(1j * np.deg2rad(rotations[antenna]))
        for beat in range(HALF_BEATS):
            value = 0j
            for delay, scale in rays:
                position = (4 * beat - delay) / 8.0
                chip = int(np.floor(position))
                weight = position - chip
                here = complex(code_i[chip - first], code_q[chip - first])
                after = complex(code_i[chip + 1 - first], code_q[chip + 1 - first])
                value += scale * ((1 - weight) * here + weight * after)
            value *= amplitudes[antenna] * turn
            if sigma:
                value += complex(noise.gauss(sigma), noise.gauss(sigma))
            samples[beat, antenna, 0] = max(-128, min(127, int(np.round(value.real))))
            samples[beat, antenna, 1] = max(-128, min(127, int(np.round(value.imag))))
    return samples


def noise_half(sigma, seed):
    noise = NoiseSource(seed)
    samples = np.zeros((HALF_BEATS, 2, 2), dtype=np.int64)
    for beat in range(HALF_BEATS):
        for antenna in range(2):
            for part in range(2):
                samples[beat, antenna, part] = max(-128, min(127, int(round(noise.gauss(sigma)))))
    return samples


def hypothesis_states(pn_i, pn_q, start, h):
    """PN states of hypothesis h from the chip-0 states at delay start (start is even)."""
    back = h >> 1
    return pn_steps(pn_i, back, pn_i_back), pn_steps(pn_q, back, pn_q_back)
