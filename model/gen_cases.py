#!/usr/bin/env python3
"""Writes the testbench's index images, read streams and expected records to tests/cases."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fm_index import BASES, FmIndex  # noqa: E402
from search import MAX_LENGTH, encode_packet, lower_bounds, search  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
SMALL_LENGTH = 65535
LARGE_LENGTH = 262143
LARGE_A_COUNT = 131100
FULL_LENGTH = 131071
IMAGES = ("small", "large", "full_a", "full_b")
POOL_ENTRIES = 256
CONTEXTS = 16
PAIR_TRIALS = 24

# read kinds as the testbench reads them
KIND_NORMAL = 0
KIND_FORMAT = 1
KIND_ERROR = 2
KIND_MAYBE_ERROR = 3
KIND_MAYBE_TRUNCATED = 4

# error kinds of the memory model
ERROR_SLVERR = 0
ERROR_DECERR = 1
ERROR_NO_LAST = 2
ERROR_FIRST_ONLY = 3


def random_bases(generator, length):
    return "".join(generator.choice(BASES) for _ in range(length))


def other_base(generator, base):
    return generator.choice([b for b in BASES if b != base])


def pool_template(generator):
    return random_bases(generator, MAX_LENGTH)


def build_small_genome(generator, template):
    pieces = []

    # one exact copy of the template
    pieces.append(template)

    # fragments that branch at each odd position 149..31 and die one step later
    for position in range(149, 30, -2):
        dead_end = other_base(generator, template[position - 1])
        branch = other_base(generator, template[position])
        pieces.append(random_bases(generator, 4) + dead_end + branch + template[position + 1:])

    # whole copies with one substitution near the start, each a hit with z = 1
    for position in (4, 2):
        copy = template[:position] + other_base(generator, template[position]) + template[position + 1:]
        pieces.append(random_bases(generator, 4) + copy)

    special = "".join(pieces)
    background = list(random_bases(generator, SMALL_LENGTH - len(special)))

    # repeats with a few substitutions give intervals of several rows
    for _ in range(30):
        length = generator.randint(100, 200)
        source = generator.randrange(0, len(background) - length)
        target = generator.randrange(0, len(background) - length)
        segment = background[source:source + length]
        for _ in range(generator.randint(0, 2)):
            offset = generator.randrange(length)
            segment[offset] = other_base(generator, segment[offset])
        background[target:target + length] = segment

    cut = generator.randrange(len(background))
    genome = "".join(background[:cut]) + special + "".join(background[cut:])
    assert len(genome) == SMALL_LENGTH
    return genome


def build_large_genome(generator):
    # exactly LARGE_A_COUNT bases A, so that the interval of A ends in block 2048,
    # which shares bank and set with block 0
    rest = LARGE_LENGTH - LARGE_A_COUNT
    counts = [LARGE_A_COUNT, rest // 3, rest // 3, rest - 2 * (rest // 3)]
    symbols = []
    for base, count in zip(BASES, counts):
        symbols.extend(base * count)
    generator.shuffle(symbols)
    return "".join(symbols)


class Read:
    def __init__(self, sequence, quality, kind=KIND_NORMAL, length_field=None, beats=None):
        self.sequence = sequence
        self.quality = quality
        self.kind = kind
        self.length_field = length_field
        self.beats = beats
        self.hits = []
        self.steps = 0
        self.prefix = 0
        self.max_depth = 0
        self.outcome = None


class Case:
    """One bench run: batches of reads with their configuration and expected records."""

    def __init__(self, name, tag):
        self.name = name
        self.tag = tag
        self.batches = []
        self.reads = []
        self.errors = []

    def read_id(self, number):
        check = (number * 0x9E37 + self.tag * 0x3B) & 0xFFFF
        return (check << 16) | number

    def add_batch(self, index_name, index, budget, threshold, reads):
        first = len(self.reads)
        for read in reads:
            if read.kind != KIND_FORMAT:
                bounds = lower_bounds(read.sequence, index.genome)
                read.bounds = bounds
                outcome = search(index, read.sequence, read.quality, bounds, budget, threshold,
                                 step_limit=20000)
                read.outcome = outcome
                read.hits = outcome.hits
                read.steps = len(outcome.steps)
                read.prefix = len(read.hits)
                read.max_depth = outcome.max_depth
            self.reads.append(read)
        self.batches.append(dict(index=index_name, budget=budget, threshold=threshold,
                                 first=first, count=len(reads)))

    def mark_errors(self, batch, blocks):
        """Classify the reads of one batch against blocks that return error responses."""
        persistent = {block for block, kind in blocks if kind != ERROR_FIRST_ONLY}
        first_only = {block for block, kind in blocks if kind == ERROR_FIRST_ONLY}
        self.errors.extend(blocks)
        record = self.batches[batch]
        for read in self.reads[record["first"]:record["first"] + record["count"]]:
            if read.kind == KIND_FORMAT:
                continue
            for number, step in enumerate(read.outcome.steps):
                if persistent & set(step.blocks):
                    read.kind = KIND_ERROR
                    read.prefix = sum(1 for hit_step in read.outcome.hit_steps if hit_step < number)
                    break
                if first_only & set(step.blocks) and read.kind == KIND_NORMAL:
                    read.kind = KIND_MAYBE_ERROR

    def pool_pressure(self):
        spills = sorted((max(read.max_depth - 1, 0) for read in self.reads), reverse=True)
        return sum(spills[:CONTEXTS])

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        beats = []
        hits = []
        beat_start = []
        for number, read in enumerate(self.reads):
            read_id = self.read_id(number)
            beat_start.append(len(beats))
            if read.beats is not None:
                packet = [(data | (read_id if position == 0 else 0), last)
                          for position, (data, last) in enumerate(read.beats)]
            else:
                packet = encode_packet(read_id, read.sequence, read.quality, read.bounds,
                                       filler=read.filler)
            beats.extend(packet)
            read.first_hit = len(hits)
            hits.extend(read.hits)

        header = f"// Generated by {COMMAND}; do not edit"
        with open(os.path.join(folder, "beats.hex"), "w") as stream:
            print(header, file=stream)
            for data, last in beats:
                print(f"{(int(last) << 128) | data:033x}", file=stream)
        with open(os.path.join(folder, "reads.hex"), "w") as stream:
            print(header, file=stream)
            for number, read in enumerate(self.reads):
                length = read.length_field if read.length_field is not None else len(read.sequence)
                batch = next(position for position, record in enumerate(self.batches)
                             if record["first"] <= number < record["first"] + record["count"])
                value = self.read_id(number)
                value |= read.first_hit << 32
                value |= len(read.hits) << 48
                value |= read.prefix << 64
                value |= read.kind << 80
                value |= batch << 84
                value |= min(read.steps, 0xFFFF) << 88
                value |= (length & 0xFF) << 104
                print(f"{value:032x}", file=stream)
        with open(os.path.join(folder, "hits.hex"), "w") as stream:
            print(header, file=stream)
            for k, l, mismatches in hits:
                print(f"{(mismatches << 64) | (l << 32) | k:018x}", file=stream)
        with open(os.path.join(folder, "batches.hex"), "w") as stream:
            print(header, file=stream)
            for record in self.batches:
                first_beat = beat_start[record["first"]] if record["count"] else len(beats)
                end = record["first"] + record["count"]
                last_beat = beat_start[end] if end < len(self.reads) else len(beats)
                value = first_beat
                value |= (last_beat - first_beat) << 32
                value |= record["first"] << 64
                value |= record["count"] << 80
                value |= record["budget"] << 96
                value |= record["threshold"] << 100
                value |= IMAGES.index(record["index"]) << 104
                print(f"{value:032x}", file=stream)
        with open(os.path.join(folder, "errors.hex"), "w") as stream:
            print(header, file=stream)
            for block, kind in self.errors:
                print(f"{(kind << 32) | block:09x}", file=stream)
            if not self.errors:
                print(f"{0xF << 32:09x}", file=stream)
        with open(os.path.join(folder, "meta.hex"), "w") as stream:
            print(header, file=stream)
            for value in (len(beats), len(self.reads), len(hits), len(self.batches), len(self.errors)):
                print(f"{value:08x}", file=stream)

        total_steps = sum(read.steps for read in self.reads)
        figures = dict(beats=len(beats), reads=len(self.reads), hits=len(hits), steps=total_steps,
                       pool=self.pool_pressure())
        figures.update(step_statistics(self.reads))
        return figures


class Reads:
    """Read makers on one index."""

    def __init__(self, generator, index):
        self.generator = generator
        self.index = index

    def sample(self, length):
        start = self.generator.randrange(0, len(self.index.genome) - length)
        return self.index.genome[start:start + length]

    def quality(self, length, low_positions=(), low=0, high=3):
        values = [high] * length
        for position in low_positions:
            values[position] = low
        return values

    def exact(self, length, low_count=0, threshold=1):
        sequence = self.sample(length)
        positions = self.generator.sample(range(length), min(low_count, length))
        quality = [self.generator.randint(threshold + 1, 3) for _ in range(length)]
        for position in positions:
            quality[position] = self.generator.randint(0, threshold)
        return Read(sequence, quality)

    def substituted(self, length, substitutions, extra_low=0, threshold=1):
        sequence = list(self.sample(length))
        positions = self.generator.sample(range(length), min(substitutions + extra_low, length))
        quality = [self.generator.randint(threshold + 1, 3) for _ in range(length)]
        for number, position in enumerate(positions):
            quality[position] = self.generator.randint(0, threshold)
            if number < substitutions:
                sequence[position] = other_base(self.generator, sequence[position])
        return Read("".join(sequence), quality)

    def absent(self, length):
        return Read(random_bases(self.generator, length), [3] * length)

    def one_base(self, low):
        sequence = self.generator.choice(BASES)
        return Read(sequence, [0 if low else 3])


def finish(reads, generator):
    for read in reads:
        if not hasattr(read, "filler"):
            read.filler = generator.getrandbits(64) if generator.random() < 0.5 else 0
    return reads


def format_error(generator, kind):
    """Packets that break the stream format; the header ID is added at writing."""
    def body(count):
        return [(generator.getrandbits(128), False) for _ in range(count)]

    if kind == "zero":
        beats = [(0, False)] + body(2)
        length = 0
    elif kind == "zero_last":
        beats = [(0, True)]
        length = 0
    elif kind == "long":
        beats = [(151 << 32, False)] + body(8)
        length = 151
    elif kind == "huge":
        beats = [(255 << 32, False)] + body(3)
        length = 255
    elif kind == "header_last":
        beats = [(40 << 32, True)]
        length = 40
    elif kind == "early_last":
        beats = [(150 << 32, False)] + body(3)
        length = 150
    elif kind == "late_last":
        beats = [(25 << 32, False)] + body(5)
        length = 25
    else:
        raise ValueError(kind)
    beats[-1] = (beats[-1][0], True)
    read = Read("", [], kind=KIND_FORMAT, length_field=length, beats=beats)
    read.filler = 0
    return read


def build_cases(root, seed):
    generator = random.Random(seed)
    template = pool_template(generator)
    small = FmIndex(build_small_genome(generator, template))
    large = FmIndex(build_large_genome(generator))
    for index in (small, large):
        rows = list(range(0, index.rows, 61)) + [index.sentinel_row - 1, index.sentinel_row,
                                                  index.last_row]
        rows += [block * 64 + offset for block in range(0, index.blocks, 97) for offset in (0, 63)]
        index.check_blocks([row for row in rows if 0 <= row < index.rows])
    write_index(root, "small", small)
    write_index(root, "large", large)

    # Two indexes of 2048 blocks, one block per cache line, for the tag sweep.
    # They and the reads added for later checks come from a second stream, so
    # the earlier cases stay as they were.
    extra = random.Random(seed + 1)
    full_a = FmIndex(random_bases(extra, FULL_LENGTH))
    full_b = FmIndex(random_bases(extra, FULL_LENGTH))
    for name, index in (("full_a", full_a), ("full_b", full_b)):
        index.check_blocks([row for row in range(0, index.rows, 127)] + [index.last_row])
        write_index(root, name, index)

    small_reads = Reads(generator, small)
    large_reads = Reads(generator, large)
    summary = {}

    def bounded(make, budget, threshold, index, step_limit=3000):
        while True:
            read = make()
            bounds = lower_bounds(read.sequence, index.genome)
            try:
                search(index, read.sequence, read.quality, bounds, budget, threshold,
                                 step_limit=step_limit)
            except RuntimeError:
                continue
            return read

    # exact and inexact reads, word boundaries, reads without hits
    case = Case("search", 1)
    reads = []
    for length in (1, 2, 3, 9, 10, 11, 19, 20, 21):
        reads.append(bounded(lambda: small_reads.exact(length, low_count=1), 2, 1, small))
    for _ in range(16):
        length = generator.randint(12, 150)
        reads.append(bounded(lambda: small_reads.exact(length, low_count=3), 2, 1, small))
    for _ in range(24):
        length = generator.randint(30, 150)
        reads.append(bounded(lambda: small_reads.substituted(length, generator.randint(1, 2), 4),
                             2, 1, small))
    case.add_batch("small", small, 2, 1, finish(reads, generator))
    reads = []
    for word in range(1, 15):
        for position in (10 * word - 1, 10 * word):
            sequence = list(small_reads.sample(150))
            sequence[position] = other_base(generator, sequence[position])
            reads.append(Read("".join(sequence), small_reads.quality(150, [position])))
    for _ in range(8):
        read = small_reads.exact(150)
        read.quality = [3] * 130 + [0] * 20
        reads.append(read)
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = []
    for _ in range(8):
        length = generator.randint(30, 60)
        reads.append(bounded(lambda: small_reads.substituted(length, 3, 3, threshold=2), 3, 2, small))
    for _ in range(8):
        reads.append(small_reads.absent(generator.randint(20, 150)))
    case.add_batch("small", small, 3, 2, finish(reads, generator))

    # Short reads with several hits each, sent back to back, so that every
    # context of both lanes is busy and many hits come from re-ranked entries
    # while other contexts step at another mismatch count.
    short_reads = Reads(extra, small)
    reads = []
    while len(reads) < 48:
        length = extra.randint(9, 11)
        read = Read(short_reads.sample(length), [extra.randint(0, 3) for _ in range(length)])
        outcome = search(small, read.sequence, read.quality, lower_bounds(read.sequence, small.genome),
                         1, 3)
        if len(outcome.hits) >= 3 and outcome.max_depth <= 12:
            reads.append(read)
    case.add_batch("small", small, 1, 3, finish(reads, extra))

    # A long read and a pair read for the bank hold of same-bank pairs. Each
    # trial sends the long read and then the pair read at a later delay. The
    # trials come in two sweeps, each after the long read alone, which moves
    # the lanes' turn by one, so the pair read runs in each lane.
    pairs = random.Random(seed + 4)
    long_read, pair_read = pair_reads(pairs, small)
    reads = [long_read, pair_read]
    for _ in range(2):
        reads.append(copy_read(long_read))
        for _ in range(PAIR_TRIALS):
            reads += [copy_read(long_read), copy_read(pair_read)]
    case.add_batch("small", small, 0, 0, finish(reads, pairs))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # many contexts missing the same blocks
    case = Case("misses", 2)
    shared = small_reads.exact(100)
    reads = [Read(shared.sequence, shared.quality) for _ in range(48)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = []
    for _ in range(4):
        family = small_reads.exact(generator.randint(60, 150), low_count=2)
        reads.extend(Read(family.sequence, family.quality) for _ in range(12))
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = [bounded(lambda: small_reads.substituted(generator.randint(20, 150), 1, 2), 1, 1, small)
             for _ in range(32)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # stack pool exhaustion and the truncated flag
    case = Case("pool", 3)
    pool_quality = [3] * 150
    for position in list(range(149, 30, -2)) + [4, 2]:
        pool_quality[position] = 0
    reads = [Read(template, list(pool_quality)) for _ in range(64)]
    for _ in range(8):
        read = small_reads.exact(150)
        read.quality = [3] * 130 + [0] * 20
        reads.append(read)
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    for read in case.reads:
        read.kind = KIND_MAYBE_TRUNCATED
    summary[case.name] = case.write(os.path.join(root, case.name))

    # result backpressure
    case = Case("backpressure", 4)
    reads = [small_reads.one_base(generator.random() < 0.6) for _ in range(64)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = []
    for _ in range(24):
        reads.append(small_reads.absent(generator.randint(20, 150)))
    for _ in range(24):
        reads.append(small_reads.exact(generator.randint(2, 40), low_count=1))
    for _ in range(16):
        reads.append(small_reads.one_base(True))
    generator.shuffle(reads)
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # error responses and format errors
    case = Case("errors", 5)
    reads = []
    for _ in range(56):
        length = generator.randint(30, 150)
        if generator.random() < 0.5:
            reads.append(bounded(lambda: small_reads.exact(length, low_count=2), 2, 1, small))
        else:
            reads.append(bounded(lambda: small_reads.substituted(length, 1, 2), 2, 1, small))
    for kind in ("zero", "zero_last", "long", "huge", "header_last", "early_last", "late_last"):
        reads.insert(generator.randrange(len(reads) + 1), format_error(generator, kind))
    case.add_batch("small", small, 2, 1, finish(reads, generator))
    blocks = choose_error_blocks(generator, case.reads, 4 + 3)
    chosen = [(block, kind) for block, kind in zip(blocks, (ERROR_SLVERR, ERROR_DECERR, ERROR_NO_LAST,
                                                             ERROR_SLVERR, ERROR_FIRST_ONLY,
                                                             ERROR_FIRST_ONLY, ERROR_FIRST_ONLY))]
    case.mark_errors(0, chosen)
    joined = random.Random(seed + 3)
    read, block = joined_error_read(joined, small, case.reads)
    copies = [Read(read.sequence, read.quality) for _ in range(16)]
    case.add_batch("small", small, 2, 1, finish(copies, joined))
    case.mark_errors(1, [(block, ERROR_SLVERR)])
    summary[case.name] = case.write(os.path.join(root, case.name))

    # capacity misses on the large index
    case = Case("capacity", 6)
    reads = []
    for number in range(24):
        length = generator.randint(16, 40)
        if number < 8:
            def make():
                read = large_reads.exact(length, low_count=2)
                read.sequence = read.sequence[:-1] + "A"
                return read
        elif number < 16:
            def make():
                return large_reads.exact(length, low_count=2)
        else:
            def make():
                return large_reads.substituted(length, 1, 1)
        reads.append(bounded(make, 1, 1, large, step_limit=200))
    case.add_batch("large", large, 1, 1, finish(reads, generator))
    held = random.Random(seed + 2)
    case.add_batch("large", large, 0, 0, finish(held_half_reads(held, large), held))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # sustained workload on a warm cache
    case = Case("workload", 7)
    warm = [small_reads.exact(150) for _ in range(64)]
    case.add_batch("small", small, 0, 0, finish(warm, generator))
    repeated = [Read(read.sequence, read.quality) for _ in range(3) for read in warm]
    case.add_batch("small", small, 0, 0, finish(repeated, generator))
    case.add_batch("small", small, 0, 0, finish([Read(warm[0].sequence, warm[0].quality)], generator))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # core reset in mid-traffic
    case = Case("core_reset", 8)
    reads = [bounded(lambda: small_reads.substituted(generator.randint(60, 150), 1, 2), 1, 1, small)
             for _ in range(48)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = [small_reads.exact(generator.randint(20, 150), low_count=2) for _ in range(16)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # configuration reset in mid-traffic
    case = Case("cfg_reset", 9)
    reads = [bounded(lambda: small_reads.substituted(generator.randint(40, 150), 1, 2), 1, 1, small)
             for _ in range(32)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = [bounded(lambda: small_reads.substituted(generator.randint(40, 150), 2, 2), 2, 1, small)
             for _ in range(16)]
    case.add_batch("small", small, 2, 1, finish(reads, generator))
    summary[case.name] = case.write(os.path.join(root, case.name))

    # enable off and on with reads in flight, then a new index
    case = Case("enable", 10)
    reads = [bounded(lambda: small_reads.substituted(generator.randint(40, 150), 1, 2), 1, 1, small)
             for _ in range(32)]
    case.add_batch("small", small, 1, 1, finish(reads, generator))
    reads = [bounded(lambda: large_reads.exact(generator.randint(12, 30), low_count=1), 2, 1, large,
                     step_limit=120)
             for _ in range(12)]
    case.add_batch("large", large, 2, 1, finish(reads, generator))

    # every cache line filled from one index, then read back from the other
    for name, index in (("full_a", full_a), ("full_b", full_b)):
        case.add_batch(name, index, 0, 0, finish(covering_reads(extra, index), extra))
    summary[case.name] = case.write(os.path.join(root, case.name))

    return summary, small, large


def copy_read(read):
    return Read(read.sequence, list(read.quality))


def step_banks(index, read):
    outcome = search(index, read.sequence, read.quality, lower_bounds(read.sequence, index.genome),
                     0, 0)
    return [{block % 8 for block in step.blocks} for step in outcome.steps], outcome.steps


def pair_reads(generator, index, length=40):
    """A long exact read whose sixth step needs bank 4, and a four-base read
    whose third and fourth steps are same-bank pairs on another bank.

    The long read's steps 2 to 12 use none of the pair read's banks, so while
    the two overlap they compete for no bank, and only a pair that held bank 4
    beside its own could delay the long read.
    """
    pair_read = Read("TTTT", [3] * 4)
    pair_banks, pair_steps = step_banks(index, pair_read)
    for number in (2, 3):
        first, second = pair_steps[number].blocks
        if first == second or first % 8 != second % 8 or first % 8 == 4:
            raise RuntimeError("pair read has no same-bank pair on steps 3 and 4")
    held = set().union(*pair_banks)
    if 4 in held:
        raise RuntimeError("pair read uses bank 4")
    start = generator.randrange(len(index.genome) - length)
    for offset in range(len(index.genome) - length):
        position = (start + offset) % (len(index.genome) - length)
        read = Read(index.genome[position:position + length], [3] * length)
        banks, _ = step_banks(index, read)
        if 4 in banks[5] and all(not banks[number] & held for number in range(1, 12)):
            return read, pair_read
    raise RuntimeError("no long read for the pair trials")


def covering_reads(generator, index, candidates=600):
    """Exact reads whose steps together fetch every block of the index."""
    maker = Reads(generator, index)
    pool = []
    for _ in range(candidates):
        read = maker.exact(MAX_LENGTH)
        read.quality = [3] * MAX_LENGTH
        outcome = search(index, read.sequence, read.quality, [0] * MAX_LENGTH, 0, 0)
        pool.append((read, {block for step in outcome.steps for block in step.blocks}))
    chosen = []
    covered = set()
    while len(covered) < index.blocks:
        read, blocks = max(pool, key=lambda entry: len(entry[1] - covered))
        if not blocks - covered:
            raise RuntimeError("candidate reads miss some blocks")
        chosen.append(read)
        covered |= blocks
    return chosen


def held_half_reads(generator, index):
    """Reads that meet a two-block step whose upper block hits and lower block misses.

    The first step of a read ending in A needs block 0 for k - 1 and the block
    of row C(C) for l, and on the large index these share one cache line. A
    read ending in C needs the upper block and never block 0, so it leaves the
    upper block in the line. A read ending in A that comes next misses block 0
    and hits the upper block. Sent one at a time in the order below, such a
    read runs on each lane at least once.
    """
    upper = index.block_of(index.count[1])
    if upper == 0 or upper % 8 != 0 or (upper >> 3) % 256 != 0:
        raise RuntimeError("the large index has no line shared by block 0 and row C(C)")
    maker = Reads(generator, index)

    def blocks_of(read):
        outcome = search(index, read.sequence, read.quality, [0] * len(read.sequence), 0, 0)
        return [step.blocks for step in outcome.steps]

    def find(last_base, accept):
        while True:
            read = maker.exact(generator.randint(16, 24), threshold=0)
            read.sequence = read.sequence[:-1] + last_base
            if read.sequence not in index.genome:
                continue
            if accept(blocks_of(read)):
                return read

    leaving = find("C", lambda steps: all(0 not in blocks for blocks in steps))
    missing = find("A", lambda steps: steps[1] == (0, upper)
                   and all(upper not in blocks for blocks in steps[2:]))
    order = (leaving, missing, leaving, leaving, missing)
    return [Read(read.sequence, read.quality) for read in order]


def joined_error_read(generator, index, earlier):
    """A read and an error block that no earlier read needs, for copies of the read.

    Each copy that finds no read of the block outstanding issues one, and a
    copy that looks the block up while it is outstanding joins it. With a
    response time close to the spacing of the copies, the error lands between
    the lookup and the writeback of a copy that joined.
    """
    used = {block for read in earlier if read.kind != KIND_FORMAT
            for step in read.outcome.steps for block in step.blocks}
    maker = Reads(generator, index)
    while True:
        read = maker.exact(generator.randint(40, 80))
        outcome = search(index, read.sequence, read.quality, [0] * len(read.sequence), 2, 1)
        steps = [set(step.blocks) for step in outcome.steps]
        for number in range(4, len(steps)):
            new = steps[number] - used - set().union(*steps[:number])
            if new:
                return read, min(new)


def choose_error_blocks(generator, reads, count):
    """Blocks that a few reads need, so that most reads still finish."""
    users = {}
    for number, read in enumerate(reads):
        if read.kind == KIND_FORMAT:
            continue
        for block in {block for step in read.outcome.steps for block in step.blocks}:
            users.setdefault(block, set()).add(number)
    chosen = []
    taken = set()
    candidates = sorted(block for block, numbers in users.items() if 2 <= len(numbers) <= 6)
    generator.shuffle(candidates)
    for block in candidates:
        if users[block] & taken:
            continue
        chosen.append(block)
        taken |= users[block]
        if len(chosen) == count:
            break
    if len(chosen) < count:
        raise RuntimeError("not enough error blocks")
    return chosen


def write_index(root, name, index):
    folder = os.path.join(root, "index")
    os.makedirs(folder, exist_ok=True)
    header = f"// Generated by {COMMAND}; do not edit"
    with open(os.path.join(folder, f"{name}.hex"), "w") as stream:
        print(header, file=stream)
        for word in index.block_words:
            print(f"{word:064x}", file=stream)
    with open(os.path.join(folder, f"{name}_config.hex"), "w") as stream:
        print(header, file=stream)
        for value in index.count + [index.sentinel_row, index.last_row, index.blocks]:
            print(f"{value:08x}", file=stream)


def step_statistics(cases_reads):
    """Counts of two-block step shapes, for the record."""
    same_bank = same_set = straddle = two_block = 0
    for read in cases_reads:
        if read.outcome is None:
            continue
        for step in read.outcome.steps:
            if len(step.blocks) == 2:
                two_block += 1
                first, second = step.blocks
                if first % 8 == second % 8:
                    same_bank += 1
                    if (first >> 3) % 256 == (second >> 3) % 256:
                        same_set += 1
                if second == first + 1 and step.l - step.k < 64:
                    straddle += 1
    return dict(two_block=two_block, same_bank=same_bank, same_set=same_set, straddle=straddle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    summary, small, large = build_cases(arguments.out, arguments.seed)
    print(f"small index: {small.rows} rows, {small.blocks} blocks, sentinel row {small.sentinel_row}")
    print(f"large index: {large.rows} rows, {large.blocks} blocks, sentinel row {large.sentinel_row}")
    for name, figures in summary.items():
        print(name, " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
