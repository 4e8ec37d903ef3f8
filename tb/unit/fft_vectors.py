import argparse
import math
import pathlib
import random

from fft_ref import transform


def rotation_corner(rng, size):
    """Frame whose first-stage differences reach -32768 where the trivial rotation negates them."""
    frame = []
    for t in range(size):
        if size // 4 <= t < size // 2:
            frame.append((-32768, -32768))
        elif t >= 3 * size // 4:
            frame.append((32767, 32767))
        else:
            frame.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))
    return frame


def frames_256(rng, count):
    frames = [rotation_corner(rng, 256)]
    hann = [min(65535, math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * t / 256)) + 0.5)) for t in range(256)]
    frames.append([(-32768, -32768)] * 256)
    frames.append([(32767 if t % 2 else -32768, -32768 if t % 3 else 32767) for t in range(256)])
    frames.append([(((rng.randrange(4096) - 2048) * hann[t]) >> 12, 0) for t in range(256)])
    tone = [round(1800 * math.cos(2 * math.pi * 64.3 * t / 256) + rng.uniform(-40, 40)) + 2048 for t in range(256)]
    frames.append([(((tone[t] - 2048) * hann[t]) >> 12, 0) for t in range(256)])
    while len(frames) < count:
        frames.append([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(256)])
    return frames


def frames_64(rng, count):
    frames = [rotation_corner(rng, 64)]
    frames.append([(-32768, -32768)] * 64)
    frames.append([(32767, 32767)] * 64)
    frames.append([(rng.randrange(-2000, 2001), rng.randrange(-2000, 2001)) for _ in range(64)])
    frames.append([(rng.randrange(-300, 301), rng.randrange(-300, 301)) if m < 8 or m > 56 else (0, 0) for m in range(64)])
    while len(frames) < count:
        frames.append([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(64)])
    return frames


def word(pair):
    re, im = pair
    return f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}"


def write(folder, frames, inverse):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "in.hex", "w") as stream:
        for frame in frames:
            stream.writelines(word(pair) + "\n" for pair in frame)
    with open(folder / "exp.hex", "w") as stream:
        for frame in frames:
            stream.writelines(word(pair) + "\n" for pair in transform(frame, inverse))


def main():
    parser = argparse.ArgumentParser(description="Write the frames and expected slots of the FFT unit testbench.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for fft256/ and ifft64/")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write(args.out / "fft256", frames_256(rng, args.frames), inverse=False)
    write(args.out / "ifft64", frames_64(rng, args.frames), inverse=True)


if __name__ == "__main__":
    main()
