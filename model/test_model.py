#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py : property checks of the reference model
# ------------------------------------------------------------------
"""Usage: python3 model/test_model.py  (or python3 -m pytest model/test_model.py)
"""

import math
import os
import random
import sys
from decimal import Decimal, getcontext

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cholesky_model as model  # noqa: E402
import gen_rsqrt_table  # noqa: E402


def random_channel(rng, amplitude, layers_gain=None):
    gains = layers_gain or [1.0] * model.LAYERS
    return [[(rng.randint(-int(amplitude * g), int(amplitude * g)),
              rng.randint(-int(amplitude * g), int(amplitude * g))) for g in gains]
            for _ in range(model.ANTENNAS)]


def full_matrix(matrix):
    full = [[0j] * model.LAYERS for _ in range(model.LAYERS)]
    for i in range(model.LAYERS):
        for j in range(i + 1):
            full[i][j] = complex(*matrix[i][j])
            full[j][i] = complex(*matrix[i][j]).conjugate()
    return full


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    result = [0j] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size] - sum(rows[row][k] * result[k] for k in range(row + 1, size))
        result[row] = total / rows[row][row]
    return result


def distance(first, second):
    return math.sqrt(sum(abs(a - b) ** 2 for a, b in zip(first, second)))


def norm(vector):
    return math.sqrt(sum(abs(a) ** 2 for a in vector))


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def test_table_matches_decimal():
    getcontext().prec = 50
    for index, y0, y0_squared in gen_rsqrt_table.table():
        exact = Decimal(1 << 14) * (Decimal(256) / Decimal(2 * index + 1)).sqrt()
        assert abs(exact - y0) < Decimal("0.5")
        assert model.rne(y0 * y0, 14) == y0_squared


# ------------------------------------------------------------------
# Gram and normalization
# ------------------------------------------------------------------

def test_gram_is_hermitian():
    rng = random.Random(11)
    channel = random_channel(rng, 2047)
    matrix = model.gram(channel, 1234)
    for i in range(model.LAYERS):
        assert matrix[i][i][1] == 0
        for j in range(i + 1):
            upper = sum(complex(*row[j]).conjugate() * complex(*row[i]) for row in channel)
            if i == j:
                upper += 1234
            assert complex(*matrix[i][j]) == upper.conjugate()


def test_normalization_range():
    rng = random.Random(12)
    for amplitude in (0, 1, 3, 12, 40, 100, 300, 700, 1500, 2047):
        for regularization in (0, 4096, (1 << 24) - 1):
            matrix = model.gram(random_channel(rng, amplitude), regularization)
            normalized, e = model.normalize(matrix)
            largest = max(matrix[i][i][0] for i in range(model.LAYERS))
            assert 0 <= e <= 8
            assert largest < 1 << (15 + 2 * e)
            if e > 0:
                assert largest >= 1 << (13 + 2 * e)
                top = max(normalized[i][i][0] for i in range(model.LAYERS))
                assert 1 << 13 <= top < 1 << 15


# ------------------------------------------------------------------
# Reciprocal square root
# ------------------------------------------------------------------

def check_rsqrt(function):
    # The Newton step leaves up to 1.4e-4 relative error at the low end of a
    # table interval, so results above 16,000 can miss by more than 2 LSB.
    for d in range(1, 32768):
        exact = 4096.0 / math.sqrt(d / 32768.0)
        result = function(d)
        if d < 128:
            assert result == 65535, (d, result)
        assert abs(result - min(exact, 65535)) <= max(2.0, 1.4e-4 * exact), (d, result, exact)


def test_rsqrt_accuracy():
    check_rsqrt(model.rsqrt)


# ------------------------------------------------------------------
# Factorization and substitution
# ------------------------------------------------------------------

def check_solve(channel, regularization):
    rng = random.Random(13)
    anchor = model.Anchor(channel, regularization)
    gram_matrix = full_matrix(anchor.gram)
    scale = float(1 << (2 * anchor.e + 15))
    for _ in range(20):
        symbols = [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(model.LAYERS)]
        s = [complex(*v) for v in symbols]

        y = model.forward(anchor.offdiag, anchor.recip, symbols)
        x_tilde = model.back(anchor.offdiag, anchor.recip, y)
        expected = [v * scale for v in solve(gram_matrix, s)]
        got = [complex(*v) for v in x_tilde]
        assert distance(got, expected) <= 0.02 * norm(expected) + 8, (got, expected)

        for output_shift in (max(0, 2 * anchor.e - 2), 2 * anchor.e + 1):
            x = model.output_scale(x_tilde, anchor.e, output_shift)
            expected = [v * 2.0 ** (15 + output_shift) for v in solve(gram_matrix, s)]
            got = [complex(*v) for v in x]
            slack = 8 * 2 ** max(0, output_shift - 2 * anchor.e)
            assert distance(got, expected) <= 0.02 * norm(expected) + slack, (got, expected)


def test_solve_well_conditioned():
    rng = random.Random(14)
    gains = [1.0, 0.9, 0.8, 0.7, 0.6, 0.55, 0.5, 0.45]
    check_solve(random_channel(rng, 1200, gains), 1 << 16)
    check_solve(random_channel(rng, 300, gains), 1 << 10)
    check_solve(random_channel(rng, 20, gains), 0)


def test_pivot_clamp():
    rng = random.Random(15)
    channel = random_channel(rng, 2047)
    for row in channel:
        row[5] = row[2]
    anchor = model.Anchor(channel, 4096)
    assert min(raw for raw, _ in anchor.pivots) <= 0
    assert all(clamped >= 1 for _, clamped in anchor.pivots)
    corner = [[(-2048, -2048)] * model.LAYERS for _ in range(model.ANTENNAS)]
    anchor = model.Anchor(corner, 4096)
    assert anchor.e == 8
    assert anchor.recip[1:] == [65535] * 7


# ------------------------------------------------------------------
# Words and interpolation
# ------------------------------------------------------------------

def test_words_round_trip():
    rng = random.Random(16)
    anchor = model.Anchor(random_channel(rng, 900), 1 << 16)
    assert len(anchor.words) == model.ANCHOR_WORDS
    assert all(0 <= word < 1 << 128 for word in anchor.words)
    assert model.unpack_anchor_words(anchor.words) == (anchor.offdiag, anchor.recip, anchor.e)


def check_weights(function):
    for k in range(model.ANCHOR_SPACING):
        w0, w1 = function(k)
        assert w0 + w1 == 1 << 14
        assert 0 <= w1 < 1 << 14
        assert abs(w1 - (1 << 14) * k / 24) < 0.5


def test_weights():
    check_weights(model.weights)


def test_interpolate_same_anchor():
    rng = random.Random(17)
    anchor = model.Anchor(random_channel(rng, 900), 1 << 16)
    stored = anchor.stored()
    for k in range(model.ANCHOR_SPACING):
        offdiag, recip, e = model.interpolate(stored, stored, k)
        assert (offdiag, recip, e) == stored
    assert model.interpolate(stored, None, 7) == stored


def test_interpolate_exponent_step():
    # R5: L00 of 2 and 1 blended at k = 12 gives a reciprocal of 0.75
    half = 1 << 11
    anchor_a = ([(0, 0)] * model.OFFDIAG_ENTRIES, [half] * model.LAYERS, 3)
    anchor_b = ([(0, 0)] * model.OFFDIAG_ENTRIES, [1 << 12] * model.LAYERS, 3)
    _, recip, e = model.interpolate(anchor_a, anchor_b, 12)
    assert e == 3 and recip[0] == 3 * (1 << 10)
    anchor_b = ([(0, 0)] * model.OFFDIAG_ENTRIES, [40000] * model.LAYERS, 2)
    _, recip, e = model.interpolate(anchor_a, anchor_b, 23)
    assert e == 3 and recip[0] == 65535


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        test()
        print("passed %s" % name)
    print("%d tests passed" % len(tests))


if __name__ == "__main__":
    main()
