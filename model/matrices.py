"""Test matrices, built from integers only so that every platform makes the same ones."""

from model.svd_model import COLS, ROWS_PER_CHIP

FULL = 32767


def split_chips(rows):
    """Cut a list of matrix rows (16 elements each) into the chips' column arrays."""
    chips = []
    for first in range(0, len(rows), ROWS_PER_CHIP):
        block = rows[first:first + ROWS_PER_CHIP]
        chips.append([[block[r][c] for r in range(ROWS_PER_CHIP)] for c in range(COLS)])
    return chips


def _uniform16(rng):
    return rng.getrandbits(16) - 32768


def random_full(rng, chips):
    rows = [[(_uniform16(rng), _uniform16(rng)) for _ in range(COLS)]
            for _ in range(chips * ROWS_PER_CHIP)]
    return split_chips(rows)


def random_leading(rng, chips, count):
    """Random full-scale parts in the first `count` columns, zeros in the rest."""
    rows = [[(_uniform16(rng), _uniform16(rng)) if c < count else (0, 0) for c in range(COLS)]
            for _ in range(chips * ROWS_PER_CHIP)]
    return split_chips(rows)


def _small(rng):
    return rng.getrandbits(8) - 128


def _round_div(value, divisor):
    return (2 * value + divisor) // (2 * divisor)


def random_rank(rng, chips, rank):
    """Product of random (64 C x rank) and (rank x 16) factors, scaled to full scale."""
    left = [[(_small(rng), _small(rng)) for _ in range(rank)] for _ in range(chips * ROWS_PER_CHIP)]
    right = [[(_small(rng), _small(rng)) for _ in range(COLS)] for _ in range(rank)]
    product = []
    for row in left:
        out = []
        for c in range(COLS):
            re = im = 0
            for k in range(rank):
                lr, li = row[k]
                rr, ri = right[k][c]
                re += lr * rr - li * ri
                im += lr * ri + li * rr
            out.append((re, im))
        product.append(out)
    peak = max(max(abs(re), abs(im)) for row in product for re, im in row)
    if peak == 0:
        return split_chips(product)
    rows = [[(_round_div(re * FULL, peak), _round_div(im * FULL, peak)) for re, im in row]
            for row in product]
    return split_chips(rows)


def zero(chips):
    return split_chips([[(0, 0)] * COLS for _ in range(chips * ROWS_PER_CHIP)])


def _extreme(rng):
    return FULL if rng.getrandbits(1) else -FULL - 1


def equal_columns(rng, chips):
    """Every column the same, every part at full scale."""
    rows = []
    for _ in range(chips * ROWS_PER_CHIP):
        element = (_extreme(rng), _extreme(rng))
        rows.append([element] * COLS)
    return split_chips(rows)


_QUARTER_TURNS = ((1, 0), (0, 1), (-1, 0), (0, -1))


def _times(u, v):
    return (u[0] * v[0] - u[1] * v[1], u[0] * v[1] + u[1] * v[0])


def rank_one(rng, chips):
    """u v^T (1 + j) at full scale, with u and v drawn from the quarter turns."""
    column_phase = [_QUARTER_TURNS[rng.getrandbits(2)] for _ in range(COLS)]
    rows = []
    for _ in range(chips * ROWS_PER_CHIP):
        row_phase = _times(_QUARTER_TURNS[rng.getrandbits(2)], (FULL, FULL))
        rows.append([_times(row_phase, phase) for phase in column_phase])
    return split_chips(rows)


def hadamard(index, row):
    return -1 if bin(index & row).count("1") & 1 else 1


def swap_without_rotation():
    """Orthogonal columns sorted by norm, except at positions 1, 2 and 4.

    Position 1 holds B, position 2 holds C and position 4 holds D. B is
    weaker than C, and B is the only column that is not orthogonal to D.
    In the circle order for 16 columns the pair (2, 4) comes in round 3,
    (1, 2) in round 9 and (1, 4) in round 10, so the first sweep swaps B and
    C, rotates nothing, and never evaluates B against D.
    """
    amplitude = [3800 - 160 * c for c in range(COLS)]
    rows = []
    for r in range(ROWS_PER_CHIP):
        row = []
        for c in range(COLS):
            h = hadamard(c, r)
            if c == 1:
                # B: norm of rank 2, part of it along D, in quadrature
                b = amplitude[2]
                element = (h * (4 * b // 5), hadamard(4, r) * (3 * b // 5))
            elif c == 2:
                element = (h * amplitude[1], 0)
            elif c == 4:
                element = (h * (3 * amplitude[4] // 5), h * (4 * amplitude[4] // 5))
            else:
                element = (h * amplitude[c], 0)
            row.append((8 * element[0], 8 * element[1]))
        rows.append(row)
    return split_chips(rows)
