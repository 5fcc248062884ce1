#!/usr/bin/env python3
"""Writes the matcher unit test's budget case (512 x 64), whose stripes reach every fallback choice."""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc  # noqa: E402
import splitter_model as sm  # noqa: E402


# At T0 0 and T1 255 a block at |vy| = 11 spans 39 rows, so even shared it is
# charged 156 beats against the 112 it brings. In pass 0 a pan of (4, 11)
# runs the credit of a 32-block stripe down until a block can take neither its
# own vector nor its left neighbour's and gets the zero vector. Pass 1 swaps
# the frames and starts from a random field with TSIM 0, so that neighbours
# differ and fallback blocks repeat a left vector that is not zero.
def case_budget():
    width, height = 512, 64
    case = gc.Case("budget", "512 x 64 at T0 0 and T1 255: a pan at vy 11 that exhausts the credit, "
                   "then a random field", width, height)
    rng = np.random.RandomState(808)
    motion = (8, 22)
    background = (motion, gc.natural_texture(rng, height + 120, width + 120))
    frames = [gc.moving_scene(background, [], k, 60, 60, height, width) for k in range(2)]
    case.add_frame("a", frames[0])
    case.add_frame("b", frames[1])

    pan = (motion[0] // 2, motion[1] // 2)
    case.add_field("pan", gc.vector_field_words([pan] * case.blocks, [(-pan[0], -pan[1])] * case.blocks))
    case.add_field("random", gc.vector_field_words(gc.random_field(rng, case.blocks),
                                                   gc.random_field(rng, case.blocks)))
    case.add_field("vectors 0", np.zeros(case.blocks, dtype=np.int64))
    case.add_field("vectors 1", np.zeros(case.blocks, dtype=np.int64))
    case.add_outputs("set 0")
    case.add_outputs("set 1")
    case.add_pass("a", "b", "pan", "vectors 0", "set 0", "set 1", t0=0, t1=255, tsim=2, tlow=4, temporal=True)
    case.add_pass("b", "a", "random", "vectors 1", "set 0", "set 1", t0=0, t1=255, tsim=0, tlow=0,
                  temporal=True)
    return case


def choices(result):
    """Blocks of the pass that took each budget choice, and the left-vector fallbacks that are not zero."""
    votes = [vote for row in result.votes for vote in row]
    counts = [sum(vote.choice == choice for vote in votes) for choice in (sm.OWN, sm.LEFT_VECTOR, sm.ZERO_VECTOR)]
    moving = sum(vote.choice == sm.LEFT_VECTOR and vote.vector != (0, 0) for vote in votes)
    return counts, moving


def main():
    # output folder, by default build/unit/cases
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    folder, results = gc.generate(case_budget(), out)
    failed = False
    for index, result in enumerate(results):
        (own, left, zero), moving = choices(result)
        print(f"pass {index}: own vector {own}, left vector {left} ({moving} not zero), zero vector {zero}")
        failed |= left == 0 or zero == 0
    failed |= choices(results[1])[1] == 0
    print(f"wrote {folder}")
    if failed:
        print("budget case: a pass misses a fallback choice")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
