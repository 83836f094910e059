import numpy as np

from iqc_model import (
    ANTENNAS,
    ANTENNAS_PER_PARTITION,
    FFT_SIZE,
    ONE,
    STREAMS,
    Tone,
    group_of,
    pack_iq,
    pilot,
    unpack_iq,
    unpack_word,
)

TONES = np.arange(FFT_SIZE) - FFT_SIZE // 2
MIRROR = (-TONES) % FFT_SIZE
MIRROR = np.where(MIRROR >= FFT_SIZE // 2, MIRROR - FFT_SIZE, MIRROR) + FFT_SIZE // 2

CASE_ORDER = [0, 0] + [k for magnitude in range(1, 128) for k in (magnitude, -magnitude)]
# the same count of tones spread over every group pair: index i takes the magnitude
# 128 (i mod 16) + 1 + i / 16, so each pair holds eight mirror pairs
SPREAD_ORDER = [0, 0] + [
    k for index in range(1, 128) for k in (128 * (index % 16) + 1 + index // 16, -(128 * (index % 16) + 1 + index // 16))
]
# pairs that alternate between groups 0 and 1 (mirrors in 31 and 30), so that every pair closes a sum
ALTERNATE_ORDER = [k for index in range(128) for k in (index // 2 + 1 + 128 * (index % 2), -(index // 2 + 1 + 128 * (index % 2)))]
FULL_ORDER = [0, 0] + [k for magnitude in range(1, 2048) for k in (magnitude, -magnitude)] + [-2048, -2048]


def index_of(k):
    return k + FFT_SIZE // 2


def pilot_symbol():
    symbol = np.zeros((STREAMS, FFT_SIZE), complex)
    for stream in range(STREAMS):
        for position, k in enumerate(TONES):
            p_i, p_q = pilot(stream, int(k))
            symbol[stream, position] = complex(p_i, p_q)
    return symbol


def qpsk_symbol(rng, rows=STREAMS):
    return rng.choice([-1.0, 1.0], (rows, FFT_SIZE)) + 1j * rng.choice([-1.0, 1.0], (rows, FFT_SIZE))


def random_complex(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)


def random_phase(rng, shape):
    return np.exp(2j * np.pi * rng.random(shape))


def add_image(signal, image):
    return signal + image * np.conj(signal[..., MIRROR])


class Channel:
    def __init__(
        self,
        seed,
        rx_imbalance=0.05,
        rx_slope=0.0,
        tx_imbalance=0.05,
        taps=1,
        delay=0.0,
        level=3000.0,
        noise=0.0,
    ):
        rng = np.random.default_rng(seed)
        self.rng = rng
        self.level = level
        self.noise = noise

        magnitude = rx_imbalance * (0.5 + 0.5 * rng.random((ANTENNAS, 1)))
        slope = rx_slope * random_complex(rng, (ANTENNAS, 1))
        self.beta = magnitude * random_phase(rng, (ANTENNAS, 1)) * (1 + slope * TONES / (FFT_SIZE // 2))

        magnitude = tx_imbalance * (0.5 + 0.5 * rng.random((STREAMS, 1)))
        self.nu = magnitude * random_phase(rng, (STREAMS, 1)) * np.ones(FFT_SIZE)

        weights = random_complex(rng, (ANTENNAS, STREAMS, taps)) / np.sqrt(taps)
        self.h = np.zeros((ANTENNAS, STREAMS, FFT_SIZE), complex)
        for tap in range(taps):
            rotation = np.exp(-2j * np.pi * TONES * (tap + delay) / FFT_SIZE)
            self.h += weights[:, :, tap, None] * rotation

    def scale(self, factor):
        self.h = self.h * factor
        return self

    def transmit(self, symbol, precompensation=None):
        if precompensation is not None:
            symbol = add_image(symbol, precompensation)
        return add_image(symbol, self.nu)

    def receive(self, sent):
        received = np.einsum("rsk,sk->rk", self.h, sent)
        received = add_image(received, self.beta)
        if self.noise:
            received = received + self.noise * random_complex(self.rng, received.shape)
        return received

    def samples(self, symbol):
        return quantize(self.receive(self.transmit(symbol)) * self.level / 2)


def quantize(values):
    i = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(int)
    q = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(int)
    return i, q


def link_tones(samples, link, order, is_pilot):
    i, q = samples
    tones = []
    for antenna in range(ANTENNAS_PER_PARTITION):
        row = link * ANTENNAS_PER_PARTITION + antenna
        for position, k in enumerate(order):
            column = index_of(k)
            data = pack_iq(int(i[row, column]), int(q[row, column]))
            tones.append(Tone(antenna, k, data, is_pilot, position == len(order) - 1))
    return tones


# image rejection

def word_coefficient(word):
    return complex(*unpack_word(word)[2:]) / ONE


def rx_image_rejection(top, channel, seed, side=1):
    # a symbol on one side only (k > 0 for side 1), so everything that reaches the other side is image
    rng = np.random.default_rng(seed)
    wanted = qpsk_symbol(rng, ANTENNAS) * (side * TONES > 0)
    samples = quantize(add_image(wanted, channel.beta) * channel.level)
    before = []
    after = []
    for link, partition in enumerate(top.partitions):
        out = partition.push(link_tones(samples, link, FULL_ORDER, False))
        for antenna in range(ANTENNAS_PER_PARTITION):
            row = link * ANTENNAS_PER_PARTITION + antenna
            x = samples[0][row] + 1j * samples[1][row]
            before.append(image_rejection(x[side * TONES > 0], x[side * TONES < 0]))
            tones = out[antenna * len(FULL_ORDER):(antenna + 1) * len(FULL_ORDER)]
            y = np.array([complex(*unpack_iq(tone.data)) for tone in tones])
            k = np.array([tone.k for tone in tones])
            after.append(image_rejection(y[side * k > 0], y[side * k < 0]))
    return np.array(before), np.array(after)


def tx_image_rejection(channel, tx_words, seed, side=1):
    rng = np.random.default_rng(seed)
    wanted = qpsk_symbol(rng) * (side * TONES > 0)
    words = np.zeros((STREAMS, FFT_SIZE), complex)
    for stream in range(STREAMS):
        for position, k in enumerate(TONES):
            words[stream, position] = word_coefficient(tx_words[stream * 32 + group_of(int(k))])
    before = []
    after = []
    for precompensation, result in ((None, before), (words, after)):
        sent = channel.transmit(wanted, precompensation)
        for stream in range(STREAMS):
            result.append(image_rejection(sent[stream, side * TONES > 0], sent[stream, side * TONES < 0]))
    return np.array(before), np.array(after)


def image_rejection(wanted, image):
    return 10 * np.log10(np.sum(np.abs(wanted) ** 2) / max(np.sum(np.abs(image) ** 2), 1e-30))
