"""Bit-exact model of one pass: a resident 128-key block against a run of query tiles.

Operands are BF16 bit patterns and results FP32 bit patterns.
"""

from collections import Counter

import accumulator
from fparith import bf16_mul, ds_mul, fp32_add, silu_unit

HEAD = 64
TILE_ROWS = 16
PARTITIONS = 4
PARTITION_KEYS = 32
BLOCK_KEYS = PARTITIONS * PARTITION_KEYS
QUADS = HEAD // 4

# lane count of the built partition, and the accumulator's issue interval at each lane count
LANES = 8
ISSUE_SPACING = {16: 1, 8: 2}


def tree_sum(values):
    while len(values) > 1:
        values = [fp32_add(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    return values[0]


def dot(a, b):
    """Dot product of two BF16 rows, checked at 16 and at 8 lanes."""
    products = [bf16_mul(x, y) for x, y in zip(a, b)]
    sixteen = tree_sum([tree_sum(products[c:c + 16]) for c in range(0, HEAD, 16)])
    eight = tree_sum([tree_sum(products[c:c + 8]) for c in range(0, HEAD, 8)])
    assert sixteen == eight, "lane counts disagree"
    return sixteen


class Workload:
    """Offsets table and validity of (row, key) pairs."""

    def __init__(self, seq_end, seq_count):
        count = max(1, seq_count)
        self.ends = list(seq_end[:count])
        self.length = self.ends[-1]
        self.starts = [0] * self.length
        begin = 0
        for end in self.ends:
            for row in range(begin, end):
                self.starts[row] = begin
            begin = max(begin, end)

    def seqstart(self, row):
        return self.starts[row] if row < self.length else row

    def valid(self, row, key):
        return row < self.length and self.starts[row] <= key <= row


def zero_rows(rows, first_row, length):
    return [row if first_row + r < length else [0] * HEAD for r, row in enumerate(rows)]


class Partition:
    """One 32-key partition: resident K and V, dK and dV in both accumulator designs."""

    def __init__(self, index, first_key, keys, values):
        self.index = index
        self.first_key = first_key
        self.keys = keys
        self.values = values
        zero_word = (0, 0, 0, 0)
        words = [(j, q) for j in range(PARTITION_KEYS) for q in range(QUADS)]
        self.memory = {design: {name: dict.fromkeys(words, zero_word) for name in ("dk", "dv")}
                       for design in ("frozen", "forwarding", "sequential")}
        self.stalls = 0
        self.stalls_by_lanes = Counter()
        self.forwarding_stalls = 0
        self.distances = Counter()

    def key_range(self, workload, row):
        """Local keys valid for a row, as a range."""
        low = max(workload.seqstart(row), self.first_key) - self.first_key
        high = min(row, self.first_key + PARTITION_KEYS - 1) - self.first_key
        if row >= workload.length or high < low:
            return range(0)
        return range(low, high + 1)

    def active(self, workload, first_row):
        return any(self.key_range(workload, first_row + r) for r in range(TILE_ROWS))

    def group_updates(self, ranges, weights, operand):
        """Group-mode update list [(word, bank, u)] in issue order."""
        updates = []
        for pair in range(QUADS // 2):
            for group in range(TILE_ROWS // 4):
                rows = range(4 * group, 4 * group + 4)
                keys = sorted(set().union(*(ranges[r] for r in rows)))
                assert not keys or keys == list(range(keys[0], keys[-1] + 1))
                for j in keys:
                    for q in (2 * pair, 2 * pair + 1):
                        update = []
                        for e in range(4):
                            d = 4 * q + e
                            products = [bf16_mul(weights[r][j], operand[r][d]) for r in rows]
                            update.append(fp32_add(fp32_add(products[0], products[1]),
                                                   fp32_add(products[2], products[3])))
                        updates.append(((j, q), (2 * j + q) % 4, tuple(update)))
        return updates

    def accumulate(self, name, updates):
        for word, _, update in updates:
            store = self.memory["sequential"][name]
            store[word] = accumulator.add_word(store[word], update)
        stalls, _ = accumulator.run_phase(updates, self.memory["frozen"][name], forwarding=False,
                                          spacing=ISSUE_SPACING[LANES])
        other = {lanes: accumulator.run_phase(updates, dict(self.memory["frozen"][name]), forwarding=False,
                                              spacing=spacing)[0]
                 for lanes, spacing in ISSUE_SPACING.items()}
        eco_stalls, distances = accumulator.run_phase(updates, self.memory["forwarding"][name], forwarding=True,
                                                      spacing=ISSUE_SPACING[LANES])
        self.stalls += stalls
        for lanes, count in other.items():
            self.stalls_by_lanes[lanes] += count
        self.forwarding_stalls += eco_stalls
        self.distances += accumulator.revisit_distances(updates)

    def tile(self, workload, first_row, inv_n, queries, gradients):
        """Work of one tile; returns the partial dQ (16 x 64 FP32)."""
        ranges = [self.key_range(workload, first_row + r) for r in range(TILE_ROWS)]
        zero = [[0] * PARTITION_KEYS for _ in range(TILE_ROWS)]
        p_matrix = [row[:] for row in zero]
        d_matrix = [row[:] for row in zero]
        ds_matrix = [row[:] for row in zero]

        for r in range(TILE_ROWS):
            for j in ranges[r]:
                p_matrix[r][j], d_matrix[r][j] = silu_unit(dot(queries[r], self.keys[j]), inv_n, False)

        self.accumulate("dv", self.group_updates(ranges, p_matrix, gradients))

        for r in range(TILE_ROWS):
            for j in ranges[r]:
                ds_matrix[r][j] = ds_mul(dot(gradients[r], self.values[j]), d_matrix[r][j], False)

        self.accumulate("dk", self.group_updates(ranges, ds_matrix, queries))

        partial = []
        for r in range(TILE_ROWS):
            visited = sorted({j // 4 for j in ranges[r]})
            row = []
            for d in range(HEAD):
                total = 0
                for quad in visited:
                    terms = [bf16_mul(ds_matrix[r][j], self.keys[j][d]) for j in range(4 * quad, 4 * quad + 4)]
                    total = fp32_add(total, fp32_add(fp32_add(terms[0], terms[1]), fp32_add(terms[2], terms[3])))
                row.append(total)
            partial.append(row)
        return partial

    def drain(self, name):
        """Accumulator contents as 32 x 64 FP32, after checking both designs agree."""
        stores = self.memory
        assert stores["frozen"][name] == stores["sequential"][name], "frozen accumulator differs"
        assert stores["forwarding"][name] == stores["sequential"][name], "forwarding accumulator differs"
        store = stores["sequential"][name]
        return [[store[(j, d // 4)][d % 4] for d in range(HEAD)] for j in range(PARTITION_KEYS)]


def run_pass(kb, seq_end, seq_count, inv_n, tile_first, tile_count, keys, values, queries, gradients):
    """keys, values: 128 x 64 BF16 as streamed; queries, gradients: per tile 16 x 64 BF16 as streamed."""
    workload = Workload(seq_end, seq_count)
    kb &= ~(BLOCK_KEYS - 1)
    keys = zero_rows(keys, kb, workload.length)
    values = zero_rows(values, kb, workload.length)
    partitions = [Partition(p, kb + PARTITION_KEYS * p,
                            keys[PARTITION_KEYS * p:PARTITION_KEYS * (p + 1)],
                            values[PARTITION_KEYS * p:PARTITION_KEYS * (p + 1)])
                  for p in range(PARTITIONS)]

    dq_tiles = []
    active_sets = []
    for n in range(tile_count):
        first_row = TILE_ROWS * (tile_first + n)
        tile_q = zero_rows(queries[n], first_row, workload.length)
        tile_do = zero_rows(gradients[n], first_row, workload.length)
        zero_partial = [[0] * HEAD for _ in range(TILE_ROWS)]
        partials = []
        active = []
        for partition in partitions:
            if partition.active(workload, first_row):
                active.append(partition.index)
                partials.append(partition.tile(workload, first_row, inv_n, tile_q, tile_do))
            else:
                partials.append(zero_partial)
        dq_tiles.append([[fp32_add(fp32_add(partials[0][r][d], partials[1][r][d]),
                                   fp32_add(partials[2][r][d], partials[3][r][d]))
                          for d in range(HEAD)] for r in range(TILE_ROWS)])
        active_sets.append(active)

    distances = Counter()
    for partition in partitions:
        distances += partition.distances
    return {
        "dq": dq_tiles,
        "dk": [row for partition in partitions for row in partition.drain("dk")],
        "dv": [row for partition in partitions for row in partition.drain("dv")],
        "stalls": [partition.stalls for partition in partitions],
        "stalls_by_lanes": {lanes: [partition.stalls_by_lanes[lanes] for partition in partitions]
                            for lanes in ISSUE_SPACING},
        "forwarding_stalls": [partition.forwarding_stalls for partition in partitions],
        "distances": distances,
        "active": active_sets,
        "length": workload.length,
    }
