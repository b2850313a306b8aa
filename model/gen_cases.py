# Testbench vector generator

import argparse
import pathlib
import sys
import textwrap
import time

import numpy as np

import ldpc_model as model
from ldpc_model import Config

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

CYCLE_BUDGET = 70_000
OUTPUT_CYCLES = 32 * (36 + 9) + 1

SOFT = dict(clean=model.CLEAN_MAGNITUDES, wrong=model.ERROR_MAGNITUDES)
FIRM = dict(clean=(0.0, 0.0, 0.02, 0.98), wrong=model.ERROR_MAGNITUDES)
HARD = dict(clean=(0.0, 0.0, 0.0, 1.0), wrong=model.ERROR_MAGNITUDES)
SOFT_LOW = dict(clean=(0.002, 0.004, 0.02, 0.974), wrong=model.ERROR_MAGNITUDES)
ERASED = dict(clean=(0.03, 0.0, 0.0, 0.97), wrong=model.ERROR_MAGNITUDES)
HARD_READ = dict(clean=(1.0, 0.0, 0.0, 0.0), wrong=(1.0, 0.0, 0.0, 0.0))
CHANNELS = {"soft": SOFT, "soft low": SOFT_LOW, "firm": FIRM, "hard": HARD, "erased": ERASED,
            "hard read": HARD_READ}
MINSUM_ERRORS = [100, 120, 140]


# Frame search

class Search:
    """Seeded random frames, tried in turn until the decoder gives the wanted outcome.

    Candidate n of a search draws everything from the seed pair (seed, n), so a rare frame found offline is
    reached again by starting at its candidate number.
    """

    def __init__(self, seed):
        self.seed = seed
        self.next = 0

    def find(self, config, want, errors, channel=SOFT, shifts=None, limit=None, tries=400, start=None,
             decoder=model.Decoder):
        shifts = config.shifts if shifts is None else shifts
        encoder = model.encoder_for(shifts)
        quick = config.copy()
        if limit:
            quick.limit = limit
        if start is not None:
            self.next = start
        for _ in range(tries):
            rng = np.random.default_rng((self.seed, self.next))
            self.next += 1
            count = int(rng.choice(errors)) if np.ndim(errors) else errors
            codeword = encoder.encode(rng.integers(0, 2, model.DATA_BITS))
            llrs = model.channel_llrs(codeword, rng, count, **channel)
            if limit and not want(decoder(quick).decode(llrs)):
                continue
            result = decoder(config).decode(llrs)
            if want(result):
                return llrs
        raise RuntimeError(f"no frame with the wanted outcome in search {self.seed} up to {self.next}")


def kinds_are(kinds, passed=True):
    return lambda result: result.kinds == kinds and result.passed == passed


class CountingDecoder(model.Decoder):
    """Decoder that also counts, for each flipping pass, the cycles in which all 16 lanes flip."""

    def decode(self, llrs):
        self.full_cycles = []
        result = super().decode(llrs)
        result.full_cycles = self.full_cycles
        return result

    def flipping_pass(self, first):
        old = (self.sign if first else self.decision).copy()
        flipped = super().flipping_pass(first)
        lanes = (old ^ self.decision).reshape(model.BLOCK_COLUMNS, model.LANES, model.POSITIONS).sum(axis=1)
        self.full_cycles.append(int((lanes == model.LANES).sum()))
        return flipped


def stall_hinges_on_full_cycles(result):
    """True when a stall comparison of the frame would go the other way without the cycles that flip 16 lanes."""
    for p in range(1, min(len(result.full_cycles), len(result.kinds) - 1)):
        later = result.flips[p] >= result.flips[p - 1]
        reduced = result.flips[p] - 16 * result.full_cycles[p] >= result.flips[p - 1] - 16 * result.full_cycles[p - 1]
        if later != reduced:
            return True
    return False


def clean_codeword(shifts, rng):
    codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
    return (codeword.astype(np.uint8) << 2) | 3


def returning_shifts(rng):
    """4-cycle-free table whose every column j >= 1 has one legal start without a bubble, at which row j mod 4
    meets its words again exactly 36 cycles later (e = 0).

    The other three rows get odd start offsets 11, 21 and 27 above the returning row's, so their forbidden windows
    cover the other 17 even starts.
    """
    shifts = np.zeros((model.BLOCK_ROWS, model.BLOCK_COLUMNS), dtype=np.int64)
    shifts[:, 0] = rng.integers(0, model.Z, model.BLOCK_ROWS)
    start = 0
    for j in range(1, model.BLOCK_COLUMNS):
        returning = j % model.BLOCK_ROWS
        others = [i for i in range(model.BLOCK_ROWS) if i != returning]
        while True:
            offsets = np.zeros(model.BLOCK_ROWS, dtype=np.int64)
            offsets[returning] = 2 * rng.integers(0, 18)
            offsets[others] = (offsets[returning] + rng.permutation([11, 21, 27])) % model.POSITIONS
            r = (shifts[:, j - 1] % 36 + start - offsets) % model.POSITIONS
            shifts[:, j] = 36 * rng.integers(0, 16, model.BLOCK_ROWS) + r
            if not model._closes_four_cycle(shifts, j):
                break
        legal = [candidate for candidate in range(0, model.POSITIONS, 2)
                 if model.start_is_legal(shifts % 36, j, start, candidate, 0)]
        if legal != [offsets[returning]]:
            raise RuntimeError(f"column {j} of the returning table has the starts {legal}")
        start = legal[0]
    return shifts


# Cases

def case_workload():
    search = Search(1001)
    beats = []
    for n in range(8):
        llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
        beats += model.frame_packet(0x1000 + n, llrs)
    return beats, "Eight frames of different data back to back, each converging in exactly three flipping passes " \
                  "with the default configuration."


def case_minsum():
    beats = model.config_packet([(model.REGISTER_WINDOW, 1)])
    config = Config(window=1)
    llrs = Search(2003).find(config, kinds_are("FFFMD"), errors=MINSUM_ERRORS, channel=HARD, start=720, tries=1)
    beats += model.frame_packet(0x2000, llrs)

    # Decision pass 6 of this frame fails below the limit, and min-sum resumes from its decisions
    llrs = Search(12012).find(config, kinds_are("FFFFMDMMMMMMMMMD", passed=False), errors=[80, 100, 120, 140],
                              channel=FIRM, start=212, tries=1)
    beats += model.frame_packet(0x2001, llrs)

    llrs = Search(2002).find(config, kinds_are("FFFMMD"), errors=MINSUM_ERRORS, channel=FIRM, start=1770, tries=1)
    beats += model.frame_packet(0x2002, llrs)
    return beats, "A configuration packet that sets the stall window to 1, then three frames that stall and " \
                  "switch. The first converges in its first min-sum pass and ends on its decision pass (hard " \
                  "channel). The second converges in min-sum at pass 5, but its decision pass 6 fails below the " \
                  "limit, min-sum resumes from the decisions with a seeded pass 7, and the frame fails at the " \
                  "limit of 16 (firm channel). The third needs two min-sum passes before its decision pass (firm " \
                  "channel)."


def case_limits():
    search = Search(3003)
    beats = []
    flipping = Config(limit=4, window=15)
    beats += model.config_packet([(model.REGISTER_LIMIT, 4), (model.REGISTER_WINDOW, 15)])
    llrs = search.find(flipping, kinds_are("FFFF", passed=False), errors=[200, 260])
    beats += model.frame_packet(0x3000, llrs)

    minsum = Config(limit=7, window=1)
    beats += model.config_packet([(model.REGISTER_LIMIT, 7), (model.REGISTER_WINDOW, 1)])
    llrs = Search(2002).find(minsum, kinds_are("FFFFMDD", passed=False), errors=MINSUM_ERRORS, channel=FIRM,
                             start=213, tries=1)
    beats += model.frame_packet(0x3001, llrs)

    # Failing frames keep their min-sum passes busy with minima of 0 against 3 and new minima at every column.
    erased = Config(limit=8, window=1)
    beats += model.config_packet([(model.REGISTER_LIMIT, 8)])
    for n, (start, kinds) in enumerate(((9, "FFFFFMMD"), (24, "FFFFFMMD"), (26, "FFFFFFMD"))):
        llrs = Search(601).find(erased, kinds_are(kinds, passed=False), errors=100, channel=ERASED, start=start,
                                tries=1)
        beats += model.frame_packet(0x3003 + n, llrs)

    beats += model.config_packet(model.config_writes(Config()))
    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x3002, llrs)
    return beats, "A frame that fails at a limit of 4 in flipping mode (window 15), a frame that fails at a " \
                  "limit of 7 in min-sum mode (window 1, firm channel), three frames that fail at a limit of 8 " \
                  "after two or three min-sum passes (window 1, erased channel), then the whole default " \
                  "configuration written back and a frame decoded with it. The second frame's decision pass 6 " \
                  "fails below the limit, so pass 7 is a seeded decision pass. In the erased frames many checks " \
                  "hold a minimum of 0 against a second minimum of 3, so a check-to-variable message depends on " \
                  "the stored index, and the failing passes carry every difference into the decisions sent."


def case_config():
    rng = np.random.default_rng(4004)
    search = Search(4005)
    beats = []

    other = Config(shifts=model.four_cycle_free_shifts(rng))
    beats += model.config_packet(model.config_writes(other))
    for n in range(2):
        llrs = search.find(other, lambda r: r.passed and r.passes <= 3, errors=[60, 80])
        beats += model.frame_packet(0x4000 + n, llrs)

    worst = Config(shifts=model.worst_case_shifts(rng))
    beats += model.config_packet(model.config_writes(worst))
    for n in range(2):
        llrs = search.find(worst, lambda r: r.passed and r.passes <= 3, errors=[60, 80])
        beats += model.frame_packet(0x4002 + n, llrs)

    # Two more of three passes right behind 0x4003, so that the first of them is paced at 1,380 cycles an iteration
    worst_train = Search(4008)
    for n in range(2):
        llrs = worst_train.find(worst, kinds_are("FFF"), errors=[60, 80, 100], limit=4)
        beats += model.frame_packet(0x4009 + n, llrs)

    # Write every r as 36 to 63, so the table holds r = 35 throughout (equal shifts).
    clamped = Config(shifts=36 * rng.integers(0, 16, (4, 36)) + 35)
    writes = [(36 * i + j, (int(clamped.shifts[i, j]) // 36) << 6 | int(rng.integers(36, 64)))
              for i in range(4) for j in range(36)]
    beats += model.config_packet(writes)
    llrs = search.find(clamped, lambda r: r.passed and r.passes <= 3, errors=[10, 20])
    beats += model.frame_packet(0x4004, llrs)

    # Three frames back to back, so that the middle one's pace is checked
    returning = Config(shifts=returning_shifts(np.random.default_rng(4006)))
    beats += model.config_packet(model.config_writes(returning))
    train = Search(4007)
    for n in range(3):
        llrs = train.find(returning, kinds_are("FFF"), errors=[60, 80, 100], limit=4)
        beats += model.frame_packet(0x4006 + n, llrs)

    beats += model.config_packet(model.config_writes(Config()))
    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x4005, llrs)

    tables = (other, worst, clamped, returning)
    cycles = [model.iteration_cycles(model.plan_schedule(config.shifts)[1]) for config in tables]
    print(f"config: iterations of {', '.join(f'{count:,}' for count in cycles)} cycles")
    if cycles[1] != 1380:
        raise RuntimeError("the worst-case table does not need a bubble at every column")
    return beats, f"Two frames with another 4-cycle-free table ({cycles[0]:,} cycles an iteration), four with a " \
                  f"4-cycle-free table that needs a bubble of 2 before every column ({cycles[1]:,} cycles), the " \
                  f"last three of three passes, so the third is decoded back to back and its pace checked, " \
                  f"one with a table written with every r field at 36 or more, so every shift has r = 35 " \
                  f"({cycles[2]:,} cycles), three back to back with a 4-cycle-free table whose only start " \
                  f"without a bubble at every column has one row meet its words again after exactly 36 cycles " \
                  f"({cycles[3]:,} cycles), and one after the default table is written back."


def case_zeros():
    rng = np.random.default_rng(5005)
    search = Search(5006)
    zeros = Config(shifts=np.zeros((4, 36), dtype=np.int64), limit=1, thresholds=(1, 1, 1, 1), window=1)
    beats = model.config_packet([(address, 0) for address in range(147)])
    beats += model.frame_packet(0x5000, clean_codeword(zeros.shifts, rng))
    for n in range(2):
        llrs = search.find(zeros, lambda r: True, errors=[20, 60])
        beats += model.frame_packet(0x5001 + n, llrs)

    # Load the default shifts and a limit of 4, keeping the clamped thresholds and window of 1.
    default = Config()
    ones = Config(shifts=default.shifts.copy(), limit=4, thresholds=(1, 1, 1, 1), window=1)
    beats += model.config_packet(model.config_writes(default)[:144] + [(model.REGISTER_LIMIT, 4)])
    llrs = search.find(ones, lambda r: True, errors=[20])
    beats += model.frame_packet(0x5003, llrs)

    # With thresholds of 1 a pass flips most bits, and a few hundred cycles flip all 16 lanes.
    hinged = Search(5007)
    for n in range(2):
        llrs = hinged.find(ones, stall_hinges_on_full_cycles, errors=[10, 20, 40], channel=FIRM,
                           decoder=CountingDecoder, tries=40)
        beats += model.frame_packet(0x5004 + n, llrs)
    return beats, "A configuration packet that writes 0 to every register (limit, thresholds and window clamp " \
                  "to 1, all shifts 0), a clean frame and two noisy frames decoded with it, then the default " \
                  "shifts with a limit of 4 under the clamped thresholds and window, and three frames. The last " \
                  "two flip most of their bits in each pass, and their stall decision after pass 2 would go the " \
                  "other way if the cycles that flip all 16 lanes were left out of the flip counts."


def case_length():
    search = Search(6007)
    beats = []
    short_beats = 1290
    llrs = search.find(Config(), lambda r: r.passed and r.passes <= 3, errors=[10, 20], limit=4)
    padded, _ = model.payload_llrs(model.llr_beats(llrs)[:short_beats])
    if not model.decode(padded).passed:
        raise RuntimeError("short frame does not converge")
    beats += model.frame_packet(0x6000, llrs, beats=short_beats)

    llrs = search.find(Config(), kinds_are("FF"), errors=[40, 60], limit=4)
    beats += model.frame_packet(0x6001, llrs, beats=model.FRAME_BEATS + 7)
    beats += model.frame_packet(0x6002, llrs, beats=0)

    # Discard a packet whose payload looks like a frame header, and a header-only one.
    beats += model.other_packet(3, [model.header(model.PACKET_FRAME, 0x6FFF), 0x123456789ABC, 0xFFFFFFFFFFFF])
    beats += model.other_packet(0, [])

    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x6003, llrs)
    beats += hard_read_frames()
    return beats, f"A short frame packet ({short_beats} payload beats), a long one (1,303), a header-only frame " \
                  "packet, a type 3 packet whose payload starts with a frame header, a header-only type 0 " \
                  "packet, then a normal frame. Two frames of hard reads follow: every LLR has magnitude 0 and the " \
                  "sign of a codeword of the default table, except 8 and 4 wrong signs. The first does not " \
                  "converge in flipping mode and switches to min-sum, where every message and every sum is 0, so " \
                  "each decision is the LLR's sign; it runs to the limit of 16 and is reported failed with its " \
                  "channel hard decisions. Were a sum of 0 to decide 0, it would be reported passed with the " \
                  "all-zero word. The second converges in two flipping passes."


def case_reset():
    search = Search(7007)
    beats = []
    for n, kinds in enumerate(("FFF", "FF", "FFF")):
        llrs = search.find(Config(), kinds_are(kinds), errors=[40, 60, 80], limit=4)
        beats += model.frame_packet(0x7000 + n, llrs)
    return beats, "Three default-configuration frames. The testbench sends part of the stream, resets in the " \
                  "middle of traffic, and sends the whole stream again. The expected beats are those of the " \
                  "whole stream."


def case_stalls():
    search = Search(8008)
    beats = []
    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x8000, llrs)
    llrs = search.find(Config(), lambda r: r.switched and r.passed and r.passes <= 8, errors=[100, 120],
                       channel=FIRM, limit=8)
    beats += model.frame_packet(0x8001, llrs)
    llrs = search.find(Config(), kinds_are("FF"), errors=[40, 60], limit=4)
    beats += model.frame_packet(0x8002, llrs)
    llrs = search.find(Config(), kinds_are("F"), errors=[10, 20], limit=4)
    beats += model.frame_packet(0x8003, llrs)
    return beats, "Four default-configuration frames that the testbench sends with random input and output " \
                  "stalls. The second switches to min-sum after six flipping passes, while the output may still " \
                  "hold the first frame's field."


class ZeroSumDecoder(model.Decoder):
    """Decoder whose min-sum sum of 0 decides 0, as before release 3.3, to show what a case catches."""

    def decide(self, total, j):
        return (total < 0).astype(np.int64)


def hard_read_frames():
    """Two frames of hard reads: every LLR has magnitude 0 and a codeword's sign but a few wrong ones."""
    beats = []
    search = Search(11011)
    for n, errors in enumerate((8, 4)):
        switching = errors > 4
        want = (lambda r: r.switched) if switching else kinds_are("FF")
        llrs = search.find(Config(), want, errors=errors, channel=HARD_READ)
        result = model.decode(llrs)
        sent = (llrs.reshape(-1) >> 2) & 1
        if switching:
            old = ZeroSumDecoder(Config()).decode(llrs)
            if not (old.passed and not old.decisions.any()):
                raise RuntimeError(f"hard-read frame {n} is not sent as the all-zero word by a zero sum deciding 0")
            if result.passed:
                raise RuntimeError(f"hard-read frame {n} passes; the case wants it to fail at the limit")
            if (result.decisions.reshape(-1) != sent).any():
                raise RuntimeError(f"hard-read frame {n} fails with decisions other than its channel signs")
        elif not result.passed:
            raise RuntimeError(f"hard-read frame {n} does not converge")
        beats += model.frame_packet(0x6004 + n, llrs)
    return beats


def frame_of_weight(weight, config, rng):
    """Frame of a random codeword whose channel hard decisions leave exactly `weight` checks unsatisfied under the
    default table, and that converges in one or two passes.

    A wrong bit of block column 0 alone in its four checks adds 4. For a weight of 4 n + 2, a wrong bit of block
    column 1 shares its block row 0 check with one of them and meets none of their checks in the other rows, so it
    clears one check and sets three.
    """
    shifts = model.default_shifts()
    count, rest = divmod(weight, 4)
    for _ in range(100):
        positions = rng.choice(model.Z, count, replace=False)
        if rest:
            partner = (positions[0] + shifts[0, 0] - shifts[0, 1]) % model.Z
            if any((partner + shifts[i, 1] - shifts[i, 0]) % model.Z in positions for i in range(1, 4)):
                continue
            positions = np.append(positions, model.Z + partner)
        codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
        llrs = model.channel_llrs(codeword, rng, 0, positions=np.sort(positions))
        result = model.decode(llrs, config)
        if result.weight != weight:
            raise RuntimeError(f"a frame built for weight {weight} has weight {result.weight}")
        if result.passed and result.passes <= 2:
            return llrs
    raise RuntimeError(f"no frame of weight {weight} converges in two passes")


def case_backpressure():
    config = Config(window=1)
    beats = model.config_packet([(model.REGISTER_WINDOW, 1)])
    llrs = Search(9009).find(config, kinds_are("F"), errors=[10, 20], limit=4)
    beats += model.frame_packet(0x9000, llrs)
    llrs = Search(2002).find(config, kinds_are("FFFMD"), errors=MINSUM_ERRORS, channel=FIRM, start=3570, tries=1)
    beats += model.frame_packet(0x9001, llrs)
    llrs = Search(9010).find(config, kinds_are("FF"), errors=[40, 60], limit=4)
    beats += model.frame_packet(0x9002, llrs)

    # Frames on both sides of the high-error threshold, and one far above it
    rng = np.random.default_rng(9011)
    for n, weight in enumerate((288, 288, 286, 286, 2304)):
        beats += model.frame_packet(0x9003 + n, frame_of_weight(weight, config, rng))
    return beats, "A configuration packet that sets the stall window to 1, a frame that converges in one pass, " \
                  "a frame that switches to min-sum after pass 3 (firm channel), and a frame that converges " \
                  "in two passes. The testbench holds out_ready low while the second frame decodes, so its " \
                  "switch must wait until the output has read the first frame's field. " \
                  "Five frames follow whose wrong bits are placed to give weights of exactly 288, 288, 286, 286 " \
                  "and 2,304: 72, 72, 71, 71 and 576 wrong bits in block column 0, each alone in its four " \
                  "checks, and for 286 one more in block column 1 that shares one check with them. After the " \
                  "long hold the testbench also holds out_ready low in the first cycle of the last data beat of " \
                  "every odd-numbered frame, so that the output pushes that frame's status beat into its skid " \
                  "register. The status beats of frames 1, 3, 5 and 7 (weights 356, 288, 286 and 2,304) leave " \
                  "from there, and those of frames 4 and 6 (288 and 286) leave straight from the output " \
                  "register."


def case_weight_queue():
    search = Search(10010)
    rng = np.random.default_rng(10011)
    encoder = model.encoder_for(model.default_shifts())
    beats = []
    weights = []

    # Alternate frames of a few random wrong bits with frames wrong only in block column 0. A wrong bit there is
    # alone in each of its four checks, so those weights reach 2,044 and 2,304, and the six weights together set
    # every bit of the field but bit 0, which no weight sets because every weight is even.
    for n, errors in enumerate((2, 576, 24, 511, 8, 40)):
        if errors >= 500:
            codeword = encoder.encode(rng.integers(0, 2, model.DATA_BITS))
            positions = np.sort(rng.choice(model.Z, errors, replace=False))
            llrs = model.channel_llrs(codeword, rng, errors, positions=positions)
            result = model.decode(llrs)
            if result.kinds != "F" or not result.passed or result.weight in weights:
                raise RuntimeError(f"frame {n} of block column 0 gives {result.kinds} and weight {result.weight}")
        else:
            shared = n == 2
            llrs = search.find(Config(), lambda r: r.kinds == "F" and r.passed and r.weight not in weights
                               and (r.weight % 4 == 2) == shared, errors=errors)
            result = model.decode(llrs)
        weights.append(result.weight)
        beats += model.frame_packet(0xA000 + n, llrs)
    return beats, "Six default-configuration frames back to back, each converging in its first flipping pass, " \
                  "with six different syndrome weights. The second and fourth have all 576 and 511 bits of " \
                  "block column 0 wrong, which leaves one wrong bit in each of 2,304 and 2,044 checks. The " \
                  "others have 2 to 40 wrong bits at random, and in the third some wrong bits share a check, so " \
                  "its weight is not a multiple of 4. The testbench holds out_ready low across two frame ends, " \
                  "so that statuses wait in the output's queue while later frames count their weights."


CASES = {
    "workload": case_workload,
    "minsum": case_minsum,
    "limits": case_limits,
    "config": case_config,
    "zeros": case_zeros,
    "length": case_length,
    "reset": case_reset,
    "stalls": case_stalls,
    "backpressure": case_backpressure,
    "weight_queue": case_weight_queue,
}


# Cycle estimate

def estimate_cycles(beats):
    """Rough decoder cycles for a stream at full input and output rate."""
    config = Config()
    cycles = model.iteration_cycles(model.plan_schedule(config.shifts)[1])
    t_input = model.PLANNER_CYCLES_MAX
    decode_start = []
    decode_end = []
    output_end = []
    for head, payload in model.packets(beats):
        kind = (head >> 44) & 0xF
        if kind == model.PACKET_FRAME:
            n = len(decode_end)
            start = t_input
            if n >= 2:
                start = max(start, decode_end[n - 2])
            if n >= 1:
                start = max(start, decode_start[n - 1] + 36)
            load_end = start + 1 + 2 * model.FRAME_BEATS + max(len(payload) - model.FRAME_BEATS, 0)
            t_input = load_end
            llrs, _ = model.payload_llrs(payload)
            passes = model.decode(llrs, config).passes
            begin = max(load_end, decode_end[-1] if decode_end else 0,
                        output_end[n - 2] if n >= 2 else 0)
            decode_start.append(begin)
            decode_end.append(begin + passes * cycles)
            output_end.append(max(decode_end[-1], output_end[-1] if output_end else 0) + OUTPUT_CYCLES)
        elif kind == model.PACKET_CONFIG:
            t_input = max(t_input, decode_end[-1] if decode_end else 0) + len(payload) + 1
            for word in payload:
                config.write((word >> 40) & 0xFF, word & 0xFFFF)
            plan = model.plan_schedule(config.shifts)
            cycles = model.iteration_cycles(plan[1])
            t_input += model.PLANNER_CYCLES_MAX
        else:
            t_input += len(payload) + 1
    return max([t_input] + output_end)


# Pace

def frame_pace(beats, records):
    """Cycles from the status beat of each frame's predecessor to its own, where the specification fixes them.

    A frame is paced when it and its neighbours are full-length frame packets sent one after the other: the one
    before it runs three or more passes, so that it starts as soon as that one ends, and the one after runs two or
    more, so that both outputs share the sign RAMs with a decoding frame alike. Other frames get 0.
    """
    frames = [(number, len(payload) == model.FRAME_BEATS)
              for number, (head, payload) in enumerate(model.packets(beats))
              if (head >> 44) & 0xF == model.PACKET_FRAME]
    pace = [0] * len(records)
    for n in range(1, len(records) - 1):
        packets = [frames[m][0] for m in (n - 1, n, n + 1)]
        if packets != list(range(packets[0], packets[0] + 3)) or not all(frames[m][1] for m in (n - 1, n, n + 1)):
            continue
        if records[n - 1].result.passes < 3 or records[n].result.passes < 3 or records[n + 1].result.passes < 2:
            continue
        cycles = model.iteration_cycles(model.plan_schedule(records[n].config.shifts)[1])
        pace[n] = records[n].result.passes * cycles
    return pace


# Files

def write_hex(path, words, digits):
    lines = [f"{len(words):x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def status_text(record):
    status = model.unpack_status(record.status)
    flags = []
    if status["passed"]:
        flags.append("passed")
    else:
        flags.append("failed")
    if status["switched"]:
        flags.append(f"min-sum from pass {status['first_minsum']}")
    if status["length_error"]:
        flags.append("length error")
    if status["high_error"]:
        flags.append("high error")
    return ", ".join(flags)


def case_section(name, description, beats, output, records, cycles):
    lines = [name, "-" * len(name), ""] + textwrap.wrap(description, 116) + ["",
             f"{len(beats):,} input beats, {len(output):,} output beats, about {cycles:,} decoder cycles "
             "at full rate.", "", ".. list-table::", "   :header-rows: 1", "   :widths: 8 7 24 7 20 8 26", "",
             "   * - Tag", "     - Limit", "     - Passes", "     - Count", "     - Status", "     - Weight",
             "     - Outcome"]
    for record in records:
        lines += [f"   * - 0x{record.tag:04x}", f"     - {record.config.limit}",
                  f"     - ``{record.result.kinds}``", f"     - {record.result.passes}",
                  f"     - ``{record.status:016x}``", f"     - {record.weight:,}", f"     - {status_text(record)}"]
    return lines + [""]


README_HEAD = """\
Test cases
==========

Every ``input.hex``, ``expected.hex`` and ``pace.hex`` here is generated by ``model/gen_cases.py`` from the reference
model (``model/ldpc_model.py``) with fixed seeds, and so is this page. Change the generator, not the files, and run
``python3 model/gen_cases.py`` (``make cases``) to write them again.

Each case is a folder with three files that the testbench reads. The first line of each is the number of entries
in hex. In ``input.hex`` every following line is 13 hex digits, with ``in_last`` in bit 48 and ``in_data`` in bits
47:0. In ``expected.hex`` every following line is 17 hex digits, with ``out_last`` in bit 64 and ``out_data`` in bits
63:0. A frame gives 288 data beats and a status beat. ``pace.hex`` has one line a frame: the cycles from the status
beat of the frame before to the frame's own, or 0. The count is given only where the specification fixes it, for a
frame sent right after a frame of three or more passes and followed by one of two or more, all of full length with
no other packet between them. It is then the frame's passes times the iteration cycles of its shift table. The
testbench checks it in the runs that keep both ports at full rate.

Frames are random data words, encoded with the shift table in force and passed through the model's channel, which
gives a chosen number of bits a wrong sign. Wrong bits draw their LLR magnitude 0 to 3 with weights 0.30, 0.40,
0.20 and 0.10, except in the hard-read channel, where every magnitude is 0. Correct bits draw theirs with weights that
depend on the channel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Channel
     - Weights of magnitudes 0, 1, 2, 3 for correct bits
{channels}
The generator keeps drawing until the decoder gives the outcome a case asks for. Pass kinds are ``F`` (flipping),
``M`` (min-sum) and ``D`` (decision). Status words are in hex. The Weight column is the syndrome weight that the status
word carries, the number of checks that the frame's channel hard decisions leave unsatisfied under the shift table the
frame is decoded with. The cycle counts are the generator's estimate at full input and output rate (2 cycles a loaded
beat, 1,312 planner cycles after reset and after each configuration packet, 45 cycles a block column of output), and
each case stays below {budget:,}.

Cases
=====

"""


def readme_head():
    rows = []
    for name, channel in CHANNELS.items():
        weights = ", ".join(f"{weight:g}" for weight in channel["clean"])
        note = " (the default, used where no channel is named)" if channel is SOFT else ""
        rows += [f"   * - {name}", f"     - {weights}{note}"]
    return README_HEAD.format(channels="\n".join(rows) + "\n", budget=CYCLE_BUDGET)


FER_ERRORS = [20, 40, 60, 80, 120]
FER_FRAMES = 100
FER_HEAD = """\
Frame outcomes
==============

The model decodes the same random frames with the hybrid decoder (default configuration) and with flipping alone
(stall window 15, so it never switches), for both channels and several numbers of wrong signs out of 20,736 bits.
Failed frames end with a nonzero syndrome, and no frame passed with data other than what was sent. Undone counts the
frames in which a decision pass failed right after a min-sum pass with a zero syndrome. The figures come from
``measure()`` in the model with seed 7.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 12 12 12 18

   * - Channel
     - Errors
     - Decoder
     - Frames
     - FER
     - Switched
     - Undone
     - Mean passes
"""


def fer_section():
    lines = [FER_HEAD.rstrip("\n")]
    for name, channel in (("soft", SOFT), ("firm", FIRM)):
        started = time.time()
        rows = model.measure(FER_ERRORS, FER_FRAMES, seed=7, channel=channel)
        print(f"frame outcomes, {name} channel ({time.time() - started:.0f} s)")
        print(model.format_measurement(rows), flush=True)
        for row in rows:
            if row["miscorrected"]:
                raise RuntimeError("a frame passed with wrong data")
            lines += [f"   * - {name}", f"     - {row['errors']}", f"     - {row['decoder']}",
                      f"     - {row['frames']}", f"     - {row['failed'] / row['frames']:.2f}",
                      f"     - {row['switched']}", f"     - {row['undone']}", f"     - {row['mean_passes']:.2f}"]
    return lines + [""]


def generate(names):
    sections = []
    total = 0
    for name in names:
        started = time.time()
        beats, description = CASES[name]()
        output, records, _ = model.run_stream(beats)
        cycles = estimate_cycles(beats)
        total += cycles
        folder = CASES_DIR / name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "input.hex", [last << 48 | data for last, data in beats], 13)
        write_hex(folder / "expected.hex", [last << 64 | data for last, data in output], 17)
        pace = frame_pace(beats, records)
        write_hex(folder / "pace.hex", pace, 4)
        sections += case_section(name, description, beats, output, records, cycles)
        summary = " ".join(f"{record.result.kinds}" for record in records)
        paced = sum(1 for value in pace if value)
        weights = " ".join(str(record.weight) for record in records)
        print(f"{name}: {len(beats)} beats in, {len(output)} out, ~{cycles} cycles, passes {summary}, "
              f"{paced} paced, weights {weights} ({time.time() - started:.0f} s)", flush=True)
        if cycles > CYCLE_BUDGET:
            raise RuntimeError(f"case {name} needs about {cycles} cycles")
    print(f"all cases: about {total} cycles")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vectors into tests/cases.")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--no-readme", action="store_true", help="skip README.rst and the frame outcome table")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    sections = generate(names)
    if not arguments.no_readme:
        (CASES_DIR / "README.rst").write_text(readme_head() + "\n".join(sections + fer_section()))


if __name__ == "__main__":
    sys.exit(main())
