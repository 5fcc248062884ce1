"""Bit-exact reference model of the splitter: passes, buffer sets and display order."""

import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

# Candidate kinds and their cost penalties
ZERO, ABOVE, ABOVE_RIGHT, TEMPORAL, LEFT, RANDOM = range(6)
PENALTY = (0, 0, 0, 8, 0, 32)

FORWARD, BACKWARD = 0, 1

VX_LIMIT = 28
VY_LIMIT = 11

LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400
UPDATE_DX = (1, -1, 2, -2)
UPDATE_DY = (0, 1, 0, -1)

BLOCK = 8

# Fetch budget: beats a block, the credit at the start of a stripe, and the
# least that any choice is charged
FETCH_BUDGET = 112
FETCH_ADVANCE = 668
FETCH_FLOOR = 89

# Admission span: a choice and the final choices of the blocks to its left
# must lie within the fetch's window of 16 beats in each frame
SPAN_BLOCKS = 3
SPAN_BEATS = 16

OWN, LEFT_VECTOR, ZERO_VECTOR = range(3)

# Register addresses
REG_ID = 0x00
REG_COMMIT = 0x01
REG_STATUS = 0x02
REG_FRAME_A = 0x10
REG_FRAME_B = 0x12
REG_LUMA_A = 0x14
REG_LUMA_B = 0x16
REG_VEC_IN = 0x18
REG_VEC_OUT = 0x1A
REG_OUT_SET0 = 0x1C
REG_OUT_SET1 = 0x1E
REG_WIDTH = 0x20
REG_HEIGHT = 0x21
REG_T0 = 0x22
REG_T1 = 0x23
REG_VOTE = 0x24
REG_FLAGS = 0x25
REG_H_ACTIVE = 0x30
REG_H_TOTAL = 0x31
REG_V_ACTIVE = 0x32
REG_V_TOTAL = 0x33

PASS_REGISTER_RESET = {
    0x10: 0, 0x11: 0, 0x12: 0, 0x13: 0, 0x14: 0, 0x15: 0, 0x16: 0, 0x17: 0,
    0x18: 0, 0x19: 0, 0x1A: 0, 0x1B: 0, 0x1C: 0, 0x1D: 0, 0x1E: 0, 0x1F: 0,
    0x20: 240, 0x21: 135, 0x22: 64, 0x23: 192, 0x24: 0x1401, 0x25: 0,
}


def clamp(value, low, high):
    return max(low, min(high, value))


# Memory image

class Memory:
    """Byte-addressed little-endian memory, read and written in 32-bit words."""

    def __init__(self, size):
        self.data = bytearray(size)

    def read_words(self, address, count):
        assert address % 4 == 0
        raw = self.data[address:address + 4 * count]
        return np.frombuffer(bytes(raw), dtype="<u4").astype(np.int64)

    def write_words(self, address, words):
        assert address % 4 == 0
        raw = np.asarray(words, dtype=np.int64).astype("<u4").tobytes()
        self.data[address:address + len(raw)] = raw

    def read_bytes(self, address, count):
        return np.frombuffer(bytes(self.data[address:address + count]), dtype=np.uint8).astype(np.int64)

    def write_bytes(self, address, values):
        raw = np.asarray(values, dtype=np.int64).astype(np.uint8).tobytes()
        self.data[address:address + len(raw)] = raw


# Settings

@dataclass
class PassSettings:
    frame_a: int
    frame_b: int
    luma_a: int
    luma_b: int
    vec_in: int
    vec_out: int
    out_set: tuple
    blocks_across: int
    blocks_down: int
    t0: int
    t1: int
    tsim: int
    tlow: int
    temporal: bool

    @property
    def width(self):
        return 16 * self.blocks_across

    @property
    def height(self):
        return 16 * self.blocks_down

    @classmethod
    def from_registers(cls, registers):
        def base(address):
            return registers[address] | (registers[address + 1] << 16)

        return cls(
            frame_a=base(REG_FRAME_A),
            frame_b=base(REG_FRAME_B),
            luma_a=base(REG_LUMA_A),
            luma_b=base(REG_LUMA_B),
            vec_in=base(REG_VEC_IN),
            vec_out=base(REG_VEC_OUT),
            out_set=(base(REG_OUT_SET0), base(REG_OUT_SET1)),
            blocks_across=registers[REG_WIDTH],
            blocks_down=registers[REG_HEIGHT],
            t0=registers[REG_T0] & 0xFF,
            t1=registers[REG_T1] & 0xFF,
            tsim=registers[REG_VOTE] & 0xF,
            tlow=(registers[REG_VOTE] >> 8) & 0x3F,
            temporal=bool(registers[REG_FLAGS] & 1),
        )


# Memory formats

def unpack_pixel(word):
    return (word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_vector_word(word):
    forward = (signed(word, 6), signed(word >> 6, 5))
    backward = (signed(word >> 16, 6), signed(word >> 22, 5))
    return forward, backward


def encode_vector_word(forward, backward):
    return ((forward[0] & 0x3F) | ((forward[1] & 0x1F) << 6)
            | ((backward[0] & 0x3F) << 16) | ((backward[1] & 0x1F) << 22))


def read_frame(memory, base, width, height):
    """Frame as rows of (R, G, B) tuples; bits 31:30 are ignored."""
    words = memory.read_words(base, width * height).tolist()
    return [[unpack_pixel(words[y * width + x]) for x in range(width)] for y in range(height)]


def read_luma(memory, base, width, height):
    return memory.read_bytes(base, (width // 2) * (height // 2)).reshape(height // 2, width // 2)


def read_vector_field(memory, base, blocks_across, blocks_down):
    words = memory.read_words(base, blocks_across * blocks_down).tolist()
    return [[decode_vector_word(words[m * blocks_across + bx]) for bx in range(blocks_across)]
            for m in range(blocks_down)]


def subframe_address(set_base, phase, width, height):
    return set_base + phase * (width // 2) * (height // 2) * 4


# Matcher

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def random_update(state, direction):
    if direction == FORWARD:
        return UPDATE_DX[state & 3], UPDATE_DY[(state >> 2) & 3]
    return UPDATE_DX[(state >> 4) & 3], UPDATE_DY[(state >> 6) & 3]


def clamp_candidate(vector, x, y, width, height):
    """Range clamp, then keep the displaced 8 x 8 block inside the half-resolution plane."""
    vx = clamp(vector[0], -VX_LIMIT, VX_LIMIT)
    vy = clamp(vector[1], -VY_LIMIT, VY_LIMIT)
    vx = clamp(vx, -x, width // 2 - BLOCK - x)
    vy = clamp(vy, -y, height // 2 - BLOCK - y)
    return vx, vy


def block_sad(reference, search, x, y, vector):
    vx, vy = vector
    ref_block = reference[y:y + BLOCK, x:x + BLOCK]
    search_block = search[y + vy:y + vy + BLOCK, x + vx:x + vx + BLOCK]
    return int(np.abs(ref_block - search_block).sum())


@dataclass
class MatchRecord:
    """One block and direction: the six clamped candidates and the winner."""
    m: int
    bx: int
    direction: int
    lfsr: int
    candidates: list
    costs: list
    winner: int
    vector: tuple


def candidate_vectors(winners, previous, m, bx, blocks_across, temporal, update):
    zero = (0, 0)
    above = winners[m - 1][bx] if m > 0 else zero
    above_right = winners[m - 1][bx + 1] if m > 0 and bx < blocks_across - 1 else zero
    from_field = previous[m][bx] if temporal else zero
    left = winners[m][bx - 1] if bx > 0 else zero

    # the update is added to the unclamped left winner
    with_update = (left[0] + update[0], left[1] + update[1])
    return [zero, above, above_right, from_field, left, with_update]


def match_block(reference, search, winners, previous, m, bx, direction, state, settings):
    x, y = BLOCK * bx, BLOCK * m
    update = random_update(state, direction)
    raw = candidate_vectors(winners, previous, m, bx, settings.blocks_across, settings.temporal, update)
    clamped = [clamp_candidate(v, x, y, settings.width, settings.height) for v in raw]
    sads = [block_sad(reference, search, x, y, v) for v in clamped]
    costs = [sad + penalty for sad, penalty in zip(sads, PENALTY)]

    # strict compare keeps the lower index on a tie
    winner = 0
    for index in range(1, 6):
        if costs[index] < costs[winner]:
            winner = index

    return MatchRecord(m, bx, direction, state, clamped, costs, winner, clamped[winner])


def run_matcher(luma_a, luma_b, field_in, settings):
    """Forward and backward winners for every block, in raster order."""
    across, down = settings.blocks_across, settings.blocks_down
    forward = [[None] * across for _ in range(down)]
    backward = [[None] * across for _ in range(down)]
    previous_forward = [[pair[0] for pair in row] for row in field_in]
    previous_backward = [[pair[1] for pair in row] for row in field_in]
    records = []

    state = LFSR_SEED
    for m in range(down):
        for bx in range(across):
            record = match_block(luma_a, luma_b, forward, previous_forward, m, bx, FORWARD, state, settings)
            forward[m][bx] = record.vector
            records.append(record)

            record = match_block(luma_b, luma_a, backward, previous_backward, m, bx, BACKWARD, state, settings)
            backward[m][bx] = record.vector
            records.append(record)

            state = lfsr_step(state)

    return forward, backward, records


# Vote

def vector_distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def neighbours(m, bx, blocks_across, blocks_down):
    return [(n, k)
            for n in range(m - 1, m + 2)
            for k in range(bx - 1, bx + 2)
            if 0 <= n < blocks_down and 0 <= k < blocks_across]


def support(vector, forward, backward, around, tsim):
    count = 0
    for n, k in around:
        fwd = forward[n][k]
        bwd_turned = (-backward[n][k][0], -backward[n][k][1])
        count += vector_distance(fwd, vector) <= tsim
        count += vector_distance(bwd_turned, vector) <= tsim
    return count


@dataclass
class VoteResult:
    """The vote of one block. Vector and weight are final; choice says which of the budget's three it took."""
    vector: tuple
    consistency: int
    weight: int
    support_forward: int
    support_backward: int
    choice: int = OWN


def vote_block(forward, backward, m, bx, settings):
    around = neighbours(m, bx, settings.blocks_across, settings.blocks_down)
    candidate_f = forward[m][bx]
    candidate_g = (-backward[m][bx][0], -backward[m][bx][1])
    support_f = support(candidate_f, forward, backward, around, settings.tsim)
    support_g = support(candidate_g, forward, backward, around, settings.tsim)

    if support_f >= support_g:
        vector, consistency = candidate_f, support_f
    else:
        vector, consistency = candidate_g, support_g

    weight = clamp(2 * consistency - settings.tlow, 0, 16)
    return VoteResult(vector, consistency, weight, support_f, support_g)


def row_beats(low, high):
    """8-pixel beats of one frame row from low to 16 + high, relative to the block origin."""
    return (16 + high) // 8 - low // 8 + 1


def fetch_rows(vector, t0, t1):
    whole_y = [(-t * vector[1]) >> 7 for t in (t0, t1)]
    return 17 + max(whole_y) - min(whole_y)


def fetch_cost(vector, t0, t1):
    """Beats of both frames' rectangles before the clamp to the frame."""
    vx = vector[0]
    whole_x = [(-t * vx) >> 7 for t in (t0, t1)]
    low, high = min(whole_x), max(whole_x)
    beats = row_beats(low, high) + row_beats(low + 2 * vx, high + 2 * vx)
    return fetch_rows(vector, t0, t1) * beats


def shared_cost(vector, t0, t1):
    """Beats of a block that repeats its left neighbour's vector: the last two of each row."""
    return 4 * fetch_rows(vector, t0, t1)


def fetch_beats(vector, t0, t1):
    """First and last beat of each frame's full rectangle, relative to the block's first beat."""
    vx = vector[0]
    whole_x = [(-t * vx) >> 7 for t in (t0, t1)]
    low, high = min(whole_x), max(whole_x)
    return ((low // 8, (16 + high) // 8),
            ((low + 2 * vx) // 8, (16 + high + 2 * vx) // 8))


def span_fits(vector, history, t0, t1):
    """Whether a choice and the final vectors of up to SPAN_BLOCKS blocks to its left, nearest first,
    lie within SPAN_BEATS beats of each frame. A block lies 2 beats to the right of its left neighbour."""
    rectangles = [fetch_beats(vector, t0, t1)]
    for distance, left in enumerate(history[:SPAN_BLOCKS], start=1):
        rectangles.append([(low - 2 * distance, high - 2 * distance) for low, high in fetch_beats(left, t0, t1)])
    for frame in range(2):
        first = min(rectangle[frame][0] for rectangle in rectangles)
        last = max(rectangle[frame][1] for rectangle in rectangles)
        if last - first + 1 > SPAN_BEATS:
            return False
    return True


def fetch_charge(vector, left, t0, t1):
    """What the budget takes for a choice: its cost, shared or not, but at least the floor."""
    cost = shared_cost(vector, t0, t1) if vector == left else fetch_cost(vector, t0, t1)
    return max(cost, FETCH_FLOOR)


def budget_stripe(votes, t0, t1):
    """Final vectors and weights of one stripe under the fetch budget."""
    credit = FETCH_ADVANCE
    left = None
    history = []
    final = []
    for vote in votes:
        credit += FETCH_BUDGET
        options = ((OWN, vote.vector, vote.weight),
                   (LEFT_VECTOR, left if left is not None else (0, 0), 0),
                   (ZERO_VECTOR, (0, 0), 0))
        # the zero vector is taken whatever it costs or spans
        for choice, vector, weight in options:
            charge = fetch_charge(vector, left, t0, t1)
            if choice == ZERO_VECTOR or (charge <= credit and span_fits(vector, history, t0, t1)):
                break
        credit -= charge
        left = vector
        history.insert(0, vector)
        final.append(replace(vote, vector=vector, weight=weight, choice=choice))
    return final


def run_vote(forward, backward, settings):
    return [budget_stripe([vote_block(forward, backward, m, bx, settings) for bx in range(settings.blocks_across)],
                          settings.t0, settings.t1)
            for m in range(settings.blocks_down)]


def fallback_blocks(votes):
    return sum(vote.choice != OWN for row in votes for vote in row)


# Lanes

def lane_offset(t, v):
    """Whole part and sixteenths of the offset -t*2v, rounded down to 1/16 pixel."""
    sixteenths = (-t * 2 * v) >> 4
    return sixteenths >> 4, sixteenths & 15


def bilinear_sample(frame, xa, ya, fx, fy, width, height):
    x0 = clamp(xa, 0, width - 1)
    x1 = clamp(xa + 1, 0, width - 1)
    y0 = clamp(ya, 0, height - 1)
    y1 = clamp(ya + 1, 0, height - 1)
    p00, p01, p10, p11 = frame[y0][x0], frame[y0][x1], frame[y1][x0], frame[y1][x1]
    return tuple(
        ((16 - fx) * (16 - fy) * p00[c] + fx * (16 - fy) * p01[c]
         + (16 - fx) * fy * p10[c] + fx * fy * p11[c] + 128) >> 8
        for c in range(3))


def blend_alpha(w, t):
    fb = 256 if t >= 128 else 0
    return (w * t + (16 - w) * fb) >> 4


def blend(sample_a, sample_b, alpha):
    return tuple(((256 - alpha) * a + alpha * b + 128) >> 8 for a, b in zip(sample_a, sample_b))


def lane_pixel(frame_a, frame_b, x, y, t, vote, width, height):
    vx, vy = vote.vector
    ix, fx = lane_offset(t, vx)
    iy, fy = lane_offset(t, vy)
    sample_a = bilinear_sample(frame_a, x + ix, y + iy, fx, fy, width, height)
    sample_b = bilinear_sample(frame_b, x + ix + 2 * vx, y + iy + 2 * vy, fx, fy, width, height)
    return blend(sample_a, sample_b, blend_alpha(vote.weight, t))


def run_lanes(frame_a, frame_b, votes, t, settings):
    width, height = settings.width, settings.height
    return [[lane_pixel(frame_a, frame_b, x, y, t, votes[y // 16][x // 16], width, height)
             for x in range(width)]
            for y in range(height)]


# Split filter

def average_cell(image, rows, columns):
    cells = [image[r][c] for r in rows for c in columns]
    return tuple((sum(cell[ch] for cell in cells) + 2) >> 2 for ch in range(3))


def split_phase0(image, width, height):
    return [[average_cell(image, (2 * i, 2 * i + 1), (2 * j, 2 * j + 1))
             for j in range(width // 2)]
            for i in range(height // 2)]


def split_phase1(image, width, height):
    """Cells shifted by one line and column; the last line and column repeat."""
    def rows(i):
        return 2 * i + 1, min(2 * i + 2, height - 1)

    def columns(j):
        return 2 * j + 1, min(2 * j + 2, width - 1)

    return [[average_cell(image, rows(i), columns(j)) for j in range(width // 2)]
            for i in range(height // 2)]


# Pass and sequence

@dataclass
class PassResult:
    settings: PassSettings
    buffer_set: int
    match_records: list
    forward: list
    backward: list
    votes: list
    lanes_t0: list
    lanes_t1: list
    subframes: tuple
    vector_words: list
    writes: list = field(default_factory=list)


def run_pass(memory, settings, buffer_set):
    """One pass: reads every input, then writes both subframes and the vector field."""
    width, height = settings.width, settings.height
    across, down = settings.blocks_across, settings.blocks_down

    frame_a = read_frame(memory, settings.frame_a, width, height)
    frame_b = read_frame(memory, settings.frame_b, width, height)
    luma_a = read_luma(memory, settings.luma_a, width, height)
    luma_b = read_luma(memory, settings.luma_b, width, height)
    if settings.temporal:
        field_in = read_vector_field(memory, settings.vec_in, across, down)
    else:
        field_in = [[((0, 0), (0, 0))] * across for _ in range(down)]

    forward, backward, records = run_matcher(luma_a, luma_b, field_in, settings)
    votes = run_vote(forward, backward, settings)
    lanes_t0 = run_lanes(frame_a, frame_b, votes, settings.t0, settings)
    lanes_t1 = run_lanes(frame_a, frame_b, votes, settings.t1, settings)
    phase0 = split_phase0(lanes_t0, width, height)
    phase1 = split_phase1(lanes_t1, width, height)

    # writes
    writes = []
    for phase, subframe in enumerate((phase0, phase1)):
        address = subframe_address(settings.out_set[buffer_set], phase, width, height)
        words = [pack_pixel(*pixel) for row in subframe for pixel in row]
        writes.append((address, words))
    vector_words = [encode_vector_word(forward[m][bx], backward[m][bx])
                    for m in range(down) for bx in range(across)]
    writes.append((settings.vec_out, vector_words))
    for address, words in writes:
        memory.write_words(address, words)

    return PassResult(settings, buffer_set, records, forward, backward, votes,
                      lanes_t0, lanes_t1, (phase0, phase1), vector_words, writes)


def run_sequence(memory, register_sets):
    """Passes in commit order; the first writes buffer set 0, the next set 1, and so on."""
    results = []
    for index, registers in enumerate(register_sets):
        settings = PassSettings.from_registers(registers)
        results.append(run_pass(memory, settings, index % 2))
    return results


def display_order(results):
    """Subframes as the panel shows them: each completed pass, phase 0 then phase 1."""
    return [(index, phase, result.subframes[phase])
            for index, result in enumerate(results)
            for phase in (0, 1)]


def panel_words(subframe):
    """Subframe as panel_data words, four pixels a clock, leftmost in bits 29:0."""
    words = []
    for row in subframe:
        for h in range(len(row) // 4):
            word = 0
            for k in range(4):
                word |= pack_pixel(*row[4 * h + k]) << (30 * k)
            words.append(word)
    return words


# Case files

MEMORY_SIZE = 1 << 23
RING_WRITE, RING_COMMIT, RING_END = 0x01, 0x02, 0x03
PANEL_REGISTERS = (REG_H_ACTIVE, REG_H_TOTAL, REG_V_ACTIVE, REG_V_TOTAL)


def hex_lines(path):
    """Data and @ lines of a $readmemh file, without comments."""
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            yield line


def read_hex_array(path):
    """Words of a $readmemh file by index, following its @ lines."""
    words = {}
    index = 0
    for line in hex_lines(path):
        if line.startswith("@"):
            index = int(line[1:], 16)
        else:
            words[index] = int(line, 16)
            index += 1
    return words


def read_beat_image(path):
    """32-bit words by byte address from a file of 256-bit beats."""
    words = {}
    for beat_index, beat in read_hex_array(path).items():
        for k in range(8):
            words[32 * beat_index + 4 * k] = (beat >> (32 * k)) & 0xFFFFFFFF
    return words


def read_ring_script(path):
    """Panel timing writes and the register set of each commit, in order."""
    panel = {}
    shadow = dict(PASS_REGISTER_RESET)
    passes = []
    for word in read_hex_array(path).values():
        operation, address, data = word >> 24, (word >> 16) & 0xFF, word & 0xFFFF
        if operation == RING_WRITE and address in PANEL_REGISTERS:
            panel[address] = data
        elif operation == RING_WRITE:
            shadow[address] = data
        elif operation == RING_COMMIT:
            passes.append(dict(shadow))
        elif operation == RING_END:
            break
        else:
            raise ValueError(f"{path}: unknown ring script word {word:08X}")
    return panel, passes


def run_case(case_dir):
    _, register_sets = read_ring_script(Path(case_dir) / "ring.hex")
    memory = Memory(MEMORY_SIZE)
    for address, word in read_beat_image(Path(case_dir) / "memory.hex").items():
        memory.write_words(address, [word])
    return memory, run_sequence(memory, register_sets)


def check_case(case_dir):
    """Runs the model on a case folder and counts differences from its expected files."""
    memory, results = run_case(case_dir)

    expected = read_beat_image(Path(case_dir) / "expected.hex")
    errors = sum(int(memory.read_words(address, 1)[0]) != word for address, word in expected.items())
    written = {address + 4 * k for result in results for address, words in result.writes
               for k in range(len(words))}
    errors += written != set(expected)

    shown = [w for _, _, subframe in display_order(results) for w in panel_words(subframe)]
    errors += shown != list(read_hex_array(Path(case_dir) / "panel.hex").values())
    return errors


def print_match_trace(case_dir):
    """Every candidate of every block, for finding where a matcher first differs."""
    _, results = run_case(case_dir)
    print("pass m bx dir lfsr | vx vy cost of candidates 0 to 5 | winner vx vy")
    for index, result in enumerate(results):
        for r in result.match_records:
            candidates = "  ".join(f"{v[0]:3d} {v[1]:3d} {c:5d}" for v, c in zip(r.candidates, r.costs))
            print(f"{index} {r.m:3d} {r.bx:3d} {r.direction} {r.lfsr:04X} | {candidates} | "
                  f"{r.winner} {r.vector[0]:3d} {r.vector[1]:3d}")


def main(arguments):
    if arguments[:1] == ["--trace"] and len(arguments) == 2:
        print_match_trace(arguments[1])
        return 0
    if not arguments:
        print("usage: splitter_model.py CASE_DIR...  |  splitter_model.py --trace CASE_DIR")
        return 2
    failed = 0
    for case in arguments:
        count = check_case(case)
        print(f"{case}: {'ok' if count == 0 else f'{count} differences'}")
        failed += count != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
