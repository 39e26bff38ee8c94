import argparse
import os
import sys
import time
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

import ldpc_code as code

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_TABLE = REPOSITORY / "model" / "code_table.json"

# GALOIS FIELD GF(2^14)
FIELD_BITS = 14
FIELD_ORDER = (1 << FIELD_BITS) - 1
FIELD_POLYNOMIAL = (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1

# BCH WORDS
BCH_LENGTH = 15296
BCH_PARITY = 42
BCH_DATA = BCH_LENGTH - BCH_PARITY
INFO_BITS = 2 * BCH_LENGTH
LANE_WORDS = 510
PAYLOAD_WORDS = 478

# ENGINE LIMITS
MAX_LIMIT = {2: 18, 1: 8}
FLIPS_MAX = (1 << 20) - 1
DEFAULT_SETTINGS = {
    2: (18, 0x56667788, 0x22333445, 0x00000011),
    1: (8, 0x12345678, 0x00000000, 0x00000000),
}


class GaloisField:
    def __init__(self, polynomial=FIELD_POLYNOMIAL):
        self.exp = np.zeros(2 * FIELD_ORDER, dtype=np.int64)
        self.log = np.full(FIELD_ORDER + 1, -1, dtype=np.int64)
        value = 1
        for power in range(FIELD_ORDER):
            if self.log[value] >= 0:
                raise ValueError("x has order %d modulo the field polynomial, so it is not primitive"
                                 % power)
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value >> FIELD_BITS:
                value ^= polynomial
        if value != 1:
            raise ValueError("the field polynomial is not primitive")
        self.exp[FIELD_ORDER:] = self.exp[:FIELD_ORDER]

    def multiply(self, x, y):
        if x == 0 or y == 0:
            return 0
        return int(self.exp[(self.log[x] + self.log[y]) % FIELD_ORDER])

    def divide(self, x, y):
        if y == 0:
            raise ZeroDivisionError("division by zero in GF(2^14)")
        if x == 0:
            return 0
        return int(self.exp[(self.log[x] - self.log[y]) % FIELD_ORDER])

    def power(self, exponent):
        return int(self.exp[exponent % FIELD_ORDER])


def minimal_polynomial(field, j):
    """Minimal polynomial of alpha^j over GF(2), as an int (bit i = coefficient of x^i)."""
    coset = []
    e = j % FIELD_ORDER
    while e not in coset:
        coset.append(e)
        e = (2 * e) % FIELD_ORDER
    coefficients = [1]
    for e in coset:
        root = field.power(e)
        product = [0] * (len(coefficients) + 1)
        for i, c in enumerate(coefficients):
            product[i + 1] ^= c
            product[i] ^= field.multiply(c, root)
        coefficients = product
    if any(c not in (0, 1) for c in coefficients):
        raise ValueError("minimal polynomial of alpha^%d has coefficients outside GF(2)" % j)
    return sum(c << i for i, c in enumerate(coefficients))


def gf2_poly_multiply(x, y):
    result = 0
    while y:
        if y & 1:
            result ^= x
        x <<= 1
        y >>= 1
    return result


class BchCode:
    def __init__(self, correct_failed=False, d_zero_single=False):
        # correct_failed inverts the roots of a failed word too, and d_zero_single takes
        # sigma = 1 + S1 x whenever D = 0, to show the self-check failing
        self.correct_failed = correct_failed
        self.d_zero_single = d_zero_single
        self.field = GaloisField()
        self.generator = 1
        for j in (1, 3, 5):
            self.generator = gf2_poly_multiply(self.generator, minimal_polynomial(self.field, j))
        if self.generator.bit_length() - 1 != BCH_PARITY:
            raise ValueError("generator degree %d, expected 42" % (self.generator.bit_length() - 1))
        self.exponents = (BCH_LENGTH - 1) - np.arange(BCH_LENGTH, dtype=np.int64)

    def encode(self, data):
        """Systematic word of 15,296 bits from 15,254 data bits (bit n is x^(15295 - n))."""
        data = np.asarray(data, dtype=np.uint8)
        mask = (1 << BCH_PARITY) - 1
        feedback_taps = self.generator & mask
        register = 0
        for bit in data.tolist():
            feedback = bit ^ (register >> (BCH_PARITY - 1))
            register = (register << 1) & mask
            if feedback:
                register ^= feedback_taps
        parity = [(register >> (BCH_PARITY - 1 - i)) & 1 for i in range(BCH_PARITY)]
        return np.concatenate([data, np.array(parity, dtype=np.uint8)])

    def syndromes(self, word):
        positions = self.exponents[np.asarray(word, dtype=bool)]
        result = []
        for j in (1, 3, 5):
            terms = self.field.exp[(j * positions) % FIELD_ORDER]
            result.append(int(np.bitwise_xor.reduce(terms)) if terms.size else 0)
        return tuple(result)

    def locator(self, s1, s3, s5):
        """Peterson closed form: (sigma1, sigma2, sigma3)."""
        f = self.field
        if s1 == 0 and s3 == 0 and s5 == 0:
            return 0, 0, 0
        s1_cubed = f.multiply(f.multiply(s1, s1), s1)
        d = s1_cubed ^ s3
        if d == 0:
            # A single error at S1 also gives S5 = S1^5, and no other pattern of at most three
            # errors has D = 0. Any other S5 gets sigma = 1, so that the word fails.
            s1_fifth = f.multiply(f.multiply(s1_cubed, s1), s1)
            if s5 != s1_fifth and not self.d_zero_single:
                return 0, 0, 0
            return s1, 0, 0
        numerator = f.multiply(f.multiply(s1, s1), s3) ^ s5
        sigma2 = f.divide(numerator, d)
        sigma3 = d ^ f.multiply(s1, sigma2)
        return s1, sigma2, sigma3

    def chien(self, sigma):
        """Positions n (0..15295) with sigma(alpha^-(15295 - n)) = 0."""
        value = np.ones(BCH_LENGTH, dtype=np.int64)
        for k, coefficient in enumerate(sigma, start=1):
            if coefficient:
                value ^= self.field.exp[(self.field.log[coefficient] - k * self.exponents) % FIELD_ORDER]
        return np.nonzero(value == 0)[0]

    def decode(self, word):
        """Corrected word, bits inverted (0..3), failure flag. A failed word is left unchanged."""
        s1, s3, s5 = self.syndromes(word)
        corrected = np.array(word, dtype=np.uint8)
        if s1 == 0 and s3 == 0 and s5 == 0:
            return corrected, 0, False
        sigma = self.locator(s1, s3, s5)
        degree = max([k for k, c in enumerate(sigma, start=1) if c] or [0])
        roots = self.chien(sigma)
        if degree == 0 or len(roots) != degree:
            if self.correct_failed:
                corrected[roots] ^= 1
                return corrected, len(roots), True
            return corrected, 0, True
        corrected[roots] ^= 1
        return corrected, len(roots), False

    def roots_found(self, word):
        """Roots of the locator among the word's positions, whether or not the word fails."""
        s1, s3, s5 = self.syndromes(word)
        if s1 == 0 and s3 == 0 and s5 == 0:
            return 0
        return len(self.chien(self.locator(s1, s3, s5)))


class LdpcCode:
    def __init__(self, table_path=DEFAULT_TABLE):
        table = code.load_table(table_path)
        self.offsets_even = table["offsets_even"]
        self.offsets_odd = table["offsets_odd"]
        self.rows = np.array(code.all_column_rows(self.offsets_even, self.offsets_odd))
        self.shifts = np.array(table["shifts"])
        bit = np.arange(code.CIRCULANT)
        # check index seen by column c, slot k, bit i: row * 128 + (i + s) mod 128
        self.index = (self.rows[:, :, None] * code.CIRCULANT
                      + (bit[None, None, :] + self.shifts[:, :, None]) % code.CIRCULANT)
        self._parity_inverse = None

    def syndrome(self, bits):
        """Syndrome (2,048 bits) of a 255 x 128 bit array."""
        bits = np.asarray(bits, dtype=np.int64).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
        weights = np.broadcast_to(bits[:, None, :], self.index.shape)
        counts = np.bincount(self.index.ravel(), weights=weights.ravel(), minlength=code.CHECKS)
        return (counts.astype(np.int64) & 1).astype(np.uint8)

    def parity_inverse(self):
        if self._parity_inverse is None:
            matrix = code.parity_matrix_packed(self.offsets_even, self.offsets_odd, self.shifts.tolist())
            rank, inverse = code.gf2_inverse(matrix)
            if inverse is None:
                raise ValueError("parity part has rank %d, the code cannot be encoded" % rank)
            self._parity_inverse = code.unpack_rows(inverse, code.CHECKS).astype(np.int16)
        return self._parity_inverse

    def encode(self, information):
        """Codeword (255 x 128) with the 30,592 information bits on columns 0..238."""
        information = np.asarray(information, dtype=np.uint8)
        codeword = np.zeros(code.BITS, dtype=np.uint8)
        codeword[:INFO_BITS] = information
        syndrome = self.syndrome(codeword).astype(np.int16)
        parity = (self.parity_inverse() @ syndrome) & 1
        codeword[INFO_BITS:] = parity.astype(np.uint8)
        return codeword.reshape(code.BLOCK_COLUMNS, code.CIRCULANT)


def step_columns(cols_per_cycle):
    """Columns processed in each time slot of a pass (one slot per cycle)."""
    if cols_per_cycle == 2:
        return [[2 * j, 2 * j + 1] for j in range(127)] + [[254]]
    if cols_per_cycle == 1:
        return [[c] for c in range(code.BLOCK_COLUMNS)] + [[]]
    raise ValueError("COLS_PER_CYCLE must be 1 or 2")


def iteration_limit(control, cols_per_cycle):
    value = control & 0x1F
    if value == 0:
        return 1
    return min(value, MAX_LIMIT[cols_per_cycle])


def channel_weights(weight0, weight1, weight2):
    """w(1)..w(18) from the three weight registers."""
    registers = (weight0, weight1, weight2 & 0xFF)
    weights = []
    for register, count in zip(registers, (8, 8, 2)):
        weights.extend((register >> (4 * n)) & 0xF for n in range(count))
    return weights


class Decoder:
    def __init__(self, table_path=DEFAULT_TABLE, cols_per_cycle=2, planted_fault=None):
        # planted_fault "one-cycle" lands flips before the next slot's reads, to show the
        # self-check failing on a wrong schedule; "correct-failed" inverts the roots of a failed
        # BCH word, and "d-zero-single" takes a single error whenever D = 0
        self.planted_fault = planted_fault
        self.ldpc = LdpcCode(table_path)
        self.bch = BchCode(correct_failed=planted_fault == "correct-failed",
                           d_zero_single=planted_fault == "d-zero-single")
        self.cols_per_cycle = cols_per_cycle
        self.slots = []
        for columns in step_columns(cols_per_cycle):
            columns = np.array(columns, dtype=np.int64)
            self.slots.append((columns, self.ldpc.index[columns].reshape(len(columns), code.WEIGHT * code.CIRCULANT)))

    def decode_ldpc(self, received, settings):
        """Weighted bit flipping on the hardware schedule; returns decisions and figures."""
        control, weight0, weight1, weight2 = settings
        limit = iteration_limit(control, self.cols_per_cycle)
        weights = channel_weights(weight0, weight1, weight2)
        y = np.asarray(received, dtype=np.uint8).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
        syndrome = np.zeros(code.CHECKS, dtype=np.uint8)
        pending = None

        # A slot's flips land after the next slot's reads, also across passes.
        def land(flips_and_index):
            if flips_and_index is not None:
                index, values = flips_and_index
                syndrome[index] ^= values

        for columns, index in self.slots:
            land(pending)
            pending = (index, np.repeat(y[columns], code.WEIGHT, axis=0).reshape(index.shape))

        decisions = y.copy()
        flips_total = 0
        converged = False
        iterations = 0
        for iteration in range(1, limit + 1):
            iterations = iteration
            weight = weights[iteration - 1]
            for columns, index in self.slots:
                if columns.size == 0:
                    land(pending)
                    pending = None
                    continue
                unsatisfied = syndrome[index].reshape(len(columns), code.WEIGHT, code.CIRCULANT)
                count = unsatisfied.sum(axis=1, dtype=np.int64)
                d = decisions[columns]
                differs = d != y[columns]
                support = 15 - 5 * count + np.where(differs, -weight, weight)
                flip = (count >= 1) & ((support < 0) | ((support == 0) & differs))
                land(pending)
                pending = None
                flip = flip.astype(np.uint8)
                decisions[columns] = d ^ flip
                flips_total += int(flip.sum())
                pending = (index, np.repeat(flip, code.WEIGHT, axis=0).reshape(index.shape))
                if self.planted_fault == "one-cycle":
                    land(pending)
                    pending = None
            landed = syndrome.copy()
            if pending is not None:
                landed[pending[0]] ^= pending[1]
            if not landed.any():
                converged = True
                break
        land(pending)
        residual = int(syndrome.sum())
        figures = {
            "iterations": iterations,
            "converged": converged,
            "flips": min(flips_total, FLIPS_MAX),
            "corrections": int(np.count_nonzero(decisions != y)),
            "residual": residual,
        }
        return decisions, figures

    def decode(self, received, settings):
        """Full decode of one codeword: payload bits, figures, record and histogram bin."""
        decisions, figures = self.decode_ldpc(received, settings)
        information = decisions.reshape(-1)[:INFO_BITS]
        payload = np.empty(INFO_BITS, dtype=np.uint8)
        for w in range(2):
            word = information[w * BCH_LENGTH:(w + 1) * BCH_LENGTH]
            corrected, count, fail = self.bch.decode(word)
            payload[w * BCH_LENGTH:(w + 1) * BCH_LENGTH] = corrected
            figures["bch%d_count" % w] = count
            figures["bch%d_fail" % w] = fail
        figures["bin"] = min(figures["corrections"] + figures["bch0_count"] + figures["bch1_count"], 255)
        return payload, figures, record_value(figures)


def record_value(figures):
    """128-bit record with sequence, framing, dropped and cycles zero."""
    value = 0
    value |= figures["iterations"] << 16
    value |= int(figures["converged"]) << 21
    value |= figures["flips"] << 22
    value |= figures["residual"] << 42
    value |= figures["corrections"] << 54
    value |= figures["bch0_count"] << 70
    value |= figures["bch1_count"] << 72
    value |= int(figures["bch0_fail"]) << 74
    value |= int(figures["bch1_fail"]) << 75
    return value


def encode_information(bch, ldpc, data):
    """Codeword from 2 x 15,254 data bits: BCH words, then LDPC parity."""
    data = np.asarray(data, dtype=np.uint8).reshape(2, BCH_DATA)
    information = np.concatenate([bch.encode(data[0]), bch.encode(data[1])])
    return ldpc.encode(information)


def bits_to_words(bits, word_count):
    """Pack bits into 64-bit words, bit b of word w is bit 64w + b."""
    bits = np.asarray(bits, dtype=np.uint8).reshape(word_count, 64)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


# SELF-CHECK
# Four errors in a BCH word with D = 0 and S5 != S1^5, which no pattern of three errors or fewer
# explains
D_ZERO_ERRORS = (791, 1186, 10664, 13053)


def ring_reference(ldpc, received, settings, cols_per_cycle):
    """Slow cycle-level decode with an explicit moving ring and flip registers, for cross-checking."""
    control, weight0, weight1, weight2 = settings
    limit = iteration_limit(control, cols_per_cycle)
    weights = channel_weights(weight0, weight1, weight2)
    y = np.asarray(received, dtype=np.uint8).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
    ring = np.zeros((code.BLOCK_ROWS, code.CIRCULANT), dtype=np.uint8)
    cycles_per_step = 3 - cols_per_cycle
    flip_register = []
    cycle = 0

    def position(row, at_cycle):
        return (row - at_cycle // cycles_per_step) % code.BLOCK_ROWS

    def clock(new_flips):
        # write rotators of the flips captured last cycle, landing in the state of cycle + 1
        nonlocal ring, flip_register, cycle
        moved = np.roll(ring, -1, axis=0) if (cycle + 1) % cycles_per_step == 0 else ring.copy()
        for column, flips in flip_register:
            for k in range(code.WEIGHT):
                row = ldpc.rows[column][k]
                rotated = np.roll(flips, int(ldpc.shifts[column][k]))
                moved[position(row, cycle + 1)] ^= rotated
        ring = moved
        flip_register = new_flips
        cycle += 1

    def columns_of_cycle(in_pass):
        if cols_per_cycle == 2:
            return [c for c in (2 * in_pass, 2 * in_pass + 1) if c < code.BLOCK_COLUMNS]
        return [in_pass] if in_pass < code.BLOCK_COLUMNS else []

    cycles_per_pass = 128 * cycles_per_step
    for in_pass in range(cycles_per_pass):
        clock([(c, y[c].copy()) for c in columns_of_cycle(in_pass)])
    decisions = y.copy()
    iterations = 0
    converged = False
    for iteration in range(1, limit + 1):
        iterations = iteration
        w = weights[iteration - 1]
        for in_pass in range(cycles_per_pass):
            new_flips = []
            for c in columns_of_cycle(in_pass):
                count = np.zeros(code.CIRCULANT, dtype=np.int64)
                for k in range(code.WEIGHT):
                    read = ring[position(ldpc.rows[c][k], cycle)]
                    count += np.roll(read, -int(ldpc.shifts[c][k]))
                differs = decisions[c] != y[c]
                support = 15 - 5 * count + np.where(differs, -w, w)
                flip = ((count >= 1) & ((support < 0) | ((support == 0) & differs))).astype(np.uint8)
                decisions[c] ^= flip
                new_flips.append((c, flip))
            clock(new_flips)
        # the last flips land one cycle later
        saved = (ring.copy(), list(flip_register), cycle)
        clock([])
        zero = not ring.any()
        ring, flip_register, cycle = saved
        if zero:
            converged = True
            break
    clock([])
    return decisions, iterations, converged, int(ring.sum())


def self_check(table_path, cols_per_cycle, seed, planted_fault=None):
    failures = []

    def expect(condition, message):
        print("%-4s %s" % ("ok" if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    generator = np.random.default_rng(seed)
    start = time.time()
    decoder = Decoder(table_path, cols_per_cycle, planted_fault)
    bch = decoder.bch
    ldpc = decoder.ldpc
    settings = DEFAULT_SETTINGS[cols_per_cycle]
    distinct = len(set(bch.field.exp[:FIELD_ORDER].tolist()))
    expect(distinct == FIELD_ORDER,
           "x^14+x^10+x^6+x+1 is primitive (alpha^0..alpha^16382 are %d distinct elements)" % distinct)
    expect(bch.generator.bit_length() - 1 == 42, "generator m1*m3*m5 has degree 42")
    roots_ok = all(
        int(np.bitwise_xor.reduce([bch.field.power(j * e) for e in range(43)
                                   if (bch.generator >> e) & 1])) == 0
        for j in range(1, 7))
    expect(roots_ok, "alpha^1..alpha^6 are roots of the generator")
    print("     setup %.2f s (parity inverse on first encode)" % (time.time() - start))

    data = generator.integers(0, 2, size=2 * BCH_DATA, dtype=np.uint8)
    start = time.time()
    codeword = encode_information(bch, ldpc, data)
    print("     encode %.2f s" % (time.time() - start))
    expect(not ldpc.syndrome(codeword).any(), "encoded codeword has zero LDPC syndrome")
    information = codeword.reshape(-1)[:INFO_BITS]
    for w in range(2):
        word = information[w * BCH_LENGTH:(w + 1) * BCH_LENGTH]
        expect(bch.syndromes(word) == (0, 0, 0), "BCH word %d has zero syndromes" % w)
        expect(np.array_equal(word[:BCH_DATA], data[w * BCH_DATA:(w + 1) * BCH_DATA]),
               "BCH word %d is systematic" % w)

    for errors in (0, 10, 40):
        received = codeword.reshape(-1).copy()
        positions = generator.choice(code.BITS, size=errors, replace=False)
        received[positions] ^= 1
        start = time.time()
        payload, figures, _ = decoder.decode(received, settings)
        elapsed = time.time() - start
        expect(figures["converged"] and np.array_equal(payload, information)
               and figures["corrections"] == errors,
               "%d errors decode back (%d iterations, %d flips, %.2f s)"
               % (errors, figures["iterations"], figures["flips"], elapsed))

    # weights of 1 flip every bit with u >= 4 (and a flipped bit back at u >= 3), so flips of
    # neighbouring slots meet on shared checks and the two-cycle timing matters
    for errors, reference_settings in ((60, (3,) + settings[1:]), (150, (3, 0x11111111, 0, 0))):
        received = codeword.reshape(-1).copy()
        received[generator.choice(code.BITS, size=errors, replace=False)] ^= 1
        slow, iterations, converged, residual = ring_reference(ldpc, received, reference_settings,
                                                               cols_per_cycle)
        fast, figures = decoder.decode_ldpc(received, reference_settings)
        expect(np.array_equal(fast, slow) and figures["iterations"] == iterations
               and figures["converged"] == converged and figures["residual"] == residual,
               "cycle-level ring reference agrees over 3 iterations, %d errors, WEIGHT0 %08x "
               "(%d flips, residual %d)" % (errors, reference_settings[1], figures["flips"], residual))

    for errors in (1, 2, 3):
        for trial in range(20):
            word = information[:BCH_LENGTH].copy()
            if trial == 0:
                positions = np.array([0, BCH_LENGTH - 1, BCH_DATA][:errors])
            else:
                positions = generator.choice(BCH_LENGTH, size=errors, replace=False)
            word[positions] ^= 1
            corrected, count, fail = bch.decode(word)
            if not (np.array_equal(corrected, information[:BCH_LENGTH]) and count == errors and not fail):
                break
        expect(np.array_equal(corrected, information[:BCH_LENGTH]) and count == errors and not fail,
               "BCH corrects %d error(s) in 20 patterns, end positions included" % errors)
    # Four errors whose locator fails with a root inside the shortened word
    for trial in range(200):
        word = information[:BCH_LENGTH].copy()
        four = generator.choice(BCH_LENGTH, size=4, replace=False)
        word[four] ^= 1
        corrected, count, fail = bch.decode(word)
        if fail and bch.roots_found(word) > 0:
            break
    expect(bch.roots_found(word) > 0 and fail and count == 0 and np.array_equal(corrected, word),
           "BCH flags the 4-error pattern %s and leaves the word unchanged (%d roots found)"
           % (sorted(four.tolist()), bch.roots_found(word)))
    word = information[:BCH_LENGTH].copy()
    word[list(D_ZERO_ERRORS)] ^= 1
    s1, s3, s5 = bch.syndromes(word)
    s1_cubed = bch.field.multiply(bch.field.multiply(s1, s1), s1)
    s1_fifth = bch.field.multiply(bch.field.multiply(s1_cubed, s1), s1)
    corrected, count, fail = bch.decode(word)
    expect((s1, s3, s5, s1_cubed, s1_fifth) == (0x2b5c, 0x306d, 0x37a2, 0x306d, 0x15b0)
           and fail and count == 0 and np.array_equal(corrected, word),
           "BCH flags the 4-error pattern %s with S1 = 0x%04x, S3 = S1^3 = 0x%04x, S5 = 0x%04x and "
           "S1^5 = 0x%04x, and leaves the word unchanged (count %d)"
           % (list(D_ZERO_ERRORS), s1, s3, s5, s1_fifth, count))
    expect(bch.locator(0, 0, 1) == (0, 0, 0),
           "S1 = S3 = 0 with S5 != 0 gives sigma = 1, which the failure rule flags")

    if failures:
        print("ERROR: %d self-check(s) failed" % len(failures))
        return 1
    print("self-check passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--table", default=str(DEFAULT_TABLE))
    parser.add_argument("--cols", type=int, choices=(1, 2), default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant-fault", choices=("one-cycle", "correct-failed", "d-zero-single"),
                        help="decode with flips visible one cycle later instead of two, correct "
                             "failed BCH words, or take sigma = 1 + S1 x whenever D = 0; the "
                             "self-check must then fail")
    arguments = parser.parse_args()
    if arguments.self_check:
        result = self_check(arguments.table, arguments.cols, arguments.seed, arguments.plant_fault)
        if arguments.plant_fault:
            print("planted fault %s: self-check %s" %
                  (arguments.plant_fault, "failed as it must" if result else "DID NOT FAIL"))
            return 0 if result else 1
        return result
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
