"""FM-index of a reference genome in the engine's checkpoint block format."""

import numpy as np

BASES = "ACGT"
ROWS_PER_BLOCK = 64
BLOCK_BYTES = 32


def suffix_array(codes):
    """Suffix array by prefix doubling; codes end with a unique smallest sentinel."""
    count = len(codes)
    rank = codes.astype(np.int64)
    shift = 1
    while True:
        second = np.full(count, -1, dtype=np.int64)
        second[:count - shift] = rank[shift:]
        key = rank * (count + 2) + (second + 1)
        order = np.argsort(key, kind="stable")
        sorted_key = key[order]
        new_rank = np.empty(count, dtype=np.int64)
        new_rank[order] = np.concatenate(
            ([0], np.cumsum(sorted_key[1:] != sorted_key[:-1])))
        rank = new_rank
        if rank[order[-1]] == count - 1:
            return order
        shift *= 2


class FmIndex:
    """BWT, C(a), occurrence counts and checkpoint blocks of one genome."""

    def __init__(self, genome):
        self.genome = genome
        codes = np.frombuffer(genome.encode(), dtype=np.uint8)
        lookup = np.zeros(256, dtype=np.int64)
        for value, base in enumerate(BASES):
            lookup[ord(base)] = value + 1
        text = np.concatenate((lookup[codes], [0]))
        self.rows = len(text)
        self.last_row = self.rows - 1
        self.sa = suffix_array(text)

        # BWT symbol of each row; the sentinel row holds symbol -1
        previous = self.sa - 1
        self.bwt = np.where(self.sa > 0, text[previous] - 1, -1)
        self.sentinel_row = int(np.flatnonzero(self.sa == 0)[0])

        # C(a) counts the genome's bases smaller than a
        totals = [int(np.count_nonzero(self.bwt == a)) for a in range(4)]
        self.count = [sum(totals[:a]) for a in range(4)]

        # occurrence tables, occ[a][r + 1] = O(a, r)
        self.occ = []
        for a in range(4):
            matches = (self.bwt == a).astype(np.int64)
            self.occ.append(np.concatenate(([0], np.cumsum(matches))))

        self.blocks = (self.rows + ROWS_PER_BLOCK - 1) // ROWS_PER_BLOCK
        self.block_words = self._build_blocks()

    def rank(self, base, row):
        """O(base, row): occurrences of base in BWT rows 0..row, sentinel excluded."""
        return int(self.occ[base][row + 1])

    def block_of(self, row):
        return row // ROWS_PER_BLOCK

    def _build_blocks(self):
        # sentinel stored and counted as A
        stored = np.where(self.bwt < 0, 0, self.bwt)
        padded = np.zeros(self.blocks * ROWS_PER_BLOCK, dtype=np.int64)
        padded[:self.rows] = stored
        words = []
        running = [0, 0, 0, 0]
        for block in range(self.blocks):
            symbols = padded[block * ROWS_PER_BLOCK:(block + 1) * ROWS_PER_BLOCK]
            word = 0
            for offset, symbol in enumerate(symbols):
                word |= int(symbol) << (2 * offset)
            for a in range(4):
                word |= (running[a] & 0xFFFFFFFF) << (128 + 32 * a)
            words.append(word)
            first = block * ROWS_PER_BLOCK
            last = min(first + ROWS_PER_BLOCK, self.rows)
            for a in range(4):
                running[a] += int(np.count_nonzero(stored[first:last] == a))
        return words

    def block_rank(self, base, row):
        """O(base, row) as the engine computes it from one checkpoint block."""
        if row < 0:
            return 0
        word = self.block_words[row // ROWS_PER_BLOCK]
        value = (word >> (128 + 32 * base)) & 0xFFFFFFFF
        for offset in range(row % ROWS_PER_BLOCK + 1):
            if (word >> (2 * offset)) & 3 == base:
                value += 1
        if base == 0 and row >= self.sentinel_row:
            value -= 1
        return value

    def check_blocks(self, rows):
        """Compare the block rank with the direct count at the given rows."""
        for row in rows:
            for base in range(4):
                if self.block_rank(base, row) != self.rank(base, row):
                    raise AssertionError(f"block rank differs at row {row} base {base}")

    def interval(self, pattern):
        """Backward search of an exact pattern; returns (k, l), empty when k > l."""
        low = 0
        high = self.last_row
        for symbol in reversed(pattern):
            base = BASES.index(symbol)
            low = self.count[base] + self.rank(base, low - 1) + 1
            high = self.count[base] + self.rank(base, high)
            if low > high:
                break
        return low, high
