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

CYCLE_BUDGET = 40_000
OUTPUT_CYCLES = 32 * (36 + 9) + 1

SOFT = dict(clean=model.CLEAN_MAGNITUDES, wrong=model.ERROR_MAGNITUDES)
FIRM = dict(clean=(0.0, 0.0, 0.02, 0.98), wrong=model.ERROR_MAGNITUDES)
HARD = dict(clean=(0.0, 0.0, 0.0, 1.0), wrong=model.ERROR_MAGNITUDES)
SOFT_LOW = dict(clean=(0.002, 0.004, 0.02, 0.974), wrong=model.ERROR_MAGNITUDES)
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

    def find(self, config, want, errors, channel=SOFT, shifts=None, limit=None, tries=400, start=None):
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
            if limit and not want(model.decode(llrs, quick)):
                continue
            result = model.decode(llrs, config)
            if want(result):
                return llrs
        raise RuntimeError(f"no frame with the wanted outcome in search {self.seed} up to {self.next}")


def kinds_are(kinds, passed=True):
    return lambda result: result.kinds == kinds and result.passed == passed


def clean_codeword(shifts, rng):
    codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
    return (codeword.astype(np.uint8) << 2) | 3


# Cases

def case_workload():
    search = Search(1001)
    beats = []
    for n in range(8):
        llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
        beats += model.frame_packet(0x1000 + n, llrs)
    return beats, "Eight frames of different data back to back, each converging in exactly three flipping passes " \
                  "with the default configuration."


def sequential_frame(seed, number, errors, channels):
    """Frame `number` of a stream that draws error count, data and channel in turn from one generator.

    Frame n uses channels[n % len(channels)]. Earlier frames only advance the generator, because the draws do not
    depend on the data.
    """
    rng = np.random.default_rng(seed)
    encoder = model.encoder_for(model.default_shifts())
    for n in range(number + 1):
        count = int(rng.choice(errors))
        data = rng.integers(0, 2, model.DATA_BITS)
        codeword = encoder.encode(data) if n == number else np.zeros(model.FRAME_BITS, dtype=np.uint8)
        llrs = model.channel_llrs(codeword, rng, count, **channels[n % len(channels)])
    return llrs


def case_minsum():
    beats = model.config_packet([(model.REGISTER_WINDOW, 1)])
    config = Config(window=1)
    llrs = Search(2003).find(config, kinds_are("FFFMD"), errors=MINSUM_ERRORS, channel=HARD, start=720, tries=1)
    beats += model.frame_packet(0x2000, llrs)

    # Decision pass 7 of this frame fails below the limit; the search that found it drew frames in sequence.
    llrs = sequential_frame(3, 586, [80, 100, 120, 140], [FIRM, HARD, SOFT_LOW])
    if not kinds_are("FFFFFMDMD")(model.decode(llrs, config)):
        raise RuntimeError("the resuming frame no longer resumes")
    beats += model.frame_packet(0x2001, llrs)

    llrs = Search(2002).find(config, kinds_are("FFFMMD"), errors=MINSUM_ERRORS, channel=FIRM, start=1770, tries=1)
    beats += model.frame_packet(0x2002, llrs)
    return beats, "A configuration packet that sets the stall window to 1, then three frames that stall and " \
                  "switch. The first converges in its first min-sum pass and ends on its decision pass (hard " \
                  "channel). The second converges in min-sum at pass 6, but its decision pass 7 fails with one " \
                  "wrong bit below the limit, min-sum resumes from the decisions with a seeded pass 8, and " \
                  "decision pass 9 converges (hard channel). The third needs two min-sum passes before its " \
                  "decision pass (firm channel)."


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

    beats += model.config_packet(model.config_writes(Config()))
    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x3002, llrs)
    return beats, "A frame that fails at a limit of 4 in flipping mode (window 15), a frame that fails at a " \
                  "limit of 7 in min-sum mode (window 1, firm channel), then the whole default configuration " \
                  "written back and a frame decoded with it. The second frame's decision pass 6 fails below " \
                  "the limit, so pass 7 is a seeded decision pass."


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

    # Write every r as 36 to 63, so the table holds r = 35 throughout (equal shifts).
    clamped = Config(shifts=36 * rng.integers(0, 16, (4, 36)) + 35)
    writes = [(36 * i + j, (int(clamped.shifts[i, j]) // 36) << 6 | int(rng.integers(36, 64)))
              for i in range(4) for j in range(36)]
    beats += model.config_packet(writes)
    llrs = search.find(clamped, lambda r: r.passed and r.passes <= 3, errors=[10, 20])
    beats += model.frame_packet(0x4004, llrs)

    beats += model.config_packet(model.config_writes(Config()))
    llrs = search.find(Config(), kinds_are("FFF"), errors=[60, 80, 100], limit=4)
    beats += model.frame_packet(0x4005, llrs)

    cycles = [model.iteration_cycles(model.plan_schedule(config.shifts)[1]) for config in (other, worst, clamped)]
    print(f"config: iterations of {cycles[0]:,}, {cycles[1]:,} and {cycles[2]:,} cycles")
    if cycles[1] != 1380:
        raise RuntimeError("the worst-case table does not need a bubble at every column")
    return beats, f"Two frames with another 4-cycle-free table ({cycles[0]:,} cycles an iteration), two with a " \
                  f"4-cycle-free table that needs a bubble of 2 before every column ({cycles[1]:,} cycles), " \
                  f"one with a table written with every r field at 36 or more, so every shift has r = 35 " \
                  f"({cycles[2]:,} cycles), and one after the default table is written back."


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
    return beats, "A configuration packet that writes 0 to every register (limit, thresholds and window clamp " \
                  "to 1, all shifts 0), a clean frame and two noisy frames decoded with it, then the default " \
                  "shifts with a limit of 4 under the clamped thresholds and window, and a frame."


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
    return beats, f"A short frame packet ({short_beats} payload beats), a long one (1,303), a header-only frame " \
                  "packet, a type 3 packet whose payload starts with a frame header, a header-only type 0 " \
                  "packet, then a normal frame."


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


def case_backpressure():
    config = Config(window=1)
    beats = model.config_packet([(model.REGISTER_WINDOW, 1)])
    llrs = Search(9009).find(config, kinds_are("F"), errors=[10, 20], limit=4)
    beats += model.frame_packet(0x9000, llrs)
    llrs = Search(2002).find(config, kinds_are("FFFMD"), errors=MINSUM_ERRORS, channel=FIRM, start=3570, tries=1)
    beats += model.frame_packet(0x9001, llrs)
    llrs = Search(9010).find(config, kinds_are("FF"), errors=[40, 60], limit=4)
    beats += model.frame_packet(0x9002, llrs)
    return beats, "A configuration packet that sets the stall window to 1, a frame that converges in one pass, " \
                  "a frame that switches to min-sum after pass 3 (firm channel), and a frame that converges " \
                  "in two passes. The testbench holds out_ready low while the second frame decodes, so its " \
                  "switch must wait until the output has read the first frame's field."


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
    return ", ".join(flags)


def case_section(name, description, beats, output, records, cycles):
    lines = [name, "-" * len(name), ""] + textwrap.wrap(description, 116) + ["",
             f"{len(beats):,} input beats, {len(output):,} output beats, about {cycles:,} decoder cycles "
             "at full rate.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 10 10 30 10 14 26", "",
             "   * - Tag", "     - Limit", "     - Passes", "     - Count", "     - Status", "     - Outcome"]
    for record in records:
        lines += [f"   * - 0x{record.tag:04x}", f"     - {record.config.limit}",
                  f"     - ``{record.result.kinds}``", f"     - {record.result.passes}",
                  f"     - ``{record.status:08x}``", f"     - {status_text(record)}"]
    return lines + [""]


README_HEAD = """\
Test cases
==========

Every ``input.hex`` and ``expected.hex`` here is generated by ``model/gen_cases.py`` from the reference model
(``model/ldpc_model.py``) with fixed seeds, and so is this page. Change the generator, not the files, and run
``python3 model/gen_cases.py`` to write them again.

Each case is a folder with two files that ``$readmemh`` reads. The first line of each is the number of beats in
hex. In ``input.hex`` every following line is 13 hex digits, with ``in_last`` in bit 48 and ``in_data`` in bits 47:0.
In ``expected.hex`` every following line is 17 hex digits, with ``out_last`` in bit 64 and ``out_data`` in bits
63:0. A frame gives 288 data beats and a status beat.

Frames are random data words, encoded with the shift table in force and passed through the model's channel, which
gives a chosen number of bits a wrong sign. Wrong bits draw their LLR magnitude 0 to 3 with weights 0.30, 0.40,
0.20 and 0.10. Correct bits draw theirs with weights that depend on the channel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Channel
     - Weights of magnitudes 0, 1, 2, 3 for correct bits
   * - soft
     - 0.005, 0.015, 0.05, 0.93 (the default, used where no channel is named)
   * - firm
     - 0, 0, 0.02, 0.98
   * - hard
     - 0, 0, 0, 1

The generator keeps drawing until the decoder gives the outcome a case asks for. Pass kinds are ``F`` (flipping),
``M`` (min-sum) and ``D`` (decision). Status words are in hex. The cycle counts are the generator's estimate at full
input and output rate (2 cycles a loaded beat, 1,312 planner cycles after reset and after each configuration packet,
45 cycles a block column of output), and each case stays below 40,000.

Cases
=====

"""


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
        sections += case_section(name, description, beats, output, records, cycles)
        summary = " ".join(f"{record.result.kinds}" for record in records)
        print(f"{name}: {len(beats)} beats in, {len(output)} out, ~{cycles} cycles, passes {summary} "
              f"({time.time() - started:.0f} s)", flush=True)
        if cycles > CYCLE_BUDGET:
            raise RuntimeError(f"case {name} needs about {cycles} cycles")
    print(f"all cases: about {total} cycles")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vectors into tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--no-readme", action="store_true", help="skip README.rst and the frame outcome table")
    arguments = parser.parse_args()
    sections = generate(arguments.cases)
    if not arguments.no_readme:
        (CASES_DIR / "README.rst").write_text(README_HEAD + "\n".join(sections + fer_section()))


if __name__ == "__main__":
    sys.exit(main())
