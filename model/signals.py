import numpy as np

from registers import AV

SAMPLE_RATE = (75e6, 50e6)
BAND = ((1.8e6, 30e6), (2e6, 24e6))
REPETITIONS = 10


def band_bins(points, rate):
    spacing = SAMPLE_RATE[rate] / points
    low, high = BAND[rate]
    return np.arange(int(np.ceil(low / spacing)), int(high / spacing) + 1)


def multitone(points, bins, phases, times):
    """Sum of cosines of period `points`, unit rms."""
    angle = 2 * np.pi * np.outer(times, bins) / points + phases
    signal = np.cos(angle).sum(axis=1)
    return signal / np.sqrt(len(bins) / 2)


def preamble(lag, rate, phase_seed, sfo_ppm=0.0):
    """Nine periods of one carrier-phase set and a last period of another.

    The autocorrelator arms on the repetitions, and the matched filter, whose
    template is cut from the end, peaks once at the last sample. A sample clock
    offset stretches the period to lag * (1 + sfo) received samples."""
    generator = np.random.default_rng(phase_seed)
    bins = band_bins(lag, rate)
    repeated = generator.uniform(0, 2 * np.pi, len(bins))
    final = generator.uniform(0, 2 * np.pi, len(bins))
    stretch = 1 + sfo_ppm * 1e-6
    length = int(round(REPETITIONS * lag * stretch))
    times = np.arange(length) / stretch
    last = times >= (REPETITIONS - 1) * lag
    signal = multitone(lag, bins, repeated, times)
    signal[last] = multitone(lag, bins, final, times[last])
    return signal


def ofdm_body(generator, points, rate):
    bins = band_bins(points, rate)
    spectrum = np.zeros(points // 2 + 1, dtype=complex)
    spectrum[bins] = np.exp(1j * np.pi / 2 * generator.integers(0, 4, len(bins)) + 1j * np.pi / 4)
    body = np.fft.irfft(spectrum, points)
    return body / np.sqrt(np.mean(body ** 2))


def with_guard(body, guard):
    points = len(body)
    start = points - guard % points
    prefix = [body[(start + i) % points] for i in range(guard)]
    return np.concatenate([np.array(prefix, dtype=body.dtype), body])


def through_channel(signal, taps):
    return np.convolve(signal, taps)[:len(signal)]


def quantize(signal, bits=12):
    high = (1 << (bits - 1)) - 1
    return np.clip(np.round(signal), -high - 1, high).astype(np.int64)


def template_from(received_preamble, taps):
    """Last `taps` samples of the received preamble, reversed and scaled to 4 bits."""
    tail = np.asarray(received_preamble[-taps:])[::-1]
    scaled = np.round(7 * tail / np.max(np.abs(tail)))
    return [int(v) for v in np.clip(scaled, -8, 7)]


def noise(generator, length, rms):
    return generator.normal(0, rms, length)


def transmit_symbol(generator, points, rate, rms):
    return [int(v) for v in quantize(rms * ofdm_body(generator, points, rate))]


def lowpass_coefficients(cutoff):
    """Eight coefficients of a 16-tap symmetric Hamming-window lowpass with unit DC gain.

    cutoff is a fraction of the sample rate."""
    n = np.arange(16) - 7.5
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.hamming(16)
    taps /= taps.sum()
    coefficients = [int(v) for v in np.round(taps[:8] * 2048)]
    coefficients[7] += 1024 - sum(coefficients)
    return coefficients


def gain_factor(gain):
    """Amplifier gain of the synthetic converter, 0.5 dB a code, 0 dB at code 63."""
    return 10 ** ((gain - 63) * 0.5 / 20)


RATE_NAMES = {AV: 'AV', 1: 'G.hn'}
