import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fap_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# LINE KINDS AND FLAGS

NORMAL = 0
EARLY_EOL = 1
NO_EOL = 2
SOL_INSIDE = 3
OVER_RATE = 4
SLOW_START = 5
PAUSE = 6

CORE_RESET_BEFORE = 0x01
AXI_RESET_BEFORE = 0x02
WRITE_NEXT_SETTINGS = 0x04
CORE_RESET_INSIDE = 0x08
AXI_RESET_INSIDE = 0x10

# The cut point of an over-rate line depends on the lane FIFOs, so its words are an estimate that the
# testbench does not compare.
OVER_RATE_LOST_BEAT = 16

DRAIN_GAP = 3000
CUT_GAP = 2000


class Line:
    def __init__(self, pixels, settings, kind=NORMAL, at=0, extra=0, gap=1, flags=0):
        self.pixels = pixels
        self.settings = settings
        self.kind = kind
        self.at = at
        self.extra = extra
        self.gap = gap
        self.flags = flags

    def descriptor(self):
        return ((self.kind << 60) | (self.at << 48) | (self.extra << 32) | (self.gap << 16)
                | (self.flags << 8))

    def taken(self):
        if self.kind == EARLY_EOL:
            return 2 * (self.at + 1)
        if self.kind == SOL_INSIDE:
            return 2 * self.at
        if self.kind == OVER_RATE:
            return 2 * (self.at + OVER_RATE_LOST_BEAT)
        return model.LINE_PIXELS


# TABLES

def hann():
    return [math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * t / 256)) + 0.5) for t in range(256)]


def reference_ramp():
    return [(23 * c) & 0xFFFF for c in range(model.COLUMNS)]


def gain_table():
    gain = [16384] * model.COLUMNS
    for col, value in ((0, 20000), (5, 8192), (100, 24576), (511, 16383), (777, 65535), (1024, 0),
                       (1500, 40000), (2046, 12000), (2047, 32768)):
        gain[col] = value
    return gain


# SYNTHETIC FRINGE

def fringe(rng, carrier, amplitude=1400, bump=(2.5, 250.0, 4000.0), ripple=(0.6, 3000.0, 0.0), noise=3, tone=None):
    """One line of pixels: a carrier (bins, constant or a function of the pixel) with a phase bump and ripple.

    tone is an optional second pure tone (bin, amplitude), used to put a strong peak just outside the search band.
    """
    height, width, position = bump
    ripple_height, ripple_period, ripple_shift = ripple
    pixels = []
    phase = 0.0
    for p in range(model.LINE_PIXELS):
        frequency = carrier(p) if callable(carrier) else carrier
        size = amplitude(p) if callable(amplitude) else amplitude
        distortion = (height * math.exp(-((p - position) / width) ** 2)
                      + ripple_height * math.sin(2 * math.pi * (p - ripple_shift) / ripple_period))
        value = 2048 + size * math.cos(phase + distortion) + rng.randint(-noise, noise)
        if tone is not None:
            value += tone[1] * math.cos(2 * math.pi * tone[0] * p / 256)
        pixels.append(min(4095, max(0, int(math.floor(value + 0.5)))))
        phase += 2 * math.pi * frequency / 256
    return pixels


def moving_fringes(rng, count, carrier=64.3, **options):
    """Lines whose bump and ripple move from line to line."""
    return [fringe(rng, carrier, bump=(2.5, 250.0, 2500.0 + 700.0 * n), ripple=(0.6, 3000.0, 350.0 * n), **options)
            for n in range(count)]


def ramp(start, end):
    return lambda p: start + (end - start) * p / (model.LINE_PIXELS - 1)


# SCENARIOS

DEFAULT = model.LineSettings(band_lo=8, band_hi=120, threshold=64, track_shift=2, ref_bin=64, carrier_init=64)


def workload(rng):
    pixels = moving_fringes(rng, 4)
    return [Line(p, DEFAULT) for p in pixels]


def ready_random(rng):
    pixels = moving_fringes(rng, 2, carrier=63.8)
    return [Line(p, DEFAULT) for p in pixels]


def stall_eol(rng):
    pixels = moving_fringes(rng, 3)
    return [Line(p, DEFAULT) for p in pixels]


def framing(rng):
    # The carrier drifts faster than a slow tracker follows, so c lags the peaks, and a padded window or the
    # last window of a line without pix_eol would move it if its peak were taken as valid.
    lagging = model.LineSettings(band_lo=8, band_hi=120, threshold=64, track_shift=3, ref_bin=64, carrier_init=60)
    pixels = moving_fringes(rng, 5, carrier=ramp(58.0, 70.0))
    return [
        Line(pixels[0], lagging),
        Line(pixels[1], lagging, kind=EARLY_EOL, at=3000, gap=2 * (4095 - 3000) + CUT_GAP),
        Line(pixels[2], lagging, kind=SOL_INSIDE, at=1500, gap=CUT_GAP),
        Line(pixels[3], lagging, kind=NO_EOL, extra=20, gap=CUT_GAP),
        Line(pixels[4], lagging),
    ]


def overrate(rng):
    steady = model.LineSettings(band_lo=8, band_hi=120, threshold=64, track_shift=1, ref_bin=64, carrier_init=64)
    pixels = [fringe(rng, 64.0, bump=(1.0, 400.0, 3000.0 + 500.0 * n), ripple=(0.3, 4000.0, 0.0))
              for n in range(3)]
    return [
        Line(pixels[0], steady),
        Line(pixels[1], steady, kind=OVER_RATE, at=1000, extra=200, gap=CUT_GAP),
        Line(pixels[2], steady),
    ]


def reset_core(rng):
    drifting = model.LineSettings(band_lo=8, band_hi=120, threshold=64, track_shift=1, ref_bin=64, carrier_init=64)
    pixels = moving_fringes(rng, 4, carrier=ramp(66.0, 69.0))
    return [
        Line(pixels[0], drifting),
        Line(pixels[1], drifting, flags=CORE_RESET_INSIDE, at=1200, gap=CUT_GAP),
        Line(pixels[2], drifting, gap=DRAIN_GAP),
        Line(pixels[3], drifting, flags=CORE_RESET_BEFORE),
    ]


def reset_axi(rng):
    captured = model.LineSettings(band_lo=30, band_hi=100, threshold=40, track_shift=3, ref_bin=66, carrier_init=64)
    pixels = moving_fringes(rng, 3, carrier=65.2)
    return [
        Line(pixels[0], captured),
        Line(pixels[1], captured, flags=AXI_RESET_INSIDE, at=1000, gap=DRAIN_GAP),
        Line(pixels[2], captured, flags=AXI_RESET_BEFORE),
    ]


def carrier_sweep(rng):
    sweep = model.LineSettings(band_lo=40, band_hi=100, threshold=100, track_shift=1, ref_bin=64, carrier_init=60)
    weak_tail = lambda p: 1400 if p < 2800 else 110  # noqa: E731
    return [
        Line(fringe(rng, ramp(52.0, 78.0)), sweep),
        Line(fringe(rng, ramp(45.0, 35.0), bump=(1.5, 300.0, 5000.0), amplitude=900, tone=(108.0, 1100)), sweep),
        Line(fringe(rng, 98.0, amplitude=weak_tail, bump=(1.5, 300.0, 1500.0)), sweep),
        Line(fringe(rng, 64.0, amplitude=110, bump=(1.5, 300.0, 6000.0)), sweep),
    ]


def config_change(rng):
    settings = [
        model.LineSettings(band_lo=8, band_hi=120, threshold=0, track_shift=2, ref_bin=64, carrier_init=64),
        model.LineSettings(band_lo=60, band_hi=70, threshold=200, track_shift=0, ref_bin=60, carrier_init=64),
        model.LineSettings(band_lo=70, band_hi=50, threshold=0, track_shift=5, ref_bin=70, carrier_init=64),
        model.LineSettings(band_lo=20, band_hi=110, threshold=400, track_shift=7, ref_bin=63, carrier_init=64),
    ]
    swell = lambda p: 1100 + 600 * math.sin(2 * math.pi * p / 5000)  # noqa: E731
    carriers = [ramp(62.0, 68.0), ramp(68.0, 61.0), 66.5, ramp(63.0, 67.0)]
    lines = []
    for n in range(4):
        pixels = fringe(rng, carriers[n], amplitude=swell, bump=(2.5, 250.0, 2000.0 + 1500.0 * n))
        if n == 0:
            # A flat tail gives spectra of equal (zero) power, so the peak is band_lo, valid at threshold 0.
            pixels[7040:] = [2048] * (model.LINE_PIXELS - 7040)
        lines.append(Line(pixels, settings[n], flags=WRITE_NEXT_SETTINGS if n < 3 else 0))
    return lines


def axi_collide(rng):
    pixels = moving_fringes(rng, 2, carrier=64.6)
    return [Line(p, DEFAULT) for p in pixels]


def gap_lines(rng):
    # Lines 2 and 3 start while the lanes still hold the last windows of the line before, one for each lane's
    # window 0, and their first six beats are 91 cycles apart.
    pixels = moving_fringes(rng, 6)
    return [
        Line(pixels[0], DEFAULT, gap=31),
        Line(pixels[1], DEFAULT, gap=100),
        Line(pixels[2], DEFAULT, kind=SLOW_START, at=6, extra=90, gap=100),
        Line(pixels[3], DEFAULT, kind=SLOW_START, at=6, extra=90, gap=599),
        Line(pixels[4], DEFAULT, gap=5000),
        Line(pixels[5], DEFAULT),
    ]


# added to the pixels of a bright zone, more than half the fringe amplitude, so bin 0 outweighs the carrier
BRIGHT_LEVEL = 1000


def dc_peak(rng):
    # The band starts at bin 0, which leaves the FFT in the first output slot of every window. The windows inside
    # each line's bright zone peak there and pull the centre down to its clamp at 32.
    settings = model.LineSettings(band_lo=0, band_hi=120, threshold=64, track_shift=2, ref_bin=64, carrier_init=64)
    pixels = moving_fringes(rng, 2, amplitude=700)
    for line, (start, end) in zip(pixels, ((2048, 5120), (5120, model.LINE_PIXELS))):
        line[start:end] = [p + BRIGHT_LEVEL for p in line[start:end]]
    return [Line(p, settings) for p in pixels]


# the registers' reset values
RESET_SETTINGS = model.LineSettings()

# one beat every four cycles, the rated input of one lane
ONE_LANE_SPACING = 4

# The last complete windows of a line must leave in time whatever follows them.
PAUSE_CYCLES = 20000
PAUSE_AFTER_BEAT = 3007


def one_lane_rate(rng):
    pixels = [rng.randrange(4096) for _ in range(model.LINE_PIXELS)]
    return [Line(pixels, RESET_SETTINGS, kind=SLOW_START, at=4095, extra=ONE_LANE_SPACING - 1)]


def pause_latency(rng):
    pixels = moving_fringes(rng, 3)
    return [
        Line(pixels[0], RESET_SETTINGS),
        Line(pixels[1], RESET_SETTINGS, kind=SLOW_START, at=1, extra=PAUSE_CYCLES - 1),
        Line(pixels[2], RESET_SETTINGS, kind=PAUSE, at=PAUSE_AFTER_BEAT, extra=PAUSE_CYCLES),
    ]


SCENARIOS = [
    ("workload", workload),
    ("ready_random", ready_random),
    ("stall_eol", stall_eol),
    ("framing", framing),
    ("overrate", overrate),
    ("reset_core", reset_core),
    ("reset_axi", reset_axi),
    ("carrier_sweep", carrier_sweep),
    ("config_change", config_change),
    ("axi_collide", axi_collide),
    ("gap_lines", gap_lines),
    ("one_lane_rate", one_lane_rate),
    ("pause_latency", pause_latency),
    ("dc_peak", dc_peak),
]


# EXPECTED RESULTS

def settings_word_changes(lines):
    """Mark a mid-line write of the next line's settings wherever they change over a short gap."""
    for current, following in zip(lines, lines[1:]):
        if (following.settings.word() != current.settings.word() and current.gap < DRAIN_GAP
                and not following.flags & (CORE_RESET_BEFORE | AXI_RESET_BEFORE)):
            current.flags |= WRITE_NEXT_SETTINGS


def run_lines(lines, coef, ref, gain):
    """Expected words (None for a lost line), the tracker state after every line, the line results and the
    invalid-window mask of every line (bit w for window w), for revision C's no_peak."""
    fap = model.Fap(coef, ref, gain, lines[0].settings.carrier_init, no_peak_irq=True)
    words = []
    centres = []
    results = []
    masks = []
    for line in lines:
        if line.flags & CORE_RESET_BEFORE:
            fap.core_reset(line.settings.carrier_init)
        if line.flags & CORE_RESET_INSIDE:
            invalid = fap.peek_line(line.pixels, line.settings).invalid_windows
            fap.core_reset(line.settings.carrier_init)
            words.append(None)
            results.append(None)
        else:
            result = fap.take_line(line.pixels, line.settings, line.taken(), line.kind == NO_EOL)
            invalid = result.invalid_windows
            words.append(result.words)
            results.append(result)
        centres.append(fap.c)
        masks.append(sum(1 << w for w in invalid))
    return words, centres, results, masks


# FILES

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def write_scenario(folder, lines, coef, ref, gain):
    os.makedirs(folder, exist_ok=True)
    words, centres, _, masks = run_lines(lines, coef, ref, gain)
    if any(line.kind == OVER_RATE for line in lines):
        if set(centres) != {lines[0].settings.carrier_init << 8}:
            raise ValueError("%s: the tracker moves in a scenario with an over-rate line" % folder)
    write_hex(os.path.join(folder, "pix.hex"), [p for line in lines for p in line.pixels], 3)
    write_hex(os.path.join(folder, "line.hex"), [line.descriptor() for line in lines], 16)
    write_hex(os.path.join(folder, "cfg.hex"), [line.settings.word() for line in lines], 16)
    write_hex(os.path.join(folder, "coef.hex"), coef, 4)
    write_hex(os.path.join(folder, "ref.hex"), ref, 4)
    write_hex(os.path.join(folder, "gain.hex"), gain, 4)
    write_hex(os.path.join(folder, "exp.hex"), [w for line_words in words if line_words for w in line_words], 8)
    write_hex(os.path.join(folder, "expn.hex"), [len(lines)], 2)
    write_hex(os.path.join(folder, "centre.hex"), centres, 4)
    write_hex(os.path.join(folder, "nopeak.hex"), masks, 16)


def settings_from_word(word):
    return model.LineSettings(band_lo=(word >> 56) & 0xFF, band_hi=(word >> 48) & 0xFF,
                              threshold=(word >> 32) & 0xFFFF, track_shift=(word >> 24) & 0xFF,
                              carrier_init=(word >> 16) & 0xFF, ref_bin=(word >> 8) & 0xFF)


def load_scenario(folder):
    """Rebuild the lines of a written scenario from its input files alone."""
    pixels = read_hex(os.path.join(folder, "pix.hex"))
    descriptors = read_hex(os.path.join(folder, "line.hex"))
    configs = read_hex(os.path.join(folder, "cfg.hex"))
    count = read_hex(os.path.join(folder, "expn.hex"))
    if count != [len(descriptors)] or len(configs) != len(descriptors):
        raise ValueError("%s: line count, descriptors and settings disagree" % folder)
    if len(pixels) != model.LINE_PIXELS * len(descriptors):
        raise ValueError("%s: %d pixels for %d lines" % (folder, len(pixels), len(descriptors)))
    lines = []
    for n, (descriptor, config) in enumerate(zip(descriptors, configs)):
        line = Line(pixels[n * model.LINE_PIXELS:(n + 1) * model.LINE_PIXELS], settings_from_word(config),
                    kind=descriptor >> 60, at=(descriptor >> 48) & 0xFFF, extra=(descriptor >> 32) & 0xFFFF,
                    gap=(descriptor >> 16) & 0xFFFF, flags=(descriptor >> 8) & 0xFF)
        if line.descriptor() != descriptor:
            raise ValueError("%s: line %d has reserved bits set" % (folder, n))
        lines.append(line)
    tables = [read_hex(os.path.join(folder, name)) for name in ("coef.hex", "ref.hex", "gain.hex")]
    if [len(t) for t in tables] != [256, model.COLUMNS, model.COLUMNS]:
        raise ValueError("%s: table sizes %s" % (folder, [len(t) for t in tables]))
    return lines, tables


def check_scenario(folder):
    """Recompute exp.hex, centre.hex and nopeak.hex from a scenario's inputs. Returns a list of mismatch messages."""
    lines, (coef, ref, gain) = load_scenario(folder)
    words, centres, _, masks = run_lines(lines, coef, ref, gain)
    expected = [w for line_words in words if line_words for w in line_words]
    found = read_hex(os.path.join(folder, "exp.hex"))
    problems = []
    if len(found) != len(expected):
        problems.append("%s: exp.hex has %d words, the model gives %d" % (folder, len(found), len(expected)))
    mismatches = [i for i, (a, b) in enumerate(zip(found, expected)) if a != b]
    if mismatches:
        i = mismatches[0]
        problems.append("%s: %d words differ, first at word %d (line word %d): %08x, model %08x"
                        % (folder, len(mismatches), i, i % model.COLUMNS, found[i], expected[i]))
    if read_hex(os.path.join(folder, "centre.hex")) != centres:
        problems.append("%s: centre.hex differs from the model" % folder)
    if read_hex(os.path.join(folder, "nopeak.hex")) != masks:
        problems.append("%s: nopeak.hex differs from the model" % folder)
    return problems


def summary(name, lines, results):
    parts = []
    for line, result in zip(lines, results):
        if result is None:
            parts.append("lost")
            continue
        valid = sum(w.peak_valid for w in result.windows)
        centres = sorted({w.k for w in result.windows})
        parts.append("kind %d flags %02x taken %d valid peaks %d k %d..%d c %d->%d flag-in %d"
                     % (line.kind, line.flags, result.taken, valid, centres[0], centres[-1],
                        result.c_before, result.c_after, result.back_end.prev_valid))
    return name + ":\n  " + "\n  ".join(parts)


README = """\
Top-level test cases
====================

Every folder here holds one scenario of the top-level testbench, which runs it with ``+test=NAME``. The files
are generated, with the expected results, by model/gen_cases.py from a seeded synthetic fringe and the
reference model model/fap_model.py. Do not edit them by hand. To regenerate them all, run from the
repository root::

    python3 model/gen_cases.py

and to recompute the expected results from the committed inputs and compare, run::

    python3 model/gen_cases.py --check

Files
-----

All files are read with ``$readmemh`` and hold one hex value a line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - pix.hex
     - 8,192 pixels of every line in line order, 3 digits each; a cut line keeps its pixels after the cut
   * - line.hex
     - one 64-bit descriptor a line (below)
   * - cfg.hex
     - one 64-bit word a line, the settings in force when the line's pix_sol is taken: band_lo (63:56),
       band_hi (55:48), threshold (47:32), track_shift (31:24), carrier_init (23:16), ref_bin (15:8)
   * - coef.hex, ref.hex, gain.hex
     - 256 window coefficients, 2,048 reference phases and 2,048 column gains, written before the first line
   * - exp.hex
     - 2,048 result words of every line that gives results, in line order
   * - expn.hex
     - the number of lines in line.hex
   * - centre.hex
     - the tracker's c (the CENTRE register) after the last window of each line, or carrier_init << 8 after a
       line lost to a core reset
   * - nopeak.hex
     - one 64-bit mask a line, bit w set when the peak of window w is invalid (revision C only)

Line descriptor
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - kind: 0 normal, 1 pix_eol early on beat ``at`` (taken), 2 no pix_eol on beat 4,095 and ``extra`` beats
       without pix_sol or pix_eol after it, 3 pix_sol inside the line on beat ``at`` (not taken, the rest of the
       line follows and is ignored), 4 a beat every cycle on beats ``at`` to ``at + extra - 1``, 5 a complete line
       whose beats 0 to ``at - 1`` are each followed by ``extra`` idle cycles, 6 a complete line whose beat ``at``
       is followed by ``extra`` idle cycles
   * - 59:48
     - at (beat index)
   * - 47:32
     - extra
   * - 31:16
     - gap: idle cycles between the line's last beat and the next line's pix_sol beat
   * - 15:8
     - flags (below)
   * - 7:0
     - 0

.. list-table::
   :header-rows: 1

   * - flag bit
     - meaning
   * - 0
     - rst_n pulse before the line
   * - 1
     - aresetn pulse before the line, after which the settings and enable are written again
   * - 2
     - the next line's settings are written at beat 175 of this line
   * - 3
     - rst_n pulse at beat ``at`` of this line. The line is lost, so exp.hex has no words for it and no res_eol
       is expected. The rest of its beats are sent and ignored.
   * - 4
     - aresetn pulse at beat ``at`` of this line. The line finishes under its captured settings, and the settings
       and enable are written again before the next line.

Gaps
----

Back-to-back lines have a gap of one idle cycle, which is the sustained rate of one beat every two cycles. A
line that is cut, lost or followed by a reset leaves at least 2,000 idle cycles after its last beat, so that the
padding and the results are done before the next pix_sol. A cut line with an early pix_eol adds the time of its
missing beats.

Expected results
----------------

The model takes a line cut on beat ``b`` as ``2b`` pixels followed by padding (``2b + 2`` when the beat with the
early pix_eol is taken), and marks the last pixel of a line whose beat 4,095 carried no pix_eol. The results of
an over-rate line (kind 4) rest on an assumed cut 16 beats after ``at`` and must be checked for count and res_eol
only. Its scenario keeps the carrier exactly at bin 64 and carrier_init at 64, so the tracker's c never moves and
the lines after it are exact wherever the cut falls. The expected words assume that the reference and gain
memories hold ref.hex and gain.hex throughout, so a write while lines stream must write the value that the word
already holds.

The masks of nopeak.hex serve revision C, in which every invalid peak that the tracker applies sets
IRQ_STATUS.no_peak. A window that holds a padded pixel, and the last window of a line without pix_eol, has no
valid peak. For a line lost to a core reset the mask covers the whole line as if it were taken, and the tracker
applies only those of its windows that are complete before the reset. For an over-rate line the windows from
beat ``at`` on rest on the assumed cut, as its words do.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - scenario
     - lines
   * - workload
     - four back-to-back lines with a moving phase bump
   * - ready_random
     - two back-to-back lines
   * - stall_eol
     - three back-to-back lines
   * - framing
     - a normal line, an early pix_eol, a pix_sol inside a line, a line without pix_eol, a normal line. The
       carrier drifts from bin 58 to 70 under track_shift 3, so the centre lags the peaks and any peak taken from
       a padded window, or from the last window of the line without pix_eol, would show in CENTRE.
   * - overrate
     - a steady carrier at bin 64, the middle line sent at one beat a cycle for 200 beats
   * - reset_core
     - a normal line, a line lost to rst_n at beat 1,200, a line after it, a line after an rst_n pulse between lines
   * - reset_axi
     - a normal line, a line with aresetn at beat 1,000, a line after an aresetn pulse between lines
   * - carrier_sweep
     - a carrier sweep from bin 52 to 78, a sweep across the band's lower edge, a carrier at bin 98 (centre
       clamped at 95) that falls below the threshold, a line below the threshold
   * - config_change
     - four back-to-back lines under different settings, each written in the line before. The first line ends
       flat at 2,048, so its last windows have zero spectra and valid peaks at band_lo (threshold 0), which pull
       the centre down to its clamp at 32. The third line has an empty band.
   * - axi_collide
     - two back-to-back lines
   * - gap_lines
     - gaps of 31, 100, 599 and 5,000 idle cycles between lines. The two lines that start 101 cycles after the
       line before come while the lanes still hold its last windows, and their first six beats come 91 cycles
       apart. One of these lines has its window 0 in each lane.
   * - one_lane_rate
     - one line of random pixels at one beat every four cycles, the rated input of one lane, under the registers'
       reset settings
   * - pause_latency
     - a line at the rated input, a line whose pix_sol beat comes two cycles after that pix_eol and whose second
       beat comes 20,000 cycles later, then a line at the rated input that pauses for 20,000 cycles after beat
       3,007. The testbench holds every column of a window whose beats all came at the rated input to the
       latency limit.
   * - dc_peak
     - two back-to-back lines under a band that starts at bin 0. Pixels 2,048 to 5,119 of the first line and
       5,120 to the end of the second are raised by 1,000, so the windows there have more power at bin 0 than at
       the carrier and peak at bin 0, and the centre falls to its clamp at 32.

With ``+memory_reset`` the testbench meets memory writes with core resets before the first line. For the
reference, gain and coefficient memories and for k of 1 to 8, a write of a new value is taken at aclk edge H, and
rst_n is first sampled low at clk edge H + k and stays low for four cycles. The word must then read as before
after SLVERR, or as written after OKAY, and it is written back before the lines start. Sign-off's run of
reset_core has this option.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="recompute the expected files and compare")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    names = options.names or [name for name, _ in SCENARIOS]
    unknown = set(names) - {name for name, _ in SCENARIOS}
    if unknown:
        parser.error("unknown scenario %s" % ", ".join(sorted(unknown)))

    if options.check:
        failed = 0
        for name in names:
            folder = os.path.join(options.out, name)
            try:
                problems = check_scenario(folder)
            except (OSError, ValueError) as error:
                problems = ["%s: %s" % (folder, error)]
            failed += bool(problems)
            print("%s %s" % ("FAIL" if problems else "PASS", name))
            for problem in problems:
                print("  " + problem)
        print("%d passed, %d failed" % (len(names) - failed, failed))
        return 1 if failed else 0

    coef = hann()
    ref = reference_ramp()
    gain = gain_table()
    for seed, (name, build) in enumerate(SCENARIOS):
        if name not in names:
            continue
        lines = build(random.Random(1000 + seed))
        settings_word_changes(lines)
        write_scenario(os.path.join(options.out, name), lines, coef, ref, gain)
        if options.verbose:
            _, _, results, _ = run_lines(lines, coef, ref, gain)
            print(summary(name, lines, results))
        else:
            print("wrote", name)
    with open(os.path.join(options.out, "README.rst"), "w") as handle:
        handle.write(README)
    return 0


if __name__ == "__main__":
    sys.exit(main())
