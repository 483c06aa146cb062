# ==============================================================================
# test_rs_model.py
# Unit tests of the encoder reference model
# ==============================================================================

import itertools
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rs_model as rs

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def carryless_remainder(dividend, divisor):
    width = divisor.bit_length()
    while dividend.bit_length() >= width:
        dividend ^= divisor << (dividend.bit_length() - width)
    return dividend


def binary_rank(vectors):
    pivots = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                break
            vector ^= pivots[top]
    return len(pivots)


def evaluate_interpolant(points, values, x):
    """Value at x of the polynomial of degree < len(points) through the points."""
    total = 0
    for i, (point, value) in enumerate(zip(points, values)):
        numerator, denominator = 1, 1
        for j, other in enumerate(points):
            if j != i:
                numerator = rs.poly_multiply(numerator, x ^ other)
                denominator = rs.poly_multiply(denominator, point ^ other)
        weight = rs.poly_multiply(numerator, rs.field_inverse(denominator))
        total ^= rs.poly_multiply(value, weight)
    return total


def parity_matrix(k, m):
    """Row s holds the m parity symbols of unit data vector s."""
    rows = []
    for shard in range(k):
        data = [0] * k
        data[shard] = 1
        rows.append(rs.encode_symbols(data, m))
    return rows


def is_invertible(matrix):
    rows = [list(row) for row in matrix]
    size = len(rows)
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return False
        rows[column], rows[pivot] = rows[pivot], rows[column]

        pivot_row = rows[column]
        pivot_inverse = rs.symbol_inverse(pivot_row[column])
        for r in range(column + 1, size):
            entry = rows[r][column]
            if entry:
                factor = rs.symbol_multiply(entry, pivot_inverse)
                row = rows[r]
                for c in range(column, size):
                    if pivot_row[c]:
                        row[c] ^= rs.symbol_multiply(factor, pivot_row[c])
    return True


def survivor_matrix(parity, survivors):
    """k x k submatrix of [I | P] for the surviving shard indices."""
    k = len(parity)
    columns = []
    for shard in survivors:
        if shard < k:
            columns.append([1 if row == shard else 0 for row in range(k)])
        else:
            columns.append([parity[row][shard - k] for row in range(k)])
    return [list(row) for row in zip(*columns)]


def survivor_patterns(k, m, samples, seed):
    total = k + m
    if math.comb(total, k) <= 300:
        return [list(p) for p in itertools.combinations(range(total), k)]

    # Half the samples erase as many data shards as possible, because those
    # use the most parity columns.
    rng = random.Random(seed)
    most = min(k, m)
    patterns = [list(range(m, total)), list(range(k - most)) + list(range(k, k + most))]
    for sample in range(samples):
        erased = most if sample % 2 else rng.randint(1, most)
        lost = set(rng.sample(range(k), erased))
        kept = rng.sample(range(k, total), erased)
        patterns.append(sorted([s for s in range(k) if s not in lost] + kept))
    return patterns


def find_singular_pattern(parity, patterns):
    for survivors in patterns:
        if not is_invertible(survivor_matrix(parity, survivors)):
            return survivors
    return None


# ------------------------------------------------------------------------------
# Field
# ------------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_polynomial_irreducible(self):
        for divisor in range(2, 1 << 9):
            with self.subTest(divisor=hex(divisor)):
                self.assertNotEqual(carryless_remainder(rs.POLYNOMIAL, divisor), 0)

    def test_x_is_primitive(self):
        power, order = 2, 1
        while power != 1:
            power = rs.poly_multiply(power, 2)
            order += 1
            self.assertLessEqual(order, rs.FIELD_ORDER)
        self.assertEqual(order, rs.FIELD_ORDER)
        self.assertEqual(len(set(rs.EXP[:rs.FIELD_ORDER])), rs.FIELD_ORDER)

    def test_tables_match_bitwise_product(self):
        rng = random.Random(11)
        for _ in range(20000):
            a, b = rng.randrange(rs.FIELD_SIZE), rng.randrange(rs.FIELD_SIZE)
            self.assertEqual(rs.field_multiply(a, b), rs.poly_multiply(a, b))

    def test_inverse(self):
        for a in range(1, rs.FIELD_SIZE, 7):
            self.assertEqual(rs.poly_multiply(a, rs.field_inverse(a)), 1)
        with self.assertRaises(ZeroDivisionError):
            rs.field_inverse(0)


# ------------------------------------------------------------------------------
# Cantor basis
# ------------------------------------------------------------------------------

class CantorBasisTest(unittest.TestCase):

    def test_recurrence(self):
        self.assertEqual(rs.BASIS[0], 1)
        for i in range(1, rs.FIELD_BITS):
            beta = rs.BASIS[i]
            self.assertEqual(rs.poly_multiply(beta, beta) ^ beta, rs.BASIS[i - 1])
            self.assertEqual(beta & 1, 0)

    def test_linearly_independent(self):
        self.assertEqual(binary_rank(rs.BASIS), rs.FIELD_BITS)

    def test_conversion(self):
        self.assertEqual(sorted(rs.FROM_CANTOR), list(range(rs.FIELD_SIZE)))
        for value in range(rs.FIELD_SIZE):
            self.assertEqual(rs.from_cantor(rs.to_cantor(value)), value)
        for j, beta in enumerate(rs.BASIS):
            self.assertEqual(rs.to_cantor(beta), 1 << j)


# ------------------------------------------------------------------------------
# Symbol multiply
# ------------------------------------------------------------------------------

class SymbolMultiplyTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(23)

    def test_matches_polynomial_basis(self):
        for _ in range(20000):
            a, b = self.rng.randrange(rs.FIELD_SIZE), self.rng.randrange(rs.FIELD_SIZE)
            expected = rs.to_cantor(rs.poly_multiply(a, b))
            self.assertEqual(rs.symbol_multiply(rs.to_cantor(a), rs.to_cantor(b)), expected)

    def test_basis_product_table(self):
        basis_product = [[rs.to_cantor(rs.poly_multiply(rs.BASIS[j], rs.BASIS[c]))
                          for c in range(rs.FIELD_BITS)] for j in range(rs.FIELD_BITS)]
        for _ in range(5000):
            t, x = self.rng.randrange(rs.FIELD_SIZE), self.rng.randrange(rs.FIELD_SIZE)
            y = 0
            for j in range(rs.FIELD_BITS):
                for c in range(rs.FIELD_BITS):
                    if t >> j & 1 and x >> c & 1:
                        y ^= basis_product[j][c]
            self.assertEqual(rs.symbol_multiply(t, x), y)

    def test_product_matrix(self):
        for _ in range(2000):
            t, x = self.rng.randrange(rs.FIELD_SIZE), self.rng.randrange(rs.FIELD_SIZE)
            self.assertEqual(rs.matrix_apply(rs.product_matrix(t), x), rs.symbol_multiply(t, x))
        self.assertEqual(rs.product_matrix(0), 0)

    def test_one_and_inverse(self):
        for _ in range(2000):
            t = self.rng.randrange(1, rs.FIELD_SIZE)
            self.assertEqual(rs.symbol_multiply(t, 1), t)
            self.assertEqual(rs.symbol_multiply(t, rs.symbol_inverse(t)), 1)


# ------------------------------------------------------------------------------
# Skew table
# ------------------------------------------------------------------------------

class SkewTest(unittest.TestCase):

    def test_formula_matches_definition(self):
        for entry in range(rs.SKEW_ENTRIES):
            with self.subTest(entry=entry):
                self.assertEqual(rs.skew_by_formula(entry), rs.skew_by_definition(entry))

    def test_ignored_entries_zero(self):
        self.assertEqual(rs.IGNORED_ENTRIES, (0, 1, 3, 7, 15, 31, 63))
        for entry in rs.IGNORED_ENTRIES:
            self.assertEqual(rs.SKEW[entry], 0)
            self.assertEqual(rs.skew_by_definition(entry), 0)
        for entry in set(range(1, rs.SKEW_ENTRIES)) - set(rs.IGNORED_ENTRIES):
            self.assertNotEqual(rs.SKEW[entry], 0)

    def test_register_words(self):
        words = rs.skew_register_words()
        self.assertEqual(len(words), rs.SKEW_WORDS)
        for n, word in enumerate(words):
            self.assertEqual(word & 0xFFFF, rs.SKEW[2 * n])
            self.assertEqual(word >> 16, rs.SKEW[2 * n + 1])

    def test_ignored_entries_not_read(self):
        # Garbage in the ignored entries must not change the parity, because
        # the hardware never stores them.
        polluted = list(rs.SKEW)
        for entry in rs.IGNORED_ENTRIES:
            polluted[entry] = 0xBEEF
        data = list(range(1, 14))
        self.assertEqual(rs.encode_symbols(data, 8, polluted), rs.encode_symbols(data, 8))


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------

class EncoderTest(unittest.TestCase):

    CODES = [(1, 4), (3, 4), (5, 4), (1, 16), (13, 8), (32, 8), (48, 16), (47, 16), (48, 4)]

    def setUp(self):
        self.rng = random.Random(37)

    def test_matches_interpolation(self):
        # Parity p is the sum over chunks j of the polynomial of degree < m
        # through points v(m(j+1)+i), evaluated at v(p).
        for k, m in self.CODES:
            with self.subTest(k=k, m=m):
                data = [self.rng.randrange(rs.FIELD_SIZE) for _ in range(k)]
                expected = []
                for p in range(m):
                    total = 0
                    for chunk in range(-(-k // m)):
                        points = [rs.from_cantor(m * (chunk + 1) + i) for i in range(m)]
                        values = [rs.from_cantor(data[chunk * m + i]) if chunk * m + i < k else 0
                                  for i in range(m)]
                        total ^= evaluate_interpolant(points, values, rs.from_cantor(p))
                    expected.append(rs.to_cantor(total))
                self.assertEqual(rs.encode_symbols(data, m), expected)

    def test_linear(self):
        for k, m in self.CODES:
            a = [self.rng.randrange(rs.FIELD_SIZE) for _ in range(k)]
            b = [self.rng.randrange(rs.FIELD_SIZE) for _ in range(k)]
            t = self.rng.randrange(rs.FIELD_SIZE)
            combined = [x ^ rs.symbol_multiply(t, y) for x, y in zip(a, b)]
            expected = [x ^ rs.symbol_multiply(t, y)
                        for x, y in zip(rs.encode_symbols(a, m), rs.encode_symbols(b, m))]
            self.assertEqual(rs.encode_symbols(combined, m), expected)
            self.assertEqual(rs.encode_symbols([0] * k, m), [0] * m)

    def test_word_packing(self):
        for _ in range(100):
            word = self.rng.getrandbits(rs.WORD_BITS)
            symbols = rs.unpack_word(word)
            self.assertEqual(rs.pack_word(symbols), word)
        self.assertEqual(rs.unpack_word(0xABCD << 32)[2], 0xABCD)

    def test_column_matches_positions(self):
        k, m = 13, 8
        words = [self.rng.getrandbits(rs.WORD_BITS) for _ in range(k)]
        parity = rs.encode_column(words, m)
        self.assertEqual(len(parity), m)
        for position in range(rs.WORD_SYMBOLS):
            data = [rs.unpack_word(word)[position] for word in words]
            expected = rs.encode_symbols(data, m)
            self.assertEqual([rs.unpack_word(word)[position] for word in parity], expected)

    def test_invalid_codes(self):
        for k, m in [(0, 4), (49, 8), (48, 17), (1, 2), (49, 16), (50, 16)]:
            with self.assertRaises(ValueError):
                rs.encode_symbols([1] * k, m)


# ------------------------------------------------------------------------------
# MDS property
# ------------------------------------------------------------------------------

class MdsTest(unittest.TestCase):

    CODES = [(1, 4), (3, 4), (5, 4), (13, 8), (32, 8), (48, 16), (48, 4), (47, 16),
             (1, 16), (16, 16), (40, 8)]

    def test_survivor_sets_invertible(self):
        for k, m in self.CODES:
            with self.subTest(k=k, m=m):
                parity = parity_matrix(k, m)
                patterns = survivor_patterns(k, m, samples=400, seed=k * 100 + m)
                self.assertGreater(len(patterns), 0)
                self.assertIsNone(find_singular_pattern(parity, patterns))

    def test_elimination(self):
        rng = random.Random(41)
        size = 12
        lower = [[rng.randrange(1, rs.FIELD_SIZE) if c < r else int(c == r)
                  for c in range(size)] for r in range(size)]
        upper = [list(row) for row in zip(*lower)]
        product = [[0] * size for _ in range(size)]
        for r in range(size):
            for c in range(size):
                for i in range(size):
                    product[r][c] ^= rs.symbol_multiply(lower[r][i], upper[i][c])
        self.assertTrue(is_invertible(product))

        scale = rng.randrange(2, rs.FIELD_SIZE)
        product[7] = [x ^ rs.symbol_multiply(scale, y) for x, y in zip(product[3], product[9])]
        self.assertFalse(is_invertible(product))

    def test_detects_repeated_column(self):
        k, m = 5, 4
        parity = parity_matrix(k, m)
        for row in parity:
            row[1] = rs.symbol_multiply(row[0], 0x1234)
        singular = find_singular_pattern(parity, survivor_patterns(k, m, 0, 1))
        self.assertIsNotNone(singular)
        self.assertIn(k, singular)
        self.assertIn(k + 1, singular)

    def test_detects_zero_entry(self):
        k, m = 3, 4
        parity = parity_matrix(k, m)
        parity[0][2] = 0
        singular = find_singular_pattern(parity, survivor_patterns(k, m, 0, 1))
        self.assertEqual(singular, [1, 2, k + 2])

    def test_detects_corruption_when_sampled(self):
        k, m = 48, 16
        parity = parity_matrix(k, m)
        for row in parity:
            row[5] = row[9]
        patterns = survivor_patterns(k, m, samples=8, seed=5)
        self.assertIsNotNone(find_singular_pattern(parity, patterns))


# ------------------------------------------------------------------------------
# Generated vectors
# ------------------------------------------------------------------------------

TABLE_PREFIXES = {
    "skew_random.hex":     "random_skew",
    "skew_complement.hex": "complement_skew",
}


def read_hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("//")]


def read_skew_file(name):
    table = [int(line, 16) for line in read_hex_lines(os.path.join(CASE_DIRECTORY, name))]
    return [table[e // 2] >> (16 * (e % 2)) & 0xFFFF for e in range(64)]


def read_index():
    return [line.split() for line in read_hex_lines(os.path.join(CASE_DIRECTORY, "index.txt"))]


class RecordingTable(list):

    def __init__(self, values):
        super().__init__(values)
        self.read = set()

    def __getitem__(self, entry):
        self.read.add(entry)
        return super().__getitem__(entry)


class VectorFileTest(unittest.TestCase):

    def test_skew_file(self):
        lines = read_hex_lines(os.path.join(CASE_DIRECTORY, "skew.hex"))
        self.assertEqual([int(line, 16) for line in lines], rs.skew_register_words())
        self.assertTrue(all(len(line) == 8 for line in lines))

    def test_case_files(self):
        entries = read_index()
        self.assertGreater(len(entries), 0)
        for entry in entries:
            name = entry[0]
            skew = rs.SKEW
            prefix = "case"
            if len(entry) > 5:
                skew = read_skew_file(entry[5])
                skew = [0 if ((e + 1) & e) == 0 else value for e, value in enumerate(skew)]
                prefix = TABLE_PREFIXES.get(entry[5], "unknown table")
            with self.subTest(case=name):
                words = [int(line, 16)
                         for line in read_hex_lines(os.path.join(CASE_DIRECTORY, name))]
                header = words[0]
                k, m, columns = header & 0xFF, header >> 8 & 0xFF, header >> 16 & 0xFFFF
                self.assertEqual(name, f"{prefix}_k{k}_m{m}_c{columns}.hex")
                self.assertEqual(header >> 64, 0)
                self.assertEqual(len(words), 1 + columns * (k + m))

                data = words[1:1 + columns * k]
                parity = words[1 + columns * k:]
                for column in range(columns):
                    shards = data[column * k:(column + 1) * k]
                    expected = rs.encode_column(shards, m, skew=skew)
                    self.assertEqual(parity[column * m:(column + 1) * m], expected)


class SkewTableCaseTest(unittest.TestCase):

    def test_tables_are_complements(self):
        first = read_skew_file("skew_random.hex")
        second = read_skew_file("skew_complement.hex")
        for entry in range(64):
            with self.subTest(entry=entry):
                self.assertEqual(first[entry] ^ second[entry], 0xFFFF)

    # A stored bit stuck at either value must change a parity word of some
    # case, so every bit that a code can read is flipped in turn and the
    # first column of each case is encoded again.
    def test_every_read_bit_changes_parity(self):
        readable = set()
        for m in rs.PARITY_COUNTS:
            for k in range(1, min(rs.MAX_DATA, rs.MAX_SHARDS - m) + 1):
                table = RecordingTable(rs.SKEW)
                rs.encode_symbols([0] * k, m, skew=table)
                readable |= table.read
        readable -= set(rs.IGNORED_ENTRIES)

        cases = {}
        for entry in read_index():
            if len(entry) > 5:
                words = [int(line, 16)
                         for line in read_hex_lines(os.path.join(CASE_DIRECTORY, entry[0]))]
                k, m = int(entry[1]), int(entry[2])
                cases.setdefault(entry[5], []).append((words[1:1 + k], m))
        self.assertEqual(set(cases), set(TABLE_PREFIXES))

        seen = {(entry, bit, value): False
                for entry in readable for bit in range(16) for value in (0, 1)}
        for name, table_cases in cases.items():
            skew = read_skew_file(name)
            for shards, m in table_cases:
                used = RecordingTable(skew)
                expected = rs.encode_column(shards, m, skew=used)
                for entry in sorted(used.read & readable):
                    for bit in range(16):
                        stuck = (skew[entry] >> bit & 1) ^ 1
                        if seen[entry, bit, stuck]:
                            continue
                        changed = list(skew)
                        changed[entry] ^= 1 << bit
                        if rs.encode_column(shards, m, skew=changed) != expected:
                            seen[entry, bit, stuck] = True

        missed = sorted(key for key, value in seen.items() if not value)
        self.assertEqual(missed, [])


if __name__ == "__main__":
    unittest.main()
