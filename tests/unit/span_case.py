#!/usr/bin/env python3
"""Writes the matcher unit test's span case (1024 x 64), whose passes refuse choices for their window span."""
import sys
from collections import Counter
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc  # noqa: E402
import splitter_model as sm  # noqa: E402

INSTANTS = [(0, 255), (255, 0), (64, 192), (200, 13), (1, 127)]
SWINGS = [28, -28, 27, -27, 20, -20, 0, 9, -9]


# Each block moves by its own random vector, so that neighbours swing from side
# to side. At T0 0 and T1 255 a block at |vx| 25 or more reaches beats -7 and 9,
# the ends of the vote's beat fields, and the history of three such blocks
# reaches beat -13. The passes at (255, 0) and (200, 13) run with T0 above T1.
def case_span(swings):
    width, height = 1024, 64
    case = gc.Case("span", "1024 x 64: random horizontal swings up to 28 at five pairs of instants, "
                   "two of them with T0 above T1", width, height)
    case.command = "python3 tests/unit/span_case.py"
    rng = np.random.RandomState(4242)
    margin = 64
    canvas = gc.wide_texture(rng, height + 2 * margin, width + 2 * margin)
    frame_a = gc.crop(canvas, margin, margin, height, width)

    across, down = width // 16, height // 16
    field = []
    for m in range(down):
        for bx in range(across):
            vx = int(rng.choice(swings))
            vy = int(rng.randint(-2, 3))
            vx = sm.clamp(vx, -8 * bx, width // 2 - 8 - 8 * bx)
            vy = sm.clamp(vy, -8 * m, height // 2 - 8 - 8 * m)
            field.append((vx, vy))

    frame_b = np.empty_like(frame_a)
    for m in range(down):
        for bx in range(across):
            vx, vy = field[m * across + bx]
            frame_b[16 * m:16 * m + 16, 16 * bx:16 * bx + 16] = gc.crop(
                canvas, margin + 16 * m - 2 * vy, margin + 16 * bx - 2 * vx, 16, 16)
    case.add_frame("a", frame_a)
    case.add_frame("b", frame_b)

    case.add_field("vectors in", gc.vector_field_words(field, [(-vx, -vy) for vx, vy in field]))
    for index in range(len(INSTANTS)):
        case.add_field(f"vectors out {index}", np.zeros(case.blocks, dtype=np.int64))
    case.add_outputs("set 0")
    case.add_outputs("set 1")
    for index, (t0, t1) in enumerate(INSTANTS):
        case.add_pass("a", "b", "vectors in", f"vectors out {index}", "set 0", "set 1", t0=t0, t1=t1,
                      tsim=1, tlow=0, temporal=True)
    return case


def generate(case, out):
    """Writes the case and counts the span refusals of each pair of instants."""
    # The model keeps no count of refusals, so span_fits is wrapped while the
    # case is generated. The pairs of instants differ, so they name the pass.
    refusals = Counter()
    span_fits = sm.span_fits

    def counted(vector, history, t0, t1):
        fits = span_fits(vector, history, t0, t1)
        refusals[t0, t1] += not fits
        return fits

    sm.span_fits = counted
    try:
        folder, results = gc.generate(case, out)
    finally:
        sm.span_fits = span_fits
    return folder, results, refusals


def report(case, results, refusals):
    """Prints the counts of each pass and returns whether the case reaches the span rule."""
    instants = [(registers[sm.REG_T0], registers[sm.REG_T1]) for registers in case.passes]
    for index, result in enumerate(results):
        t0, t1 = instants[index]
        votes = [vote for row in result.votes for vote in row]
        own, left, zero = (sum(vote.choice == choice for vote in votes)
                           for choice in (sm.OWN, sm.LEFT_VECTOR, sm.ZERO_VECTOR))
        print(f"pass {index} at T0 {t0}, T1 {t1}: span refusals {refusals[t0, t1]}, "
              f"own vector {own}, left vector {left}, zero vector {zero}")
    total = sum(refusals.values())
    fallbacks = sum(sm.fallback_blocks(result.votes) for result in results)
    print(f"span refusals {total}, fallback blocks {fallbacks}")

    reached = True
    if total == 0:
        print("span case: the model refuses no choice for its span")
        reached = False
    if not any(t0 > t1 for t0, t1 in instants):
        print("span case: no pass has T0 above T1")
        reached = False
    return reached


def main():
    # output folder, by default build/unit/cases
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    case = case_span(SWINGS)
    folder, results, refusals = generate(case, out)
    print(f"wrote {folder}")
    return 0 if report(case, results, refusals) else 1


if __name__ == "__main__":
    sys.exit(main())
