import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_twiddles import exponent, twiddle  # noqa: E402

LINE_PIXELS = 8192
LINE_BEATS = 4096
WINDOW = 256
HOP = 128
WINDOWS = 63
SAMPLES = 64
COLUMNS = 2048
PAD_VALUE = 2048
CENTRE_MIN = 32
CENTRE_MAX = 95

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


# INTEGER HELPERS

def sat16(x):
    if x < -32768:
        return -32768
    if x > 32767:
        return 32767
    return x


def wrap(x, bits):
    mask = (1 << bits) - 1
    x &= mask
    return x - (1 << bits) if x >> (bits - 1) else x


def bitrev(i, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (i & 1)
        i >>= 1
    return result


# SETTINGS

class LineSettings:
    """Processing settings captured at a line's pix_sol, plus carrier_init of the register file."""

    def __init__(self, band_lo=8, band_hi=120, threshold=0, track_shift=2, ref_bin=64, carrier_init=64):
        self.band_lo = band_lo
        self.band_hi = band_hi
        self.threshold = threshold
        self.track_shift = track_shift
        self.ref_bin = ref_bin
        self.carrier_init = carrier_init

    def word(self):
        """64-bit settings word of the case files."""
        return ((self.band_lo << 56) | (self.band_hi << 48) | (self.threshold << 32)
                | (self.track_shift << 24) | (self.carrier_init << 16) | (self.ref_bin << 8))

    def __repr__(self):
        return ("LineSettings(band_lo=%d, band_hi=%d, threshold=%d, track_shift=%d, ref_bin=%d, carrier_init=%d)"
                % (self.band_lo, self.band_hi, self.threshold, self.track_shift, self.ref_bin, self.carrier_init))


# WINDOW MULTIPLY

def window_multiply(samples, coef):
    """Real inputs of the FFT for 256 pixel values and the 256 window coefficients."""
    return [((p - PAD_VALUE) * h) >> 12 for p, h in zip(samples, coef)]


# FFT ARRAY ALGORITHM

_twiddle_tables = {}


def _twiddle_table(block, size):
    key = (block, size)
    if key not in _twiddle_tables:
        _twiddle_tables[key] = [twiddle(block, exponent(block, i)) for i in range(size)]
    return _twiddle_tables[key]


def transform(samples, inverse=False):
    """Radix-2^2 array algorithm on N complex samples (N = 256 forward, 64 inverse).

    Returns the N outputs in slot order as (re, im); slot i holds bin (or sample) bitrev(i).
    """
    size = len(samples)
    stages = size.bit_length() - 1
    re = []
    im = []
    for value in samples:
        if isinstance(value, tuple):
            re.append(value[0])
            im.append(value[1])
        else:
            re.append(value)
            im.append(0)

    for stage in range(1, stages + 1):
        span = size >> stage
        halving = not inverse or stage % 2 == 1

        # butterflies
        for i in range(size):
            if i & span:
                continue
            j = i + span
            ur, ui, vr, vi = re[i], im[i], re[j], im[j]
            if halving:
                re[i] = (ur + vr) >> 1
                im[i] = (ui + vi) >> 1
                re[j] = (ur - vr) >> 1
                im[j] = (ui - vi) >> 1
            else:
                re[i] = sat16(ur + vr)
                im[i] = sat16(ui + vi)
                re[j] = sat16(ur - vr)
                im[j] = sat16(ui - vi)

        # trivial rotation by -j (forward) or +j (inverse)
        if stage % 2 == 1:
            both = span | (span >> 1)
            for i in range(size):
                if i & both == both:
                    if inverse:
                        re[i], im[i] = sat16(-im[i]), re[i]
                    else:
                        re[i], im[i] = im[i], sat16(-re[i])

        # twiddles after stage pairs
        elif stage < stages:
            table = _twiddle_table(4 * span, size)
            for i in range(size):
                c, s = table[i]
                r, q = re[i], im[i]
                if inverse:
                    re[i] = sat16((r * c - q * s) >> 14)
                    im[i] = sat16((q * c + r * s) >> 14)
                else:
                    re[i] = sat16((r * c + q * s) >> 14)
                    im[i] = sat16((q * c - r * s) >> 14)

    return list(zip(re, im))


def fft256(x):
    """Forward FFT-256; x holds 256 reals or (re, im) pairs. Slot i carries bin bitrev8(i), scaled by 1/256."""
    assert len(x) == WINDOW
    return transform(x, inverse=False)


def ifft64(y):
    """Inverse FFT-64 of Y[0..63]. Slot i carries sample bitrev6(i), scaled by 1/8."""
    assert len(y) == SAMPLES
    return transform(y, inverse=True)


# HALF SPECTRUM AND PEAK SEARCH

def half_spectrum(slots):
    """Bins 0 to 127 in natural order from the FFT-256 output slots."""
    return [slots[bitrev(k, 8)] for k in range(WINDOW // 2)]


def power(bin_value):
    re, im = bin_value
    return re * re + im * im


def peak_search(spectrum, band_lo, band_hi, threshold):
    """(peak bin, valid) of a half spectrum for one band and threshold. An empty band gives (0, False)."""
    peak = None
    best = -1
    for k in range(band_lo, min(band_hi, WINDOW // 2 - 1) + 1):
        p = power(spectrum[k])
        if p > best:
            best = p
            peak = k
    if peak is None:
        return 0, False
    return peak, (best >> 16) >= threshold


# CARRIER TRACKER

def track(c, peak, valid, shift):
    """Tracker state after one window (c in bins with 8 fraction bits)."""
    if not valid:
        return c
    return c + (((peak << 8) - c) >> shift)


def centre(c):
    """Sideband centre k from the tracker state."""
    return min(CENTRE_MAX, max(CENTRE_MIN, (c + 128) >> 8))


# SIDEBAND SELECT

def sideband(spectrum, k):
    """The 64 inverse-FFT inputs Y[m] for centre k, bin k at m = 0."""
    return [spectrum[k + m] if m < 32 else spectrum[k + m - 64] for m in range(SAMPLES)]


# CORDIC

def cordic(re, im):
    """Wrapped phase of (re, im) in units of 2*pi/65536."""
    if re == 0 and im == 0:
        return 0
    if re < 0:
        x, y, z = -re, -im, 32768
    else:
        x, y, z = re, im, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + angle) & 0xFFFF
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - angle) & 0xFFFF
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return z


# STITCH AND KEPT COLUMNS

def stitch(z, k, ref_bin, w, n):
    """Phase of sample n of window w on the line's common carrier ref_bin."""
    return (z + (((k - ref_bin) * n) % 64) * 1024 + ((ref_bin * w) % 2) * 32768) % 65536


def kept_samples(w):
    """Sample indices n that window w hands to the back end, in column order."""
    first = 0 if w == 0 else 16
    last = 63 if w == WINDOWS - 1 else 47
    return range(first, last + 1)


def column(w, n):
    return 32 * w + n


# ONE WINDOW

class WindowResult:
    pass


def process_window(samples, coef, c, settings, w, marked=False):
    """Run one window of 256 pixel values through the lane.

    c is the tracker state after all earlier windows. Returns a WindowResult with every step's output;
    result.c_after is the tracker state after this window.
    """
    result = WindowResult()
    result.w = w
    result.marked = marked
    result.x = window_multiply(samples, coef)
    result.slots = fft256(result.x)
    result.spectrum = half_spectrum(result.slots)
    peak, valid = peak_search(result.spectrum, settings.band_lo, settings.band_hi, settings.threshold)
    result.peak = peak
    result.peak_valid = valid and not marked
    result.k = centre(c)
    result.c_after = track(c, peak, result.peak_valid, settings.track_shift)
    result.y = sideband(result.spectrum, result.k)
    result.samples = ifft64(result.y)
    result.z = [0] * SAMPLES
    for slot, (re, im) in enumerate(result.samples):
        result.z[bitrev(slot, 6)] = cordic(re, im)
    result.theta = {}
    for n in kept_samples(w):
        result.theta[column(w, n)] = stitch(result.z[n], result.k, settings.ref_bin, w, n)
    return result


# BACK END

class BackEndResult:
    pass


def back_end(theta, ref, gain, v_prev, prev_valid):
    """Back end of one line: theta, ref and gain per column, v_prev of the last line taken and the flag."""
    result = BackEndResult()
    result.prev_valid = prev_valid
    result.q = [t >> 4 for t in theta]

    # along the line
    u = [result.q[0]]
    for c in range(1, COLUMNS):
        u.append((u[c - 1] + wrap(result.q[c] - result.q[c - 1], 12)) % 65536)
    result.u = u

    # across lines
    if prev_valid:
        d = wrap(v_prev[0] - u[0], 16)
        result.offset = ((d + 2048) >> 12) << 12
    else:
        result.offset = 0
    result.v = [(value + result.offset) % 65536 for value in u]

    # reference, gain, gradients
    result.e = [wrap(v - r, 16) for v, r in zip(result.v, ref)]
    result.r = [sat16((g * e) >> 14) for g, e in zip(gain, result.e)]
    result.gx = [0] + [sat16(result.r[c] - result.r[c - 1]) for c in range(1, COLUMNS)]
    if prev_valid:
        result.gy = [sat16((g * wrap(v - p, 16)) >> 14) for g, v, p in zip(gain, result.v, v_prev)]
    else:
        result.gy = [0] * COLUMNS
    result.words = [((gy & 0xFFFF) << 16) | (gx & 0xFFFF) for gx, gy in zip(result.gx, result.gy)]
    return result


# WHOLE BLOCK

class LineResult:
    pass


class Fap:
    """The block's function across lines: tracker, previous-line-valid flag and phase line.

    With no_peak_irq (revision C) it also lists the invalid windows of every line and keeps IRQ_STATUS.no_peak.
    """

    def __init__(self, coef, ref, gain, carrier_init=64, no_peak_irq=False):
        self.coef = list(coef)
        self.ref = list(ref)
        self.gain = list(gain)
        self.no_peak_irq = no_peak_irq
        self.no_peak = False
        self.core_reset(carrier_init)

    # no_peak is cleared by aresetn or a write of 1, and kept by core reset
    def register_reset(self):
        self.no_peak = False

    def clear_no_peak(self):
        self.no_peak = False

    def invalid_windows(self, windows):
        """Indices of the windows whose peak the tracker applies as invalid; empty without no_peak_irq."""
        if not self.no_peak_irq:
            return []
        return [result.w for result in windows if not result.peak_valid]

    def peek_line(self, pixels, settings):
        """Windows of a whole line from the current tracker state, with no change of state.

        This serves a line that a core reset cuts short. The tracker may have applied any of its windows that
        were complete before the reset, and none after.
        """
        line = LineResult()
        line.settings = settings
        line.windows = []
        c = self.c
        for w in range(WINDOWS):
            first = HOP * w
            result = process_window(pixels[first:first + WINDOW], self.coef, c, settings, w)
            c = result.c_after
            line.windows.append(result)
        line.invalid_windows = self.invalid_windows(line.windows)
        return line

    def core_reset(self, carrier_init):
        self.c = carrier_init << 8
        self.prev_valid = False
        self.v_prev = [0] * COLUMNS
        self.lines = 0

    def take_line(self, pixels, settings, taken=LINE_PIXELS, framing_error=False):
        """Process one line that was started.

        taken is the number of pixels taken before the line was cut (8192 for a full line); the rest are padded
        with 2048. framing_error marks the line's last pixel (a line whose beat 4096 came without pix_eol).
        """
        assert len(pixels) >= taken
        line = LineResult()
        line.settings = settings
        line.taken = taken
        line.complete = taken == LINE_PIXELS and not framing_error
        line.c_before = self.c
        line.windows = []
        theta = [None] * COLUMNS
        for w in range(WINDOWS):
            first = HOP * w
            samples = [pixels[p] if p < taken else PAD_VALUE for p in range(first, first + WINDOW)]
            marked = first + WINDOW > taken or (framing_error and w == WINDOWS - 1)
            result = process_window(samples, self.coef, self.c, settings, w, marked)
            self.c = result.c_after
            line.windows.append(result)
            for col, value in result.theta.items():
                theta[col] = value
        assert None not in theta
        line.theta = theta
        line.back_end = back_end(theta, self.ref, self.gain, self.v_prev, self.prev_valid)
        line.words = line.back_end.words
        line.c_after = self.c
        line.invalid_windows = self.invalid_windows(line.windows)
        if line.invalid_windows:
            self.no_peak = True
        self.v_prev = line.back_end.v
        self.prev_valid = line.complete
        self.lines += 1
        return line
