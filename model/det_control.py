from dataclasses import dataclass

from fixed import divide_toward_zero

SEARCH = 0
ARMED = 1


@dataclass
class Detection:
    frame_time: int
    peak_time: int
    peak_lag: int
    metrics: list
    sfo: int


def sfo_estimate(peak_lag, metrics):
    """Vertex of the parabola through the metrics at peak_lag - 1, peak_lag and peak_lag + 1, in 1/256 sample.

    The estimate has the sign of the offset but is biased towards 0, to about
    0.56 of the true value on the AV band and 0.4 on the G.hn band. Its bias at
    -100, 0 and +100 ppm is tabulated in tests/cases/README.rst."""
    minus, middle, plus = (metrics[peak_lag + 2 + d] for d in (-1, 0, 1))
    denominator = minus - 2 * middle + plus
    if denominator == 0:
        fraction = 0
    else:
        fraction = divide_toward_zero(128 * (minus - plus), denominator)
        fraction = max(-128, min(128, fraction))
    return 256 * peak_lag + fraction


class DetControl:
    """Search, armed state and decision.

    On every sample the filter history advances. When a decision condition
    fails the detector drops back to search. While armed, the autocorrelator
    peak is updated before the matched-filter peak is tested, so the sample
    that ends the armed state is itself searched for the peak. The armed state
    covers ARM_TIME * 256 samples from the arming sample, and the sample after
    them is searched again."""

    def __init__(self):
        self.state = SEARCH
        self.filter_history = [0, 0]

    def step(self, time, metrics, average, filter_output, allowed, config):
        acq_shift, energy_min, arm_time, threshold = config
        older, previous = self.filter_history
        self.filter_history = [previous, filter_output]

        if not allowed:
            self.state = SEARCH
            return None

        if self.state == ARMED and time - self.armed_at >= arm_time * 256:
            self.state = SEARCH

        if self.state == SEARCH:
            if metrics[2] + (average >> acq_shift) >= 0 and average >= energy_min * 256:
                self.state = ARMED
                self.armed_at = time
                self.peak = (time, 0, metrics[2], list(metrics))
            else:
                return None

        for lag in (-1, 0, 1):
            if metrics[lag + 2] > self.peak[2]:
                self.peak = (time, lag, metrics[lag + 2], list(metrics))

        candidate = abs(previous)
        if candidate >= threshold and candidate >= abs(filter_output) and candidate > abs(older):
            self.state = SEARCH
            peak_time, peak_lag, _, peak_metrics = self.peak
            return Detection(time - 1, peak_time, peak_lag, peak_metrics, sfo_estimate(peak_lag, peak_metrics))
        return None
