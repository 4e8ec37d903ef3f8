"""Write the stimulus and expected results of the lane testbench from the reference model."""
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fap_model  # noqa: E402

# Two lines: the first normal, the second under other settings and cut at pixel CUT, so its
# later windows hold padded, marked pixels.
SETTINGS = [
    fap_model.LineSettings(band_lo=8, band_hi=120, threshold=100, track_shift=2, ref_bin=64, carrier_init=60),
    fap_model.LineSettings(band_lo=40, band_hi=90, threshold=500, track_shift=3, ref_bin=63, carrier_init=60),
]
CUT = 6001


def fringe(rng, line):
    pixels = []
    for p in range(fap_model.LINE_PIXELS):
        frequency = (62.0 + 3.0 * line + 2.0 * p / fap_model.LINE_PIXELS) / 256.0
        distortion = 1.3 * math.sin(2 * math.pi * p / 3000.0 + line)
        value = 2048 + 1500 * math.cos(2 * math.pi * frequency * p + distortion) + rng.uniform(-30, 30)
        pixels.append(min(4095, max(0, round(value))))
    return pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    coef = [min(65535, math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * t / 256)) + 0.5)) for t in range(256)]
    c = SETTINGS[0].carrier_init << 8
    samples, windows, peaks, columns = [], [], [], []
    for line, settings in enumerate(SETTINGS):
        pixels = fringe(rng, line)
        marks = [0] * fap_model.LINE_PIXELS
        if line == 1:
            for p in range(CUT, fap_model.LINE_PIXELS):
                pixels[p] = fap_model.PAD_VALUE
                marks[p] = 1
        for w in range(fap_model.WINDOWS):
            g = line * fap_model.WINDOWS + w
            span = range(128 * w, 128 * w + 256)
            marked = any(marks[p] for p in span)
            result = fap_model.process_window([pixels[p] for p in span], coef, c, settings, w, marked)
            samples += ["%04x" % ((marks[p] << 12) | pixels[p]) for p in span]
            windows.append("%04x" % (((g % 256) << 8) | (w << 2) | (line % 2) << 1 | int(marked)))
            band = settings.band_lo <= settings.band_hi
            peaks.append("%04x" % ((int(band) << 9) | (int(result.peak_valid) << 8) | (result.peak if band else 0)))
            last_column = 32 * w + max(fap_model.kept_samples(w))
            for n in fap_model.kept_samples(w):
                column = fap_model.column(w, n)
                first = int(column == 0)
                last = int(column == fap_model.COLUMNS - 1)
                bad = int(last and marked)
                columns.append("%06x" % ((line % 2) << 20 | bad << 19 | last << 18 | first << 17
                                         | int(column == last_column) << 16 | result.theta[column]))
            c = result.c_after

    def write(name, values):
        (out / name).write_text("\n".join(values) + "\n")

    write("coef.hex", ["%04x" % h for h in coef])
    write("smp.hex", samples)
    write("win.hex", windows)
    write("peak.hex", peaks)
    write("col.hex", columns)
    write("cfg.hex", ["%016x" % (s.band_lo << 56 | s.band_hi << 48 | s.threshold << 32 | s.track_shift << 24
                                 | s.carrier_init << 16 | s.ref_bin << 8) for s in SETTINGS])
    print("lane vectors: %d windows, %d columns in %s" % (len(windows), len(columns), out))


if __name__ == "__main__":
    main()
