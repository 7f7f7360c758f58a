"""Depth-first inexact search of one read, and the read-stream encoding."""

from dataclasses import dataclass, field

from fm_index import BASES

MAX_LENGTH = 150
POSITIONS_PER_WORD = 10


def lower_bounds(read, genome):
    """Lower bound D(i) on the substitutions in read[0..i].

    We scan from position 0 and count disjoint pieces of the read that do not
    occur in the genome, as BWA does with the index of the reversed genome.
    Every such piece needs at least one substitution. The field is two bits
    wide, so the count saturates at 3.
    """
    bounds = []
    pieces = 0
    start = 0
    for position in range(len(read)):
        if read[start:position + 1] not in genome:
            pieces += 1
            start = position + 1
        bounds.append(min(pieces, 3))
    return bounds


@dataclass
class Step:
    k: int
    l: int
    position: int
    blocks: tuple


@dataclass
class Outcome:
    hits: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    hit_steps: list = field(default_factory=list)
    max_depth: int = 0


def search(index, read, quality, bounds, budget, threshold, step_limit=None):
    """Expected hits (k, l, z) of one read, in the engine's order."""
    outcome = Outcome()
    codes = [BASES.index(symbol) for symbol in read]
    stack = []
    k = 0
    l = index.last_row
    position = len(read) - 1
    mismatches = 0
    rerank = False

    while True:
        if rerank:
            k, l, position, mismatches, allowed = stack[-1]
        else:
            allowed = 15

        # blocks fetched by this step
        blocks = []
        if k > 0:
            blocks.append(index.block_of(k - 1))
        if index.block_of(l) not in blocks:
            blocks.append(index.block_of(l))
        outcome.steps.append(Step(k, l, position, tuple(blocks)))
        if step_limit is not None and len(outcome.steps) > step_limit:
            raise RuntimeError("step limit exceeded")

        # candidates, exact base first
        exact = codes[position]
        order = [exact] + [base for base in range(4) if base != exact]
        previous_bound = bounds[position - 1] if position > 0 else 0
        candidates = []
        for base in order:
            if not allowed & (1 << base):
                continue
            child_k = index.count[base] + index.rank(base, k - 1) + 1
            child_l = index.count[base] + index.rank(base, l)
            if child_k > child_l:
                continue
            if base == exact:
                child_z = mismatches
            else:
                if quality[position] > threshold:
                    continue
                child_z = mismatches + 1
            if child_z + previous_bound > budget:
                continue
            candidates.append((base, child_k, child_l, child_z))

        if not candidates:
            if rerank:
                stack.pop()
            if not stack:
                return outcome
            rerank = True
            continue

        # branch point bookkeeping
        _, child_k, child_l, child_z = candidates[0]
        remaining = 0
        for candidate in candidates[1:]:
            remaining |= 1 << candidate[0]
        if rerank:
            if remaining:
                stack[-1] = (k, l, position, mismatches, remaining)
            else:
                stack.pop()
        elif remaining:
            stack.append((k, l, position, mismatches, remaining))
        outcome.max_depth = max(outcome.max_depth, len(stack))

        if position > 0:
            k = child_k
            l = child_l
            position -= 1
            mismatches = child_z
            rerank = False
        else:
            outcome.hits.append((child_k, child_l, child_z))
            outcome.hit_steps.append(len(outcome.steps) - 1)
            if not stack:
                return outcome
            rerank = True


def encode_words(read, quality, bounds):
    """Read-store words of one read, ten positions of six bits each."""
    length = len(read)
    word_count = (length + POSITIONS_PER_WORD - 1) // POSITIONS_PER_WORD
    words = []
    for word_index in range(word_count):
        word = 0
        for offset in range(POSITIONS_PER_WORD):
            position = word_index * POSITIONS_PER_WORD + offset
            if position >= length:
                break
            field_value = BASES.index(read[position])
            field_value |= quality[position] << 2
            field_value |= bounds[position] << 4
            word |= field_value << (6 * offset)
        if word_index > 0:
            word |= bounds[word_index * POSITIONS_PER_WORD - 1] << 60
        words.append(word)
    return words


def encode_packet(read_id, read, quality, bounds, filler=0):
    """Beats of one read packet as (data, last) pairs; filler fills an unused upper word."""
    header = (read_id & 0xFFFFFFFF) | (len(read) << 32)
    words = encode_words(read, quality, bounds)
    if len(words) % 2:
        words.append(filler)
    beats = [header]
    for pair in range(0, len(words), 2):
        beats.append(words[pair] | (words[pair + 1] << 64))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]
