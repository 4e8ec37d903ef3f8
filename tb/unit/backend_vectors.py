#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fap_model  # noqa: E402

COLUMNS = 2048
# A cut line in the middle clears the flag for the line after it.
BAD_LINES = {2}
LINES = 5


def phase_line(rng, line):
    """Phases that drift, with steps of every size so that the unwrap sees both directions of wrap."""
    theta = []
    value = rng.randrange(65536)
    for c in range(COLUMNS):
        kind = rng.random()
        if kind < 0.6:
            step = rng.randrange(-400, 401)
        elif kind < 0.9:
            step = rng.randrange(-2047 * 16, 2048 * 16)
        else:
            step = rng.choice([2047 * 16, -2048 * 16, 2048 * 16, 32767, -32768])
        value = (value + step + 37 * line) % 65536
        theta.append(value)
    return theta


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)

    ref = [rng.randrange(65536) for _ in range(COLUMNS)]
    gain = []
    for c in range(COLUMNS):
        kind = rng.random()
        if kind < 0.1:
            gain.append(rng.choice([0, 65535, 16384, 16383, 32768]))
        else:
            gain.append(rng.randrange(65536))

    prev_valid = False
    v_prev = [0] * COLUMNS
    thetas = []
    words = []
    for line in range(LINES):
        theta = phase_line(rng, line)
        result = fap_model.back_end(theta, ref, gain, v_prev, prev_valid)
        thetas.append(theta)
        words.extend(result.words)
        v_prev = result.v
        prev_valid = line not in BAD_LINES

    with open(os.path.join(out, "theta.hex"), "w") as f:
        for theta in thetas:
            f.writelines(f"{t:04x}\n" for t in theta)
    with open(os.path.join(out, "bad.hex"), "w") as f:
        f.writelines(f"{int(line in BAD_LINES)}\n" for line in range(LINES))
    with open(os.path.join(out, "ref.hex"), "w") as f:
        f.writelines(f"{r:04x}\n" for r in ref)
    with open(os.path.join(out, "gain.hex"), "w") as f:
        f.writelines(f"{g:04x}\n" for g in gain)
    with open(os.path.join(out, "exp.hex"), "w") as f:
        f.writelines(f"{w:08x}\n" for w in words)


if __name__ == "__main__":
    main()
