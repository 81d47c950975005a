"""RaptorQ parts of RFC 6330 that the encoder uses: Rand, Deg, Tuple, Enc,
the systematic index parameters and the precode matrix A."""

import dataclasses
from dataclasses import dataclass

import numpy as np

import gf256

# Degree distribution f[0] to f[30], RFC 6330, section 5.3.5.2, Table 1
DEGREE_THRESHOLDS = (
    0, 5243, 529531, 704294, 791675, 844104, 879057, 904023, 922747, 937311,
    948962, 958494, 966438, 973160, 978921, 983914, 988283, 992138, 995565,
    998631, 1001391, 1003887, 1006157, 1008229, 1010129, 1011876, 1013490,
    1014983, 1016370, 1017662, 1048576,
)

# Rows (K', J(K'), S(K'), H(K'), W(K')) of RFC 6330, section 5.6, Table 2,
# up to the largest K' whose L = K' + S + H fits 512 rows of a bank
SYSTEMATIC_INDICES = (
    (10, 254, 7, 10, 17),
    (12, 630, 7, 10, 19),
    (18, 682, 11, 10, 29),
    (20, 293, 11, 10, 31),
    (26, 80, 11, 10, 37),
    (30, 566, 11, 10, 41),
    (32, 860, 11, 10, 43),
    (36, 267, 11, 10, 47),
    (42, 822, 11, 10, 53),
    (46, 506, 13, 10, 59),
    (48, 589, 13, 10, 61),
    (49, 87, 13, 10, 61),
    (55, 520, 13, 10, 67),
    (60, 159, 13, 10, 71),
    (62, 235, 13, 10, 73),
    (69, 157, 13, 10, 79),
    (75, 502, 17, 10, 89),
    (84, 334, 17, 10, 97),
    (88, 583, 17, 10, 101),
    (91, 66, 17, 10, 103),
    (95, 352, 17, 10, 107),
    (97, 365, 17, 10, 109),
    (101, 562, 17, 10, 113),
    (114, 5, 19, 10, 127),
    (119, 603, 19, 10, 131),
    (125, 721, 19, 10, 137),
    (127, 28, 19, 10, 139),
    (138, 660, 19, 10, 149),
    (140, 829, 19, 10, 151),
    (149, 900, 23, 10, 163),
    (153, 930, 23, 10, 167),
    (160, 814, 23, 10, 173),
    (166, 661, 23, 10, 179),
    (168, 693, 23, 10, 181),
    (179, 780, 23, 10, 191),
    (181, 605, 23, 10, 193),
    (185, 551, 23, 10, 197),
    (187, 777, 23, 10, 199),
    (200, 491, 23, 10, 211),
    (213, 396, 23, 10, 223),
    (217, 764, 29, 10, 233),
    (225, 843, 29, 10, 241),
    (236, 646, 29, 10, 251),
    (242, 557, 29, 10, 257),
    (248, 608, 29, 10, 263),
    (257, 265, 29, 10, 271),
    (263, 505, 29, 10, 277),
    (269, 722, 29, 10, 283),
    (280, 263, 29, 10, 293),
    (295, 999, 29, 10, 307),
    (301, 874, 29, 10, 313),
    (305, 160, 29, 10, 317),
    (324, 575, 31, 10, 337),
    (337, 210, 31, 10, 349),
    (341, 513, 31, 10, 353),
    (347, 503, 31, 10, 359),
    (355, 558, 31, 10, 367),
    (362, 932, 31, 10, 373),
    (368, 404, 31, 10, 379),
    (372, 520, 37, 10, 389),
    (380, 846, 37, 10, 397),
    (385, 485, 37, 10, 401),
    (393, 728, 37, 10, 409),
    (405, 554, 37, 10, 421),
    (418, 471, 37, 10, 433),
    (428, 641, 37, 10, 443),
    (434, 732, 37, 10, 449),
    (447, 193, 37, 10, 461),
    (453, 934, 37, 10, 467),
)


def is_prime(n):
    if n < 2:
        return False
    f = 2
    while f * f <= n:
        if n % f == 0:
            return False
        f += 1
    return True


@dataclass(frozen=True)
class BlockCode:
    """Parameters that depend on K' alone (RFC 6330, sections 5.3.3.3 and 5.6)."""

    k_prime: int
    j: int
    s: int
    h: int
    w: int
    p1_loaded: int = None

    @property
    def l(self):
        return self.k_prime + self.s + self.h

    @property
    def p(self):
        return self.l - self.w

    @property
    def p1(self):
        if self.p1_loaded is not None:
            return self.p1_loaded
        p1 = self.p
        while not is_prime(p1):
            p1 += 1
        return p1

    @property
    def b(self):
        """Number of LT symbols that are not LDPC symbols (W - S)."""
        return self.w - self.s


_CODES = {row[0]: BlockCode(*row) for row in SYSTEMATIC_INDICES}


def block_code(k_prime, p1=None):
    """The code of K', or the same code with a P1 that firmware loaded in place of the RFC's."""
    code = _CODES[k_prime]
    if p1 is None or p1 == code.p1:
        return code
    if p1 < code.p or not is_prime(p1):
        raise ValueError(f"P1 = {p1} is not a prime of at least P = {code.p}")
    return dataclasses.replace(code, p1_loaded=p1)


def all_k_primes():
    return [row[0] for row in SYSTEMATIC_INDICES]


def k_prime_for(k):
    """Smallest K' of the table that holds K source symbols (section 5.3.1)."""
    for row in SYSTEMATIC_INDICES:
        if row[0] >= k:
            return row[0]
    raise ValueError(f"K = {k} is beyond the rows typed in")


def rand(tables, y, i, m):
    """Rand[y, i, m] of section 5.3.5.1 with the loaded tables V0 to V3."""
    v0, v1, v2, v3 = tables
    x0 = (y + i) % 256
    x1 = ((y >> 8) + i) % 256
    x2 = ((y >> 16) + i) % 256
    x3 = ((y >> 24) + i) % 256
    return (v0[x0] ^ v1[x1] ^ v2[x2] ^ v3[x3]) % m


def deg(v, w):
    """Deg[v] of section 5.3.5.2: the d with f[d-1] <= v < f[d], at most W-2."""
    if not 0 <= v < DEGREE_THRESHOLDS[-1]:
        raise ValueError(f"v = {v} out of range")
    d = 1
    while v >= DEGREE_THRESHOLDS[d]:
        d += 1
    return min(d, w - 2)


def tuple_of(tables, code, x):
    """Tuple[K', X] of section 5.3.5.4 as (d, a, b, d1, a1, b1)."""
    a_step = 53591 + code.j * 997
    if a_step % 2 == 0:
        a_step += 1
    b_start = 10267 * (code.j + 1)
    y = (b_start + x * a_step) % 2**32
    v = rand(tables, y, 0, 2**20)
    d = deg(v, code.w)
    a = 1 + rand(tables, y, 1, code.w - 1)
    b = rand(tables, y, 2, code.w)
    if d < 4:
        d1 = 2 + rand(tables, x, 3, 2)
    else:
        d1 = 2
    a1 = 1 + rand(tables, x, 4, code.p1 - 1)
    b1 = rand(tables, x, 5, code.p1)
    return d, a, b, d1, a1, b1


def neighbours(code, tuple_value):
    """Rows of C that Enc (section 5.3.5.3) adds, LT neighbours first."""
    d, a, b, d1, a1, b1 = tuple_value
    rows = [b]
    for _ in range(1, d):
        b = (b + a) % code.w
        rows.append(b)
    while b1 >= code.p:
        b1 = (b1 + a1) % code.p1
    rows.append(code.w + b1)
    for _ in range(1, d1):
        b1 = (b1 + a1) % code.p1
        while b1 >= code.p:
            b1 = (b1 + a1) % code.p1
        rows.append(code.w + b1)
    return rows


def isi_neighbours(tables, code, x):
    return neighbours(code, tuple_of(tables, code, x))


def encode_symbol(intermediate, rows):
    """Enc: the sum of the listed rows of C (a numpy array, one row each)."""
    result = np.zeros(intermediate.shape[1], dtype=np.uint8)
    for row in rows:
        result ^= intermediate[row]
    return result


def constraint_matrix(tables, code):
    """The L x L matrix A of section 5.3.3.4.2 over GF(256)."""
    k_prime, s, h, w, p = code.k_prime, code.s, code.h, code.w, code.p
    size = code.l
    matrix = np.zeros((size, size), dtype=np.uint8)

    # LDPC rows: G_LDPC,1, I_S and G_LDPC,2 (section 5.3.3.3)
    for i in range(code.b):
        a = 1 + i // s
        b = i % s
        matrix[b, i] ^= 1
        b = (b + a) % s
        matrix[b, i] ^= 1
        b = (b + a) % s
        matrix[b, i] ^= 1
    for i in range(s):
        matrix[i, code.b + i] = 1
        matrix[i, w + i % p] ^= 1
        matrix[i, w + (i + 1) % p] ^= 1

    # HDPC rows: MT * GAMMA, then I_H
    width = k_prime + s
    mt = np.zeros((h, width), dtype=np.uint8)
    for j in range(width - 1):
        first = rand(tables, j + 1, 6, h)
        second = (first + rand(tables, j + 1, 7, h - 1) + 1) % h
        mt[first, j] = 1
        mt[second, j] = 1
    for i in range(h):
        mt[i, width - 1] = gf256.alpha_power(i)

    # Entry (i, col) is the sum of MT[i, j] * alpha^^(j - col) over j >= col,
    # taken from the last column down as in Horner's rule.
    for i in range(h):
        value = 0
        for col in range(width - 1, -1, -1):
            value = int(mt[i, col]) ^ gf256.mul(2, value)
            matrix[s + i, col] = value
        matrix[s + i, width + i] = 1

    # LT rows for ISIs 0 to K'-1
    for isi in range(k_prime):
        for row in isi_neighbours(tables, code, isi):
            matrix[s + h + isi, row] ^= 1
    return matrix
