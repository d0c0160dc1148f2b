"""Receive stream of one polarization pair as carrier recovery delivers it to iqse."""

import math

import numpy as np

SYMBOL_RATE = 28e9
SYMBOLS_PER_CYCLE = 32
LEVEL_SCALE = 8
BLOCK = 4096
INTERPOLATOR_HALF_LENGTH = 8


class Polarization:
    """Transmitter and channel impairments of one polarization.

    skew is the delay of the transmitter's I branch against its Q branch in
    symbols (positive: I lags). quadrature is the angle in radians by which the
    I and Q axes lean towards each other. phase (degrees) and frequency (Hz)
    are the residual carrier left by carrier recovery, and noise is the
    standard deviation per component in LSBs of the 6-bit input.
    """

    def __init__(self, skew=0.0, quadrature=0.0, phase=0.0, frequency=0.0, gain=1.0, noise=0.0):
        self.skew = skew
        self.quadrature = quadrature
        self.phase = phase
        self.frequency = frequency
        self.gain = gain
        self.noise = noise


def windowed_sinc(offsets):
    window = 0.5 * (1.0 + np.cos(np.pi * offsets / (INTERPOLATOR_HALF_LENGTH + 1)))
    return np.sinc(offsets) * window


def cubic(offsets):
    distance = np.abs(offsets)
    inner = 1.5 * distance ** 3 - 2.5 * distance ** 2 + 1.0
    outer = -0.5 * distance ** 3 + 2.5 * distance ** 2 - 4.0 * distance + 2.0
    return np.where(distance <= 1.0, inner, np.where(distance < 2.0, outer, 0.0))


INTERPOLATORS = {"sinc": windowed_sinc, "cubic": cubic}


class Link:
    """16QAM transmitter, skew, residual carrier, noise and the 6-bit quantizer.

    The copy of the block takes symbols 8q to 8q+7 of every 32 (q = copy) and
    their outer neighbours as guards, so slot j of cycle m is stream symbol
    32m + 8q - 1 + j. Every valid cycle consumes 32 symbols.
    """

    def __init__(self, seed, x=None, y=None, copy=1, interpolator="sinc"):
        self.rng = np.random.default_rng(seed)
        self.garbage_rng = np.random.default_rng((seed, 1))
        self.polarizations = (x or Polarization(), y or Polarization())
        self.copy = copy
        self.kernel = INTERPOLATORS[interpolator]
        self.cycle = 0
        # symbol index i of the stream is held at position i + margin
        self.margin = SYMBOLS_PER_CYCLE + INTERPOLATOR_HALF_LENGTH + 2
        self.levels = np.zeros((4, 0), dtype=np.int64)
        self.unit_noise = np.zeros((4, 0))
        self._extend(self.margin)

    @property
    def x(self):
        return self.polarizations[0]

    @property
    def y(self):
        return self.polarizations[1]

    def _extend(self, length):
        while self.levels.shape[1] < length:
            levels = 2 * self.rng.integers(0, 4, size=(4, BLOCK)) - 3
            noise = self.rng.standard_normal(size=(4, BLOCK))
            self.levels = np.concatenate((self.levels, levels), axis=1)
            self.unit_noise = np.concatenate((self.unit_noise, noise), axis=1)

    def _received(self, indices):
        half = INTERPOLATOR_HALF_LENGTH
        self._extend(int(indices.max()) + self.margin + half + 2)
        taps = np.arange(-half, half + 1)
        received = []
        for polarization, settings in enumerate(self.polarizations):
            # I is delayed by half the skew and Q advanced by half, so that the
            # receiver's symbol clock sits midway between them as timing recovery leaves it
            branches = []
            for branch, delay in enumerate((settings.skew / 2.0, -settings.skew / 2.0)):
                weights = self.kernel(taps - delay)
                weights = weights / weights.sum()
                row = self.levels[2 * polarization + branch]
                positions = indices[:, None] - taps[None, :] + self.margin
                branches.append((row[positions] * weights[None, :]).sum(axis=1))
            value_i, value_q = branches
            lean = settings.quadrature / 2.0
            value_i, value_q = (value_i * math.cos(lean) + value_q * math.sin(lean),
                                value_i * math.sin(lean) + value_q * math.cos(lean))
            angle = (math.radians(settings.phase)
                     + 2.0 * math.pi * settings.frequency * indices / SYMBOL_RATE)
            turned = (value_i + 1j * value_q) * np.exp(1j * angle) * settings.gain * LEVEL_SCALE
            noise_i = self.unit_noise[2 * polarization, indices + self.margin]
            noise_q = self.unit_noise[2 * polarization + 1, indices + self.margin]
            noisy_i = turned.real + settings.noise * noise_i
            noisy_q = turned.imag + settings.noise * noise_q
            received.append((np.clip(np.rint(noisy_i), -32, 31).astype(int),
                             np.clip(np.rint(noisy_q), -32, 31).astype(int)))
        return received

    def frames(self, count):
        """Slots 0 to 9 of both polarizations for the next `count` valid cycles."""
        cycles = np.arange(self.cycle, self.cycle + count)
        first = SYMBOLS_PER_CYCLE * cycles + 8 * self.copy - 1
        indices = (first[:, None] + np.arange(10)[None, :]).ravel()
        received = self._received(indices)
        self.cycle += count
        frames = []
        for cycle in range(count):
            part = slice(10 * cycle, 10 * cycle + 10)
            frames.append(tuple(list(zip(received[p][0][part].tolist(), received[p][1][part].tolist()))
                                for p in range(2)))
        return frames

    def garbage(self):
        """Slots of a cycle that carries no symbols."""
        values = self.garbage_rng.integers(-32, 32, size=(2, 10, 2)).tolist()
        return tuple([tuple(pair) for pair in values[p]] for p in range(2))


class UniformLink:
    """Every slot of a cycle carries the same diagonal symbol (v, v) of each polarization.

    The filter then sees one value at k-1, k and k+1 and in both components, so
    the three direct taps and the cross tap of a component take the same
    gradient and move together. levels[p] holds the (positive, negative) value
    of polarization p, and each cycle picks one of the two at random.
    """

    def __init__(self, seed, levels=((16, -17), (16, -17))):
        self.rng = np.random.default_rng(seed)
        self.garbage_rng = np.random.default_rng((seed, 1))
        self.levels = [tuple(pair) for pair in levels]

    def frames(self, count):
        choices = self.rng.integers(0, 2, size=(count, 2)).tolist()
        frames = []
        for choice in choices:
            values = [self.levels[p][choice[p]] for p in range(2)]
            frames.append(tuple([(value, value)] * 10 for value in values))
        return frames

    def garbage(self):
        values = self.garbage_rng.integers(-32, 32, size=(2, 10, 2)).tolist()
        return tuple([tuple(pair) for pair in values[p]] for p in range(2))
