import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fap_model as model  # noqa: E402


def hann():
    return [math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * t / 256)) + 0.5) for t in range(256)]


# TRANSFORMS AGAINST THE DFT

def test_fft256_is_scaled_dft():
    rng = random.Random(11)
    for _ in range(4):
        x = [(rng.randint(-16000, 16000), rng.randint(-16000, 16000)) for _ in range(256)]
        slots = model.fft256(x)
        expected = numpy.fft.fft([complex(re, im) for re, im in x]) / 256
        error = max(abs(complex(*slots[i]) - expected[model.bitrev(i, 8)]) for i in range(256))
        assert error < 8, error


def test_fft256_real_window_input():
    rng = random.Random(12)
    pixels = [rng.randint(0, 4095) for _ in range(256)]
    x = model.window_multiply(pixels, hann())
    assert all(-32768 <= value <= 32767 for value in x)
    slots = model.fft256(x)
    expected = numpy.fft.fft(x) / 256
    spectrum = model.half_spectrum(slots)
    assert max(abs(complex(*spectrum[k]) - expected[k]) for k in range(128)) < 8


def test_ifft64_is_scaled_inverse_dft():
    rng = random.Random(13)
    for _ in range(4):
        y = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)]
        slots = model.ifft64(y)
        expected = numpy.fft.ifft([complex(re, im) for re, im in y]) * 8
        error = max(abs(complex(*slots[i]) - expected[model.bitrev(i, 6)]) for i in range(64))
        assert error < 8, error


def test_fft256_saturates_rotation():
    x = [0] * 256
    x[0] = -32768
    slots = model.fft256(x)
    assert all(-32768 <= re <= 32767 and -32768 <= im <= 32767 for re, im in slots)


# CORDIC

def test_cordic_against_atan2():
    rng = random.Random(14)
    worst = 0.0
    for _ in range(20000):
        radius = rng.uniform(512, 32767)
        angle = rng.uniform(-math.pi, math.pi)
        re = max(-32768, min(32767, round(radius * math.cos(angle))))
        im = max(-32768, min(32767, round(radius * math.sin(angle))))
        phase = model.cordic(re, im) * 2 * math.pi / 65536
        error = (phase - math.atan2(im, re) + math.pi) % (2 * math.pi) - math.pi
        worst = max(worst, abs(error))
    for re, im in ((32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -32768), (-32768, 32767)):
        phase = model.cordic(re, im) * 2 * math.pi / 65536
        error = (phase - math.atan2(im, re) + math.pi) % (2 * math.pi) - math.pi
        worst = max(worst, abs(error))
    assert worst < 0.01, worst


def test_cordic_zero():
    assert model.cordic(0, 0) == 0


# SMALL STEPS

def test_tracker_and_centre():
    assert model.track(64 << 8, 70, True, 0) == 70 << 8
    assert model.track(64 << 8, 70, False, 0) == 64 << 8
    assert model.track(64 << 8, 60, True, 2) == (64 << 8) - 256
    assert model.track(100, 0, True, 1) == 50
    assert model.centre(0) == 32
    assert model.centre(127 << 8) == 95
    assert model.centre((50 << 8) + 127) == 50
    assert model.centre((50 << 8) + 128) == 51


def test_peak_search_rules():
    spectrum = [(0, 0)] * 128
    spectrum[40] = (1000, 0)
    spectrum[50] = (0, 1000)
    assert model.peak_search(spectrum, 8, 120, 0) == (40, True)
    assert model.peak_search(spectrum, 41, 120, 0) == (50, True)
    assert model.peak_search(spectrum, 8, 120, 16) == (40, False)
    assert model.peak_search(spectrum, 8, 120, 15) == (40, True)
    assert model.peak_search(spectrum, 60, 59, 0)[1] is False


def test_kept_columns_cover_the_line():
    columns = [model.column(w, n) for w in range(63) for n in model.kept_samples(w)]
    assert columns == list(range(2048))


def test_stitch_wraps():
    assert model.stitch(65535, 63, 63, 1, 10) == 32767
    assert model.stitch(0, 63, 64, 0, 1) == 63 * 1024


# PHASE OF A KNOWN BUMP

def bump(p, centre):
    return 3.0 * math.exp(-((p - centre) / 200.0) ** 2)


def fringe(centre):
    return [round(2048 + 1500 * math.cos(2 * math.pi * 64 * p / 256 + bump(p, centre))) for p in range(8192)]


def test_phase_bump_gradients():
    units = 2 * math.pi / 4096
    fap = model.Fap(hann(), [0] * 2048, [16384] * 2048)
    settings = model.LineSettings(threshold=64)
    first = fap.take_line(fringe(3000), settings)
    second = fap.take_line(fringe(3100), settings)
    assert [w.peak for w in first.windows] == [64] * 63

    # recovered phase against the bump, up to a constant
    columns = range(16, 2032)
    measured = [first.back_end.v[c] * units for c in columns]
    expected = [bump(4 * c, 3000) for c in columns]
    offset = sum(m - e for m, e in zip(measured, expected)) / len(measured)
    assert max(abs(m - e - offset) for m, e in zip(measured, expected)) < 0.02

    # gx against the phase difference of neighbouring columns
    for c in columns:
        slope = (bump(4 * c, 3100) - bump(4 * c - 4, 3100)) / units
        assert abs(second.back_end.gx[c] - slope) <= 6, (c, second.back_end.gx[c], slope)
    peak_column = max(columns, key=lambda c: abs(second.back_end.gx[c]))
    assert abs(second.back_end.gx[peak_column]) > 25

    # gy against the bump's move between the lines
    assert first.back_end.gy == [0] * 2048
    for c in columns:
        move = (bump(4 * c, 3100) - bump(4 * c, 3000)) / units
        assert abs(second.back_end.gy[c] - move) <= 8, (c, second.back_end.gy[c], move)
    assert max(abs(second.back_end.gy[c]) for c in columns) > 300


def test_cut_line_clears_flag_and_holds_tracker():
    fap = model.Fap(hann(), [0] * 2048, [16384] * 2048)
    settings = model.LineSettings(threshold=64, track_shift=0)
    fap.take_line(fringe(3000), settings)
    assert fap.prev_valid
    cut = fap.take_line(fringe(3000), settings, taken=5000)
    assert cut.back_end.prev_valid and not fap.prev_valid
    assert all(not w.peak_valid for w in cut.windows if 128 * w.w + 256 > 5000)
    after = fap.take_line(fringe(3000), settings)
    assert after.back_end.gy == [0] * 2048
    framed = fap.take_line(fringe(3000), settings, framing_error=True)
    assert not framed.windows[62].peak_valid and framed.windows[61].peak_valid
    assert not fap.prev_valid


# REVISION C NO_PEAK

def test_no_peak_setting_leaves_results():
    settings = model.LineSettings(threshold=64)
    plain = model.Fap(hann(), [0] * 2048, [16384] * 2048)
    revision_c = model.Fap(hann(), [0] * 2048, [16384] * 2048, no_peak_irq=True)
    for taken in (8192, 5000):
        first = plain.take_line(fringe(3000), settings, taken=taken)
        second = revision_c.take_line(fringe(3000), settings, taken=taken)
        assert first.words == second.words and first.c_after == second.c_after
        assert first.invalid_windows == [] and not plain.no_peak
    assert revision_c.no_peak


def test_no_peak_causes():
    fap = model.Fap(hann(), [0] * 2048, [16384] * 2048, no_peak_irq=True)
    valid = fap.take_line(fringe(3000), model.LineSettings(threshold=64))
    assert valid.invalid_windows == [] and not fap.no_peak
    below = fap.take_line(fringe(3000), model.LineSettings(threshold=65535))
    assert below.invalid_windows == list(range(63)) and fap.no_peak
    fap.clear_no_peak()
    empty = fap.take_line(fringe(3000), model.LineSettings(band_lo=70, band_hi=50))
    assert empty.invalid_windows == list(range(63)) and fap.no_peak
    fap.clear_no_peak()
    cut = fap.take_line(fringe(3000), model.LineSettings(threshold=64), taken=3000)
    assert cut.invalid_windows == list(range(22, 63))
    fap.clear_no_peak()
    framed = fap.take_line(fringe(3000), model.LineSettings(threshold=64), framing_error=True)
    assert framed.invalid_windows == [62] and fap.no_peak


def test_no_peak_sticky():
    fap = model.Fap(hann(), [0] * 2048, [16384] * 2048, no_peak_irq=True)
    fap.take_line(fringe(3000), model.LineSettings(threshold=64), taken=5000)
    assert fap.no_peak
    fap.take_line(fringe(3000), model.LineSettings(threshold=64))
    assert fap.no_peak
    fap.core_reset(64)
    assert fap.no_peak
    fap.register_reset()
    assert not fap.no_peak


def test_peek_line_keeps_state():
    fap = model.Fap(hann(), [0] * 2048, [16384] * 2048, carrier_init=60, no_peak_irq=True)
    peeked = fap.peek_line(fringe(3000), model.LineSettings(threshold=65535))
    assert peeked.invalid_windows == list(range(63))
    assert fap.c == 60 << 8 and not fap.no_peak and fap.lines == 0


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
