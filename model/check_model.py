"""Hand-worked values for the reference model; --wrong feeds a wrong input and must fail."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import splitter_model as sm  # noqa: E402

failures = []


def expect(name, got, want):
    if got != want:
        failures.append(f"{name}: got {got}, want {want}")


def sad_planes(odd_sample):
    # reference 10 everywhere; search 7 with one sample of 30 inside the block displaced by (2, 1)
    reference = np.full((16, 16), 10, dtype=np.int64)
    search = np.full((16, 16), 7, dtype=np.int64)
    search[3, 5] = odd_sample
    return reference, search


def check_sad(wrong):
    reference, search = sad_planes(31 if wrong else 30)
    # 63 samples differ by 3 and one by 20
    expect("SAD", sm.block_sad(reference, search, 0, 0, (2, 1)), 209)


def check_clamp():
    # range clamp to (-28, 11), then block at X 8, Y 0 in a 64 x 16 plane: vx >= -8, vy <= 8
    expect("clamp", sm.clamp_candidate((-30, 12), 8, 0, 128, 32), (-8, 8))


def check_lfsr():
    expect("LFSR step", sm.lfsr_step(0xACE1), 0xE270)
    expect("forward update", sm.random_update(0xACE1, sm.FORWARD), (-1, 0))
    expect("backward update", sm.random_update(0xACE1, sm.BACKWARD), (2, -1))


def check_bilinear():
    # t 100, vx 1: -200 >> 4 = -13 sixteenths, so ix -1 and fx 3; vy -1 gives iy 0 and fy 12
    expect("x offset", sm.lane_offset(100, 1), (-1, 3))
    expect("y offset", sm.lane_offset(100, -1), (0, 12))

    # red is 16x + 64y: at (4 + 3/16, 2 + 12/16) that is 67 + 176 = 243
    frame = [[(16 * x + 64 * y, 0, 0) for x in range(8)] for y in range(8)]
    expect("bilinear", sm.bilinear_sample(frame, 5 - 1, 2, 3, 12, 8, 8)[0], 243)

    # column -1 clamps to 0 for both columns: a quarter of 128 and three quarters of 192
    expect("bilinear at the left edge", sm.bilinear_sample(frame, 0 - 1, 2, 3, 12, 8, 8)[0], 176)


def check_blend():
    expect("alpha, full weight", sm.blend_alpha(16, 255), 255)
    expect("alpha, no weight, late instant", sm.blend_alpha(0, 192), 256)
    expect("alpha, half weight", sm.blend_alpha(8, 64), 32)


def check_vote():
    forward = [[(2, 0), (2, 1), (5, 0)],
               [(2, 0), (2, 0), (0, 0)],
               [(3, 0), (2, 0), (2, -2)]]
    backward = [[(-2, 0), (-2, 0), (-2, 0)],
                [(0, 0), (-2, 0), (-2, -1)],
                [(-1, 0), (-4, 0), (-2, 0)]]
    settings = sm.PassSettings(0, 0, 0, 0, 0, 0, (0, 0), 3, 3, 64, 192, tsim=1, tlow=20, temporal=False)

    # centre: F = (2, 0) has 6 forward and 7 turned backward vectors within 1
    centre = sm.vote_block(forward, backward, 1, 1, settings)
    expect("support of F", centre.support_forward, 13)
    expect("centre weight", (centre.vector, centre.consistency, centre.weight), ((2, 0), 13, 6))

    # right edge: F = (0, 0) has support 2, G = (2, 1) has 3 + 5 and wins
    settings.tlow = 4
    edge = sm.vote_block(forward, backward, 1, 2, settings)
    expect("edge vote", (edge.vector, edge.consistency, edge.weight), ((2, 1), 8, 12))


def check_fetch_cost():
    # zero vector: 17 rows of 3 beats in each frame
    expect("cost of the zero vector", sm.fetch_cost((0, 0), 64, 192), 102)
    expect("shared zero vector", sm.shared_cost((0, 0), 64, 192), 68)

    # (14, 11) at 64 and 192: ix -7 and -21, iy -6 and -17, so 28 rows of 5 + 5 beats
    expect("cost of (14, 11)", sm.fetch_cost((14, 11), 64, 192), 280)

    # a shared zero vector is charged the floor, a shared (14, 11) its own 4 beats a row
    expect("charge of a shared zero vector", sm.fetch_charge((0, 0), (0, 0), 64, 192), 89)
    expect("charge of a shared (14, 11)", sm.fetch_charge((14, 11), (14, 11), 64, 192), 112)


def check_budget(wrong):
    # At 0 and 255, (28, 11) costs 780, (0, 11) 234 and (14, -11) 494, and rows of 39 or 38 lines share
    # at 156 or 152. From the advance of 668 the credits after each block are 678, 701 (the shared zero
    # vector charged 89, not 68), 33, 43 (the zero vector at 102, since 145 covers neither 234 nor 156),
    # then 66, 89 and 112 (the left block's zero vector, shared at 89, where 155 to 201 cover no own vector).
    own = [((0, 0), 16), ((0, 0), 16), ((28, 11), 12), ((0, 11), 10), ((0, 11), 8), ((14, -11), 6),
           ((14, -11), 4)]
    if wrong:
        own[1] = ((0, 1), 16)
    votes = [sm.VoteResult(vector, 0, weight, 0, 0) for vector, weight in own]
    final = [(v.vector, v.weight, v.choice) for v in sm.budget_stripe(votes, 0, 255)]
    expect("budget", final, [((0, 0), 16, sm.OWN), ((0, 0), 16, sm.OWN), ((28, 11), 12, sm.OWN),
                             ((0, 0), 0, sm.ZERO_VECTOR), ((0, 0), 0, sm.LEFT_VECTOR),
                             ((0, 0), 0, sm.LEFT_VECTOR), ((0, 0), 0, sm.LEFT_VECTOR)])


def check_span(wrong):
    # At 64 and 192, (28, 0) covers beats -6 to 0 of A and 1 to 7 of B, and (-28, 0) the reverse. After two
    # blocks of (-28, 0), the third block's own (28, 0) stretches B from -10 to 7, 18 beats, so it takes the
    # left vector (shared, charged 89 from a credit of 677). The fourth block's zero vector, B beats 0 to 2
    # beside -12 to -2, fits.
    expect("beats of (28, 0)", sm.fetch_beats((28, 0), 64, 192), ((-6, 0), (1, 7)))
    own = [((-28, 0), 16), ((-28, 0), 16), ((28, 0), 12), ((0, 0), 10)]
    if wrong:
        own[1] = ((-27, 0), 16)
    votes = [sm.VoteResult(vector, 0, weight, 0, 0) for vector, weight in own]
    final = [(v.vector, v.weight, v.choice) for v in sm.budget_stripe(votes, 64, 192)]
    expect("span", final, [((-28, 0), 16, sm.OWN), ((-28, 0), 16, sm.OWN), ((-28, 0), 0, sm.LEFT_VECTOR),
                           ((0, 0), 10, sm.OWN)])


def check_phase1_edge():
    # 4 x 4 t1 result with red 10y + x; the last phase-1 row reads line 3 twice
    image = [[(10 * y + x, 0, 0) for x in range(4)] for y in range(4)]
    phase1 = sm.split_phase1(image, 4, 4)
    expect("phase-1 last row", phase1[1][0][0], (2 * 31 + 2 * 32 + 2) >> 2)
    expect("phase-1 corner", phase1[1][1][0], 33)


def check_vector_word():
    word = sm.encode_vector_word((-28, -11), (27, 10))
    expect("vector word", word, 0x029B0564)
    expect("vector word decode", sm.decode_vector_word(word), ((-28, -11), (27, 10)))


def main():
    wrong = "--wrong" in sys.argv[1:]
    check_sad(wrong)
    check_clamp()
    check_lfsr()
    check_bilinear()
    check_blend()
    check_vote()
    check_fetch_cost()
    check_budget(wrong)
    check_span(wrong)
    check_phase1_edge()
    check_vector_word()

    # the checks must notice a wrong input
    if not wrong:
        found = len(failures)
        check_sad(True)
        if len(failures) == found:
            failures.append("a wrong SAD input went unnoticed")
        else:
            del failures[found:]
        check_budget(True)
        if len(failures) == found:
            failures.append("a wrong budget input went unnoticed")
        else:
            del failures[found:]
        check_span(True)
        if len(failures) == found:
            failures.append("a wrong span input went unnoticed")
        else:
            del failures[found:]

    for failure in failures:
        print(f"FAIL {failure}")
    print("model check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
