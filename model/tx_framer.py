import math
from dataclasses import dataclass, replace

from fixed import saturate

RING_SAMPLES = 4096
WINDOW_ENTRIES = 128
FRAME_GAP = 24


def window_table():
    table = []
    for q in range(WINDOW_ENTRIES):
        exact = 4096 * (1 - math.cos(math.pi * (q + 0.5) / 128)) / 2
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
        table.append(min(4095, math.floor(exact + 0.5)))
    return table


WINDOW = window_table()


def window_index(i, step):
    return ((step * i + (step >> 1)) & 0xFFFF) >> 9


@dataclass
class Symbol:
    samples: list
    prefix: int
    overlap: int
    step: int
    last: bool = False

    @property
    def length(self):
        return len(self.samples)


def symbol_output(symbol, previous):
    """Output samples of one symbol: overlap, rest of the prefix, body up to N - R."""
    x = symbol.samples
    n = symbol.length
    start = n - symbol.prefix % n
    output = []
    for i in range(symbol.prefix):
        sample = x[(start + i) % n]
        if i < symbol.overlap:
            tail = previous.samples[previous.length - symbol.overlap + i] if previous else 0
            q = window_index(i, symbol.step)
            sample = saturate((sample * WINDOW[q] + tail * WINDOW[127 - q] + 2048) >> 12, 12)
        output.append(sample)
    output.extend(x[:n - symbol.overlap])
    return output


def frame_tail(symbol):
    output = []
    for i in range(symbol.overlap):
        tail = symbol.samples[symbol.length - symbol.overlap + i]
        q = window_index(i, symbol.step)
        output.append(saturate((tail * WINDOW[127 - q] + 2048) >> 12, 12))
    return output


class TxFramer:
    """Framer fed by an ideal writer.

    The writer stores one PHY sample a cycle in the 4,096-sample ring as soon
    as its position is free, which it is once the framer has read the sample
    there for the last time (its body read, or its tail read for the last R).
    A symbol starts on the cycle after its last sample is written. Because
    P >= R, a symbol lasts at least N cycles, so a writer that keeps one sample
    a cycle never lets a frame underrun. The
    smallest margin between that cycle and the one on which a symbol that
    continues a frame is needed is kept in slack, and a symbol that is late
    ends its frame as an underrun.

    Between frames it sends FRAME_GAP zeros, the fewest that the
    specification allows. The gap is not specified beyond that minimum, so nothing that the
    bench compares depends on it."""

    def __init__(self, schedules=None):
        """schedules, when given, sets every symbol's prefix: frame f uses schedules[f], the last entry
        for every later frame, so that a schedule written during frame f appears at f + 1."""
        self.schedules = schedules
        self.slack = None
        self.underruns = 0

    def run(self, symbols, write_interval=1):
        """Returns the output of every cycle from the first frame's start, and (start, end) of each frame.

        write_interval slows the writer to one sample every that many cycles."""
        ends = []
        total = 0
        for s in symbols:
            total += s.length
            ends.append(total)

        self.written = 0
        self.freed = 0
        self.complete = []
        self.queue = []
        self.index = 0
        self.previous = None
        self.symbols = symbols
        self.next_frame = 0
        self.frame = -1
        self.frame_symbol = 0
        output = []
        frames = []
        frame_start = None
        cycle = 0
        while self.index < len(symbols) or self.queue:
            if self.written < total and self.written < self.freed + RING_SAMPLES and cycle % write_interval == 0:
                self.written += 1
                if self.written == ends[len(self.complete)]:
                    self.complete.append(cycle)

            self.fill(cycle, len(output))
            if self.queue and self.queue[0] is None:
                self.queue.pop(0)
                frames.append((frame_start, len(output)))
                frame_start = None
                self.next_frame = len(output) + FRAME_GAP
                self.fill(cycle, len(output))
                if not self.queue and self.index >= len(symbols):
                    break

            if self.queue:
                if frame_start is None:
                    frame_start = len(output)
                value, release = self.queue.pop(0)
                self.freed += release
                output.append(value)
            elif output:
                output.append(0)
            cycle += 1
        return output, frames

    def fill(self, cycle, position):
        if self.queue or self.index >= len(self.symbols):
            return
        previous = self.previous
        if previous is None and position < self.next_frame:
            return
        if len(self.complete) > self.index and self.complete[self.index] < cycle:
            symbol = self.symbols[self.index]
            if previous is None:
                self.frame += 1
                self.frame_symbol = 0
            if self.schedules:
                schedule = self.schedules[min(self.frame, len(self.schedules) - 1)]
                symbol = replace(symbol, prefix=schedule.prefix(self.frame_symbol))
            self.frame_symbol += 1
            if previous is not None:
                margin = cycle - 1 - self.complete[self.index]
                self.slack = margin if self.slack is None else min(self.slack, margin)
            values = symbol_output(symbol, previous)
            frees = [0] * len(values)
            for i in range(symbol.overlap if previous is not None else 0):
                frees[i] = 1
            for i in range(symbol.prefix, len(values)):
                frees[i] = 1
            self.queue = list(zip(values, frees))
            self.index += 1
            self.previous = symbol
            if symbol.last:
                self.queue += [(v, 1) for v in frame_tail(symbol)] + [None]
                self.previous = None
        elif previous is not None:
            self.underruns += 1
            self.queue = [(v, 1) for v in frame_tail(previous)] + [None]
            self.previous = None
