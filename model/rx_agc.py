from fixed import saturate, fits_unsigned

MAGNITUDE_LIMIT = 2047
GAIN_MAX = 63
HOLD_SLACK = 32


def detector_sample(sample):
    return saturate((sample + 8) >> 4, 8)


class RxAgc:
    """Gain loop on the 12-bit receive sample.

    The hold-off counter counts down on every sample, whether or not adaptation
    runs, and a decision is taken only on a sample that finds it at 0. After a
    change the next decision is therefore HOLDOFF + 1 samples later."""

    def __init__(self, gain):
        self.average = 0
        self.gain = gain
        self.holdoff = 0

    def step(self, sample, config, adapt):
        magnitude = min(abs(sample), MAGNITUDE_LIMIT)
        self.average = self.average + magnitude - (self.average >> config['shift'])
        assert fits_unsigned(self.average, 22)
        level = self.average >> config['shift']

        if self.holdoff > 0:
            self.holdoff -= 1
        elif adapt and not config['freeze']:
            if level > config['high'] and self.gain > 0:
                self.gain -= 1
                self.holdoff = config['holdoff']
            elif level < config['low'] and self.gain < GAIN_MAX:
                self.gain += 1
                self.holdoff = config['holdoff']
        return self.gain


def hold_windows(frame_time, end_time):
    """Samples around the start and the end of a frame's hold on which a gain change is loose.

    The hold may begin on any sample up to HOLD_SLACK after the matched-filter
    peak and end within HOLD_SLACK samples of the last body sample, so the
    first sample that adapts again lies from end_time - 32 to end_time + 33."""
    windows = [(frame_time + 1, frame_time + HOLD_SLACK)]
    if end_time is not None:
        windows.append((end_time - HOLD_SLACK, end_time + HOLD_SLACK + 1))
    return windows


def hold_variants(frame_time, end_time):
    """Every other hold that the windows allow, as (first, last, adapting) spans that replace the model's own.

    The model holds from frame_time + 1 to end_time."""
    variants = [(frame_time + 1, first_held - 1, True)
                for first_held in range(frame_time + 2, frame_time + HOLD_SLACK + 2)]
    if end_time is not None:
        for resume in range(end_time - HOLD_SLACK, end_time + HOLD_SLACK + 2):
            if resume <= end_time:
                variants.append((resume, end_time, True))
            elif resume > end_time + 1:
                variants.append((end_time + 1, resume - 1, False))
    return variants


def replay(trace, first, last, adapting):
    """Gain changes with the hold on samples first to last replaced, until the loop state joins the trace.

    trace holds, for each sample, the loop state before it, the sample, the
    settings, whether the direction lets the loop adapt and whether the frame
    holds it. Returns the changes and the sample from which the run equals
    the trace."""
    average, gain, holdoff = trace[first][0]
    agc = RxAgc(gain)
    agc.average = average
    agc.holdoff = holdoff
    changes = []
    time = first
    while time < len(trace):
        state, sample, config, receive, held = trace[time]
        if time > last and (agc.gain, agc.holdoff) == state[1:]:
            break
        assert agc.average == state[0]
        held = not adapting if first <= time <= last else held
        before = agc.gain
        agc.step(sample, config, adapt=receive and not held)
        if agc.gain != before:
            changes.append((time, agc.gain))
        time += 1
    return changes, time
