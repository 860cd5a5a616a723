"""Bit-exact fixed-point arithmetic of the Loughor-SVD node."""

from dataclasses import dataclass
from math import isqrt

ATAN = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
    2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5,
)
CORDIC_STEPS = 20
KINV_Q22 = 2547003
KHALF_Q16 = 53961
ONE_Q16 = 1 << 16
HALF_TURN = 1 << 23
QUARTER_TURN = 1 << 22

PART_SUM_BITS = 35
SUM_BITS = 40
COEF_BITS = 18
RECIP_MAX = (1 << 18) - 1


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat16(value):
    return max(-32768, min(32767, value))


def round16(value):
    return (value + (1 << 15)) >> 16


def wrap24(value):
    value &= (1 << 24) - 1
    return value - (1 << 24) if value & (1 << 23) else value


def scale_load(part):
    return (part + 4) >> 3


def evaluate(xs, ys):
    """Exact sums over rows of two columns, each a sequence of (re, im)."""
    alpha = beta = gamma_re = gamma_im = 0
    for (xr, xi), (yr, yi) in zip(xs, ys):
        alpha += xr * xr + xi * xi
        beta += yr * yr + yi * yi
        gamma_re += xr * yr + xi * yi
        gamma_im += xr * yi - xi * yr
    return alpha, beta, gamma_re, gamma_im


def _normalize(u, v, m):
    shift = m.bit_length() - 29
    if shift > 0:
        return u >> shift, v >> shift, shift
    return u << -shift, v << -shift, shift


def _vectoring(x, y, z):
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, y, z


def _rotation(x, y, z):
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y, z


def magnitude_phase(gr, gi):
    """K times |gr + j gi| and its phase (24-bit turn)."""
    m = max(abs(gr), abs(gi))
    if m == 0:
        return 0, 0
    x, y, shift = _normalize(gr, gi, m)
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    x, y, z = _vectoring(x, y, z)
    mag = x << shift if shift >= 0 else x >> -shift
    return mag, wrap24(z)


def rotation_angle(a, b, mag):
    u = ((a - b) * KHALF_Q16) >> 16
    m = max(u, mag)
    if m == 0:
        return 0
    x, y, _ = _normalize(u, mag, m)
    _, _, z = _vectoring(x, y, 0)
    return z >> 1


def cos_sin(theta):
    x, y, _ = _rotation(KINV_Q22, 0, theta)
    return (x + 32) >> 6, (y + 32) >> 6


def phase_cos_sin(phi):
    x, y, z = KINV_Q22, 0, phi
    if z > QUARTER_TURN:
        x, y, z = 0, KINV_Q22, z - QUARTER_TURN
    if z < -QUARTER_TURN:
        x, y, z = 0, -KINV_Q22, z + QUARTER_TURN
    x, y, _ = _rotation(x, y, z)
    return (x + 32) >> 6, (y + 32) >> 6


@dataclass(frozen=True)
class Decision:
    swap: bool
    rotate: bool
    a: int
    b: int
    a_null: bool
    b_null: bool
    mag: int
    phi: int
    theta: int
    c: int
    sre: int
    sim: int


IDENTITY = (ONE_Q16, 0, 0)


def decide(alpha, beta, gamma_re, gamma_im, thresh, null_level):
    swap = alpha < beta
    if swap:
        a, b, gr, gi = beta, alpha, gamma_re, -gamma_im
    else:
        a, b, gr, gi = alpha, beta, gamma_re, gamma_im
    a_null = (a >> 8) < null_level
    b_null = (b >> 8) < null_level
    mag, phi = magnitude_phase(gr, gi)
    rotate = not b_null and mag > (b >> thresh)
    theta = 0
    c, sre, sim = IDENTITY
    if rotate:
        theta = rotation_angle(a, b, mag)
        c, s = cos_sin(theta)
        cp, sp = phase_cos_sin(phi)
        sre = round16(s * cp)
        sim = round16(s * sp)
    for coef in (c, sre, sim):
        assert fits_signed(coef, COEF_BITS), coef
    return Decision(swap, rotate, a, b, a_null, b_null, mag, phi, theta, c, sre, sim)


def rotate_rows(xs, ys, c, sre, sim):
    """x' = c x + conj(sigma) y and y' = c y - sigma x, row by row, with sat16."""
    new_x = []
    new_y = []
    saturated = 0
    for (xr, xi), (yr, yi) in zip(xs, ys):
        exact = (
            round16(c * xr + sre * yr + sim * yi),
            round16(c * xi + sre * yi - sim * yr),
            round16(c * yr - sre * xr + sim * xi),
            round16(c * yi - sre * xi - sim * xr),
        )
        parts = tuple(sat16(v) for v in exact)
        saturated += sum(1 for v, p in zip(exact, parts) if v != p)
        new_x.append((parts[0], parts[1]))
        new_y.append((parts[2], parts[3]))
    return new_x, new_y, saturated


def apply_decision(p_rows, q_rows, decision):
    """New contents of columns p and q.

    With a swap, column q's data takes the x role, so that x is always the
    column of norm a, and x' lands in column p.
    """
    x, y = (q_rows, p_rows) if decision.swap else (p_rows, q_rows)
    if not decision.rotate:
        return list(x), list(y), 0
    return rotate_rows(x, y, decision.c, decision.sre, decision.sim)


def reciprocal(norm, null):
    """R and S of an output column with full-chain alpha `norm`."""
    if null:
        return 0, 4
    t = (39 - (norm.bit_length() - 1)) >> 1
    q = isqrt(norm << (2 * t))
    # a zero norm that is not null (NULL_LEVEL = 0) has no reciprocal; its
    # parts are all zero, so the saturated value gives zero output too
    r = RECIP_MAX if q == 0 else min((1 << 37) // q, RECIP_MAX)
    return r, 23 - t


def scale_out(part, recip, shift):
    return sat16((part * recip + (1 << (shift - 1))) >> shift)
