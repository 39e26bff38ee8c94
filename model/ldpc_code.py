import json
import numpy as np

BLOCK_ROWS = 16
BLOCK_COLUMNS = 255
CIRCULANT = 128
WEIGHT = 5
PARITY_FIRST = 239
CHECKS = BLOCK_ROWS * CIRCULANT
BITS = BLOCK_COLUMNS * CIRCULANT


def column_rows(offsets_even, offsets_odd, column):
    pair = column // 2
    offsets = offsets_even if column % 2 == 0 else offsets_odd
    return [(offsets[k] + pair) % BLOCK_ROWS for k in range(WEIGHT)]


def all_column_rows(offsets_even, offsets_odd):
    return [column_rows(offsets_even, offsets_odd, c) for c in range(BLOCK_COLUMNS)]


def load_table(path):
    with open(path) as handle:
        table = json.load(handle)
    return table


def offset_violations(offsets_even, offsets_odd):
    """Return a list of problems with the ten offsets (empty when they are valid)."""
    problems = []
    values = list(offsets_even) + list(offsets_odd)
    if len(offsets_even) != WEIGHT or len(offsets_odd) != WEIGHT:
        problems.append("there must be five even and five odd offsets")
    if any(not 0 <= v < BLOCK_ROWS for v in values):
        problems.append("an offset is outside 0..15")
    if len(set(values)) != len(values):
        problems.append("the ten offsets are not all different")
    set_a = set(offsets_even)
    union = set_a | set(offsets_odd)
    shifted = {(a - 1) % BLOCK_ROWS for a in set_a}
    if shifted & union:
        problems.append("((A - 1) mod 16) meets (A u B) in rows %s" % sorted(shifted & union))
    return problems


def four_cycles(offsets_even, offsets_odd, shifts):
    """Return the four-cycles as (row1, row2, column1, column2, difference)."""
    rows = all_column_rows(offsets_even, offsets_odd)
    seen = {}
    found = []
    for c in range(BLOCK_COLUMNS):
        for k1 in range(WEIGHT):
            for k2 in range(WEIGHT):
                r1 = rows[c][k1]
                r2 = rows[c][k2]
                if r1 >= r2:
                    continue
                difference = (shifts[c][k1] - shifts[c][k2]) % CIRCULANT
                key = (r1, r2, difference)
                if key in seen:
                    found.append((r1, r2, seen[key], c, difference))
                else:
                    seen[key] = c
    return found


def parity_matrix_packed(offsets_even, offsets_odd, shifts):
    """Parity part of H (checks by columns 239..254) as rows of 32 uint64 words."""
    words = CHECKS // 64
    matrix = np.zeros((CHECKS, words), dtype=np.uint64)
    for c in range(PARITY_FIRST, BLOCK_COLUMNS):
        rows = column_rows(offsets_even, offsets_odd, c)
        for k in range(WEIGHT):
            for i in range(CIRCULANT):
                check = rows[k] * CIRCULANT + (i + shifts[c][k]) % CIRCULANT
                bit = (c - PARITY_FIRST) * CIRCULANT + i
                matrix[check, bit // 64] ^= np.uint64(1) << np.uint64(bit % 64)
    return matrix


def gf2_inverse(matrix):
    """Gauss-Jordan over GF(2) on packed rows; returns (rank, inverse or None)."""
    size = matrix.shape[0]
    words = matrix.shape[1]
    identity = np.zeros((size, words), dtype=np.uint64)
    for r in range(size):
        identity[r, r // 64] = np.uint64(1) << np.uint64(r % 64)
    work = np.concatenate([matrix.copy(), identity], axis=1)
    rank = 0
    for column in range(size):
        word = column // 64
        mask = np.uint64(1) << np.uint64(column % 64)
        has_bit = (work[rank:, word] & mask) != 0
        candidates = np.nonzero(has_bit)[0]
        if candidates.size == 0:
            continue
        pivot = rank + candidates[0]
        if pivot != rank:
            work[[rank, pivot]] = work[[pivot, rank]]
        rows_with_bit = np.nonzero((work[:, word] & mask) != 0)[0]
        rows_with_bit = rows_with_bit[rows_with_bit != rank]
        work[rows_with_bit] ^= work[rank]
        rank += 1
    if rank < size:
        return rank, None
    return rank, work[:, words:]


def unpack_rows(packed, bits):
    """Packed uint64 rows to a uint8 bit matrix."""
    as_bytes = packed.view(np.uint8)
    unpacked = np.unpackbits(as_bytes, axis=1, bitorder="little")
    return unpacked[:, :bits]


def base_parity_determinant(offsets_even, offsets_odd):
    """Determinant over GF(2) of the 16 by 16 base matrix of the parity part."""
    base = np.zeros((BLOCK_ROWS, BLOCK_ROWS), dtype=np.uint8)
    for c in range(PARITY_FIRST, BLOCK_COLUMNS):
        for r in column_rows(offsets_even, offsets_odd, c):
            base[r, c - PARITY_FIRST] = 1
    rank = 0
    for column in range(BLOCK_ROWS):
        pivots = [r for r in range(rank, BLOCK_ROWS) if base[r, column]]
        if not pivots:
            continue
        base[[rank, pivots[0]]] = base[[pivots[0], rank]]
        for r in range(BLOCK_ROWS):
            if r != rank and base[r, column]:
                base[r] ^= base[rank]
        rank += 1
    return 1 if rank == BLOCK_ROWS else 0
