# tetouan-ldpc reference model

from dataclasses import dataclass, field

import numpy as np

Z = 576
BLOCK_ROWS = 4
BLOCK_COLUMNS = 36
DATA_COLUMNS = 32
LANES = 16
POSITIONS = 36
FRAME_BITS = Z * BLOCK_COLUMNS
DATA_BITS = Z * DATA_COLUMNS
CHECKS = Z * BLOCK_ROWS

FRAME_BEATS = FRAME_BITS // 16
DATA_BEATS = DATA_BITS // 64

LOOP_WRITE_DELAY = 9
REREAD_GAP = 10
CLOSING_BUBBLE = 14
PLANNER_CYCLES_MAX = 36 * 36 + 16

PACKET_FRAME = 1
PACKET_CONFIG = 2

REGISTER_LIMIT = 144
REGISTER_THRESHOLDS = 145
REGISTER_WINDOW = 146

DEFAULT_LIMIT = 16
DEFAULT_THRESHOLDS = (2, 3, 3, 4)
DEFAULT_WINDOW = 2

# Status flag at one check in eight
HIGH_ERROR_WEIGHT = 288


# Code

def default_shifts():
    a = (1, 3, 7, 11)
    c = (0, 101, 233, 419)
    shifts = np.zeros((BLOCK_ROWS, BLOCK_COLUMNS), dtype=np.int64)
    for j in range(BLOCK_COLUMNS):
        b = (13 * j) % 72 + 72 * ((5 * j) % 8)
        for i in range(BLOCK_ROWS):
            shifts[i, j] = (a[i] * b + c[i]) % Z
    return shifts


def four_cycles(shifts):
    """Every (i1, i2, j1, j2) that closes a 4-cycle, by direct search."""
    shifts = np.asarray(shifts)
    found = []
    for i1 in range(BLOCK_ROWS):
        for i2 in range(i1 + 1, BLOCK_ROWS):
            difference = (shifts[i1] - shifts[i2]) % Z
            for j1 in range(BLOCK_COLUMNS):
                for j2 in range(j1 + 1, BLOCK_COLUMNS):
                    if difference[j1] == difference[j2]:
                        found.append((i1, i2, j1, j2))
    return found


def check_index(shifts):
    """Check of block row i met by variable x of column j, as [j, i, x]."""
    x = np.arange(Z)
    shifts = np.asarray(shifts)
    return (x[None, None, :] + shifts.T[:, :, None]) % Z


def syndrome_of(bits, shifts):
    """Syndrome (4, 576) of a frame's bits given as (36, 576) or flat."""
    bits = np.asarray(bits, dtype=np.uint8).reshape(BLOCK_COLUMNS, Z)
    syndrome = np.zeros((BLOCK_ROWS, Z), dtype=np.uint8)
    for i in range(BLOCK_ROWS):
        for j in range(BLOCK_COLUMNS):
            syndrome[i] ^= np.roll(bits[j], int(shifts[i][j]))
    return syndrome


def parity_matrix(shifts, columns):
    """Dense block of H over the given block columns, rows in check order."""
    matrix = np.zeros((CHECKS, Z * len(columns)), dtype=np.uint8)
    x = np.arange(Z)
    for n, j in enumerate(columns):
        for i in range(BLOCK_ROWS):
            matrix[i * Z + (x + int(shifts[i][j])) % Z, n * Z + x] = 1
    return matrix


def four_cycle_free_shifts(rng):
    """Random table without 4-cycles, built column by column."""
    shifts = np.zeros((BLOCK_ROWS, BLOCK_COLUMNS), dtype=np.int64)
    for j in range(BLOCK_COLUMNS):
        while True:
            shifts[:, j] = rng.integers(0, Z, BLOCK_ROWS)
            if not _closes_four_cycle(shifts, j):
                break
    return shifts


def _closes_four_cycle(shifts, j):
    for i1 in range(BLOCK_ROWS):
        for i2 in range(i1 + 1, BLOCK_ROWS):
            difference = (shifts[i1, :j + 1] - shifts[i2, :j + 1]) % Z
            if np.any(difference[:j] == difference[j]):
                return True
    return False


def worst_case_shifts(rng, four_cycle_free=True):
    """Table whose every column j >= 1 finds no legal start without a bubble.

    The four rows are given start offsets A(i) = r(i,j-1) + ks(j-1) - r(i,j) that are odd and 10, 10, 8 apart,
    so their forbidden windows of 9 starts cover all 18 even starts at b = 0.
    """
    shifts = np.zeros((BLOCK_ROWS, BLOCK_COLUMNS), dtype=np.int64)
    shifts[:, 0] = rng.integers(0, Z, BLOCK_ROWS)
    start = 0
    for j in range(1, BLOCK_COLUMNS):
        r_previous = shifts[:, j - 1] % 36
        while True:
            offsets = (2 * rng.integers(0, 18) + 1 + rng.permutation([0, 10, 20, 28])) % 36
            r = (r_previous + start - offsets) % 36
            q = rng.integers(0, 16, BLOCK_ROWS)
            shifts[:, j] = 36 * q + r
            if four_cycle_free and _closes_four_cycle(shifts, j):
                continue
            if not any(start_is_legal(shifts % 36, j, start, candidate, 0) for candidate in range(0, POSITIONS, 2)):
                break
        start = next(candidate for candidate in range(0, POSITIONS, 2)
                     if start_is_legal(shifts % 36, j, start, candidate, 2))
    return shifts


# Encoder

def _gauss_jordan(matrix):
    """Reduce [matrix | I] over GF(2); return pivot columns and the transform rows."""
    rows, columns = matrix.shape
    augmented = np.concatenate([matrix, np.eye(rows, dtype=np.uint8)], axis=1)
    width = augmented.shape[1]
    padded = np.zeros((rows, (width + 63) // 64 * 64), dtype=np.uint8)
    padded[:, :width] = augmented
    packed = np.packbits(padded, axis=1, bitorder="little").view(np.uint64)
    pivots = []
    row = 0
    for column in range(columns):
        word, bit = divmod(column, 64)
        has_bit = ((packed[:, word] >> np.uint64(bit)) & np.uint64(1)).astype(bool)
        candidates = np.nonzero(has_bit[row:])[0]
        if candidates.size == 0:
            continue
        pivot = row + candidates[0]
        if pivot != row:
            packed[[row, pivot]] = packed[[pivot, row]]
            has_bit[[row, pivot]] = has_bit[[pivot, row]]
        has_bit[row] = False
        packed[has_bit] ^= packed[row]
        pivots.append(column)
        row += 1
        if row == rows:
            break
    unpacked = np.unpackbits(packed.view(np.uint8), axis=1, bitorder="little")[:, :width]
    transform = unpacked[:len(pivots), columns:]
    return pivots, transform


class Encoder:
    """Encoder by elimination over the parity columns 32 to 35, then the data columns from the last bit down.

    Parity bits without a pivot are free and set to 0. Where H has a higher rank than its parity columns, the
    last data bits take the remaining pivots and are set by the encoder (`dependent`); the default table needs none.
    """

    def __init__(self, shifts):
        self.shifts = np.array(shifts, dtype=np.int64)
        parity_bits = Z * (BLOCK_COLUMNS - DATA_COLUMNS)
        parity = parity_matrix(self.shifts, range(DATA_COLUMNS, BLOCK_COLUMNS))
        data = parity_matrix(self.shifts, range(DATA_COLUMNS))[:, ::-1]
        pivots, transform = _gauss_jordan(np.concatenate([parity, data], axis=1))
        self.transform = transform.astype(np.int32)
        self.pivots = [DATA_BITS + column if column < parity_bits else DATA_BITS - 1 - (column - parity_bits)
                       for column in pivots]
        self.rank = len(pivots)
        self.free = sorted(set(range(parity_bits)) - {column for column in pivots if column < parity_bits})
        self.dependent = sorted(column for column in self.pivots if column < DATA_BITS)

    def encode(self, data_bits):
        codeword = np.zeros(FRAME_BITS, dtype=np.uint8)
        codeword[:DATA_BITS] = np.asarray(data_bits, dtype=np.uint8).reshape(-1)
        codeword[self.dependent] = 0
        syndrome = syndrome_of(codeword, self.shifts).reshape(-1).astype(np.int32)
        codeword[self.pivots] = (self.transform @ syndrome) & 1
        if syndrome_of(codeword, self.shifts).any():
            raise AssertionError("encoded word fails a check")
        return codeword


_encoders = {}


def encoder_for(shifts):
    key = np.asarray(shifts, dtype=np.int64).tobytes()
    if key not in _encoders:
        _encoders[key] = Encoder(shifts)
    return _encoders[key]


# Channel

CLEAN_MAGNITUDES = (0.02, 0.06, 0.17, 0.75)
ERROR_MAGNITUDES = (0.30, 0.40, 0.20, 0.10)


def channel_llrs(codeword, rng, errors, clean=CLEAN_MAGNITUDES, wrong=ERROR_MAGNITUDES, positions=None):
    """3-bit sign-magnitude LLRs of a codeword with `errors` wrong signs.

    Correct bits draw their magnitude from `clean`, wrong ones from `wrong` (weights of 0..3).
    """
    codeword = np.asarray(codeword, dtype=np.uint8)
    sign = codeword.copy()
    if positions is None:
        positions = rng.choice(codeword.size, size=errors, replace=False)
    positions = np.asarray(positions, dtype=np.int64)
    magnitude = rng.choice(4, size=codeword.size, p=np.asarray(clean) / np.sum(clean))
    magnitude[positions] = rng.choice(4, size=positions.size, p=np.asarray(wrong) / np.sum(wrong))
    sign[positions] ^= 1
    return ((sign.astype(np.int64) << 2) | magnitude).astype(np.uint8)


# Configuration

@dataclass
class Config:
    shifts: np.ndarray = field(default_factory=default_shifts)
    limit: int = DEFAULT_LIMIT
    thresholds: tuple = DEFAULT_THRESHOLDS
    window: int = DEFAULT_WINDOW

    def copy(self):
        return Config(self.shifts.copy(), self.limit, tuple(self.thresholds), self.window)

    def write(self, address, value):
        value &= 0xFFFF
        if address < BLOCK_ROWS * BLOCK_COLUMNS:
            i, j = divmod(address, BLOCK_COLUMNS)
            q = (value >> 6) & 0xF
            r = min(value & 0x3F, POSITIONS - 1)
            self.shifts[i, j] = 36 * q + r
        elif address == REGISTER_LIMIT:
            self.limit = max(value & 0x3F, 1)
        elif address == REGISTER_THRESHOLDS:
            self.thresholds = tuple(max((value >> (3 * m)) & 0x7, 1) for m in range(4))
        elif address == REGISTER_WINDOW:
            self.window = max(value & 0xF, 1)


def shift_register(shift):
    q, r = divmod(int(shift), 36)
    return (q << 6) | r


def threshold_register(thresholds):
    return sum((t & 7) << (3 * m) for m, t in enumerate(thresholds))


def config_writes(config):
    """Register writes that load a whole configuration."""
    writes = [(36 * i + j, shift_register(config.shifts[i, j]))
              for i in range(BLOCK_ROWS) for j in range(BLOCK_COLUMNS)]
    writes.append((REGISTER_LIMIT, config.limit))
    writes.append((REGISTER_THRESHOLDS, threshold_register(config.thresholds)))
    writes.append((REGISTER_WINDOW, config.window))
    return writes


# Schedule planner

def start_is_legal(r, j, previous_start, start, bubble):
    """Rule for the start of column j after column j - 1 with a bubble."""
    if (start - previous_start - bubble) % 2:
        return False
    for i in range(BLOCK_ROWS):
        e = (r[i][j - 1] + previous_start - r[i][j] - start) % POSITIONS
        if e != 0 and e < REREAD_GAP - bubble:
            return False
    return True


def plan_schedule(shifts):
    """Start position ks(j) and bubble b(j) of every column."""
    r = np.asarray(shifts) % 36
    starts = [0]
    bubbles = [0]
    for j in range(1, BLOCK_COLUMNS):
        choice = None
        for bubble in (0, 2):
            for start in range(0, POSITIONS, 2):
                if start_is_legal(r, j, starts[-1], start, bubble):
                    choice = (start, bubble)
                    break
            if choice:
                break
        if choice is None:
            raise RuntimeError(f"no legal start for column {j}")
        starts.append(choice[0])
        bubbles.append(choice[1])
    return starts, bubbles


def plan_schedules(shift_tables):
    """Planner over a batch of tables (N, 4, 36) at once; same choice as plan_schedule."""
    r = np.asarray(shift_tables) % 36
    count = r.shape[0]
    starts = np.zeros((count, BLOCK_COLUMNS), dtype=np.int64)
    bubbles = np.zeros((count, BLOCK_COLUMNS), dtype=np.int64)
    candidates = np.arange(0, POSITIONS, 2)
    for j in range(1, BLOCK_COLUMNS):
        base = r[:, :, j - 1] + starts[:, j - 1, None] - r[:, :, j]
        e = (base[:, :, None] - candidates[None, None, :]) % POSITIONS
        chosen = np.full(count, -1)
        chosen_bubble = np.full(count, -1)
        for bubble in (0, 2):
            legal = ((e == 0) | (e >= REREAD_GAP - bubble)).all(axis=1)
            open_rows = chosen < 0
            has = legal.any(axis=1) & open_rows
            first = np.argmax(legal, axis=1)
            chosen[has] = candidates[first[has]]
            chosen_bubble[has] = bubble
        if (chosen < 0).any():
            raise RuntimeError(f"no legal start for column {j}")
        starts[:, j] = chosen
        bubbles[:, j] = chosen_bubble
    return starts, bubbles


def iteration_cycles(bubbles):
    return POSITIONS * BLOCK_COLUMNS + int(np.sum(bubbles[1:])) + CLOSING_BUBBLE


# Loop schedule simulation

def schedule_reads(shifts, starts, bubbles, passes=2, gaps=None):
    """Cycle-by-cycle reads of the loop over back-to-back passes.

    Returns per cycle the RF row read in each block row (-1 when idle) and the sign bank read.
    `gaps` gives the idle cycles after each pass (default the closing bubble).
    """
    r = np.asarray(shifts) % 36
    if gaps is None:
        gaps = [CLOSING_BUBBLE] * passes
    length = passes * (POSITIONS * BLOCK_COLUMNS + 2 * BLOCK_COLUMNS) + sum(gaps) + 64
    rows = np.full((length, BLOCK_ROWS), -1, dtype=np.int64)
    banks = np.full(length, -1, dtype=np.int64)
    last_reads = []
    t = 0
    for number in range(passes):
        for j in range(BLOCK_COLUMNS):
            if j:
                t += bubbles[j]
            for n in range(POSITIONS):
                position = (starts[j] + n) % POSITIONS
                rows[t] = (position + r[:, j]) % POSITIONS
                banks[t] = position % 2
                t += 1
        last_reads.append(t - 1)
        t += gaps[number]
    return rows[:t], banks[:t], last_reads


def rf_conflicts(rows):
    """Reads of an RF row while its write (9 cycles after its read) is pending."""
    conflicts = []
    for lag in range(1, REREAD_GAP):
        same = (rows[lag:] == rows[:-lag]) & (rows[lag:] >= 0)
        for t, i in zip(*np.nonzero(same)):
            conflicts.append((int(t + lag), int(i), int(rows[t + lag, i]), lag))
    return conflicts


def bank_conflicts(banks):
    """Cycles in which one sign bank is both read and written."""
    reads = banks[LOOP_WRITE_DELAY:]
    writes = banks[:-LOOP_WRITE_DELAY]
    clash = (reads >= 0) & (reads == writes)
    return [int(t) + LOOP_WRITE_DELAY for t in np.nonzero(clash)[0]]


def schedule_conflicts_batch(shift_tables, starts, bubbles, passes=2):
    """RF and bank conflict counts per table for a batch, simulated cycle by cycle."""
    r = np.asarray(shift_tables) % 36
    count = r.shape[0]
    n = np.arange(POSITIONS)
    column_start = POSITIONS * np.arange(BLOCK_COLUMNS)[None, :] + np.cumsum(bubbles, axis=1)
    pass_length = column_start[:, -1] + POSITIONS + CLOSING_BUBBLE
    length = int(passes * pass_length.max())
    rows = np.full((count, length, BLOCK_ROWS), -1, dtype=np.int16)
    banks = np.full((count, length), -1, dtype=np.int8)
    table = np.arange(count)[:, None, None]
    positions = (starts[:, :, None] + n[None, None, :]) % POSITIONS
    for number in range(passes):
        times = number * pass_length[:, None, None] + column_start[:, :, None] + n[None, None, :]
        banks[table, times] = positions % 2
        for i in range(BLOCK_ROWS):
            rows[table, times, i] = (positions + r[:, i, :, None]) % POSITIONS
    rf = np.zeros(count, dtype=np.int64)
    for lag in range(1, REREAD_GAP):
        same = (rows[:, lag:] == rows[:, :-lag]) & (rows[:, lag:] >= 0)
        rf += same.sum(axis=(1, 2))
    reads = banks[:, LOOP_WRITE_DELAY:]
    writes = banks[:, :-LOOP_WRITE_DELAY]
    bank = ((reads >= 0) & (reads == writes)).sum(axis=1)
    return rf, bank


# Decoder

@dataclass
class FrameResult:
    decisions: np.ndarray
    passes: int
    passed: bool
    first_minsum: int
    kinds: str
    flips: list
    unsatisfied: list
    weight: int = 0

    @property
    def switched(self):
        return self.first_minsum != 0

    @property
    def data_bits(self):
        return self.decisions[:DATA_COLUMNS].reshape(-1)


class Decoder:
    def __init__(self, config):
        self.config = config.copy()
        self.shifts = self.config.shifts
        self.gather = check_index(self.shifts)
        self.rows = np.arange(BLOCK_ROWS)[:, None]
        self.thresholds = np.array(self.config.thresholds)

    def decode(self, llrs):
        # Split the LLRs and build the channel-syndrome preload
        llrs = np.asarray(llrs, dtype=np.int64).reshape(BLOCK_COLUMNS, Z)
        self.sign = (llrs >> 2) & 1
        self.magnitude = llrs & 3
        self.value = np.where(self.sign == 1, -self.magnitude, self.magnitude)
        self.preload = syndrome_of(self.sign, self.shifts).astype(np.int64)
        self.weight = int(self.preload.sum())

        shape = (BLOCK_ROWS, Z)
        self.min1 = np.zeros(shape, dtype=np.int64)
        self.min2 = np.zeros(shape, dtype=np.int64)
        self.index = np.zeros(shape, dtype=np.int64)
        self.parity = np.zeros(shape, dtype=np.int64)
        self.syndrome = np.zeros(shape, dtype=np.int64)
        self.edges = np.zeros((BLOCK_COLUMNS, BLOCK_ROWS, Z), dtype=np.int64)
        self.decision = np.zeros((BLOCK_COLUMNS, Z), dtype=np.int64)

        # Run passes until the mode controller ends the frame
        limit = self.config.limit
        kinds = []
        flips = []
        unsatisfied = []
        stall = 0
        first_minsum = 0
        kind = "F"
        seeded = False
        number = 1
        while True:
            kinds.append(kind)
            if kind == "F":
                flipped = self.flipping_pass(number == 1)
                flips.append(flipped)
            else:
                self.minsum_pass(kind == "D", seeded)
                flips.append(0)
            syndrome_weight = int(self.syndrome.sum())
            unsatisfied.append(syndrome_weight)
            zero = syndrome_weight == 0

            # Choose the next pass
            if kind == "F":
                if zero:
                    passed = True
                    break
                if number == limit:
                    passed = False
                    break
                if number >= 2:
                    stall = stall + 1 if flips[-1] >= flips[-2] else 0
                if stall >= self.config.window:
                    first_minsum = number + 1
                    kind = "D" if number + 1 == limit else "M"
                    seeded = True
                else:
                    kind = "F"
            elif kind == "M":
                kind = "D" if zero or number + 1 == limit else "M"
                seeded = False
            else:
                if zero:
                    passed = True
                    break
                if number == limit:
                    passed = False
                    break
                kind = "D" if number + 1 == limit else "M"
                seeded = True
            number += 1

        decisions = self.decision.astype(np.uint8)
        if bool(syndrome_of(decisions, self.shifts).any()) == passed:
            raise AssertionError("status disagrees with the syndrome of the decisions")
        return FrameResult(decisions, number, passed, first_minsum, "".join(kinds), flips, unsatisfied,
                           self.weight)

    def flipping_pass(self, first):
        rows = self.rows
        flipped = 0
        for j in range(BLOCK_COLUMNS):
            checks = self.gather[j]
            magnitude = self.magnitude[j]
            if first and j == 0:
                syndrome = self.preload[rows, checks]
            else:
                syndrome = self.syndrome[rows, checks]
            # Flip by the threshold rule
            old = self.sign[j] if first else self.decision[j]
            unsatisfied = syndrome.sum(axis=0)
            flip = (unsatisfied >= self.thresholds[magnitude]).astype(np.int64)
            new = old ^ flip
            self.decision[j] = new
            flipped += int(flip.sum())

            # Rebuild the min-sum fields afresh from column 0
            self.syndrome[rows, checks] = syndrome ^ flip
            if j == 0:
                self.min1[rows, checks] = magnitude
                self.min2[rows, checks] = 3
                self.index[rows, checks] = 0
                self.parity[rows, checks] = new
            else:
                min1 = self.min1[rows, checks]
                min2 = self.min2[rows, checks]
                lower = magnitude < min1
                second = ~lower & (magnitude < min2)
                self.min2[rows, checks] = np.where(lower, min1, np.where(second, magnitude, min2))
                self.min1[rows, checks] = np.where(lower, magnitude, min1)
                self.index[rows, checks] = np.where(lower, j, self.index[rows, checks])
                self.parity[rows, checks] = self.parity[rows, checks] ^ new
        return flipped

    def decide(self, total, j):
        """Decisions of column j from its min-sum sums: a sum of 0 decides the LLR's sign bit, so that it keeps the
        channel's hard decision."""
        return np.where(total == 0, self.sign[j], (total < 0).astype(np.int64))

    def minsum_pass(self, decide, seeded):
        rows = self.rows
        for j in range(BLOCK_COLUMNS):
            checks = self.gather[j]
            min1 = self.min1[rows, checks]
            min2 = self.min2[rows, checks]
            index = self.index[rows, checks]
            parity = self.parity[rows, checks]
            syndrome = self.syndrome[rows, checks]

            # Take the edge signs from the decisions in a seeded pass
            if seeded:
                old = np.broadcast_to(self.decision[j], (BLOCK_ROWS, Z))
                parity_in = syndrome if j == 0 else parity
            else:
                old = self.edges[j]
                parity_in = parity
            own = index == j
            magnitude = np.maximum(np.where(own, min2, min1) - 1, 0)
            c2v = np.where((parity_in ^ old) == 1, -magnitude, magnitude)
            total = self.value[j] + c2v.sum(axis=0)
            decision = self.decide(total, j)
            v2c = np.clip(total[None, :] - c2v, -3, 3)
            new = (v2c < 0).astype(np.int64)
            new_magnitude = np.abs(v2c)

            # Replace the contribution in place; min2's column is not kept, so a rise can be lost
            lower = ~own & (new_magnitude < min1)
            second = ~own & ~lower & (new_magnitude < min2)
            self.parity[rows, checks] = parity_in ^ old ^ new
            self.min1[rows, checks] = np.where(own, np.minimum(new_magnitude, min2),
                                               np.where(lower, new_magnitude, min1))
            self.min2[rows, checks] = np.where(own, np.maximum(new_magnitude, min2),
                                               np.where(lower, min1, np.where(second, new_magnitude, min2)))
            self.index[rows, checks] = np.where(own | lower, j, index)
            self.syndrome[rows, checks] = decision if j == 0 else syndrome ^ decision

            if decide:
                self.decision[j] = decision
            else:
                self.edges[j] = new


def decode(llrs, config=None):
    return Decoder(config or Config()).decode(llrs)


# Status word and output beats

def pack_status(tag, passes, passed, switched, first_minsum, length_error, weight):
    return ((tag & 0xFFFF)
            | (passes & 0x3F) << 16
            | int(bool(passed)) << 22
            | int(bool(switched)) << 23
            | (first_minsum & 0x3F) << 24
            | int(bool(length_error)) << 30
            | int(weight >= HIGH_ERROR_WEIGHT) << 31
            | (weight & 0xFFF) << 32)


def unpack_status(word):
    return {
        "tag": word & 0xFFFF,
        "passes": (word >> 16) & 0x3F,
        "passed": (word >> 22) & 1,
        "switched": (word >> 23) & 1,
        "first_minsum": (word >> 24) & 0x3F,
        "length_error": (word >> 30) & 1,
        "high_error": (word >> 31) & 1,
        "weight": (word >> 32) & 0xFFF,
        "reserved": word >> 44,
    }


def data_beats(data_bits):
    bits = np.asarray(data_bits, dtype=np.uint8).reshape(DATA_BEATS, 64)
    packed = np.packbits(bits, axis=1, bitorder="little").view("<u8").reshape(-1)
    return [int(word) for word in packed]


# Input packets

def header(kind, tag=0):
    return (kind & 0xF) << 44 | (tag & 0xFFFF)


def llr_beats(llrs):
    llrs = np.asarray(llrs, dtype=np.uint64).reshape(-1, 16)
    shifts = (3 * np.arange(16)).astype(np.uint64)
    return [int(word) for word in np.bitwise_or.reduce(llrs << shifts, axis=1)]


def frame_packet(tag, llrs, beats=FRAME_BEATS, filler=None):
    """Frame packet with `beats` payload beats; extra beats past 1,296 come from `filler`."""
    payload = llr_beats(llrs)[:beats]
    if beats > FRAME_BEATS:
        filler = filler or (lambda n: (0x5A5A5A5A5A5A * (n + 1)) & (2**48 - 1))
        payload += [filler(n) for n in range(beats - FRAME_BEATS)]
    packet = [header(PACKET_FRAME, tag)] + payload
    return [(int(n == len(packet) - 1), word) for n, word in enumerate(packet)]


def config_packet(writes, tag=0):
    packet = [header(PACKET_CONFIG, tag)] + [(address & 0xFF) << 40 | (value & 0xFFFF) for address, value in writes]
    return [(int(n == len(packet) - 1), word) for n, word in enumerate(packet)]


def other_packet(kind, payload, tag=0):
    packet = [header(kind, tag)] + list(payload)
    return [(int(n == len(packet) - 1), word) for n, word in enumerate(packet)]


def payload_llrs(payload):
    """LLRs of a frame packet's payload, padded with zeros or cut at 1,296 beats."""
    llrs = np.zeros((FRAME_BEATS, 16), dtype=np.uint8)
    kept = list(payload)[:FRAME_BEATS]
    if kept:
        words = np.array(kept, dtype=np.uint64)[:, None]
        llrs[:len(kept)] = (words >> (3 * np.arange(16)).astype(np.uint64)) & np.uint64(7)
    return llrs.reshape(-1), len(payload) != FRAME_BEATS


# Stream

@dataclass
class FrameRecord:
    tag: int
    length_error: bool
    result: FrameResult
    config: Config
    status: int
    weight: int


def packets(beats):
    """Split a beat stream into (header, payload) pairs; a trailing open packet is dropped."""
    current = None
    for last, word in beats:
        if current is None:
            current = (word, [])
        else:
            current[1].append(word)
        if last:
            yield current
            current = None


def run_stream(beats, config=None):
    """Output beats (last, data) of an input beat stream, and a record of every frame."""
    config = (config or Config()).copy()
    output = []
    records = []
    for head, payload in packets(beats):
        kind = (head >> 44) & 0xF
        if kind == PACKET_FRAME:
            tag = head & 0xFFFF
            llrs, length_error = payload_llrs(payload)
            result = decode(llrs, config)
            status = pack_status(tag, result.passes, result.passed, result.switched,
                                 result.first_minsum, length_error, result.weight)
            output += [(0, word) for word in data_beats(result.data_bits)]
            output.append((1, status))
            records.append(FrameRecord(tag, length_error, result, config.copy(), status, result.weight))
        elif kind == PACKET_CONFIG:
            for word in payload:
                config.write((word >> 40) & 0xFF, word & 0xFFFF)
            plan_schedule(config.shifts)
    return output, records, config


# Frame outcomes

def _trial(task):
    seed, errors, number, config, channel = task
    rng = np.random.default_rng((seed, errors, number))
    codeword = encoder_for(config.shifts).encode(rng.integers(0, 2, DATA_BITS))
    result = decode(channel_llrs(codeword, rng, errors, **channel), config)
    wrong = result.passed and bool((result.decisions.reshape(-1) != codeword).any())
    undone = any(kind == "D" and result.kinds[p - 1] == "M" and result.unsatisfied[p - 1] == 0
                 and result.unsatisfied[p] > 0 for p, kind in enumerate(result.kinds))
    return result.passed, wrong, result.switched, result.passes, undone


def measure(error_counts, frames, seed=1, configs=None, channel=None, processes=4):
    """Frame outcomes over random frames for each configuration and error count.

    Every configuration sees the same frames, drawn from (seed, errors, frame number).
    """
    configs = configs or {"hybrid": Config(), "flipping": Config(window=15)}
    channel = channel or {}
    tasks = [(seed, errors, number, config, channel)
             for errors in error_counts for config in configs.values() for number in range(frames)]
    if processes > 1:
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            outcomes = pool.map(_trial, tasks, chunksize=4)
    else:
        outcomes = [_trial(task) for task in tasks]
    rows = []
    for n, (errors, name) in enumerate((e, name) for e in error_counts for name in configs):
        passed, wrong, switched, passes, undone = zip(*outcomes[n * frames:(n + 1) * frames])
        rows.append({"errors": errors, "decoder": name, "frames": frames, "failed": frames - sum(passed),
                     "miscorrected": sum(wrong), "switched": sum(switched), "undone": sum(undone),
                     "mean_passes": sum(passes) / frames})
    return rows


def format_measurement(rows):
    lines = [f"{'errors':>6} {'decoder':>9} {'frames':>6} {'failed':>6} {'FER':>6} {'wrong':>5} "
             f"{'switched':>8} {'undone':>6} {'passes':>6}"]
    for row in rows:
        lines.append(f"{row['errors']:>6} {row['decoder']:>9} {row['frames']:>6} {row['failed']:>6} "
                     f"{row['failed'] / row['frames']:>6.3f} {row['miscorrected']:>5} {row['switched']:>8} "
                     f"{row['undone']:>6} {row['mean_passes']:>6.2f}")
    return "\n".join(lines)
