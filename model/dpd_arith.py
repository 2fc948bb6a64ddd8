"""Bit-exact arithmetic of Vitreous-DPD"""

import math

ROWS_COLUMNS = 17
TERMS = 16
TARGET = 16

DIAG_MAX = 131071
ELEMENT_BITS = 18
COEFFICIENT_BITS = 32


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(min(value, high), low)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed_range(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Seed table

def seed_table():
    table = [0] * 256
    for a in range(64, 256):
        table[a] = int(math.floor(65536.0 / math.sqrt((a + 0.5) / 256.0) + 0.5))
    return table


SEED = seed_table()


# Vectoring and rotation

def vector(d, xi, xq):
    assert 1 <= d <= DIAG_MAX, d
    assert signed_range(xi, ELEMENT_BITS) and signed_range(xq, ELEMENT_BITS)

    s = d * d + xi * xi + xq * xq
    assert 0 < s < (1 << 36)
    k = (36 - s.bit_length()) >> 1
    m = s << (2 * k)

    # One Newton step from the table seed
    y0 = SEED[m >> 28]
    h = m >> 18
    t = (y0 * y0) >> 16
    u = (h * t) >> 18
    y = (y0 * (196608 - u)) >> 17

    c = min(rnd(d * y, 18 - k), 65536)
    si = max(min(rnd(xi * y, 18 - k), 65536), -65536)
    sq = max(min(rnd(xq * y, 18 - k), 65536), -65536)
    d_new = min(rnd(h * y, 16 + k), DIAG_MAX)
    return c, si, sq, d_new, y, k


def rotate_r(c, si, sq, ri, rq, xi, xq):
    ri_new = sat(rnd(c * ri + si * xi + sq * xq, 16), ELEMENT_BITS)
    rq_new = sat(rnd(c * rq + si * xq - sq * xi, 16), ELEMENT_BITS)
    return ri_new, rq_new


def rotate_x(c, si, sq, ri, rq, xi, xq):
    xi_new = sat(rnd(c * xi - si * ri + sq * rq, 16), ELEMENT_BITS)
    xq_new = sat(rnd(c * xq - si * rq - sq * ri, 16), ELEMENT_BITS)
    return xi_new, xq_new


# Basis terms

def power(v):
    return (v[0] * v[0] + v[1] * v[1]) >> 15


def scale(v, q):
    return (v[0] * q) >> 15, (v[1] * q) >> 15


def cube(v):
    return scale(v, power(v))


def fifth(v):
    return scale(cube(v), power(v))


def basis_row(x0, x1, x2, u0, u1, u2, y0):
    px = power(x0)
    terms = [
        x0, x1, x2,
        cube(x0), cube(x1), cube(x2),
        fifth(x0), fifth(x1), fifth(x2),
        u0, u1, u2,
        scale(u0, px),
        scale(x0, power(u0)),
        cube(u0),
        scale(scale(u0, px), px),
        y0,
    ]
    return [(term[0] >> 3, term[1] >> 3) for term in terms]


def basis_rows(own, neighbor, obs):
    length = len(own)
    assert len(neighbor) == length and len(obs) == length
    for sample in list(own) + list(neighbor) + list(obs):
        assert signed_range(sample[0], 16) and signed_range(sample[1], 16), sample

    rows = []
    for n in range(2, length):
        rows.append(basis_row(own[n], own[n - 1], own[n - 2],
                              neighbor[n], neighbor[n - 1], neighbor[n - 2],
                              obs[n]))
    return rows


# Factor slot

def new_slot(diag_load):
    assert 1 <= diag_load <= DIAG_MAX, diag_load
    return {
        'd': [diag_load] * TERMS,
        'r': {(i, j): (0, 0) for j in range(1, ROWS_COLUMNS) for i in range(j)},
        'y': [0] * TERMS,
        'k': [0] * TERMS,
    }


def fold_row(slot, row):
    assert len(row) == ROWS_COLUMNS
    x = list(row)
    for i in range(TERMS):
        c, si, sq, d_new, y, k = vector(slot['d'][i], x[i][0], x[i][1])
        slot['d'][i] = d_new
        slot['y'][i] = y
        slot['k'][i] = k
        for j in range(i + 1, ROWS_COLUMNS):
            ri, rq = slot['r'][(i, j)]
            r_new = rotate_r(c, si, sq, ri, rq, x[j][0], x[j][1])
            x[j] = rotate_x(c, si, sq, ri, rq, x[j][0], x[j][1])
            slot['r'][(i, j)] = r_new

    # Residual of the target column
    return x[TARGET]


def fold(rows, diag_load):
    slot = new_slot(diag_load)
    for row in rows:
        fold_row(slot, row)
    return slot


# Back-substitution

def back_substitute(slot):
    r = slot['r']
    coefficient = [(0, 0)] * TERMS
    for i in range(TERMS - 1, -1, -1):
        acc_i = r[(i, TARGET)][0] * 65536
        acc_q = r[(i, TARGET)][1] * 65536
        for j in range(i + 1, TERMS):
            ri, rq = r[(i, j)]
            ci, cq = coefficient[j]
            acc_i -= ri * ci - rq * cq
            acc_q -= ri * cq + rq * ci
        assert signed_range(acc_i, 55) and signed_range(acc_q, 55)

        y = slot['y'][i]
        shift = 34 - slot['k'][i]
        coefficient[i] = (sat(rnd(acc_i * y, shift), COEFFICIENT_BITS),
                          sat(rnd(acc_q * y, shift), COEFFICIENT_BITS))
    return coefficient


def coefficients(own, neighbor, obs, diag_load=64):
    return back_substitute(fold(basis_rows(own, neighbor, obs), diag_load))


# Factor storage in the rotation cells

CELL_COLUMNS = {
    3: [[16, 13, 10, 4, 2],
        [15, 12, 9, 7, 3],
        [14, 11, 8, 6, 5, 1]],
    4: [[16, 13, 5],
        [15, 12, 7],
        [14, 11, 9],
        [10, 8, 6, 4, 3, 2, 1]],
}


def cell_map(cells):
    return [list(columns) for columns in CELL_COLUMNS[cells]]


def element_address(cells, i, j):
    assert 0 <= i < j <= TARGET, (i, j)
    for cell, columns in enumerate(CELL_COLUMNS[cells]):
        word = 0
        for column in columns:
            if column == j:
                return cell, word + i
            word += column
    raise ValueError('column %d has no cell' % j)


def macro_address(slot_number, word):
    assert slot_number in (0, 1) and 0 <= word < 64
    return (slot_number << 6) | word


# Word packing

def element_word(value):
    i, q = value
    assert signed_range(i, ELEMENT_BITS) and signed_range(q, ELEMENT_BITS)
    return ((i & 0x3FFFF) << 18) | (q & 0x3FFFF)


def element_value(word):
    def signed(field):
        return field - (1 << 18) if field & (1 << 17) else field
    return signed((word >> 18) & 0x3FFFF), signed(word & 0x3FFFF)


def reciprocal_word(y, k):
    assert 0 <= y < (1 << 18) and 0 <= k < 32
    return (k << 18) | y
