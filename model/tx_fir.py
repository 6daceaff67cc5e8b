from fixed import saturate

TAPS = 16


class TxFir:
    def __init__(self, coefficients):
        assert len(coefficients) == 8
        self.coefficients = list(coefficients)
        self.history = [0] * TAPS

    def step(self, sample):
        self.history = [sample] + self.history[:-1]
        total = 0
        for k, c in enumerate(self.coefficients):
            total += c * (self.history[k] + self.history[TAPS - 1 - k])
        return saturate((total + 1024) >> 11, 12)


def reference_response(samples, coefficients):
    """The same filter written as a full 16-tap convolution."""
    taps = list(coefficients) + list(coefficients[::-1])
    output = []
    for t in range(len(samples)):
        total = sum(taps[k] * samples[t - k] for k in range(TAPS) if t - k >= 0)
        output.append(saturate((total + 1024) >> 11, 12))
    return output
