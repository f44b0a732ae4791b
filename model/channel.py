import numpy as np

HADAMARD = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, 1, -1, -1],
    [1, -1, -1, 1],
], dtype=np.int64)

SAMPLE_MIN = -64
SAMPLE_MAX = 63


def symbol_levels(symbols):
    """Wire levels (symbols, 4) of 3-bit symbols, b0 in bit 0."""
    symbols = np.asarray(symbols, dtype=np.int64)
    levels = np.zeros(symbols.shape + (4,), dtype=np.int64)
    for bit in range(3):
        sign = np.where((symbols >> bit) & 1, 1, -1)
        levels += 16 * sign[..., None] * HADAMARD[bit + 1]
    return levels


def quantize(values):
    """Round half up and saturate to the 7-bit sample range."""
    rounded = np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)
    return np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX)


class Channel:
    """Per-wire pulse response and wire-to-wire coupling.

    pulse maps a symbol offset (-1 for the pre-cursor, 0 for the main cursor,
    1.. for post-cursors) to a gain.  coupling is a 4x4 matrix applied to the
    wire vector of every symbol; its departure from a multiple of the identity
    converts modes into each other and into the common mode.  The stream is
    taken as periodic, so a cyclic stream needs no start-up.
    """

    def __init__(self, pulse=None, coupling=None, noise=0.0, seed=0):
        self.pulse = dict(pulse) if pulse else {0: 1.0}
        self.coupling = np.eye(4) if coupling is None else np.asarray(coupling, dtype=np.float64)
        self.noise = noise
        self.seed = seed

    def analog(self, levels, cyclic=True):
        levels = np.asarray(levels, dtype=np.float64)
        coupled = levels @ self.coupling.T
        received = np.zeros_like(coupled)
        count = coupled.shape[0]
        for offset, gain in self.pulse.items():
            if cyclic:
                received += gain * np.roll(coupled, offset, axis=0)
            else:
                shifted = np.zeros_like(coupled)
                if offset >= 0:
                    shifted[offset:] = coupled[:count - offset]
                else:
                    shifted[:offset] = coupled[-offset:]
                received += gain * shifted
        if self.noise:
            generator = np.random.default_rng(self.seed)
            received += generator.normal(0.0, self.noise, received.shape)
        return received

    def samples(self, symbols, disturbance=None, cyclic=True):
        """Quantized samples (symbols, 4 wires).  disturbance is added to the
        analog wire values before quantization (designed common-mode steps or
        dead-zone symbols)."""
        received = self.analog(symbol_levels(symbols), cyclic)
        if disturbance is not None:
            received = received + disturbance
        return quantize(received)


def pack_symbol_samples(wire_samples):
    """28-bit value of one symbol: wire w in bits [7w +: 7]."""
    value = 0
    for wire in range(4):
        value |= (int(wire_samples[wire]) & 0x7F) << (7 * wire)
    return value


def pack_word_samples(word_samples):
    """112-bit fe_sample value of four symbols, symbol 0 lowest."""
    value = 0
    for position in range(4):
        value |= pack_symbol_samples(word_samples[position]) << (28 * position)
    return value


def words_from_symbols(symbol_samples, start=0):
    """(words, 4, 4) sample array from a per-symbol array, the first word
    starting at symbol start."""
    symbol_samples = np.asarray(symbol_samples)
    usable = (symbol_samples.shape[0] - start) // 4
    return symbol_samples[start:start + 4 * usable].reshape(usable, 4, 4)
