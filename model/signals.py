import numpy as np

from fhgw_model import (FFT_POINTS, FREQ_OFFSET, SUBCARRIERS, LONG_CP, SHORT_CP, pilots)

# Complex RMS of a full-band symbol of unit-power REs, in 15-bit LSB. It leaves about
# 19 dB to full scale, so Gaussian peaks of the time signal never clip.
FULL_BAND_RMS = 1700.0


class Channel:
    def __init__(self, taps):
        self.taps = list(taps)

    def response(self, n):
        k = np.asarray(n) - FREQ_OFFSET
        h = np.zeros(len(k), dtype=complex)
        for delay, gain in self.taps:
            h += gain * np.exp(-2j * np.pi * k * delay / FFT_POINTS)
        return h


def random_channel(rng, delay, gain=1.0, echoes=((6, 0.25), (11, 0.12))):
    taps = [(delay, gain * np.exp(2j * np.pi * rng.random()))]
    for offset, level in echoes:
        taps.append((delay + offset, gain * level * np.exp(2j * np.pi * rng.random())))
    return Channel(taps)


class UserSignal:
    def __init__(self, index, start, count, channel, modulation="qpsk"):
        self.index = index
        self.start = start
        self.count = count
        self.channel = channel
        self.modulation = modulation

    def subcarriers(self):
        last = min(self.start + self.count, 273)
        return np.arange(12 * self.start, 12 * last)


def constellation(rng, count, modulation):
    if modulation == "qpsk":
        levels = np.array([-1, 1])
        scale = np.sqrt(2)
    elif modulation == "qam16":
        levels = np.array([-3, -1, 1, 3])
        scale = np.sqrt(10)
    else:
        raise ValueError(modulation)
    re = levels[rng.integers(0, len(levels), count)]
    im = levels[rng.integers(0, len(levels), count)]
    return (re + 1j * im) / scale


def dmrs_grid(users, n_id, n_scid, comb, slot, symbol):
    p_re, p_im = pilots(n_id, n_scid, slot, symbol)
    grid = np.zeros(SUBCARRIERS, dtype=complex)
    for user in users:
        m = np.arange(6 * user.start, 6 * min(user.start + user.count, 273))
        values = (p_re[m] + 1j * p_im[m]).astype(complex)
        if user.index == 1:
            values *= (-1.0) ** m
        n = 2 * m + comb
        grid[n] += values * user.channel.response(n)
    return grid


def data_grid(users, rng):
    grid = np.zeros(SUBCARRIERS, dtype=complex)
    sent = {}
    for user in users:
        n = user.subcarriers()
        values = constellation(rng, len(n), user.modulation)
        sent[user.index] = (n, values)
        grid[n] += values * user.channel.response(n)
    return grid, sent


def time_symbol(grid, rng, level=1.0, snr_db=30.0, long_cp=False):
    bins = np.zeros(FFT_POINTS, dtype=complex)
    bins[(np.arange(SUBCARRIERS) - FREQ_OFFSET) % FFT_POINTS] = grid
    body = np.fft.ifft(bins) * FFT_POINTS / np.sqrt(SUBCARRIERS) * FULL_BAND_RMS * level
    noise_rms = FULL_BAND_RMS * 10 ** (-snr_db / 20)
    body += noise_rms / np.sqrt(2) * (rng.standard_normal(FFT_POINTS)
                                      + 1j * rng.standard_normal(FFT_POINTS))
    cp = LONG_CP if long_cp else SHORT_CP
    return quantize(np.concatenate([body[-cp:], body]))


def noise_samples(rng, count, rms=FULL_BAND_RMS / 30):
    values = rms / np.sqrt(2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(values)


def quantize(values):
    re = np.clip(np.round(values.real), -16384, 16383).astype(np.int64)
    im = np.clip(np.round(values.imag), -16384, 16383).astype(np.int64)
    return (re & 0x7FFF) | ((im & 0x7FFF) << 15)
