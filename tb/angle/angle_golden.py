"""Decisions, angle sets and reciprocals of the angle unit, read from doc/arithmetic.rst."""

from math import isqrt

ATAN = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
    2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5,
)
STEPS = 20
KINV = 2547003
KHALF = 53961
IDENTITY = (65536, 0, 0)


def round16(v):
    return (v + (1 << 15)) >> 16


def wrap24(v):
    v &= (1 << 24) - 1
    return v - (1 << 24) if v >> 23 else v


def scaled(u, v, m):
    sh = m.bit_length() - 29
    if sh > 0:
        return u >> sh, v >> sh, sh
    return u << -sh, v << -sh, sh


def vectoring(x, y, z):
    for i in range(STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, y, z


def rotation(x, y, z):
    for i in range(STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y, z


def gamma_polar(gr, gi):
    m = max(abs(gr), abs(gi))
    if m == 0:
        return 0, 0
    x, y, sh = scaled(gr, gi, m)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    x, y, z = vectoring(x, y, z)
    mag = x << sh if sh >= 0 else x >> -sh
    return mag, wrap24(z)


def angle_set(a, b, mag, phi):
    u = ((a - b) * KHALF) >> 16
    x, y, _ = scaled(u, mag, max(u, mag))
    _, _, z = vectoring(x, y, 0)
    theta = z >> 1
    x, y, _ = rotation(KINV, 0, theta)
    c, s = (x + 32) >> 6, (y + 32) >> 6
    x, y, z = KINV, 0, phi
    if z > 1 << 22:
        x, y, z = 0, KINV, z - (1 << 22)
    if z < -(1 << 22):
        x, y, z = 0, -KINV, z + (1 << 22)
    x, y, _ = rotation(x, y, z)
    cp, sp = (x + 32) >> 6, (y + 32) >> 6
    return c, round16(s * cp), round16(s * sp)


def decide(alpha, beta, gamma_re, gamma_im, thresh, null_level, final=False):
    """One pair: (swap, rotate, a, b, a_null, b_null, c, sre, sim).

    A final-pass pair is written unswapped, because no turn follows that could
    move its columns.
    """
    if final:
        return (False, False, alpha, beta, (alpha >> 8) < null_level,
                (beta >> 8) < null_level) + IDENTITY
    swap = alpha < beta
    a, b = (beta, alpha) if swap else (alpha, beta)
    gr, gi = (gamma_re, -gamma_im) if swap else (gamma_re, gamma_im)
    a_null = (a >> 8) < null_level
    b_null = (b >> 8) < null_level
    mag, phi = gamma_polar(gr, gi)
    rotate = not b_null and mag > (b >> thresh)
    coef = angle_set(a, b, mag, phi) if rotate else IDENTITY
    return (swap, rotate, a, b, a_null, b_null) + coef


def reciprocal(norm, null):
    """R and S of an output column.

    The text leaves a zero norm without the null flag undefined (NULL_LEVEL 0).
    The divider then sees Q = 0 and returns all ones, clamped to 2**18 - 1.
    """
    if null:
        return 0, 4
    t = (39 - (norm.bit_length() - 1)) >> 1
    q = isqrt(norm << 2 * t)
    r = min((1 << 37) // q, (1 << 18) - 1) if q else (1 << 18) - 1
    return r, 23 - t
