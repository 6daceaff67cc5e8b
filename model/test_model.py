import os

import numpy as np
import pytest

import gen_window_rom
import registers as reg
import signals
from datapath import FILTER_FLUSH, Receiver, Transmitter
from det_autocorr import DetAutocorr, reference_sums
from det_control import sfo_estimate
from det_matched import TAPS, DetMatched, reference_output
from fixed import saturate, signed
from mains_phase import MainsPhase
from rx_agc import HOLD_SLACK, RxAgc, detector_sample, hold_variants, hold_windows, replay
from rx_guard_strip import RxGuardStrip
from tx_fir import TxFir, reference_response
from tx_framer import FRAME_GAP, WINDOW, Symbol, TxFramer, frame_tail, symbol_output, window_index

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


# transmit

def test_window_up_and_down_sum_to_4096():
    assert WINDOW[0] == 0
    assert WINDOW[127] == 4095
    assert all(a <= b for a, b in zip(WINDOW, WINDOW[1:]))
    for q in range(128):
        assert abs(WINDOW[q] + WINDOW[127 - q] - 4096) <= 1


def test_window_table_matches_the_rom_generator():
    assert WINDOW == gen_window_rom.window_table()


def test_window_phase_spans_the_table():
    for overlap, step in ((372, 176), (64, 1024)):
        indices = [window_index(i, step) for i in range(overlap)]
        assert indices[0] <= 1
        assert indices[-1] == 127
        assert indices == sorted(indices)


def test_fir_center_pair_is_a_two_sample_average():
    fir = TxFir([0] * 7 + [1024])
    output = [fir.step(v) for v in [100] * 20 + [0] * 20]
    assert output[:7] == [0] * 7
    assert output[7] == 50
    assert output[8:20] == [100] * 12
    assert output[26:30] == [100, 50, 0, 0]


def test_fir_rounds_half_up():
    for value, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1), (2047, 1024), (-2048, -1024)):
        fir = TxFir([0] * 7 + [1024])
        output = [fir.step(v) for v in [value] + [0] * 8]
        assert output[7] == expected, value


def test_fir_impulse_gives_the_coefficients():
    coefficients = [-7, 7, 6, -50, 106, -91, -135, 1188]
    fir = TxFir(coefficients)
    output = [fir.step(v) for v in [2047] + [0] * 16]
    expected = [((c * 2047) + 1024) >> 11 for c in coefficients + coefficients[::-1]]
    assert output[:16] == expected
    assert output[16] == 0


def test_fir_matches_the_full_convolution_and_saturates():
    generator = np.random.default_rng(1)
    coefficients = [int(c) for c in generator.integers(-2048, 2048, 8)]
    samples = [int(v) for v in generator.integers(-2048, 2048, 400)]
    fir = TxFir(coefficients)
    output = [fir.step(v) for v in samples]
    assert output == reference_response(samples, coefficients)
    assert max(output) == 2047 and min(output) == -2048


def test_symbol_without_prefix_is_its_body():
    body = list(range(1, 257))
    assert symbol_output(Symbol(body, 0, 0, 0), None) == body


def test_prefix_longer_than_the_symbol_wraps_at_n():
    body = list(range(100, 356))
    output = symbol_output(Symbol(body, 256 + 5, 0, 0), None)
    assert output[:5] == body[-5:]
    assert output[5:261] == body
    assert output[261:] == body


def test_overlap_of_equal_levels_keeps_the_level():
    first = Symbol([1000] * 512, 417, 372, 176)
    second = Symbol([1000] * 512, 417, 372, 176, last=True)
    output = symbol_output(second, first)
    assert all(abs(v - 1000) <= 1 for v in output[:372])
    assert len(output) == 417 + 512 - 372


def test_frame_lengths_and_tail():
    generator = np.random.default_rng(2)
    bodies = [[int(v) for v in generator.integers(-1000, 1000, 3072)] for _ in range(3)]
    symbols = [Symbol(b, 3534, 372, 176, last=(n == 2)) for n, b in enumerate(bodies)]
    output, frames = TxFramer().run(symbols)
    assert frames == [(0, 3 * (3534 + 3072 - 372) + 372)]
    assert output[-372:] == frame_tail(symbols[-1])
    # prefix reads start at N - P mod N
    start = 3072 - 3534 % 3072
    assert output[372:400] == bodies[0][start + 372:start + 400]


def test_back_to_back_av_symbols_need_no_stall():
    generator = np.random.default_rng(3)
    for prefix in (3534, 417):
        symbols = [Symbol([int(v) for v in generator.integers(-500, 500, 3072)], prefix, 372, 176)
                   for _ in range(4)]
        symbols[-1].last = True
        framer = TxFramer()
        output, frames = framer.run(symbols)
        assert framer.underruns == 0
        assert framer.slack >= 0
        assert frames == [(0, 4 * (prefix + 3072 - 372) + 372)]


def test_late_symbol_ends_the_frame_as_an_underrun():
    symbols = [Symbol([5] * 3072, 372, 372, 176), Symbol([5] * 3072, 372, 372, 176, last=True)]
    framer = TxFramer()
    output, frames = framer.run(symbols)
    assert framer.underruns == 0 and framer.slack == 0
    framer = TxFramer()
    output, frames = framer.run(symbols, write_interval=2)
    assert framer.underruns == 1
    assert len(frames) == 2


def two_frames(generator, prefix, overlap, step, length=512):
    symbols = []
    for frame in range(2):
        for index in range(2):
            body = [int(v) for v in generator.integers(-1500, 1500, length)]
            symbols.append(Symbol(body, prefix, overlap, step, last=index == 1))
    return symbols


def test_frames_are_apart_by_the_gap():
    symbols = two_frames(np.random.default_rng(12), 417, 372, 176)
    framer = TxFramer()
    output, frames = framer.run(symbols)
    length = 2 * (417 + 512 - 372) + 372
    assert FRAME_GAP >= 24
    assert frames == [(0, length), (length + FRAME_GAP, 2 * length + FRAME_GAP)]
    assert output[length:length + FRAME_GAP] == [0] * FRAME_GAP
    assert framer.underruns == 0


def test_frame_outputs_equal_the_stream():
    registers = reg.Registers(reg.AV)
    for pair, value in enumerate(((-7 & 0xFFF) | 7 << 16, 6 | (-50 & 0xFFF) << 16,
                                  106 | (-91 & 0xFFF) << 16, (-135 & 0xFFF) | 1188 << 16)):
        registers.write(reg.rate_address(reg.AV, reg.FIR_C01 + pair), value)
    transmitter = Transmitter(registers)
    stream, frames, _ = transmitter.run(two_frames(np.random.default_rng(13), 417, 372, 176))
    outputs = transmitter.frame_outputs(frames)
    assert len(outputs) == 2
    for (start, end), output in zip(frames, outputs):
        assert len(output) == end - start + FILTER_FLUSH
        assert stream[start:end + FILTER_FLUSH] == output
    assert stream[frames[0][1] + FILTER_FLUSH:frames[1][0]] == [0] * (FRAME_GAP - FILTER_FLUSH)


def test_transmitter_output_starts_with_filter_delay():
    registers = reg.Registers(reg.GHN)
    body = [0] * 10 + [600] * 246
    output, frames, _ = Transmitter(registers).run([Symbol(body, 0, 0, 1024, last=True)])
    assert len(output) == 256 + 15
    assert output[:17] == [0] * 17
    assert output[17] == 300


# prefix schedule

AV_SCHEDULE = reg.PrefixSchedule(1374 + 372, 1, 567 + 372, 2, 417 + 372)
GHN_SCHEDULE = reg.PrefixSchedule(576 + 128, 2, 384 + 128, 1, 192 + 128)


def schedule_frames(generator, schedules, counts, length, overlap, step):
    bodies = []
    symbols = []
    for count in counts:
        for index in range(count):
            body = [int(v) for v in generator.integers(-1500, 1500, length)]
            bodies.append(body)
            symbols.append(Symbol(body, 0, overlap, step, last=index == count - 1))
    output, frames = TxFramer(schedules).run(symbols)
    return bodies, output, frames


def guard_registers(rate, length, schedule, overlap, symbols):
    """Receive guards of a transmit schedule: each prefix less the overlap."""
    registers = reg.Registers(rate)
    payload = symbols - schedule.header_count - schedule.lead_count
    for offset, value in ((reg.SYM_LEN, length),
                          (reg.RX_HEADER, schedule.header_prefix - overlap | schedule.header_count << 16),
                          (reg.RX_LEAD, schedule.lead_prefix - overlap | schedule.lead_count << 16),
                          (reg.RX_PAYLOAD, schedule.payload_prefix - overlap | payload << 16)):
        registers.write(reg.rate_address(rate, offset), value)
    return registers


def strip_frame(samples, registers, length):
    """Body samples of each symbol as the guard strip writes them, from the first guard sample on."""
    strip = RxGuardStrip()
    strip.start(registers)
    words = []
    for sample in samples:
        word, ended = strip.step(sample, registers)
        if word is not None:
            words.append(word)
        if ended:
            break
    assert [w >> 12 for w in words] == [1] + [0] * (len(words) - 1)
    values = [signed(w & 0xFFF, 12) for w in words]
    return [values[k:k + length] for k in range(0, len(values), length)]


def overlap_sums(bodies, schedule, length, overlap, step):
    """Last R body samples of each symbol as received: the windowed sum with the next symbol's prefix,
    and the tail for the last symbol."""
    sums = []
    for k, body in enumerate(bodies):
        tail = body[length - overlap:]
        if k + 1 < len(bodies):
            start = length - schedule.prefix(k + 1) % length
            prefix = [bodies[k + 1][(start + i) % length] for i in range(overlap)]
        else:
            prefix = [0] * overlap
        q = [window_index(i, step) for i in range(overlap)]
        sums.append([saturate((prefix[i] * WINDOW[q[i]] + tail[i] * WINDOW[127 - q[i]] + 2048) >> 12, 12)
                     for i in range(overlap)])
    return sums


@pytest.mark.parametrize('rate, schedule, length, overlap, step, count', [
    (reg.AV, AV_SCHEDULE, 3072, 372, 176, 6),
    (reg.GHN, GHN_SCHEDULE, 2048, 128, 512, 4),
])
def test_receive_guards_find_every_body_of_a_prefix_schedule(rate, schedule, length, overlap, step, count):
    generator = np.random.default_rng(1100 + rate)
    bodies, output, frames = schedule_frames(generator, [schedule], [count], length, overlap, step)
    start, end = frames[0]
    assert end - start == sum(schedule.prefix(k) + length - overlap for k in range(count)) + overlap

    # the first guard sample follows the overlap of the first symbol
    received = strip_frame(output[start + overlap:end], guard_registers(rate, length, schedule, overlap, count), length)
    assert len(received) == count
    sums = overlap_sums(bodies, schedule, length, overlap, step)
    for k in range(count):
        assert received[k][:length - overlap] == bodies[k][:length - overlap], k
        assert received[k][length - overlap:] == sums[k], k


def test_leading_prefix_on_the_payload_misses_the_payload_guard():
    generator = np.random.default_rng(1103)
    schedule = AV_SCHEDULE
    wrong = reg.PrefixSchedule(schedule.header_prefix, schedule.header_count, schedule.lead_prefix,
                               schedule.lead_count, schedule.lead_prefix)
    length, overlap, step, count = 3072, 372, 176, 5
    bodies, output, frames = schedule_frames(generator, [wrong], [count], length, overlap, step)
    start, end = frames[0]
    received = strip_frame(output[start + overlap:end], guard_registers(reg.AV, length, schedule, overlap, count),
                           length)
    ahead = schedule.header_count + schedule.lead_count
    for k in range(count):
        found = received[k][:length - overlap] == bodies[k][:length - overlap]
        assert found == (k < ahead), k


def test_schedule_written_in_a_frame_applies_from_the_next():
    generator = np.random.default_rng(1104)
    first = reg.PrefixSchedule(200 + 64, 1, 120 + 64, 2, 80 + 64)
    second = reg.PrefixSchedule(96 + 64, 3, 240 + 64, 1, 160 + 64)
    length, overlap, step, counts = 512, 64, 1024, [5, 5]
    bodies, output, frames = schedule_frames(generator, [first, second], counts, length, overlap, step)
    assert len(frames) == 2
    for index, (schedule, other) in enumerate(((first, second), (second, first))):
        start, end = frames[index]
        frame_bodies = bodies[counts[0] * index:][:counts[index]]
        samples = output[start + overlap:end]
        received = strip_frame(samples, guard_registers(reg.AV, length, schedule, overlap, counts[index]), length)
        assert [b[:length - overlap] for b in received] == [b[:length - overlap] for b in frame_bodies]
        received = strip_frame(samples + [0] * 4096, guard_registers(reg.AV, length, other, overlap, counts[index]),
                               length)
        assert all(received[k][:length - overlap] != frame_bodies[k][:length - overlap] for k in range(counts[index]))


# receive

def test_detector_sample_rounds_and_saturates():
    assert detector_sample(7) == 0
    assert detector_sample(8) == 1
    assert detector_sample(-9) == -1
    assert detector_sample(2047) == 127
    assert detector_sample(-2048) == -128
    assert [detector_sample(v) for v in range(32, 48)] == [2] * 8 + [3] * 8


def agc_config(**values):
    config = {'low': 100, 'high': 500, 'shift': 0, 'holdoff': 0, 'init_gain': 32, 'freeze': 0}
    config.update(values)
    return config


def test_agc_reacts_to_one_loud_sample():
    agc = RxAgc(32)
    config = agc_config()
    gains = [agc.step(v, config, True) for v in [300, 300, 600, 300, 300]]
    assert gains == [32, 32, 31, 31, 31]


def test_receiver_lists_a_gain_change_at_its_sample():
    registers = reg.Registers(reg.AV)
    registers.write(reg.AGC_LEVEL, 100 | 500 << 16)
    registers.write(reg.AGC_CTRL, 0 | 0 << 8 | 32 << 16)
    receiver = Receiver(registers, gain=20)
    for sample in [300] * 40 + [-600] + [300] * 5:
        receiver.step(sample)
    assert receiver.result.gain_changes == [(40, 19)]


def test_agc_holdoff_spaces_changes():
    agc = RxAgc(32)
    config = agc_config(holdoff=3)
    gains = [agc.step(0, config, True) for _ in range(10)]
    assert gains == [33, 33, 33, 33, 34, 34, 34, 34, 35, 35]


def test_agc_holds_and_saturates():
    agc = RxAgc(62)
    config = agc_config()
    assert [agc.step(0, config, False) for _ in range(3)] == [62] * 3
    assert [agc.step(0, config, True) for _ in range(3)] == [63] * 3
    agc = RxAgc(1)
    assert [agc.step(2047, config, True) for _ in range(3)] == [0] * 3


def test_agc_average_settles_on_the_mean_magnitude():
    agc = RxAgc(32)
    config = agc_config(shift=4)
    for _ in range(400):
        agc.step(-256, config, False)
    assert agc.average >> 4 in (255, 256)


def gain_trace(samples, config, held):
    agc = RxAgc(40)
    trace = []
    changes = []
    for time, sample in enumerate(samples):
        trace.append(((agc.average, agc.gain, agc.holdoff), sample, config, True, held(time)))
        before = agc.gain
        agc.step(sample, config, not held(time))
        if agc.gain != before:
            changes.append((time, agc.gain))
    return trace, changes


def test_hold_windows_and_variants():
    assert hold_windows(1000, 5000) == [(1001, 1000 + HOLD_SLACK), (5000 - HOLD_SLACK, 5001 + HOLD_SLACK)]
    assert hold_windows(1000, None) == [(1001, 1000 + HOLD_SLACK)]
    variants = hold_variants(1000, 5000)
    assert len(variants) == HOLD_SLACK + 2 * HOLD_SLACK + 1
    assert (1001, 1032, True) in variants and (4968, 5000, True) in variants and (5001, 5032, False) in variants
    assert (5001, 5000, True) not in variants


def test_replay_moves_the_changes_of_an_earlier_resume():
    config = agc_config(low=100, high=500, holdoff=9)
    samples = [300] * 100 + [0] * 200
    trace, changes = gain_trace(samples, config, lambda t: 50 <= t <= 150)
    assert changes[0] == (151, 41)
    assert replay(trace, 50, 150, False) == ([], 151)
    # the hold-off chains every later change to the resume, and the state never joins the trace
    early, joined = replay(trace, 140, 150, True)
    assert early[:2] == [(140, 41), (150, 42)]
    assert [t for t, _ in early[1:]] == [t - 1 for t, _ in changes]
    assert joined == len(samples)


def random_detector_samples(generator, length):
    return [int(v) for v in generator.integers(-128, 128, length)]


def test_autocorrelator_matches_definitions_after_refill():
    generator = np.random.default_rng(4)
    lag, window = 256, 128
    samples = random_detector_samples(generator, 3000)
    autocorr = DetAutocorr(np.random.default_rng(5))
    autocorr.restart(384, 384)
    restart = 1200
    for t, sample in enumerate(samples):
        if t == restart:
            autocorr.restart(lag, window)
        metrics, _ = autocorr.step(sample)
        u = t - restart
        if u >= lag + window + 1:
            reference = reference_sums(samples, t, lag, window)
            assert autocorr.correlation == reference['correlation']
            assert autocorr.newer == reference['newer']
        if u >= lag + window + 5:
            assert metrics == reference['metrics']
        if u >= 0:
            assert autocorr.ready == (u >= lag + window + 6)


def test_stale_history_does_not_leak_after_restart():
    generator = np.random.default_rng(6)
    clean = DetAutocorr()
    stale = DetAutocorr(np.random.default_rng(7))
    for t, sample in enumerate(random_detector_samples(generator, 2000)):
        if t == 0:
            clean.restart(384, 512)
            stale.restart(384, 512)
        first = clean.step(sample)
        second = stale.step(sample)
        if t >= 384 + 512 + 5:
            assert first == second


def test_metric_with_a_6_db_step_between_windows():
    lag, window = 384, 256
    generator = np.random.default_rng(8)
    samples = np.tile(generator.integers(-40, 41, lag), 8)
    step_at = 4 * lag
    samples[step_at:] *= 2
    autocorr = DetAutocorr()
    autocorr.restart(lag, window)
    time = step_at + window - 1
    for t in range(time + 1):
        metrics, _ = autocorr.step(int(samples[t]))
    reference = reference_sums(samples, time, lag, window)
    older = reference['older'][2]
    assert reference['correlation'][2] == 2 * older
    assert reference['newer'] == 4 * older
    assert metrics[2] == reference['correlation'][2] - ((reference['newer'] + older) >> 1)
    assert metrics[2] == -(older // 2)


def test_metric_keeps_the_sign_of_the_correlation():
    lag, window = 256, 256
    generator = np.random.default_rng(12)
    period = generator.integers(-60, 61, lag)
    samples = np.concatenate([period, -period, period, -period])
    autocorr = DetAutocorr()
    autocorr.restart(lag, window)
    for t in range(len(samples)):
        metrics, average = autocorr.step(int(samples[t]))
    energy = int(np.dot(period, period))
    assert autocorr.correlation[2] == -energy
    assert average == energy
    assert metrics[2] == -2 * energy


@pytest.mark.parametrize('taps', [64, 128, 192])
def test_matched_filter_matches_its_definition(taps):
    generator = np.random.default_rng(9)
    coefficients = [int(c) for c in generator.integers(-8, 8, taps)]
    samples = random_detector_samples(generator, 600)
    matched = DetMatched(taps)
    matched.set_coefficients(coefficients)
    outputs = [matched.step(s) for s in samples]
    for t in (0, 5, taps - 1, taps, 300, 599):
        assert outputs[t] == reference_output(samples, t, coefficients)


def test_sfo_estimate_known_values():
    assert sfo_estimate(0, [0, -100, 0, -100, 0]) == 0
    # parabola -1600 (x - 0.25)^2 sampled at -1, 0 and 1
    assert sfo_estimate(0, [0, -2500, -100, -900, 0]) == 64
    assert sfo_estimate(1, [0, 0, -100, -100, -100]) == 256
    assert sfo_estimate(-1, [-1000, 0, -10, 0, 0]) == -256 + 125
    assert sfo_estimate(1, [0, 0, -100, -40, 0]) == 256 + 128
    # 2560 / -30 truncates to -85, not -86
    assert sfo_estimate(0, [0, -10, -5, -30, 0]) == -85


# the 64-tap peaks of these preambles are 3441 or more, and no other sample passes 2504
PREAMBLE_THRESHOLD = 3000


def detect_preamble(rate, lag, sfo_ppm, seed):
    preamble = signals.preamble(lag, rate, seed, sfo_ppm)
    clean = np.concatenate([preamble, np.zeros(300)]) * 350
    lead = 2 * lag + 64
    adc = np.concatenate([np.zeros(lead, dtype=np.int64), signals.quantize(clean)])
    template = signals.template_from(clean[:len(preamble)], TAPS)
    registers = reg.Registers(rate)
    registers.write(reg.rate_address(rate, reg.SYM_LEN), 128)
    registers.write(reg.rate_address(rate, reg.RX_HEADER), 100 | 1 << 16)
    registers.write(reg.rate_address(rate, reg.RX_LEAD), 0)
    registers.write(reg.rate_address(rate, reg.RX_PAYLOAD), 50 | 1 << 16)
    registers.write(reg.MF_THRESH, PREAMBLE_THRESHOLD)
    registers.apply_setup([(reg.TPL_ADDR, 256)] + [(reg.TPL_DATA, w) for w in reg.pack_template(template)]
                          + [(reg.CTRL, reg.CTRL_DET_ENABLE | reg.CTRL_TPL_SWAP)])
    result = Receiver(registers).run(adc)
    assert [f.detection.frame_time for f in result.frames] == [lead + len(preamble) - 1]
    return result.frames[0].detection


@pytest.mark.parametrize('rate, lag', [(reg.GHN, 256), (reg.AV, 384)])
def test_sfo_estimate_has_the_sign_of_the_offset(rate, lag):
    for ppm in (-100, 100):
        detection = detect_preamble(rate, lag, ppm, 13)
        ideal = 256 * lag * ppm * 1e-6
        assert detection.peak_lag == 0
        assert 0.25 * abs(ideal) <= detection.sfo * np.sign(ppm) <= abs(ideal), (ppm, detection.sfo)
    assert detect_preamble(rate, lag, 0, 13).sfo == 0


def test_mains_phase_measures_and_divides():
    mains = MainsPhase()
    crossings = {10, 810, 1610}
    eighths = [mains.step(t in crossings, reg.GHN) for t in range(1700)]
    assert eighths[:811] == [0] * 811
    assert mains.length == 3 * 799
    changes = [t for t in range(1, 1610) if eighths[t] != eighths[t - 1]]
    assert len(changes) == 7
    assert eighths[1609] == 7
    assert eighths[1611] == 0
    step = (3 * 799) >> 3
    for index, t in enumerate(changes):
        assert 3 * (t - 811) >= (index + 1) * step > 3 * (t - 812)


def schedule_registers(header, lead, payload, length=128):
    registers = reg.Registers(reg.AV)
    registers.write(reg.rate_address(reg.AV, reg.SYM_LEN), length)
    registers.write(reg.rate_address(reg.AV, reg.RX_HEADER), header[0] | header[1] << 16)
    registers.write(reg.rate_address(reg.AV, reg.RX_LEAD), lead[0] | lead[1] << 16)
    registers.write(reg.rate_address(reg.AV, reg.RX_PAYLOAD), payload[0] | payload[1] << 16)
    return registers


def test_guard_strip_drops_each_guard():
    registers = schedule_registers((30, 1), (20, 2), (10, 1))
    strip = RxGuardStrip()
    strip.start(registers)
    words = []
    time = 0
    while strip.in_frame:
        word, ended = strip.step(time, registers)
        if word is not None:
            words.append(word)
        time += 1
    assert time == 30 + 2 * 20 + 10 + 4 * 128
    bodies = list(range(30, 158)) + list(range(178, 306)) + list(range(326, 454)) + list(range(464, 592))
    assert [w & 0xFFF for w in words] == bodies
    assert [w >> 12 for w in words] == [1] + [0] * 511


def test_guard_strip_takes_the_payload_at_its_deadline():
    registers = schedule_registers((30, 1), (20, 1), (10, 1))
    strip = RxGuardStrip()
    strip.start(registers)
    deadline = 30 + 128 + 20 + 128 - 1
    for time in range(deadline + 1):
        assert not strip.past_deadline
        if time == deadline:
            registers.write(reg.rate_address(reg.AV, reg.RX_PAYLOAD), 99 | 1 << 16)
        strip.step(time, registers)
    assert strip.past_deadline
    assert strip.phases[2] == (99, 1)


def test_guard_strip_without_header_takes_payload_at_start():
    registers = schedule_registers((30, 0), (20, 0), (5, 2))
    strip = RxGuardStrip()
    strip.start(registers)
    assert strip.past_deadline
    count = 0
    while strip.in_frame:
        strip.step(0, registers)
        count += 1
    assert count == 2 * (5 + 128)


def test_receiver_detects_a_preamble_at_its_end():
    rate = reg.GHN
    generator = np.random.default_rng(10)
    preamble = signals.preamble(256, rate, 11)
    tail = signals.ofdm_body(generator, 1024, rate)
    clean = signals.through_channel(np.concatenate([preamble, tail]), [1.0, 0.3]) * 350
    adc = np.concatenate([np.zeros(600, dtype=np.int64), signals.quantize(clean)])
    end = 600 + len(preamble) - 1
    template = signals.template_from(clean[:len(preamble)], TAPS)
    registers = reg.Registers(rate)
    registers.write(reg.rate_address(rate, reg.SYM_LEN), 128)
    registers.write(reg.rate_address(rate, reg.RX_HEADER), 100 | 1 << 16)
    registers.write(reg.rate_address(rate, reg.RX_LEAD), 0)
    registers.write(reg.rate_address(rate, reg.RX_PAYLOAD), 50 | 1 << 16)
    registers.write(reg.MF_THRESH, PREAMBLE_THRESHOLD)
    registers.apply_setup([(reg.TPL_ADDR, 256)] + [(reg.TPL_DATA, w) for w in reg.pack_template(template)]
                          + [(reg.CTRL, reg.CTRL_DET_ENABLE | reg.CTRL_TPL_SWAP)])
    result = Receiver(registers).run(adc)
    assert [f.detection.frame_time for f in result.frames] == [end]
    first = end + 1 + 100
    assert [w & 0xFFF for w in result.words[:128]] == [int(v) & 0xFFF for v in adc[first:first + 128]]
    assert result.irq == reg.IRQ_FRAME_DET | reg.IRQ_RX_END


def test_template_write_to_bank_in_use_is_discarded():
    registers = reg.Registers(reg.AV)
    registers.apply_setup([(reg.TPL_ADDR, 3), (reg.TPL_DATA, 0x1234)])
    assert registers.template[3] == 0
    assert registers.irq & reg.IRQ_TPL_WRITE_ERR
    assert registers.values[reg.TPL_ADDR] == 4
    registers.apply_setup([(reg.TPL_ADDR, 259), (reg.TPL_DATA, 0x1234), (reg.CTRL, reg.CTRL_TPL_SWAP)])
    assert registers.template[259] == 0x1234
    assert registers.template_bank == 1


# vectors

def hex_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith('// generated by model/gen_vectors.py')
    return [int(line, 16) for line in lines[1:]]


def case_folders():
    folders = []
    for root, _, files in os.walk(CASES):
        if 'meta.hex' in files:
            folders.append(root)
    return sorted(folders)


@pytest.mark.skipif(not case_folders(), reason='no vectors generated')
def test_vector_counts_match_meta():
    names = ('regs', 'adc', 'mains', 'rx', 'tx', 'dac', 'gain', 'writes')
    for folder in case_folders():
        meta = hex_words(os.path.join(folder, 'meta.hex'))
        assert meta[0] == 2 and len(meta) == 88
        for index, name in enumerate(names):
            assert len(hex_words(os.path.join(folder, name + '.hex'))) == meta[3 + index], (folder, name)
        regs = hex_words(os.path.join(folder, 'regs.hex'))
        assert regs[-1] >> 32 == 0xFF
        if meta[2] == 0 and meta[4]:
            sofs = [w >> 12 for w in hex_words(os.path.join(folder, 'rx.hex'))]
            assert sum(sofs) == meta[11]


@pytest.mark.skipif(not case_folders(), reason='no vectors generated')
def test_transmit_frames_have_their_own_sequences():
    for folder in case_folders():
        meta = hex_words(os.path.join(folder, 'meta.hex'))
        if meta[2] != 1:
            continue
        dac = hex_words(os.path.join(folder, 'dac.hex'))
        regs = hex_words(os.path.join(folder, 'regs.hex'))
        guard = [w & 0xFFFF_FFFF for w in regs if w >> 32 == reg.rate_address(meta[1], reg.TX_PAYLOAD)]
        overlap = guard[-1] >> 16 & 0x1FF if guard else 372
        position = 0
        for f in range(meta[11]):
            words = meta[24 + 8 * f:32 + 8 * f]
            assert words[3] == position and words[6] == words[4] + FILTER_FLUSH
            assert not any(dac[words[3]:words[5]]) and dac[words[5]]
            # a tail windows the frame down to zero; without one the last body sample still reaches the last word
            if overlap:
                assert dac[words[3] + words[6] - 1] == 0
            position += words[6]
        assert position == meta[8] and meta[16] == meta[24 + 5]


@pytest.mark.skipif(not case_folders(), reason='no vectors generated')
def test_loose_gain_changes_lie_in_a_hold_window():
    for folder in case_folders():
        meta = hex_words(os.path.join(folder, 'meta.hex'))
        windows = []
        for f in range(meta[11] if meta[2] == 0 else 0):
            windows += hold_windows(meta[24 + 8 * f], meta[24 + 8 * f + 6])
        for entry in hex_words(os.path.join(folder, 'gain.hex')):
            time = entry >> 8 & 0x7F_FFFF
            inside = any(low <= time <= high for low, high in windows)
            assert bool(entry >> 31) == inside, (folder, time)
