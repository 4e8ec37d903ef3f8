import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import gen_cases as cases  # noqa: E402

# idle cycles after a line's last beat, so the next pix_sol comes one cycle later than this
AT_MOST_32 = 31
FIRST_IN_BAND = 32
LAST_IN_BAND = 598
AT_LEAST_600 = 599
PAUSE = 2000

# one beat every 32 cycles, the slowest even pacing whose line ends keep the 32-cycle bound
SLOW_SPACING = 32


def extremes(rng):
    pixels = cases.moving_fringes(rng, 8)
    settings = cases.DEFAULT
    return [
        cases.Line(pixels[0], settings, gap=AT_MOST_32),
        cases.Line(pixels[1], settings, gap=FIRST_IN_BAND),
        cases.Line(pixels[2], settings, gap=LAST_IN_BAND),
        cases.Line(pixels[3], settings, gap=AT_LEAST_600),
        cases.Line(pixels[4], settings, gap=AT_MOST_32),
        cases.Line(pixels[5], settings, gap=PAUSE),
        cases.Line(pixels[6], settings, kind=cases.SLOW_START, at=4095, extra=SLOW_SPACING - 1, gap=SLOW_SPACING - 1),
        cases.Line(pixels[7], settings),
    ]


def main():
    if "--check" in sys.argv[1:]:
        problems = cases.check_scenario(HERE)
        for problem in problems:
            print(problem)
        print("FAIL extremes" if problems else "PASS extremes")
        return 1 if problems else 0
    lines = extremes(random.Random(2000))
    cases.write_scenario(HERE, lines, cases.hann(), cases.reference_ramp(), cases.gain_table())
    print("wrote", HERE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
