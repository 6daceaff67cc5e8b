from registers import AV

COUNT_LIMIT = (1 << 24) - 1


class MainsPhase:
    """Half-cycle measurement in units of 1/150 us and the eighth index.

    The counter is cleared on the cycle that sees a zero crossing and stored as
    the length on that same cycle, so a half-cycle of H cycles measures
    increment * (H - 1). The eighth index of a cycle is taken from the counter
    and length registers as they stand during that cycle."""

    def __init__(self):
        self.counter = 0
        self.length = 0
        self.crossings = 0

    def eighth(self):
        if self.crossings < 2:
            return 0
        step = self.length >> 3
        index = 0
        for e in range(8):
            if self.counter >= e * step:
                index = e
        return index

    def step(self, crossing, rate):
        """Returns the eighth index during this cycle, then clocks the registers."""
        index = self.eighth()
        if crossing:
            self.length = self.counter
            self.counter = 0
            self.crossings += 1
        else:
            increment = 2 if rate == AV else 3
            self.counter = min(self.counter + increment, COUNT_LIMIT)
        return index

    def register(self):
        return self.length | self.eighth() << 24
