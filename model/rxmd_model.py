import numpy as np

MARKER_WORD = 0x547
MARKER_SYMBOLS = (7, 0, 5, 2)

COEF_COUNT = 24

# coefficient indices within a set
MATRIX_INDEX = {(0, 1): 0, (0, 2): 1, (1, 0): 2, (1, 2): 3, (2, 0): 4, (2, 1): 5}


def ffe_index(mode, tap):
    return 6 + 3 * mode + tap


def dfe1_index(mode):
    return 15 + 2 * mode


def dfe2_index(mode):
    return 16 + 2 * mode


def level_index(mode):
    return 21 + mode


MATRIX_GROUP = list(range(0, 6))
FFE_GROUP = list(range(6, 15))
DFE_GROUP = list(range(15, 21))
LEVEL_GROUP = list(range(21, 24))

# offsets of the FFE taps: pre-cursor, third and fourth post-cursor
FFE_OFFSETS = (1, -3, -4)

# adapt_cfg fields
CFG_STEP_MASK = 0x07
CFG_MATRIX = 0x08
CFG_FFE = 0x10
CFG_DFE = 0x20
CFG_LEVEL = 0x40
CFG_FREEZE = 0x80
CFG_DEFAULT = 0x7C


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def default_set():
    coefs = [0] * COEF_COUNT
    for mode in range(3):
        coefs[level_index(mode)] = 64
    return coefs


def pack_set(coefs, spare=0):
    """256-bit vector of a coefficient set (spare fills bits 255:240)."""
    vector = 0
    for index, value in enumerate(coefs):
        vector |= (value & 0x3FF) << (10 * index)
    vector |= (spare & 0xFFFF) << 240
    return vector


def unpack_set(vector):
    return [signed(vector >> (10 * index), 10) for index in range(COEF_COUNT)]


def set_words(vector):
    """The four 64-bit coefficient store words of a set, word 0 first."""
    return [(vector >> (64 * word)) & ((1 << 64) - 1) for word in range(4)]


def set_bytes(vector):
    return [(vector >> (8 * address)) & 0xFF for address in range(32)]


def present_coefficients(ffe_taps):
    """Indices the lane uses, absent FFE taps left out."""
    present = list(MATRIX_GROUP)
    for mode in range(3):
        for tap in range(ffe_taps):
            present.append(ffe_index(mode, tap))
    return sorted(present + DFE_GROUP + LEVEL_GROUP)


def symbol_word(symbols):
    word = 0
    for position, symbol in enumerate(symbols):
        word |= (int(symbol) & 7) << (3 * position)
    return word


def word_symbols(word):
    return [(word >> (3 * position)) & 7 for position in range(4)]


def hadamard(samples):
    """Modes and common-mode flags of an (..., 4 wires) sample array."""
    x = np.asarray(samples, dtype=np.int64)
    x0 = x[..., 0]
    x1 = x[..., 1]
    x2 = x[..., 2]
    x3 = x[..., 3]
    modes = np.stack([x0 - x1 + x2 - x3, x0 + x1 - x2 - x3, x0 - x1 - x2 + x3], axis=-1)
    common = x0 + x1 + x2 + x3
    flags = (common > 47) | (common < -48)
    return modes, flags


class LaneResult:
    def __init__(self):
        self.decisions = []
        self.errors = []
        self.dead_zone = []
        self.invalid = []
        self.snapshots = []

    def symbols(self):
        """Decided symbol values (b0 in bit 0) per symbol."""
        out = []
        for signs in self.decisions:
            value = 0
            for mode in range(3):
                if signs[mode] > 0:
                    value |= 1 << mode
            out.append(value)
        return out

    def words(self):
        symbols = self.symbols()
        return [symbol_word(symbols[4 * n:4 * n + 4]) for n in range(len(symbols) // 4)]

    def word_flags(self):
        return [int(any(self.invalid[4 * n:4 * n + 4])) for n in range(len(self.invalid) // 4)]


class LaneModel:
    """Lane datapath from the sample pin to the buffer word, word 0 being
    the first word captured after the recovered-clock reset.

    Words before word 0 have zero samples and +1 decisions and cast no vote.
    error_before_release is the error sign taken for the symbol before word 0
    in the pre-cursor vote, which the specification leaves open.
    """

    def __init__(self, shadow=None, adapt_cfg=CFG_DEFAULT, ffe_taps=3, error_before_release=1):
        if ffe_taps not in (1, 2, 3):
            raise ValueError("ffe_taps is 1, 2 or 3")
        self.shadow = list(shadow) if shadow is not None else default_set()
        self.adapt_cfg = adapt_cfg
        self.ffe_taps = ffe_taps
        self.error_before_release = error_before_release

    def enabled_coefficients(self):
        if self.adapt_cfg & CFG_FREEZE:
            return []
        enabled = []
        if self.adapt_cfg & CFG_MATRIX:
            enabled += MATRIX_GROUP
        if self.adapt_cfg & CFG_FFE:
            for mode in range(3):
                for tap in range(self.ffe_taps):
                    enabled.append(ffe_index(mode, tap))
        if self.adapt_cfg & CFG_DFE:
            enabled += DFE_GROUP
        if self.adapt_cfg & CFG_LEVEL:
            enabled += LEVEL_GROUP
        return enabled

    def run(self, samples):
        """samples: (words, 4 samples, 4 wires) of 7-bit signed values.

        Returns a LaneResult for every word but the last, whose pre-cursor
        needs a following word.
        """
        samples = np.asarray(samples, dtype=np.int64)
        word_count = samples.shape[0]
        modes, common_flags = hadamard(samples)
        step = self.adapt_cfg & CFG_STEP_MASK
        enabled = set(self.enabled_coefficients())
        subtract = set(MATRIX_GROUP) | set(FFE_GROUP)

        accumulators = [value << 6 for value in self.shadow]
        initial = list(self.shadow)
        snapshots = []

        # a vote of word n is in stage 12 eleven edges after its capture, so
        # word n sees votes up to n - 10 at stage 3, n - 7 at stage 6 and
        # n - 5 at stage 8
        def snapshot(word):
            return initial if word < 0 else snapshots[word]

        decoupled = np.zeros((word_count, 4, 3), dtype=np.int64)

        def decouple(word):
            coefs = snapshot(word - 10)
            m = modes[word]
            for mode in range(3):
                total = m[:, mode].copy()
                for other in range(3):
                    if other == mode:
                        continue
                    coef = coefs[MATRIX_INDEX[(mode, other)]]
                    total += (coef * m[:, other]) >> 8
                decoupled[word, :, mode] = np.clip(total, -512, 511)

        def u_at(symbol, mode):
            if symbol < 0:
                return 0
            return int(decoupled[symbol // 4, symbol % 4, mode])

        result = LaneResult()
        decisions = []
        errors = []

        def decision_at(symbol, mode):
            if symbol < 0:
                return 1
            return decisions[symbol][mode]

        def error_at(symbol, mode):
            if symbol < 0:
                return self.error_before_release
            return errors[symbol][mode]

        if word_count:
            decouple(0)
        for word in range(word_count - 1):
            decouple(word + 1)
            ffe_coefs = snapshot(word - 7)
            dfe_coefs = snapshot(word - 5)
            for position in range(4):
                symbol = 4 * word + position
                signs = [0, 0, 0]
                error_signs = [0, 0, 0]
                zone = [False, False, False]
                for mode in range(3):
                    total = u_at(symbol, mode)
                    for tap in range(self.ffe_taps):
                        coef = ffe_coefs[ffe_index(mode, tap)]
                        total += (coef * u_at(symbol + FFE_OFFSETS[tap], mode)) >> 8
                    equalized = saturate(total, 11)
                    tap1 = dfe_coefs[dfe1_index(mode)]
                    tap2 = dfe_coefs[dfe2_index(mode)]
                    level = dfe_coefs[level_index(mode)]
                    half = level >> 1
                    threshold = decision_at(symbol - 1, mode) * tap1 + decision_at(symbol - 2, mode) * tap2
                    above = equalized >= threshold
                    signs[mode] = 1 if above else -1
                    if above:
                        error_high = equalized >= threshold + level
                    else:
                        error_high = equalized >= threshold - level
                    error_signs[mode] = 1 if error_high else -1
                    zone[mode] = (not equalized >= threshold + half) and equalized >= threshold - half
                decisions.append(signs)
                errors.append(error_signs)
                result.dead_zone.append(zone)
                result.invalid.append(bool(common_flags[word, position]) or any(zone))

            votes = [0] * COEF_COUNT
            for position in range(4):
                symbol = 4 * word + position
                for mode in range(3):
                    error = error_at(symbol, mode)
                    for other in range(3):
                        if other != mode:
                            votes[MATRIX_INDEX[(mode, other)]] += error * decision_at(symbol, other)
                    votes[ffe_index(mode, 0)] += error_at(symbol - 1, mode) * decision_at(symbol, mode)
                    votes[ffe_index(mode, 1)] += error * decision_at(symbol - 3, mode)
                    votes[ffe_index(mode, 2)] += error * decision_at(symbol - 4, mode)
                    votes[dfe1_index(mode)] += error * decision_at(symbol - 1, mode)
                    votes[dfe2_index(mode)] += error * decision_at(symbol - 2, mode)
                    votes[level_index(mode)] += error * decision_at(symbol, mode)
            for index in enabled:
                delta = votes[index] << step
                if index in subtract:
                    delta = -delta
                accumulators[index] = saturate(accumulators[index] + delta, 16)
            snapshots.append([value >> 6 for value in accumulators])

        result.decisions = decisions
        result.errors = errors
        result.snapshots = snapshots
        return result


def rotate_words(symbols, flags, rotation, symbol_count=None):
    """Buffer words after symbol rotation: output word w holds symbols
    4(w-1)+rotation .. 4(w-1)+rotation+3 of the lane's stream.

    Symbols before the first word are taken as 7 (all decisions +1) with a
    clear flag.  Returns lists of 12-bit words and flags, one per input word.
    """
    if symbol_count is None:
        symbol_count = len(symbols)
    words = []
    word_flags = []
    for word in range(symbol_count // 4):
        start = 4 * (word - 1) + rotation
        chosen = []
        flag = 0
        for position in range(4):
            symbol = start + position
            if symbol < 0:
                chosen.append(7)
            else:
                chosen.append(symbols[symbol])
                flag |= int(flags[symbol])
        words.append(symbol_word(chosen))
        word_flags.append(flag)
    return words, word_flags


# elastic-buffer peaks of release 1.1, registers of the ECO top
EB_PEAK_LO = 0x028
EB_PEAK_HI = 0x02C
LANES = 8


class EbPeaks:
    """EB_PEAK_LO and EB_PEAK_HI, one core cycle at a time."""

    def __init__(self):
        self.peaks = [0] * LANES

    def core_reset(self):
        self.peaks = [0] * LANES

    def read(self, address):
        first = 0 if address == EB_PEAK_LO else 4
        return sum((self.peaks[first + k] & 0x1F) << (8 * k) for k in range(4))

    def cycle(self, levels, up, write_address=None):
        """levels and up are those that the top takes from each lane in this
        cycle. A write in the same cycle wins over the update of the four
        lanes of its register, and every other lane updates as usual."""
        cleared = set()
        if write_address == EB_PEAK_LO:
            cleared = set(range(0, 4))
        elif write_address == EB_PEAK_HI:
            cleared = set(range(4, 8))
        for lane in range(LANES):
            if lane in cleared:
                self.peaks[lane] = 0
            elif up[lane] and levels[lane] > self.peaks[lane]:
                self.peaks[lane] = levels[lane]
