import numpy as np

from fixed import fits_signed

TAPS = 64


class DetMatched:
    """Matched filter with its coefficient loads from the template SRAM.

    A load takes TAPS/8 samples. The filter keeps its previous coefficients
    until the last word of the load has arrived and uses the new template from
    the following sample on."""

    def __init__(self, taps=TAPS):
        assert taps % 8 == 0 and 64 <= taps <= 192
        self.taps = taps
        self.buffer = np.zeros(2 * taps, dtype=np.int64)
        self.reversed = np.zeros(taps, dtype=np.int64)
        self.time = 0
        self.load_left = 0
        self.load_requested = False
        self.incoming = None
        self.template_index = None

    def set_coefficients(self, coefficients, template_index=None):
        assert len(coefficients) == self.taps
        assert all(-8 <= c <= 7 for c in coefficients)
        self.reversed = np.array(coefficients[::-1], dtype=np.int64)
        self.template_index = template_index

    def loading(self):
        return self.load_left > 0

    def request_load(self):
        self.load_requested = True

    def advance_load(self, registers, eighth):
        """Start a requested load when none runs, and finish the running one."""
        if self.load_left == 0 and self.load_requested:
            self.load_requested = False
            registers.start_load()
            bank = registers.template_bank
            self.incoming = (registers.template_taps(bank, eighth, self.taps), (bank, eighth))
            self.load_left = self.taps // 8
        busy = self.load_left > 0
        if busy:
            self.load_left -= 1
            if self.load_left == 0:
                self.set_coefficients(*self.incoming)
        return busy

    def step(self, sample):
        position = self.time % self.taps
        self.buffer[position] = sample
        self.buffer[position + self.taps] = sample
        window = self.buffer[position + 1:position + 1 + self.taps]
        output = int(np.dot(self.reversed, window))
        assert fits_signed(output, 19)
        self.time += 1
        return output


def reference_output(samples, time, coefficients):
    return sum(c * samples[time - k] for k, c in enumerate(coefficients) if time - k >= 0)
