from registers import RX_HEADER, RX_LEAD, RX_PAYLOAD

UNTIL_ABORT = None


class RxGuardStrip:
    """Guard schedule of a receive frame.

    The payload settings are taken after the last body sample of the last
    symbol ahead of the payload, which is the last leading symbol, or the last
    header symbol when there are no leading symbols, or the frame start when
    there are neither."""

    def __init__(self):
        self.in_frame = False
        self.past_deadline = False

    def start(self, registers):
        self.length = registers.symbol_length()
        self.phases = [registers.rx_schedule(RX_HEADER), registers.rx_schedule(RX_LEAD)]
        self.phase = 0
        self.symbol = 0
        self.position = 0
        self.first = True
        self.in_frame = True
        self.past_deadline = False
        self.skip_empty(registers)

    def take_payload(self, registers):
        guard, count = registers.rx_schedule(RX_PAYLOAD)
        self.phases.append((guard, count if count else UNTIL_ABORT))
        self.past_deadline = True

    def skip_empty(self, registers):
        while self.in_frame:
            if self.phase == 2 and not self.past_deadline:
                self.take_payload(registers)
            if self.phase < len(self.phases) and self.phases[self.phase][1] == 0:
                self.phase += 1
            elif self.phase >= 3:
                self.in_frame = False
            else:
                break

    def step(self, sample, registers):
        """Returns the receive word of this sample, or None, and whether the frame ended on it."""
        guard, count = self.phases[self.phase]
        word = None
        if self.position >= guard:
            word = (int(self.first) << 12) | (sample & 0xFFF)
            self.first = False
        self.position += 1
        if self.position == guard + self.length:
            self.position = 0
            self.symbol += 1
            if count is not UNTIL_ABORT and self.symbol == count:
                self.symbol = 0
                self.phase += 1
                self.skip_empty(registers)
        return word, not self.in_frame

    def abort(self):
        ended = self.in_frame
        self.in_frame = False
        return ended
