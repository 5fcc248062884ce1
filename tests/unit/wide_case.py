#!/usr/bin/env python3
"""Writes the matcher unit test's wide case (1280 x 96) with the model's case generator."""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc  # noqa: E402


# The shared cases are at most 256 pixels wide. Here the 640 luma columns wrap
# the 512-column window, a block row has 20 slots, and six block rows take the
# fetch past its first row offsets.
def case_wide():
    width, height = 1280, 96
    case = gc.Case("wide", "1280 x 96: window wrap, 20 slots a row, bases off 4 KB, temporal field",
                   width, height)
    case.misalign = 0x5A0
    rng = np.random.RandomState(909)
    background_motion, object_motion = (10, -6), (-22, 8)
    background = (background_motion, gc.natural_texture(rng, height + 80, width + 80))
    shape = gc.natural_texture(rng, 30, 60, fine=30)
    objects = [(shape, (500, 30), object_motion), (shape, (1000, 50), (30, 14))]
    frames = [gc.moving_scene(background, objects, k, 40, 40, height, width) for k in range(2)]
    case.add_frame("a", frames[0])
    case.add_frame("b", frames[1])

    forward, backward = [], []
    for _ in range(case.blocks):
        jitter = rng.randint(-2, 3, size=4).tolist()
        forward.append((background_motion[0] // 2 + jitter[0], background_motion[1] // 2 + jitter[1]))
        backward.append((-background_motion[0] // 2 + jitter[2], -background_motion[1] // 2 + jitter[3]))
    case.add_field("vectors in", gc.vector_field_words(forward, backward))
    case.add_field("vectors out", np.zeros(case.blocks, dtype=np.int64))
    case.add_outputs("set 0")
    case.add_outputs("set 1")
    case.add_pass("a", "b", "vectors in", "vectors out", "set 0", "set 1", tsim=2, tlow=6, temporal=True)
    return case


def main():
    # output folder, by default build/unit/cases
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    folder, _ = gc.generate(case_wide(), out)
    print(f"wrote {folder}")


if __name__ == "__main__":
    main()
