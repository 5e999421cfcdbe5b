#!/usr/bin/env python3

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfe_model as model  # noqa: E402


def words_of(samples):
    return [samples[2 * t] | (samples[2 * t + 1] << 10) for t in range(len(samples) // 2)]


def channel(taps=8, template=None, **settings):
    regs = model.ChannelRegs(taps)
    for key, value in settings.items():
        setattr(regs, key, value)
    if template is not None:
        regs.shadow = list(template)
        regs.commit()
    return regs


# NUMBER FORMATS

def test_saturation_limits():
    assert model.sat_s16(40000) == 32767
    assert model.sat_s16(-40000) == -32768
    assert model.sat_s16(-5) == -5
    assert model.sat_u8(300) == 255
    assert model.sat_u8(-1) == 0


def test_arithmetic_shift_rounds_down():
    assert -5 >> 2 == -2
    assert -4 >> 2 == -1
    assert 5 >> 2 == 1


# AUTOCORRELATION

def test_rho_truncates_toward_zero():
    # R = [35, -20, 3] for (3, -5, 1) padded with zeros: -20 * 1024 / 35 = -585.14, 3 * 1024 / 35 = 87.77
    rho = model.autocorrelation([3, -5, 1, 0, 0, 0])
    assert rho[0] == -585
    assert rho[1] == 87
    assert rho[2:] == [0, 0, 0]


def test_rho_of_zero_template_is_zero():
    assert model.autocorrelation([0] * 8) == [0] * 7


def test_rho_stays_in_12_bits():
    for template in ([31] * 10, [-32] * 10, [31, -32] * 5, [1] + [0] * 8 + [-1]):
        for value in model.autocorrelation(template):
            assert -1024 < value < 1024


# BASELINE

def test_baseline_first_word_loads():
    regs = channel()
    restored = model.restore(words_of([100, 102, 100, 100]), regs)
    assert restored[0].b == (202 << 7)
    assert (restored[0].r0, restored[0].r1) == (100 - 101, 102 - 101)


def test_baseline_two_sample_recursion():
    regs = channel(bl_shift=1, veto_max=0)
    restored = model.restore(words_of([100, 100, 200, 50, 0, 0]), regs)
    b0 = 200 << 7
    e0 = (200 << 8) - b0
    e1 = (50 << 8) - b0
    b1 = b0 + (e0 >> 2) + (e1 >> 2) - (e0 >> 4)
    assert restored[1].b == b0
    assert restored[2].b == b1


def test_baseline_range_holds_at_extremes():
    for shift in range(8):
        regs = channel(bl_shift=shift, veto_max=0)
        samples = []
        for n in range(400):
            samples += [0, 1023] if n % 3 else [1023, 0]
        samples += [1023] * 200 + [0] * 200 + [1, 0] * 50
        model.restore(words_of(samples), regs)


def test_baseline_assertion_fires():
    # A baseline loaded beyond 18 bits breaks the range the specification guarantees.
    regs = channel(veto_max=0)
    words = words_of([1023, 1023, 0, 0])
    original = model.BASELINE_BITS
    model.BASELINE_BITS = 17
    try:
        model.restore(words, regs)
    except AssertionError:
        return
    finally:
        model.BASELINE_BITS = original
    raise AssertionError("the baseline range check did not fire")


def test_veto_hold_and_release():
    regs = channel(bl_hold=2, veto_max=3, veto_thr=20)
    samples = [100, 100, 100, 100] + [200, 200] * 6 + [100, 100] * 6
    restored = model.restore(words_of(samples), regs)
    over = [int(word.over) for word in restored]
    marked = [int(word.marked) for word in restored]
    vetoed = [int(word.vetoed) for word in restored]
    assert over[:2] == [0, 0]
    assert over[2:8] == [1] * 6
    assert marked[8:10] == [1, 1] and marked[10] == 0
    assert vetoed[2:5] == [1, 1, 1] and vetoed[5:10] == [0] * 5


# FILTER AND RESOLVER

def test_template_pulse_peaks_at_last_sample():
    template = [4, 18, 31, 26, 18, 11, 6, 3]
    regs = channel(template=template, veto_max=64, veto_thr=10, peak_thr=100)
    samples = [80] * 40 + [80 + 5 * h for h in template] + [80] * 40
    trace = model.run_channel(words_of(samples), regs)
    peak = 40 + len(template) - 1
    assert [p for p, a in enumerate(trace.amplitude) if a] == [peak]
    assert trace.a1[peak] == trace.y1[peak]
    assert trace.y1[peak] == (sum(5 * h * h for h in template) >> 2)


def test_subtraction_uses_rho():
    template = [4, 18, 31, 26, 18, 11, 6, 3]
    regs = channel(template=template, veto_max=64, veto_thr=10, peak_thr=100)
    samples = [80] * 40 + [80 + 5 * h for h in template] + [80] * 40
    trace = model.run_channel(words_of(samples), regs)
    peak = 47
    rho = model.autocorrelation(template)
    a = trace.a1[peak]
    assert trace.y2[peak] == trace.y1[peak] - a
    assert trace.y2[peak + 1] == trace.y1[peak + 1] - ((a * rho[0]) >> 10)


def test_estimator_rounds():
    regs = channel(template=[0] * 7 + [31], veto_max=0, peak_thr=10, gain=3, gain_shift=0)
    samples = [0] * 20 + [0, 4] + [0] * 20
    trace = model.run_channel(words_of(samples), regs)
    a = trace.amplitude[21]
    assert a == (31 * 4) >> 2
    assert trace.est[10] >> 8 == (a * 3 + 128) >> 8


# HISTOGRAM

def test_histogram_one_peak_per_word():
    histogram = model.Histogram([0] * 256)
    lost = histogram.run([5, 5, None, 7], {1: ("read", 5)})
    assert lost == [0, 1, 0, 0]
    assert histogram.reads == [(1, 5, 1)]
    assert histogram.bins[5] == 1 and histogram.bins[7] == 1


def test_histogram_saturates():
    bins = [0] * 256
    bins[3] = model.HIST_MAX - 1
    histogram = model.Histogram(bins)
    histogram.run([3, 3, 3], {})
    assert histogram.bins[3] == model.HIST_MAX


def test_histogram_clear_in_order():
    histogram = model.Histogram([9] * 256)
    ops = model.clear_ops(0)
    histogram.run([None] * 3 + [0] + [None] * 300, ops)
    assert histogram.bins == [0] * 256


# DELAY LINE

def test_delay_line_rule():
    stream = list(range(1, 11))
    assert model.delay_line(stream, [0] * 4) == [1, 2, 3, 4]
    assert model.delay_line(stream, [2] * 5) == [0, 0, 1, 2, 3]
    assert model.delay_line(stream, [2, 2, 2, 2, 0, 0]) == [0, 0, 1, 2, 5, 6]
    assert model.delay_line(stream, [0, 0, 0, 3, 3]) == [1, 2, 3, 1, 2]


def test_rate_window_minimum():
    events = [(1, 0, 0)] * 40
    assert model.rate_windows(events, 3) == [(16, 0, 0), (16, 0, 0)]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
