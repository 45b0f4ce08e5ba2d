#!/usr/bin/env python3
"""Write the top-level bench's stimulus and expected results into tests/cases/bench/."""

import os
import random
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gme_ref as ref  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "bench")
COMMAND = "python3 tests/gen_cases.py"

# Segment flags, mirrored in tb/gme_tb.v
CORE_RESET = 1 << 0
CONFIG = 1 << 1
CHECK_COUNTERS = 1 << 2
DRAIN_HOLD = 1 << 3
ABORT_GRAD = 1 << 4
ABORT_DRAIN = 1 << 5
FABRIC_RESET = 1 << 6
CONFIG_MID = 1 << 7
RANDOM_STALL = 1 << 8
GRAD_AFTER_IDX = 1 << 9
FIGURES = 1 << 10
HOLD_BOUND = 1 << 11
NO_STALL = 1 << 12
STATUS_POLL = 1 << 13
GRAD_AFTER_DRAIN = 1 << 14

SEGMENT_WORDS = 32
REPEAT_LIMIT = 0xFFFF
WORD_FLAGS, WORD_TILES, WORD_CHUNKS = 0, 1, 2
WORD_IDX, WORD_GRAD, WORD_DRAIN = 3, 5, 7
WORD_DRAIN_BEATS, WORD_GRAD_BEATS, WORD_TOKENS = 9, 10, 11
WORD_COUNTERS = 12
WORD_MARK_A, WORD_MARK_B, WORD_MARK_C, WORD_MARK_D = 23, 24, 25, 26
WORD_MID_TILES, WORD_MID_CHUNKS = 27, 28
WORD_DUP_FIRST, WORD_DUP_LAST = 29, 30
WORD_SEED = 31


# Values

def random_fp32(rng, spread=6):
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(-spread, spread)
    return sign << 31 | exponent << 23 | rng.getrandbits(23)


SPECIAL_FP32 = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
                0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000,
                0xBF800000, 0x4B800000, 0x33800000, 0x00C00000]


def random_value(rng, special):
    if rng.random() < special:
        return rng.choice(SPECIAL_FP32)
    return random_fp32(rng)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def random_data(rng, special=0.0):
    def make(tile, index, tag):
        if tag[0] == ref.DENSE:
            return pack([random_value(rng, special) for _ in range(16)], 32)
        return pack([random_value(rng, special) >> 16 for _ in range(32)], 16)
    return make


def constant_data(dense, sparse):
    def make(tile, index, tag):
        if tag[0] == ref.DENSE:
            return pack([dense] * 16, 32)
        return pack([sparse] * 32, 16)
    return make


# Test folders

class Case:
    def __init__(self, name):
        self.name = name
        self.engine = ref.Engine()
        self.segments = []
        self.idx = []
        self.grad = []
        self.drain = []

    def segment(self, batches, flags=CHECK_COUNTERS, data=None, beats=None, idx_pause=None, grad_pause=None,
                drain_stall=None, marks=None):
        """One segment: batches is a list of (tokens, tiles, chunks); beats overrides the host's beats."""
        engine = self.engine
        if flags & CORE_RESET:
            engine.reset_core()
        words = [0] * SEGMENT_WORDS
        words[WORD_FLAGS] = flags
        words[WORD_TILES] = batches[0][1] - 1 if batches else 0
        words[WORD_CHUNKS] = batches[0][2] - 1 if batches else 0

        # Index stream
        tokens = []
        for batch_tokens, _, _ in batches:
            tokens.extend((token, int(index == len(batch_tokens) - 1)) for index, token in enumerate(batch_tokens))
        pauses = idx_pause or {}
        idx_entries = []
        for index, (token, last) in enumerate(tokens):
            pause = pauses.get(index, 0)
            previous = idx_entries[-1] if idx_entries else None
            if (previous and previous[0] == token and not previous[1] and not last and not pause
                    and previous[3] < REPEAT_LIMIT):
                previous[3] += 1
            else:
                idx_entries.append([token, last, pause, 1])

        # Tags, host beats and expected drain
        first_drained = len(engine.drained)
        host = []
        for batch_tokens, tiles, chunks in batches:
            first, tags = engine.add_batch(batch_tokens, tiles, chunks)
            host.extend(ref.host_beats(tags, first, data or constant_data(0, 0)))
        if beats is not None:
            host = beats(host)
        for beat in host:
            engine.beat(beat)
        expected = [beat for tile in engine.drained[first_drained:] for beat in tile]

        pauses = grad_pause or {}
        grad_entries = []
        for index, beat in enumerate(host):
            pause = pauses.get(index, 0)
            previous = grad_entries[-1] if grad_entries else None
            key = (beat.data, beat.fp32, beat.seq)
            if previous and previous[0] == key and not previous[1] and not pause and previous[3] < REPEAT_LIMIT:
                previous[3] += 1
                previous[1] = beat.last
            else:
                grad_entries.append([key, beat.last, pause, 1])

        stalls = drain_stall or {}
        drain_entries = []
        for index, word in enumerate(expected):
            last = int(index % ref.DENSE_BEATS == ref.DENSE_BEATS - 1)
            stall = stalls.get(index, 0)
            previous = drain_entries[-1] if drain_entries else None
            if previous and previous[0] == word and not previous[1] and not stall and previous[3] < REPEAT_LIMIT:
                previous[3] += 1
                previous[1] = last
            else:
                drain_entries.append([word, last, stall, 1])

        words[WORD_IDX] = len(self.idx)
        words[WORD_IDX + 1] = len(idx_entries)
        words[WORD_GRAD] = len(self.grad)
        words[WORD_GRAD + 1] = len(grad_entries)
        words[WORD_DRAIN] = len(self.drain)
        words[WORD_DRAIN + 1] = len(drain_entries)
        words[WORD_DRAIN_BEATS] = len(expected)
        words[WORD_GRAD_BEATS] = len(host)
        words[WORD_TOKENS] = len(tokens)
        for index, name in enumerate(ref.COUNTERS):
            words[WORD_COUNTERS + index] = engine.counters[name] & ref.MASK32
        for key, value in (marks or {}).items():
            words[key] = value

        for token, last, pause, repeat in idx_entries:
            self.idx.append(repeat << 44 | pause << 36 | last << 32 | token)
        for (data, fp32, seq), last, pause, repeat in grad_entries:
            self.grad.append(repeat << 532 | pause << 524 | last << 520 | seq << 516 | fp32 << 512 | data)
        for data, last, stall, repeat in drain_entries:
            self.drain.append(repeat << 532 | stall << 516 | last << 512 | data)
        self.segments.append(words)
        return host, expected

    def write(self):
        folder = os.path.join(ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// made by {COMMAND}\n"
        with open(os.path.join(folder, "segments.hex"), "w") as out:
            out.write(header)
            out.write(f"{len(self.segments):08x}\n")
            for words in self.segments:
                out.write("".join(f"{word & ref.MASK32:08x}\n" for word in words))
        for name, entries, digits in (("idx", self.idx, 15), ("grad", self.grad, 137), ("drain", self.drain, 137)):
            with open(os.path.join(folder, f"{name}.hex"), "w") as out:
                out.write(header)
                for entry in entries or [0]:
                    out.write(f"{entry:0{digits}x}\n")


# Beat faults

def drop_beat(position):
    return lambda beats: beats[:position] + beats[position + 1:]


def extra_beat(position):
    return lambda beats: beats[:position] + [beats[position].copy(last=0)] + beats[position:]


def change_beat(position, **changes):
    return lambda beats: beats[:position] + [beats[position].copy(**changes)] + beats[position + 1:]


def tile_ends(beats):
    return [index for index, beat in enumerate(beats) if beat.last]


def missing_last(tile):
    def change(beats):
        position = tile_ends(beats)[tile]
        return beats[:position] + [beats[position].copy(last=0)] + beats[position + 1:]
    return change


# Runs

def sustained():
    case = Case("sustained")

    # Dense-only tiles 0 to 3, distinct sparse rows in 4 to 6, duplicates in 7
    tokens = [tile * 128 + row for tile in (4, 5, 6) for row in range(128)] + [7 * 128 + 3] * 100
    distinct_last = 7 * 256 + 3 * 128 - 1
    duplicate_first = distinct_last + 1 + 256
    case.segment([(tokens, 8, 1)], CONFIG | CHECK_COUNTERS | GRAD_AFTER_IDX | FIGURES,
                 data=random_data(random.Random(11)),
                 marks={WORD_MARK_A: 16, WORD_MARK_B: distinct_last,
                        WORD_DUP_FIRST: duplicate_first + 16, WORD_DUP_LAST: duplicate_first + 99})

    # Peak window
    tokens = [128 + row for row in range(128)]
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS | GRAD_AFTER_IDX | DRAIN_HOLD,
                 data=random_data(random.Random(12)),
                 marks={WORD_MARK_A: 512, WORD_MARK_B: 639})
    return case


def forwarding():
    case = Case("forwarding")
    rng = random.Random(21)

    # First sparse rows 125, 126 and 127 right behind the last dense halves
    tokens = [125, 126, 127, 128 + 126, 128 + 127, 256 + 127, 256 + 127, 256 + 127, 384 + 124, 384 + 125]
    case.segment([(tokens, 4, 1)], CONFIG | CHECK_COUNTERS | GRAD_AFTER_IDX, data=random_data(rng))

    # Duplicate runs with tvalid gaps of every length up to 7 cycles
    tokens = [10] * 40 + [11] * 3 + [12] + [13] * 20 + [127] * 12
    host_first_sparse = 256
    gaps = [0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0, 7, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6]
    pause = {host_first_sparse + 1 + index: gap for index, gap in enumerate(gaps)}
    pause.update({host_first_sparse + 44 + index: gap for index, gap in enumerate([3, 4, 5, 3, 4, 5, 1, 2])})
    pause.update({host_first_sparse + 64 + index: gap for index, gap in enumerate([0, 1, 2, 3, 4, 5, 6, 7])})
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=random_data(rng), grad_pause=pause)

    # Same row at distances 4, 5 and 6 through tvalid gaps
    tokens = [20, 20, 21, 21, 20 + 128, 20 + 128, 21 + 128]
    pause = {257: 3, 258: 4, 259: 5, 256 + 256 + 3 + 1: 4, 256 + 256 + 3 + 2: 5}
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=random_data(rng), grad_pause=pause)

    # Gaps between the halves of each dense row, which need no spacing
    pause = {beat: 1 + (beat // 2) % 2 for beat in range(1, 256, 2)}
    case.segment([([5], 1, 1)], CONFIG | CHECK_COUNTERS | GRAD_AFTER_IDX | NO_STALL, data=random_data(rng),
                 grad_pause=pause, marks={WORD_MARK_A: 4, WORD_MARK_B: 255})

    # Long gaps inside dense beats, then sparse rows that revisit the last dense rows
    tokens = [0, 1, 2, 64, 64, 120, 121, 122, 123, 124, 125, 126, 127, 127]
    pause = {index: rng.choice([0, 0, 1, 2, 5]) for index in range(240, 270)}
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=random_data(rng), grad_pause=pause)

    # The halves of a dense row 2, 3 and 4 cycles apart, each pair followed by six beats
    # without a gap. A stall of the second half would fill the input buffer and drop
    # grad_tready while those beats wait.
    pause = {8 * group + 1: 1 + group % 3 for group in range(32)}
    case.segment([([5], 1, 1)], CONFIG | CHECK_COUNTERS | GRAD_AFTER_IDX | NO_STALL, data=random_data(rng),
                 grad_pause=pause, marks={WORD_MARK_A: 4, WORD_MARK_B: 255})
    return case


def framing():
    case = Case("framing")
    rng = random.Random(31)
    data = random_data(rng)

    # Range and order faults with four tiles
    tokens = [3, 3, 130, 1 << 24, 200, 600, 260, 129, 300, 511, 0xFFFFFFFF]
    case.segment([(tokens, 4, 1)], CONFIG | CHECK_COUNTERS, data=data)

    # Discard priority once all 2048 words are used
    tokens = list(range(2048)) + [2049, 100, 5000, 2047, 2050]
    case.segment([(tokens, 17, 1)], CONFIG | CHECK_COUNTERS, data=constant_data(0x3F800000, 0x3F80))

    # A batch whose tokens are all discarded still replays its dense and discard tags
    tokens = [600, 700, 1 << 24]
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=data)

    # Dropped dense beat, then a clean tile
    tokens = [5, 6, 7, 128 + 9]
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=data, beats=drop_beat(40))

    # Dropped sparse beat
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=drop_beat(257))

    # Extra beat inside a tile
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=extra_beat(100))

    # Missing grad_tlast, so the next tile's number closes it
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=missing_last(0))

    # Early grad_tlast in the dense part
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=change_beat(77, last=1))

    # Stale sequence number on one beat
    def stale(beats):
        return beats[:300] + [beats[300].copy(seq=(beats[300].seq + 5) % 16)] + beats[300:]
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=stale)

    # Format bits that disagree with their tags, on a dense and on a sparse beat
    def formats(beats):
        beats = change_beat(9, fp32=0)(beats)
        return change_beat(258, fp32=1)(beats)
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=formats)

    # The format of a beat paired with a discard tag is not checked
    tokens = [1, 2, 700, 3, 1 << 30]
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data,
                 beats=lambda beats: beats[:-2] + [beats[-2].copy(fp32=1), beats[-1]])

    # A tile closed by the next tile's first beat with tags left
    def cut_end(beats):
        end = tile_ends(beats)[0]
        return beats[:end - 1] + beats[end + 1:]
    case.segment([(tokens, 2, 1)], CHECK_COUNTERS, data=data, beats=cut_end)

    # A discarded token's beat, then a short last tile
    tokens = [1, 2, 700, 3]
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=data, beats=lambda beats: beats[:-2] + [beats[-2].copy(last=1)])

    # Clean tile at the end
    case.segment([([64, 65], 1, 1)], CONFIG | CHECK_COUNTERS, data=data)
    return case


def long_run():
    case = Case("long_run")
    tokens = [5] * 16384 + [6]
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=constant_data(0x00000000, 0x3F80))
    case.segment([([1, 2, 3], 1, 1)], CHECK_COUNTERS, data=random_data(random.Random(41)))

    # Run reaching 16383 tokens in the last free word
    tokens = [128 * (index // 128) + index % 128 for index in range(2047)] + [2047] * 16384
    case.segment([(tokens, 16, 1)], CONFIG | CHECK_COUNTERS, data=constant_data(0x3F800000, 0x3F80))

    # 65,537 tokens out of range, so DISCARD_RANGE carries into its upper half and the
    # replay counts its discard tags down from bit 16
    tokens = [3] + [200] * (1 << 16) + [201]
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=constant_data(0x40000000, 0x3F80))
    return case


def drain_stall():
    case = Case("drain_stall")
    rng = random.Random(51)
    tokens = sorted(rng.randrange(6 * 128) for _ in range(150))
    stalls = {}
    for beat in range(256):
        stalls[beat] = 1
    stalls[256] = 300
    for beat in (512 + 1, 512 + 127, 512 + 128, 512 + 254):
        stalls[beat] = 40
    stalls[768 + 255] = 100
    for beat in range(1024, 1280):
        stalls[beat] = rng.choice([0, 0, 0, 1, 2, 3])
    for beat in (1280 + 253, 1280 + 254, 1280 + 255):
        stalls[beat] = 1
    case.segment([(tokens, 6, 1)], CONFIG | CHECK_COUNTERS, data=random_data(rng), drain_stall=stalls)

    # Two chunks with two-cycle stalls on every third beat
    tokens = sorted(rng.randrange(2 * 128) for _ in range(60))
    stalls = {beat: 2 for beat in range(0, 1024, 3)}
    case.segment([(tokens, 2, 2)], CONFIG | CHECK_COUNTERS, data=random_data(rng), drain_stall=stalls)

    # Drain stalled at its first beat behind three dense tiles
    case.segment([([2 * 128 + 5], 3, 1)], CONFIG | CHECK_COUNTERS | HOLD_BOUND, data=random_data(rng),
                 drain_stall={0: 2000}, marks={WORD_MARK_B: 512 + 128})
    return case


def fp32_special():
    case = Case("fp32")
    rng = random.Random(61)

    # Adder vectors: the dense operand in one column, the BF16-exact operand added once
    pairs = []
    for a, b, expected in ref.FP32_CASES:
        if b & 0xFFFF == 0:
            pairs.append((a, b))
        if a & 0xFFFF == 0:
            pairs.append((b, a))
    while len(pairs) % 32:
        pairs.append((0, 0))
    rows = [pairs[index:index + 32] for index in range(0, len(pairs), 32)]
    dense = {}
    sparse = {}
    for row, columns in enumerate(rows):
        dense[row] = [a for a, _ in columns]
        sparse[row] = [b >> 16 for _, b in columns]

    def make(tile, index, tag):
        kind, row, half = tag
        if kind == ref.DENSE:
            if row in dense:
                return pack(dense[row][16 * half:16 * half + 16], 32)
            return pack([random_value(rng, 0.3) for _ in range(16)], 32)
        if row in sparse and index == 256 + row:
            return pack(sparse[row], 16)
        return pack([random_value(rng, 0.3) >> 16 for _ in range(32)], 16)

    tokens = list(range(len(rows))) + [64, 64, 64, 65, 65, 100, 101, 102, 103, 127]
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=make)

    # Special values everywhere, several adds per row
    tokens = sorted(rng.randrange(256) for _ in range(200))
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=random_data(rng, special=0.4))

    # Cancellation and ties: small integers and halves summed in long chains
    def chains(tile, index, tag):
        if tag[0] == ref.DENSE:
            return pack([rng.choice([0x4B7FFFFF, 0x4B800000, 0xCB800000, 0x3F800000, 0x00000000, 0x80000000])
                         for _ in range(16)], 32)
        return pack([rng.choice([0x3F00, 0xBF00, 0x3F80, 0xBF80, 0x8000, 0x0000, 0x0040, 0x8040]) for _ in range(32)], 16)
    tokens = sorted(rng.randrange(128) for _ in range(300))
    case.segment([(tokens, 1, 1)], CONFIG | CHECK_COUNTERS, data=chains)

    # Cancellation that leaves the leading one at every depth, in every column
    def depths(tile, index, tag):
        kind, row, half = tag
        sign = (row // 23) & 1
        if kind == ref.DENSE:
            values = []
            for element in range(16):
                depth = (row + 16 * half + element) % 23 + 1
                values.append(sign << 31 | 0x3F800000 | 1 << (23 - depth) | rng.getrandbits(23 - depth))
            return pack(values, 32)
        return pack([0x3F80 if sign else 0xBF80] * 32, 16)
    case.segment([(list(range(46)), 1, 1)], CONFIG | CHECK_COUNTERS, data=depths)

    # The same pair in every lane of a row: exponents one bit short of all ones on either
    # operand, then a smaller operand d places down whose lowest set bit k sits in the sticky
    # bits or in the guard bit, for every k and the d from k - 1 to k + 6. The guard bit is set,
    # so each sum lies on a rounding tie or just past one. Slices 1 and 3 subtract.
    pairs = []
    for exponent in [0xFF ^ (1 << bit) for bit in range(8)]:
        pairs.append((exponent << 23 | 0x400000, 0x3F80))
        pairs.append((0x3F800000, exponent << 7 | 0x40))
    for lowest in range(23):
        for distance in range(max(lowest - 1, 1), lowest + 7):
            guard = distance - 1
            if guard > 23:
                continue
            small = (127 - distance) << 23 | 1 << lowest | (1 << guard if guard < 23 else 0)
            pairs.append((small, 0x3F80))
            if lowest >= 16:
                pairs.append((0x3F800000, small >> 16))

    def near_edges(first):
        def make(tile, index, tag):
            kind, row, half = tag
            number = first + row
            dense, sparse = pairs[number] if number < len(pairs) else (0x3F800000, 0x3F80)
            if kind == ref.DENSE:
                return pack([dense] * 16, 32)
            return pack([sparse ^ ((column // 8) & 1) << 15 for column in range(32)], 16)
        return make
    for first in range(0, len(pairs), 128):
        rows = min(128, len(pairs) - first)
        case.segment([(list(range(rows)), 1, 1)], CONFIG | CHECK_COUNTERS, data=near_edges(first))
    return case


def random_traffic(seed):
    case = Case(f"random_{seed}")
    rng = random.Random(1000 + seed)
    for segment in range(4):
        batches = []
        tiles = rng.randint(1, 3)
        chunks = rng.randint(1, 2)
        for _ in range(rng.randint(1, 2)):
            count = rng.randint(1, 120)
            tokens = sorted(rng.randrange(tiles * 128) for _ in range(count))
            if rng.random() < 0.5:
                tokens.insert(rng.randrange(len(tokens) + 1), rng.randrange(tiles * 128, 1 << 25))
            if rng.random() < 0.3 and len(tokens) > 2:
                position = rng.randrange(1, len(tokens))
                tokens.insert(position, max(0, tokens[position - 1] - rng.randint(1, 50)))
            batches.append((tokens, tiles, chunks))
        total = sum(len(t) for t, _, _ in batches) + 256 * tiles * chunks * len(batches)
        grad_pause = {index: rng.choice([1, 2, 3, 4, 5, 9]) for index in rng.sample(range(total), total // 8)}
        idx_pause = {index: rng.choice([1, 3, 20]) for index in range(0, 300, 7)}
        drain_stall = {index: rng.choice([1, 2, 7, 30]) for index in rng.sample(range(256), 40)}
        beats = None
        if seed % 2 == 0 and segment == 2:
            beats = drop_beat(rng.randrange(300))
        flags = CONFIG | CHECK_COUNTERS | (RANDOM_STALL if segment % 2 else 0)
        case.segment(batches, flags, data=random_data(rng, special=0.05), beats=beats,
                     idx_pause=idx_pause, grad_pause=grad_pause, drain_stall=drain_stall,
                     marks={WORD_SEED: rng.getrandbits(31)})
    return case


def reset_traffic():
    case = Case("reset_traffic")
    rng = random.Random(71)
    data = random_data(rng)

    # Core reset during a replay, in the middle of the second tile's dense beats
    tokens = sorted(rng.randrange(256) for _ in range(40))
    case.segment([(tokens, 2, 2)], CONFIG | ABORT_GRAD, data=data, marks={WORD_MARK_C: 400})

    # Traffic at the first cycle after release, with the configuration kept
    tokens = sorted(rng.randrange(256) for _ in range(30))
    case.segment([(tokens, 2, 2)], CORE_RESET | CHECK_COUNTERS, data=data)

    # Core reset in the middle of a drain
    tokens = sorted(rng.randrange(128) for _ in range(10))
    case.segment([(tokens, 1, 1)], CONFIG | ABORT_DRAIN, data=data, marks={WORD_MARK_C: 100},
                 drain_stall={90: 20})
    case.segment([(tokens, 1, 1)], CORE_RESET | CHECK_COUNTERS, data=data)

    # Fabric reset during traffic
    tokens = sorted(rng.randrange(256) for _ in range(30))
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS | FABRIC_RESET, data=data, marks={WORD_MARK_C: 200})
    case.segment([([3, 9], 1, 1)], CHECK_COUNTERS, data=data)
    case.segment([(tokens, 2, 1)], CONFIG | CHECK_COUNTERS, data=data)
    return case


def reset_min():
    case = Case("reset_min")
    rng = random.Random(81)
    data = random_data(rng)
    tokens = sorted(rng.randrange(256) for _ in range(20))
    case.segment([(tokens, 2, 1)], CONFIG | CORE_RESET | CHECK_COUNTERS, data=data)
    case.segment([([7, 8], 1, 1)], CORE_RESET | CHECK_COUNTERS, data=data)
    case.segment([([130], 2, 1)], CONFIG | CORE_RESET | CHECK_COUNTERS, data=data)
    return case


def scan_clock():
    case = Case("scan_clock")

    # A tile whose drain is finished by captures in test mode
    case.segment([([3, 3, 70, 127], 1, 1)], CONFIG | CHECK_COUNTERS, data=random_data(random.Random(102)))

    # Traffic after test mode
    case.segment([([5, 6, 6, 130], 2, 1)], CONFIG | CORE_RESET | CHECK_COUNTERS, data=random_data(random.Random(101)))
    return case


def ahb():
    case = Case("ahb")
    rng = random.Random(91)
    data = random_data(rng)

    # Configuration rewritten while the first batch runs
    first = [5, 140, 140]
    second = [9, 10]
    idx_pause = {len(first): 400}
    case.segment([(first, 2, 1), (second, 1, 2)], CONFIG | CHECK_COUNTERS | CONFIG_MID, data=data,
                 idx_pause=idx_pause,
                 marks={WORD_MARK_D: len(first) - 1, WORD_MID_TILES: 0, WORD_MID_CHUNKS: 1})
    return case


def status_poll():
    case = Case("status_poll")
    drained = ref.COUNTERS.index("TILES_DRAINED")
    extra = ref.COUNTERS.index("BEATS_EXTRA")
    stale = ref.COUNTERS.index("BEATS_STALE")

    # One tile per batch at T = 1 and C = 1 with nothing else under way, while the bench reads
    # STATUS back to back. A lead of 0 to 19 core cycles before each batch moves its tile against
    # the crossing rounds. The counter read first after BUSY falls is the one of the last event.
    for number in range(80):
        kind = number % 5
        if kind == 0:
            tokens = [1000 + number]
        elif kind in (1, 3):
            tokens = [(5 + 37 * number) % 128]
        elif kind == 2:
            tokens = [[200, 1000, 1 << 24, 0xFFFFFFFF], [9, 3, 700, 701], [1000] * 6][number // 5 % 3]
        else:
            tokens = [[5], [1000]][number // 5 % 2]
        short = (lambda beats: beats[:200] + [beats[200].copy(last=1)]) if kind == 4 else None
        flags = STATUS_POLL | (CONFIG if number == 0 else 0)
        case.segment([(tokens, 1, 1)], flags, data=constant_data(0x3F800000 + (number << 12), 0x4000),
                     beats=short, marks={WORD_MARK_C: number % 20, WORD_MARK_D: drained})

    # Tiles whose last tag takes a beat without grad_tlast. The beat with grad_tlast is held until the
    # tile has drained, so it is dropped as extra and is the last event. In every other tile a beat
    # with a stale sequence number follows it at once and is the last event instead.
    for number in range(80):
        tokens = [[(9 + 41 * number) % 128], [1000 + number]][number // 2 % 2]
        late_stale = number % 2 == 1
        distance = [15, 2, 9, 14][number // 2 % 4]

        def late(beats, late_stale=late_stale, distance=distance):
            closing = beats[-1].copy(last=1)
            beats = beats[:-1] + [beats[-1].copy(last=0), closing]
            if late_stale:
                beats.append(closing.copy(seq=(closing.seq + 1 + distance) % 16, last=0))
            return beats
        held = ref.DENSE_BEATS + 1
        case.segment([(tokens, 1, 1)], STATUS_POLL | GRAD_AFTER_DRAIN,
                     data=constant_data(0x40000000 + (number << 12), 0x3F00), beats=late, grad_pause={held: 8},
                     marks={WORD_MARK_B: held, WORD_MARK_C: number // 2 % 20,
                            WORD_MARK_D: stale if late_stale else extra})
    return case


def main():
    if os.path.isdir(ROOT):
        shutil.rmtree(ROOT)
    makers = [sustained, forwarding, framing, long_run, drain_stall, fp32_special, reset_traffic, reset_min, ahb,
              scan_clock, status_poll,
              lambda: random_traffic(1), lambda: random_traffic(2)]
    for make in makers:
        case = make()
        case.write()
        print(f"{case.name}: {len(case.segments)} segments, {len(case.grad)} grad entries, {len(case.drain)} drain entries")


if __name__ == "__main__":
    main()
