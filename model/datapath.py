from dataclasses import dataclass, field as dataclass_field

import registers as reg
from det_autocorr import DetAutocorr
from det_control import DetControl
from det_matched import DetMatched, TAPS
from mains_phase import MainsPhase
from rx_agc import RxAgc, detector_sample
from rx_guard_strip import RxGuardStrip
from tx_fir import TxFir
from tx_framer import TxFramer

FILTER_FLUSH = 15


@dataclass
class ReceiveFrame:
    detection: object
    eighth: int
    template: tuple
    first_word: int
    words: int = 0
    end_time: int = None
    irq: int = reg.IRQ_FRAME_DET


@dataclass
class ReceiveResult:
    words: list = dataclass_field(default_factory=list)
    frames: list = dataclass_field(default_factory=list)
    gain_changes: list = dataclass_field(default_factory=list)
    agc_trace: list = None
    irq: int = 0
    loads: list = dataclass_field(default_factory=list)
    arm_times: list = dataclass_field(default_factory=list)


class Receiver:
    """Receive side from the ADC port to the RX FIFO, one sample per call.

    It starts in the state that the bench waits for before a folder: the
    direction is receive, no load runs, and the detector restarts on the first
    sample. The gain and the mains measurement are passed in."""

    def __init__(self, registers, gain=None, mains=None, stale=None, taps=TAPS, trace=False):
        self.registers = registers
        config = registers.agc_config()
        self.agc = RxAgc(config['init_gain'] if gain is None else gain)
        self.autocorr = DetAutocorr(stale)
        self.autocorr.restart(*registers.det_lag())
        self.matched = DetMatched(taps)
        self.mains = mains if mains is not None else MainsPhase()
        self.eighth = self.mains.eighth()
        bank = registers.template_bank
        self.matched.set_coefficients(registers.template_taps(bank, self.eighth, taps), (bank, self.eighth))
        self.control = DetControl()
        self.guard = RxGuardStrip()
        self.result = ReceiveResult()
        if trace:
            self.result.agc_trace = []
        self.time = 0

    def write(self, address, data):
        registers = self.registers
        late = (address == reg.rate_address(registers.rate, reg.RX_PAYLOAD)
                and self.guard.in_frame and self.guard.past_deadline)
        for event in registers.write(address, data):
            if event == 'swap':
                self.matched.request_load()
            elif event == 'abort' and self.guard.abort():
                self.end_frame(self.time - 1)
            elif event == ('rate', reg.DET_LAG):
                self.autocorr.restart(*registers.det_lag())
        if late:
            self.raise_irq(reg.IRQ_GUARD_LATE)

    def raise_irq(self, bits):
        self.registers.irq |= bits
        self.result.irq |= bits
        if self.result.frames and self.guard.in_frame:
            self.result.frames[-1].irq |= bits

    def end_frame(self, time):
        frame = self.result.frames[-1]
        frame.end_time = time
        frame.words = len(self.result.words) - frame.first_word
        self.raise_irq(reg.IRQ_RX_END)
        frame.irq |= reg.IRQ_RX_END

    def step(self, sample, crossing=False):
        registers = self.registers
        time = self.time

        eighth = self.mains.step(crossing, registers.rate)
        if eighth != self.eighth:
            self.eighth = eighth
            self.matched.request_load()
        loading = self.matched.advance_load(registers, eighth)
        if loading:
            self.result.loads.append(time)

        detector = detector_sample(sample)
        metrics, average = self.autocorr.step(detector)
        filter_output = self.matched.step(detector)

        acq_shift, energy_min, arm_time = registers.det_config()
        allowed = (registers.det_enable() and self.autocorr.ready and not loading
                   and registers.direction() == 0 and not self.guard.in_frame)
        was_armed = self.control.state
        detection = self.control.step(time, metrics, average, filter_output, allowed,
                                      (acq_shift, energy_min, arm_time, registers.mf_threshold()))
        if self.control.state and not was_armed:
            self.result.arm_times.append(time)
        if detection is not None:
            self.guard.start(registers)
            frame = ReceiveFrame(detection, eighth, self.matched.template_index, len(self.result.words))
            self.result.frames.append(frame)
            self.raise_irq(reg.IRQ_FRAME_DET)

        if self.guard.in_frame:
            word, ended = self.guard.step(sample, registers)
            if word is not None:
                self.result.words.append(word)
            if ended:
                self.end_frame(time)
            hold = True
        else:
            hold = False

        config = registers.agc_config()
        before = self.agc.gain
        receive = registers.direction() == 0
        if self.result.agc_trace is not None:
            state = (self.agc.average, self.agc.gain, self.agc.holdoff)
            self.result.agc_trace.append((state, sample, config, receive, hold))
        self.agc.step(sample, config, adapt=not hold and receive)
        if self.agc.gain != before:
            self.result.gain_changes.append((time, self.agc.gain))

        self.time += 1

    def run(self, samples, crossings=(), writes=()):
        crossing_set = set(crossings)
        timed = {}
        for time, address, data in writes:
            timed.setdefault(time, []).append((address, data))
        for time, sample in enumerate(samples):
            for address, data in timed.get(time, []):
                self.write(address, data)
            self.step(int(sample), time in crossing_set)
        return self.result


class Transmitter:
    """Transmit side from the PHY stream to the DAC port, one sample per cycle."""

    def __init__(self, registers):
        self.registers = registers

    def run(self, symbols, schedules=None):
        framer = TxFramer(schedules)
        framed, frames = framer.run(symbols)
        self.framed = framed
        fir = TxFir(self.registers.fir_coefficients())
        output = [fir.step(v) for v in framed + [0] * FILTER_FLUSH]
        return output, frames, framer

    def frame_outputs(self, frames):
        """dac_data of each frame on its own, from an empty filter to FILTER_FLUSH samples after its end.

        The zeros between frames outnumber the filter's older taps, so no frame
        reaches the output of the next."""
        outputs = []
        for start, end in frames:
            fir = TxFir(self.registers.fir_coefficients())
            outputs.append([fir.step(v) for v in self.framed[start:end] + [0] * FILTER_FLUSH])
        return outputs
