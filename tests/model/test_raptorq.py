import numpy as np
import pytest

import gf256
import raptorq
import tables

# Tables that make Rand easy to follow by hand: Rand[y, i, 2^^32] returns the
# four bytes of y, each plus i modulo 256
BYTE_TABLES = (
    list(range(256)),
    [n << 8 for n in range(256)],
    [n << 16 for n in range(256)],
    [n << 24 for n in range(256)],
)

# Rand[y, i, m] = ((y + i) mod 256) mod m
LOW_BYTE_TABLES = (list(range(256)), [0] * 256, [0] * 256, [0] * 256)

# Rand[y, i, m] = 0xFFFFF mod m whatever y and i
CONSTANT_TABLES = ([0xFFFFF] * 256, [0] * 256, [0] * 256, [0] * 256)


def check_degree_table(thresholds):
    assert len(thresholds) == 31
    assert thresholds[0] == 0 and thresholds[30] == 1 << 20
    assert all(a < b for a, b in zip(thresholds, thresholds[1:]))
    # from d = 2 to 29 the steps are 2^^20 / (d * (d - 1)) rounded
    for d in range(2, 30):
        step = thresholds[d] - thresholds[d - 1]
        assert abs(step - (1 << 20) / (d * (d - 1))) < 1, f"f[{d}] does not follow the soliton steps"


def check_systematic_rows(rows):
    previous = 0
    for k_prime, j, s, h, w in rows:
        assert k_prime > previous
        previous = k_prime
        assert raptorq.is_prime(s) and raptorq.is_prime(w), f"S or W of K' = {k_prime} not prime"
        assert 0 <= j <= 1000 and 10 <= h <= 16
        assert w >= k_prime and s + h + k_prime - w >= h


def test_degree_table():
    check_degree_table(raptorq.DEGREE_THRESHOLDS)


def test_degree_table_check_sees_a_typo():
    wrong = list(raptorq.DEGREE_THRESHOLDS)
    wrong[17] = 992183
    with pytest.raises(AssertionError):
        check_degree_table(wrong)


def test_degree_at_the_thresholds():
    f = raptorq.DEGREE_THRESHOLDS
    assert raptorq.deg(0, 100) == 1
    for d in range(1, 31):
        assert raptorq.deg(f[d - 1], 100) == d
        assert raptorq.deg(f[d] - 1, 100) == d
    # capped at W - 2
    assert raptorq.deg(f[29], 17) == 15
    assert raptorq.deg(f[14] - 1, 17) == 14
    assert raptorq.deg(f[15] - 1, 17) == 15
    with pytest.raises(ValueError):
        raptorq.deg(1 << 20, 100)


def test_systematic_rows():
    check_systematic_rows(raptorq.SYSTEMATIC_INDICES)
    assert raptorq.block_code(10) == raptorq.BlockCode(10, 254, 7, 10, 17)
    assert raptorq.SYSTEMATIC_INDICES[-1] == (453, 934, 37, 10, 467)


def test_systematic_row_check_sees_a_typo():
    rows = list(raptorq.SYSTEMATIC_INDICES)
    rows[4] = (26, 80, 11, 10, 39)
    with pytest.raises(AssertionError):
        check_systematic_rows(rows)


def test_derived_parameters():
    code = raptorq.block_code(10)
    assert (code.l, code.p, code.p1, code.b) == (27, 10, 11, 10)
    code = raptorq.block_code(49)
    assert (code.l, code.p, code.p1) == (72, 11, 11)
    code = raptorq.block_code(26)
    assert (code.l, code.p, code.p1) == (47, 10, 11)
    assert raptorq.k_prime_for(9) == 10 and raptorq.k_prime_for(11) == 12


def test_loaded_p1():
    code = raptorq.block_code(10, 13)
    assert (code.l, code.p, code.p1, code.w) == (27, 10, 13, 17)
    assert raptorq.block_code(10, 11) is raptorq.block_code(10)
    for p1 in (9, 12, 15):
        with pytest.raises(ValueError):
            raptorq.block_code(10, p1)


def test_rand_byte_arithmetic():
    # each byte gets its own + i with no carry into the next
    assert raptorq.rand(BYTE_TABLES, 0x123456FF, 1, 1 << 32) == 0x13355700
    assert raptorq.rand(BYTE_TABLES, 0x123456FF, 1, 1000) == 0x13355700 % 1000
    assert raptorq.rand(BYTE_TABLES, 0xFFFFFFFF, 0, 1 << 32) == 0xFFFFFFFF
    assert raptorq.rand(BYTE_TABLES, 0xFFFFFFFF, 2, 1 << 32) == 0x01010101


def test_tuple_by_hand_small_degree():
    # K' = 10: J = 254, W = 17, P = 10, P1 = 11, A = 306829, B = 2618085.
    # X = 0: y = 2618085, whose low byte is 229.
    code = raptorq.block_code(10)
    value = raptorq.tuple_of(LOW_BYTE_TABLES, code, 0)
    # v = 229 so d = 1, a = 1 + 230 % 16, b = 231 % 17, d1 = 2 + 3 % 2,
    # a1 = 1 + 4 % 10, b1 = 5 % 11
    assert value == (1, 7, 10, 3, 5, 5)
    # b1 = 5, then 10 is past P so 4, then 9
    assert raptorq.neighbours(code, value) == [10, 22, 21, 26]


def test_tuple_by_hand_wrapped_y():
    # X = 14000: B + X*A = 4298224085, so y = 3256789 after the 2^^32 wrap,
    # with low byte 213, and X mod 256 = 176
    code = raptorq.block_code(10)
    assert raptorq.tuple_of(LOW_BYTE_TABLES, code, 14000) == (1, 7, 11, 3, 1, 5)


def test_tuple_by_hand_capped_degree():
    # v = 0xFFFFF gives degree 30, capped at W - 2 = 15. a = 1 + 1048575 % 16,
    # b = 1048575 % 17, a1 = 1 + 1048575 % 10, b1 = 1048575 % 11.
    code = raptorq.block_code(10)
    value = raptorq.tuple_of(CONSTANT_TABLES, code, 123)
    assert value == (15, 16, 15, 2, 6, 0)
    # b steps by 16 = -1 modulo 17
    assert raptorq.neighbours(code, value) == list(range(15, 0, -1)) + [17, 23]


def test_tuple_ranges_with_project_tables():
    table_values = tables.random_tables()
    for k_prime in (10, 26, 49):
        code = raptorq.block_code(k_prime)
        for x in range(0, 3000, 7):
            d, a, b, d1, a1, b1 = raptorq.tuple_of(table_values, code, x)
            assert 1 <= d <= code.w - 2 and 1 <= a < code.w and 0 <= b < code.w
            assert d1 in (2, 3) and (d1 == 2 or d < 4)
            assert 1 <= a1 < code.p1 and 0 <= b1 < code.p1
            rows = raptorq.neighbours(code, (d, a, b, d1, a1, b1))
            assert len(set(rows)) == d + d1
            assert all(r < code.w for r in rows[:d]) and all(code.w <= r < code.l for r in rows[d:])


def ldpc_violations(code, intermediate):
    """LDPC relations written out as in RFC 6330, section 5.3.3.3."""
    s, p, w = code.s, code.p, code.w
    d = [intermediate[code.b + i].copy() for i in range(s)]
    for i in range(code.b):
        a = 1 + i // s
        b = i % s
        d[b] ^= intermediate[i]
        b = (b + a) % s
        d[b] ^= intermediate[i]
        b = (b + a) % s
        d[b] ^= intermediate[i]
    for i in range(s):
        d[i] ^= intermediate[w + i % p] ^ intermediate[w + (i + 1) % p]
    return sum(int(row.any()) for row in d)


def hdpc_violations(table_values, code, intermediate):
    """HDPC relations as the explicit product MT * GAMMA * C."""
    width = code.k_prime + code.s
    mt = np.zeros((code.h, width), dtype=np.uint8)
    for j in range(width - 1):
        first = raptorq.rand(table_values, j + 1, 6, code.h)
        mt[first, j] = 1
        mt[(first + raptorq.rand(table_values, j + 1, 7, code.h - 1) + 1) % code.h, j] = 1
    for i in range(code.h):
        mt[i, width - 1] = gf256.alpha_power(i)
    gamma = np.zeros((width, width), dtype=np.uint8)
    for i in range(width):
        for j in range(i + 1):
            gamma[i, j] = gf256.alpha_power(i - j)
    product = np.zeros((code.h, width), dtype=np.uint8)
    for i in range(code.h):
        for j in range(width):
            for m in range(width):
                product[i, j] ^= gf256.mul(int(mt[i, m]), int(gamma[m, j]))
    count = 0
    for i in range(code.h):
        total = intermediate[width + i].copy()
        for j in range(width):
            total ^= gf256.MUL_TABLE[product[i, j]][intermediate[j]]
        count += int(total.any())
    return count


@pytest.fixture(scope="module")
def solved_k12():
    table_values = tables.random_tables()
    code = raptorq.block_code(12)
    matrix = raptorq.constraint_matrix(table_values, code)
    rng = np.random.default_rng(12)
    rhs = np.zeros((code.l, 64), dtype=np.uint8)
    rhs[code.s + code.h:] = rng.integers(0, 256, (code.k_prime, 64), dtype=np.uint8)
    return table_values, code, gf256.solve(matrix, rhs), rhs


def test_solution_meets_the_precode_relations(solved_k12):
    table_values, code, intermediate, rhs = solved_k12
    assert ldpc_violations(code, intermediate) == 0
    assert hdpc_violations(table_values, code, intermediate) == 0
    for isi in range(code.k_prime):
        rows = raptorq.isi_neighbours(table_values, code, isi)
        assert np.array_equal(raptorq.encode_symbol(intermediate, rows), rhs[code.s + code.h + isi])


def test_relation_checks_see_a_wrong_symbol(solved_k12):
    table_values, code, intermediate, rhs = solved_k12
    wrong = intermediate.copy()
    wrong[code.w + 2, 5] ^= 0x40
    assert ldpc_violations(code, wrong) > 0
    assert hdpc_violations(table_values, code, wrong) > 0
