"""Reference model of a Loughor-SVD slot, for one chip or a chain of chips."""

from dataclasses import dataclass

from model import svd_fixed as fx

COLS = 16
ROWS_PER_CHIP = 64
ROWS_PER_PARTITION = 16
PARTITIONS = 4
WORDS_PER_MATRIX = 512
MAX_CHIPS = 4


@dataclass(frozen=True)
class Params:
    thresh: int = 10
    null_level: int = 16
    sweep_limit: int = 10

    @property
    def effective_sweep_limit(self):
        return max(1, self.sweep_limit)


def circle_rounds(n):
    """Evaluated pairs of every round of a sweep over n columns, in order."""
    size = n + (n & 1)
    rounds = []
    for r in range(size - 1):
        pairs = []
        for j in range(size // 2):
            if j == 0:
                p, q = r, size - 1
            else:
                p, q = (r + j) % (size - 1), (r - j) % (size - 1)
            if q >= n or p >= n:
                continue
            pairs.append((min(p, q), max(p, q)))
        rounds.append(pairs)
    return rounds


def final_pass_pairs(n):
    pairs = list(circle_rounds(n)[0])
    if n & 1:
        pairs.append((0, 0))
    return pairs


@dataclass
class Turn:
    sweep: int
    final: bool
    pairs: list
    local: list
    full: list
    decisions: list


@dataclass
class MatrixResult:
    rank: int
    sweeps: int
    turns: int
    stopped: bool
    norms: list
    nulls: list
    data: list
    output: list
    turn_log: list
    sweep_log: list
    snapshots: list
    closing_moves: int
    max_part: int
    max_partition_sum: int
    max_full_sum: int
    max_mag: int
    saturations: int

    @property
    def result_word(self):
        assert self.turns < 256
        return (self.rank
                | self.sweeps << 5
                | self.turns << 10
                | int(self.stopped) << 18)


def load_chip(chip):
    return [[(fx.scale_load(re), fx.scale_load(im)) for re, im in column] for column in chip]


@dataclass
class Stats:
    max_part: int = 0
    max_partition_sum: int = 0
    max_full_sum: int = 0
    max_mag: int = 0
    saturations: int = 0


def local_sums(chip_data, p, q, stats):
    total = [0, 0, 0, 0]
    for part in range(PARTITIONS):
        rows = slice(part * ROWS_PER_PARTITION, (part + 1) * ROWS_PER_PARTITION)
        sums = fx.evaluate(chip_data[p][rows], chip_data[q][rows])
        for f, value in enumerate(sums):
            assert fx.fits_signed(value, fx.PART_SUM_BITS), (p, q, f, value)
            stats.max_partition_sum = max(stats.max_partition_sum, abs(value))
            total[f] += value
    return tuple(total)


def _apply(data, pending, stats):
    moves = 0
    for p, q, decision in pending:
        if not decision.rotate and not decision.swap:
            continue
        moves += 1
        for chip_data in data:
            new_p, new_q, saturated = fx.apply_decision(chip_data[p], chip_data[q], decision)
            chip_data[p] = new_p
            chip_data[q] = new_q
            stats.saturations += saturated
            for re, im in new_p + new_q:
                stats.max_part = max(stats.max_part, abs(re), abs(im))
    return moves


def run_matrix(chips, params=Params(), keep_snapshots=False):
    """Run one matrix, given as one 16 x 64 array of (re, im) per chip, unscaled."""
    assert 1 <= len(chips) <= MAX_CHIPS
    data = [load_chip(chip) for chip in chips]
    stats = Stats()
    stats.max_part = max(abs(v) for chip in data for column in chip for row in column for v in row)

    norms = [0] * COLS
    nulls = [False] * COLS
    n = COLS
    sweep = 1
    rounds = circle_rounds(n)
    round_index = 0
    final = False
    stopped = False
    pending = []
    turn_log = []
    sweep_log = [dict(n=n, rotations=0, swaps=0, turns=0)]
    snapshots = []

    while True:
        _apply(data, pending, stats)
        if keep_snapshots and round_index == 0 and turn_log:
            snapshots.append([[list(column) for column in chip] for chip in data])

        pairs = final_pass_pairs(n) if final else rounds[round_index]
        local = [[local_sums(chip_data, p, q, stats) for chip_data in data] for p, q in pairs]
        full = []
        for per_chip in local:
            sums = tuple(sum(chip_sums[f] for chip_sums in per_chip) for f in range(4))
            for value in sums:
                assert fx.fits_signed(value, fx.SUM_BITS), value
                stats.max_full_sum = max(stats.max_full_sum, abs(value))
            full.append(sums)

        decisions = []
        if final:
            for (p, q), (alpha, beta, _, _) in zip(pairs, full):
                norms[p], nulls[p] = alpha, (alpha >> 8) < params.null_level
                if q != p:
                    norms[q], nulls[q] = beta, (beta >> 8) < params.null_level
        else:
            log = sweep_log[-1]
            for (p, q), sums in zip(pairs, full):
                decision = fx.decide(*sums, params.thresh, params.null_level)
                stats.max_mag = max(stats.max_mag, decision.mag)
                decisions.append((p, q, decision))
                norms[p], nulls[p] = decision.a, decision.a_null
                norms[q], nulls[q] = decision.b, decision.b_null
                log["rotations"] += int(decision.rotate)
                log["swaps"] += int(decision.swap)
            log["turns"] += 1
        turn_log.append(Turn(sweep, final, pairs, local, full, decisions))

        if final:
            pending = []
            break
        pending = decisions
        round_index += 1
        if round_index < len(rounds):
            continue

        # end of sweep
        log = sweep_log[-1]
        if log["rotations"] == 0 and log["swaps"] == 0:
            break
        if sweep >= params.effective_sweep_limit:
            final = True
            stopped = True
            round_index = 0
            continue
        active = [c for c in range(COLS) if not nulls[c]]
        n = 1 + max(active) if active else 0
        if n < 2:
            break
        sweep += 1
        rounds = circle_rounds(n)
        round_index = 0
        sweep_log.append(dict(n=n, rotations=0, swaps=0, turns=0))

    # a slot whose new n is below 2 may still owe the swaps of its last round
    closing_moves = _apply(data, pending, stats)
    if keep_snapshots and not stopped:
        snapshots.append([[list(column) for column in chip] for chip in data])

    output = []
    for chip_data in data:
        columns = []
        for c in range(COLS):
            recip, shift = fx.reciprocal(norms[c], nulls[c])
            columns.append([(fx.scale_out(re, recip, shift), fx.scale_out(im, recip, shift))
                            for re, im in chip_data[c]])
        output.append(columns)

    return MatrixResult(
        rank=sum(1 for null in nulls if not null),
        sweeps=sweep,
        turns=len(turn_log),
        stopped=stopped,
        norms=list(norms),
        nulls=list(nulls),
        data=data,
        output=output,
        turn_log=turn_log,
        sweep_log=sweep_log,
        snapshots=snapshots,
        closing_moves=closing_moves,
        max_part=stats.max_part,
        max_partition_sum=stats.max_partition_sum,
        max_full_sum=stats.max_full_sum,
        max_mag=stats.max_mag,
        saturations=stats.saturations,
    )


def pack_word(even, odd):
    word = 0
    for index, value in enumerate((even[0], even[1], odd[0], odd[1])):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_word(word):
    parts = []
    for index in range(4):
        value = (word >> (16 * index)) & 0xFFFF
        parts.append(value - 0x10000 if value & 0x8000 else value)
    return (parts[0], parts[1]), (parts[2], parts[3])


def matrix_words(chip):
    """The 512 port words of one chip's 16 x 64 matrix."""
    words = []
    for w in range(WORDS_PER_MATRIX):
        column = w >> 5
        row = 2 * (w & 31)
        words.append(pack_word(chip[column][row], chip[column][row + 1]))
    return words


def words_matrix(words):
    chip = [[None] * ROWS_PER_CHIP for _ in range(COLS)]
    for w, word in enumerate(words):
        even, odd = unpack_word(word)
        chip[w >> 5][2 * (w & 31)] = even
        chip[w >> 5][2 * (w & 31) + 1] = odd
    return chip
