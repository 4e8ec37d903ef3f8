import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from gen_twiddles import exponent, twiddle  # noqa: E402


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform(samples, inverse=False):
    """Run the array algorithm on a list of (re, im) and return the array in slot order."""
    size = len(samples)
    stages = size.bit_length() - 1
    a = [tuple(sample) for sample in samples]
    for stage in range(1, stages + 1):
        span = size >> stage
        scale = (not inverse) or stage % 2 == 1
        for i in range(size):
            if i & span:
                continue
            (ur, ui), (vr, vi) = a[i], a[i + span]
            if scale:
                a[i] = ((ur + vr) >> 1, (ui + vi) >> 1)
                a[i + span] = ((ur - vr) >> 1, (ui - vi) >> 1)
            else:
                a[i] = (sat16(ur + vr), sat16(ui + vi))
                a[i + span] = (sat16(ur - vr), sat16(ui - vi))
        if stage % 2 == 1 and stage < stages:
            for i in range(size):
                if i & span and i & (span >> 1):
                    re, im = a[i]
                    a[i] = (sat16(-im), re) if inverse else (im, sat16(-re))
        if stage % 2 == 0 and stage < stages:
            block = 4 * span
            for i in range(size):
                c, s = twiddle(block, exponent(block, i % block))
                re, im = a[i]
                if inverse:
                    a[i] = (sat16((re * c - im * s) >> 14), sat16((im * c + re * s) >> 14))
                else:
                    a[i] = (sat16((re * c + im * s) >> 14), sat16((im * c - re * s) >> 14))
    return a


def fft256(samples):
    return transform(samples, inverse=False)


def ifft64(samples):
    return transform(samples, inverse=True)


def check_against_numpy(frames=20, seed=1):
    """Return the worst deviation, in LSB, of both transforms from numpy's scaled DFT."""
    import numpy as np

    rng = np.random.default_rng(seed)
    worst = {}
    for size, inverse, amplitude, gain in ((256, False, 32767, 1 / 256), (64, True, 2000, 64 / 8)):
        bits = size.bit_length() - 1
        error = 0.0
        for _ in range(frames):
            x = rng.integers(-amplitude, amplitude + 1, size=(size, 2))
            result = transform([tuple(int(v) for v in pair) for pair in x], inverse)
            z = x[:, 0] + 1j * x[:, 1]
            reference = (np.fft.ifft(z) if inverse else np.fft.fft(z)) * gain
            for slot, (re, im) in enumerate(result):
                error = max(error, abs(complex(re, im) - reference[bitrev(slot, bits)]))
        worst["ifft64" if inverse else "fft256"] = error
    return worst


if __name__ == "__main__":
    limits = {"fft256": 4.0, "ifft64": 8.0}
    worst = check_against_numpy()
    failed = 0
    for name, error in worst.items():
        verdict = "ok" if error <= limits[name] else "FAIL"
        failed += verdict != "ok"
        print(f"{name}: worst deviation from numpy {error:.2f} LSB (limit {limits[name]}) {verdict}")
    sys.exit(1 if failed else 0)
