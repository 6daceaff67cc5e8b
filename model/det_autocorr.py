import numpy as np

from fixed import fits_signed, fits_unsigned

LAGS = (-2, -1, 0, 1, 2)
DELAY_SAMPLES = 2048
HISTORY_WORDS = 512


class DetAutocorr:
    """Five-lag sliding-window autocorrelator with its refill after a restart.

    The delay line and the product histories keep whatever they held before a
    restart, as the SRAMs do. Pass a random generator to fill them with stale
    values at power-up."""

    def __init__(self, generator=None):
        if generator is None:
            self.delay = [0] * DELAY_SAMPLES
            self.history = [[0] * HISTORY_WORDS for _ in range(len(LAGS) + 1)]
        else:
            self.delay = [int(v) for v in generator.integers(-128, 128, DELAY_SAMPLES)]
            self.history = [[int(v) for v in generator.integers(-16384, 16385, HISTORY_WORDS)]
                            for _ in range(len(LAGS) + 1)]
        self.time = 0
        self.restart(384, 384)

    def restart(self, lag, window):
        self.lag = lag
        self.window = window
        self.since_restart = 0
        self.correlation = [0] * len(LAGS)
        self.newer = 0
        self.older = [0] * 5
        self.ready = False

    def step(self, sample):
        lag = self.lag
        window = self.window
        time = self.time
        count = self.since_restart

        self.delay[time % DELAY_SAMPLES] = sample
        entering = count >= lag + 2
        leaving = count >= lag + window + 2

        # entering terms
        if entering:
            products = [sample * self.delay[(time - lag - j) % DELAY_SAMPLES] for j in LAGS]
            energy = sample * sample
            older_in = self.delay[(time - lag + 2) % DELAY_SAMPLES] ** 2
        else:
            products = [0] * len(LAGS)
            energy = 0
            older_in = 0

        # leaving terms, read before this sample's write
        slot = (time - window) % HISTORY_WORDS
        if leaving:
            products_out = [self.history[n][slot] for n in range(len(LAGS))]
            energy_out = self.history[len(LAGS)][slot]
            older_out = self.delay[(time - lag + 2 - window) % DELAY_SAMPLES] ** 2
        else:
            products_out = [0] * len(LAGS)
            energy_out = 0
            older_out = 0

        slot = time % HISTORY_WORDS
        for n in range(len(LAGS)):
            assert fits_signed(products[n], 16)
            self.history[n][slot] = products[n]
        self.history[len(LAGS)][slot] = energy

        for n in range(len(LAGS)):
            self.correlation[n] += products[n] - products_out[n]
        self.newer += energy - energy_out
        self.older = [self.older[0] + older_in - older_out] + self.older[:4]

        # older energy of lag j is O(t - j - 2)
        # C keeps its sign, because on the G.hn band the lags beside the period correlate negatively
        # and |C| would fold them upwards
        metrics = [self.correlation[n] - ((self.newer + self.older[n]) >> 1) for n in range(len(LAGS))]
        average = (self.newer + self.older[2]) >> 1

        if count >= lag + window + 1:
            for n in range(len(LAGS)):
                assert fits_signed(self.correlation[n], 25)
                assert fits_signed(metrics[n], 26)
            assert fits_unsigned(self.newer, 24)
            assert fits_unsigned(self.older[0], 24)

        # DET_READY for this sample
        self.ready = count >= lag + window + 6
        self.time += 1
        self.since_restart += 1
        return metrics, average


def reference_sums(samples, time, lag, window):
    """Sums and metrics straight from their definitions at one sample."""
    s = np.asarray(samples, dtype=np.int64)
    newest = s[time - window + 1:time + 1]
    correlation = [int(np.dot(newest, s[time - window + 1 - lag - j:time + 1 - lag - j])) for j in LAGS]
    newer = int(np.dot(newest, newest))

    def older(at):
        part = s[at - lag + 2 - window + 1:at - lag + 2 + 1]
        return int(np.dot(part, part))

    older_by_lag = [older(time - j - 2) for j in LAGS]
    metrics = [c - ((newer + o) >> 1) for c, o in zip(correlation, older_by_lag)]
    return {
        'correlation': correlation,
        'newer': newer,
        'older': older_by_lag,
        'metrics': metrics,
    }
