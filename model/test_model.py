# Reference model tests

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ldpc_model as model  # noqa: E402
from ldpc_model import Config  # noqa: E402

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
RANDOM_TABLES = 10_000


# Code

def four_cycles_by_check_pairs(shifts):
    """Variables that share two checks, found from the adjacency itself."""
    checks = model.check_index(shifts) + (np.arange(4) * model.Z)[None, :, None]
    checks = checks.transpose(0, 2, 1).reshape(-1, 4)
    pairs = []
    for a in range(4):
        for b in range(a + 1, 4):
            pairs.append(checks[:, a] * model.CHECKS + checks[:, b])
    keys = np.concatenate(pairs)
    return keys.size - np.unique(keys).size


def test_default_table_matches_formula():
    shifts = model.default_shifts()
    assert shifts[0, 0] == 0 and shifts[1, 0] == 101 and shifts[2, 0] == 233 and shifts[3, 0] == 419
    j = 7
    b = (13 * j) % 72 + 72 * ((5 * j) % 8)
    assert shifts[3, j] == (11 * b + 419) % 576


def test_default_table_has_no_four_cycle():
    shifts = model.default_shifts()
    assert model.four_cycles(shifts) == []
    assert four_cycles_by_check_pairs(shifts) == 0


def test_four_cycle_checks_catch_a_planted_cycle():
    shifts = model.default_shifts()
    shifts[1, 5] = (shifts[0, 5] - shifts[0, 3] + shifts[1, 3]) % model.Z
    assert (0, 1, 3, 5) in model.four_cycles(shifts)
    assert four_cycles_by_check_pairs(shifts) > 0


def test_built_tables_have_no_four_cycle():
    rng = np.random.default_rng(21)
    for shifts in (model.four_cycle_free_shifts(rng), model.worst_case_shifts(rng)):
        assert model.four_cycles(shifts) == []
        assert four_cycles_by_check_pairs(shifts) == 0


# Encoder

@pytest.mark.parametrize("table", ["default", "other", "worst", "zero"])
def test_encoder_words_satisfy_h(table):
    rng = np.random.default_rng(31)
    shifts = {
        "default": model.default_shifts(),
        "other": model.four_cycle_free_shifts(rng),
        "worst": model.worst_case_shifts(rng),
        "zero": np.zeros((4, 36), dtype=np.int64),
    }[table]
    encoder = model.encoder_for(shifts)
    dense = model.parity_matrix(shifts, range(model.BLOCK_COLUMNS)).astype(np.int32)
    print(f"{table}: rank {encoder.rank}, {len(encoder.free)} free parity bits, "
          f"{len(encoder.dependent)} dependent data bits")
    kept = np.ones(model.DATA_BITS, dtype=bool)
    kept[encoder.dependent] = False
    for _ in range(3):
        data = rng.integers(0, 2, model.DATA_BITS)
        codeword = encoder.encode(data)
        assert (codeword[:model.DATA_BITS][kept] == data[kept]).all()
        assert not ((dense @ codeword) & 1).any()
        assert not model.syndrome_of(codeword, shifts).any()
        parity = codeword[model.DATA_BITS:]
        assert not parity[encoder.free].any()


def test_encoder_check_catches_a_wrong_bit():
    shifts = model.default_shifts()
    codeword = model.encoder_for(shifts).encode(np.random.default_rng(32).integers(0, 2, model.DATA_BITS))
    codeword[12345] ^= 1
    assert model.syndrome_of(codeword, shifts).sum() == 4


def test_default_parity_columns_rank():
    encoder = model.encoder_for(model.default_shifts())
    assert encoder.rank <= model.CHECKS - 3 and encoder.dependent == []
    print(f"default table: H has rank {encoder.rank}, {len(encoder.free)} free parity bits")


# Schedule planner

def tables_under_test():
    rng = np.random.default_rng(41)
    tables = [rng.integers(0, model.Z, (RANDOM_TABLES, 4, 36))]
    constructed = [model.worst_case_shifts(np.random.default_rng(seed), four_cycle_free=seed % 2 == 0)
                   for seed in range(40)]
    constructed.append(np.zeros((4, 36), dtype=np.int64))
    constructed.append(np.full((4, 36), 35, dtype=np.int64))
    constructed.append(np.tile(36 * np.arange(4)[:, None] + 9, (1, 36)))
    constructed.append((np.arange(36)[None, :] * np.array([1, 5, 7, 11])[:, None]) % 36)
    constructed.append(model.default_shifts())
    tables.append(np.array(constructed))
    return np.concatenate(tables)


@pytest.fixture(scope="module")
def planned():
    tables = tables_under_test()
    starts, bubbles = model.plan_schedules(tables)
    return tables, starts, bubbles


def legality_faults(tables, starts, bubbles):
    """Columns whose start breaks the reread gap or the parity rule, from the specification's formula."""
    r = tables % 36
    e = (r[:, :, :-1] + starts[:, None, :-1] - r[:, :, 1:] - starts[:, None, 1:]) % 36
    gap_ok = ((e == 0) | (e + bubbles[:, None, 1:] >= 10)).all(axis=1)
    parity_ok = (starts[:, 1:] - starts[:, :-1] - bubbles[:, 1:]) % 2 == 0
    first_ok = starts[:, 0] == 0
    return int((~gap_ok).sum() + (~parity_ok).sum() + (~first_ok).sum())


def conflicts(tables, starts, bubbles, passes=2):
    rf = np.zeros(len(tables), dtype=np.int64)
    bank = np.zeros(len(tables), dtype=np.int64)
    for first in range(0, len(tables), 1000):
        chunk = slice(first, first + 1000)
        rf[chunk], bank[chunk] = model.schedule_conflicts_batch(tables[chunk], starts[chunk], bubbles[chunk], passes)
    return rf, bank


def loose_plan(shifts, step=2, gap=10, parity=True):
    """Planner with parts of its rule removed, for the negative tests."""
    r = np.asarray(shifts) % 36
    starts, bubbles = [0], [0]
    for j in range(1, 36):
        found = None
        for bubble in (0, 2):
            for start in range(0, 36, step):
                if parity and (start - starts[-1] - bubble) % 2:
                    continue
                e = (r[:, j - 1] + starts[-1] - r[:, j] - start) % 36
                if ((e == 0) | (e >= gap - bubble)).all():
                    found = (start, bubble)
                    break
            if found:
                break
        starts.append(found[0])
        bubbles.append(found[1])
    return starts, bubbles


def test_batch_planner_matches_planner(planned):
    tables, starts, bubbles = planned
    for n in list(range(200)) + list(range(RANDOM_TABLES, len(tables))):
        single_starts, single_bubbles = model.plan_schedule(tables[n])
        assert list(starts[n]) == single_starts and list(bubbles[n]) == single_bubbles


def test_planner_starts_are_legal(planned):
    tables, starts, bubbles = planned
    assert legality_faults(tables, starts, bubbles) == 0
    assert set(np.unique(bubbles)) <= {0, 2}
    cycles = np.array([model.iteration_cycles(b) for b in bubbles])
    print(f"{len(tables)} tables: iteration {cycles.min()} to {cycles.max()} cycles, "
          f"{(bubbles == 2).sum()} bubbles of 2")
    assert cycles.max() <= 1380


def test_worst_case_table_takes_1380_cycles():
    shifts = model.worst_case_shifts(np.random.default_rng(4))
    starts, bubbles = model.plan_schedule(shifts)
    assert bubbles[1:] == [2] * 35
    assert model.iteration_cycles(bubbles) == 1380
    assert model.iteration_cycles(model.plan_schedule(model.default_shifts())[1]) == 1310


def test_schedule_has_no_conflicts(planned):
    tables, starts, bubbles = planned
    rf, bank = conflicts(tables, starts, bubbles)
    print(f"{len(tables)} tables over two passes: {rf.sum()} RF conflicts, {bank.sum()} bank conflicts")
    assert rf.sum() == 0 and bank.sum() == 0


def test_legality_check_catches_an_odd_start(planned):
    tables, starts, bubbles = planned
    broken = starts[:1].copy()
    broken[0, 5] += 1
    assert legality_faults(tables[:1], broken, bubbles[:1]) > 0


def test_bank_check_catches_planner_without_parity_rule():
    tables = np.random.default_rng(42).integers(0, model.Z, (300, 4, 36))
    plans = [loose_plan(table, step=1, parity=False) for table in tables]
    starts = np.array([plan[0] for plan in plans])
    bubbles = np.array([plan[1] for plan in plans])
    odd = (starts % 2 == 1).any(axis=1)
    rf, bank = conflicts(tables, starts, bubbles)
    print(f"without the parity rule: {odd.sum()} of 300 plans use odd starts, {(bank > 0).sum()} have bank "
          "conflicts")
    assert odd.any() and (bank[odd] > 0).all() and rf.sum() == 0


def test_rf_check_catches_planner_with_short_gap():
    tables = np.random.default_rng(43).integers(0, model.Z, (300, 4, 36))
    plans = [loose_plan(table, gap=9) for table in tables]
    starts = np.array([plan[0] for plan in plans])
    bubbles = np.array([plan[1] for plan in plans])
    rf, bank = conflicts(tables, starts, bubbles)
    print(f"with a gap of 9: {(rf > 0).sum()} of 300 plans have RF conflicts")
    assert (rf > 0).any() and bank.sum() == 0


def test_scalar_simulation_agrees(planned):
    tables, starts, bubbles = planned
    for n in (0, 1, RANDOM_TABLES, len(tables) - 1):
        rows, banks, _ = model.schedule_reads(tables[n], starts[n], bubbles[n], passes=3, gaps=[14, 15, 14])
        assert model.rf_conflicts(rows) == [] and model.bank_conflicts(banks) == []
    table = tables[0]
    odd_starts, odd_bubbles = loose_plan(table, step=1, parity=False)
    if any(start % 2 for start in odd_starts):
        _, banks, _ = model.schedule_reads(table, odd_starts, odd_bubbles)
        assert model.bank_conflicts(banks)


def closing_bubble_faults(rows, last_reads):
    """Pass boundaries where the next read comes before T + 15."""
    faults = []
    for last in last_reads[:-1]:
        following = np.nonzero(rows[last + 1:, 0] >= 0)[0]
        if following.size and following[0] + 1 < model.CLOSING_BUBBLE + 1:
            faults.append(last)
    return faults


def test_closing_bubble_rule(planned):
    tables, starts, bubbles = planned
    for n in (0, RANDOM_TABLES, len(tables) - 1):
        rows, banks, last_reads = model.schedule_reads(tables[n], starts[n], bubbles[n], passes=3)
        assert closing_bubble_faults(rows, last_reads) == []
        assert last_reads[1] - last_reads[0] == model.iteration_cycles(bubbles[n])
        rows, banks, last_reads = model.schedule_reads(tables[n], starts[n], bubbles[n], passes=3, gaps=[12, 12, 12])
        assert closing_bubble_faults(rows, last_reads) == last_reads[:-1]


def test_equal_shifts_leave_the_bubble_to_the_closing_rule():
    shifts = np.full((4, 36), 35, dtype=np.int64)
    starts, bubbles = model.plan_schedule(shifts)
    rows, banks, last_reads = model.schedule_reads(shifts, starts, bubbles, passes=2, gaps=[0, 0])
    assert model.rf_conflicts(rows) == [] and model.bank_conflicts(banks) == []
    assert closing_bubble_faults(rows, last_reads) == last_reads[:1]


# Configuration

def clamp_faults(config_type):
    faults = []
    config = config_type()
    config.write(36 * 2 + 7, (5 << 6) | 50)
    if config.shifts[2, 7] != 36 * 5 + 35:
        faults.append("r of 50")
    config.write(36 * 3 + 35, (15 << 6) | 36)
    if config.shifts[3, 35] != 36 * 15 + 35:
        faults.append("r of 36")
    config.write(0, (9 << 6) | 35 | 0xFC00)
    if config.shifts[0, 0] != 36 * 9 + 35:
        faults.append("upper bits of a shift")
    for value, expected in ((0, 1), (1, 1), (63, 63), (64, 1), (0x41, 1)):
        config.write(model.REGISTER_LIMIT, value)
        if config.limit != expected:
            faults.append(f"limit {value}")
    config.write(model.REGISTER_THRESHOLDS, 0)
    if config.thresholds != (1, 1, 1, 1):
        faults.append("thresholds 0")
    config.write(model.REGISTER_THRESHOLDS, 7 | 0 << 3 | 5 << 6 | 2 << 9)
    if config.thresholds != (7, 1, 5, 2):
        faults.append("thresholds mixed")
    for value, expected in ((0, 1), (15, 15), (16, 1), (0x13, 3)):
        config.write(model.REGISTER_WINDOW, value)
        if config.window != expected:
            faults.append(f"window {value}")
    before = config.copy()
    for address in (147, 200, 255):
        config.write(address, 0xFFFF)
    if (config.shifts != before.shifts).any() or (config.limit, config.thresholds, config.window) != \
            (before.limit, before.thresholds, before.window):
        faults.append("unmapped address")
    return faults


class UnclampedConfig(Config):
    def write(self, address, value):
        if address == model.REGISTER_LIMIT:
            self.limit = value & 0x3F
        else:
            super().write(address, value)


def test_configuration_clamps():
    assert clamp_faults(Config) == []


def test_clamp_check_catches_missing_clamp():
    assert clamp_faults(UnclampedConfig) == ["limit 0", "limit 64"]


def test_config_writes_round_trip():
    rng = np.random.default_rng(51)
    target = Config(shifts=model.four_cycle_free_shifts(rng), limit=9, thresholds=(1, 4, 6, 7), window=5)
    config = Config()
    for address, value in model.config_writes(target):
        config.write(address, value)
    assert (config.shifts == target.shifts).all()
    assert (config.limit, config.thresholds, config.window) == (9, (1, 4, 6, 7), 5)


# Status word and beats

def status_faults(pack):
    faults = []
    word = pack(0xBEEF, 13, True, True, 7, True, 0x5A6)
    fields = model.unpack_status(word)
    expected = {"tag": 0xBEEF, "passes": 13, "passed": 1, "switched": 1, "first_minsum": 7, "length_error": 1,
                "high_error": 1, "weight": 0x5A6, "reserved": 0}
    if fields != expected:
        faults.append(f"fields {fields}")
    if pack(0, 1, False, False, 0, False, 0) != 1 << 16:
        faults.append("one pass")
    if pack(0x1234, 63, True, True, 63, True, 0xFFF) != 0x00000FFFFFFF1234:
        faults.append("all set")
    if pack(0, 3, True, False, 0, False, 0) != 0x00430000:
        faults.append("three passes passed")
    if pack(0, 1, False, False, 0, False, 2304) != 0x0000090080010000:
        faults.append("weight of every check")
    if [pack(0, 1, False, False, 0, False, weight) >> 31 & 1 for weight in (284, 286, 288, 290)] != [0, 0, 1, 1]:
        faults.append("high-error threshold")
    return faults


def test_status_word_packing():
    assert status_faults(model.pack_status) == []


def test_status_check_catches_wrong_packing():
    def shifted(tag, passes, passed, switched, first_minsum, length_error, weight):
        return model.pack_status(tag, passes, passed, switched, first_minsum, length_error, weight) ^ (1 << 31)
    assert status_faults(shifted)


def test_status_check_catches_a_threshold_of_290():
    def late(tag, passes, passed, switched, first_minsum, length_error, weight):
        word = model.pack_status(tag, passes, passed, switched, first_minsum, length_error, weight)
        return word & ~(1 << 31) | int(weight >= 290) << 31
    assert status_faults(late) == ["high-error threshold"]


def test_status_check_catches_a_short_weight_field():
    def eleven_bits(tag, passes, passed, switched, first_minsum, length_error, weight):
        return model.pack_status(tag, passes, passed, switched, first_minsum, length_error, weight & 0x7FF)
    assert status_faults(eleven_bits) == ["all set", "weight of every check"]


def test_data_beats_bit_order():
    bits = np.zeros(model.DATA_BITS, dtype=np.uint8)
    bits[[0, 63, 64, 64 * 287 + 5]] = 1
    beats = model.data_beats(bits)
    assert len(beats) == 288
    assert beats[0] == 1 | 1 << 63 and beats[1] == 1 and beats[287] == 1 << 5


def test_llr_beats_bit_order():
    llrs = np.zeros(model.FRAME_BITS, dtype=np.uint8)
    llrs[0], llrs[15], llrs[16] = 5, 7, 3
    beats = model.llr_beats(llrs)
    assert beats[0] == 5 | 7 << 45 and beats[1] == 3
    assert (model.payload_llrs(beats)[0] == llrs).all()


# Padding and dropping

def padding_faults(payload_llrs):
    faults = []
    rng = np.random.default_rng(61)
    llrs = rng.integers(0, 8, model.FRAME_BITS).astype(np.uint8)
    beats = model.llr_beats(llrs)
    full, error = payload_llrs(beats)
    if error or (full != llrs).any():
        faults.append("full packet")
    short, error = payload_llrs(beats[:1000])
    if not error or (short[:16000] != llrs[:16000]).any() or short[16000:].any():
        faults.append("short packet")
    long, error = payload_llrs(beats + [0xFFFFFFFFFFFF] * 9)
    if not error or (long != llrs).any():
        faults.append("long packet")
    empty, error = payload_llrs([])
    if not error or empty.any():
        faults.append("header only")
    return faults


def test_padding_and_dropping():
    assert padding_faults(model.payload_llrs) == []


def test_padding_check_catches_a_parser_that_keeps_the_tail():
    def tail(payload):
        llrs, error = model.payload_llrs(list(payload)[-model.FRAME_BEATS:])
        return llrs, error or len(payload) != model.FRAME_BEATS
    assert padding_faults(tail) == ["long packet"]


def test_stream_packets():
    rng = np.random.default_rng(62)
    shifts = model.default_shifts()
    codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
    llrs = (codeword << 2) | 3
    beats = model.frame_packet(1, llrs, beats=1200)
    beats += model.other_packet(5, [model.header(model.PACKET_FRAME, 9)])
    beats += model.config_packet([(model.REGISTER_LIMIT, 1), (200, 7)])
    beats += model.frame_packet(2, llrs, beats=0)
    beats += model.frame_packet(3, llrs, beats=model.FRAME_BEATS + 3)
    output, records, config = model.run_stream(beats)
    assert [record.tag for record in records] == [1, 2, 3]
    assert [record.length_error for record in records] == [True, True, True]
    assert records[0].config.limit == 16 and records[1].config.limit == 1 and config.limit == 1
    assert len(output) == 3 * 289
    assert [last for last, _ in output].count(1) == 3 and output[288][0] == 1
    status = model.unpack_status(output[2 * 289 + 288][1])
    assert status["tag"] == 3 and status["passes"] == 1 and status["passed"] == 1
    data = output[2 * 289:2 * 289 + 288]
    assert [word for _, word in data] == model.data_beats(codeword[:model.DATA_BITS])
    empty = model.unpack_status(output[289 + 288][1])
    assert empty["passes"] == 1 and empty["passed"] == 1 and empty["length_error"] == 1


# Decoder

def test_clean_frame_passes_in_one_pass():
    shifts = model.default_shifts()
    codeword = model.encoder_for(shifts).encode(np.random.default_rng(71).integers(0, 2, model.DATA_BITS))
    result = model.decode((codeword << 2) | 1)
    assert result.kinds == "F" and result.passed and (result.decisions.reshape(-1) == codeword).all()


def test_flipping_pass_leaves_the_seed():
    rng = np.random.default_rng(72)
    shifts = model.default_shifts()
    codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
    llrs = model.channel_llrs(codeword, rng, 120)
    decoder = model.Decoder(Config(limit=1))
    result = decoder.decode(llrs)
    assert result.kinds == "F"
    assert (decoder.parity == decoder.syndrome).all()
    assert (decoder.syndrome == model.syndrome_of(result.decisions, shifts)).all()
    magnitude = (np.asarray(llrs).reshape(36, model.Z) & 3).astype(np.int64)
    gathered = np.stack([magnitude[j][np.argsort(decoder.gather[j], axis=1)] for j in range(36)], axis=2)
    ordered = np.sort(gathered, axis=2)
    assert (decoder.min1 == ordered[:, :, 0]).all() and (decoder.min2 == ordered[:, :, 1]).all()
    assert (decoder.index == np.argmin(gathered, axis=2)).all()


def hard_read_frames(errors, count, seed):
    """Frames of hard reads: every LLR magnitude 0, a codeword's signs, `errors` of them wrong."""
    rng = np.random.default_rng(seed)
    encoder = model.encoder_for(model.default_shifts())
    for _ in range(count):
        codeword = encoder.encode(rng.integers(0, 2, model.DATA_BITS))
        zero = dict(clean=(1, 0, 0, 0), wrong=(1, 0, 0, 0))
        yield codeword, model.channel_llrs(codeword, rng, errors, **zero)


def hard_read_faults(decoder_class, errors=8, count=12, seed=73):
    """Switched hard-read frames reported passed with data other than the codeword, and the number switched."""
    faults, switched = [], 0
    for n, (codeword, llrs) in enumerate(hard_read_frames(errors, count, seed)):
        result = decoder_class(Config()).decode(llrs)
        switched += result.switched
        if result.passed and (result.decisions.reshape(-1) != codeword).any():
            faults.append(n)
    return faults, switched


def test_zero_sum_decides_the_llr_sign():
    decoder = model.Decoder(Config())
    decoder.sign = np.array([[0, 1, 0, 1, 1]])
    total = np.array([0, 0, 2, -1, 3])
    assert decoder.decide(total, 0).tolist() == [0, 1, 0, 1, 0]


def test_hard_read_frames_are_never_passed_with_other_data():
    faults, switched = hard_read_faults(model.Decoder)
    print(f"{switched} of 12 hard-read frames with 8 wrong signs switched; passed with other data: {faults}")
    assert switched > 0 and faults == []


def test_hard_read_check_catches_a_zero_sum_deciding_0():
    class ZeroSumDecoder(model.Decoder):
        def decide(self, total, j):
            return (total < 0).astype(np.int64)
    faults, switched = hard_read_faults(ZeroSumDecoder)
    assert faults


def controller_faults(result, config):
    """Pass sequence against the mode controller table."""
    faults = []
    kinds, syndrome = result.kinds, result.unsatisfied
    limit = config.limit
    if kinds[0] != "F" or len(kinds) > limit or len(kinds) != result.passes:
        faults.append("length")
    switch = next((p for p, kind in enumerate(kinds) if kind != "F"), None)
    if (switch is None) != (result.first_minsum == 0) or (switch is not None and result.first_minsum != switch + 1):
        faults.append("first min-sum pass")
    for p, kind in enumerate(kinds[:-1]):
        following = kinds[p + 1]
        if kind == "M" and (following == "D") != (syndrome[p] == 0 or p + 2 == limit):
            faults.append(f"after M at {p + 1}")
        if kind in "FD" and syndrome[p] == 0:
            faults.append(f"ran on after a zero syndrome at {p + 1}")
        if kind == "D" and following != ("D" if p + 2 == limit else "M"):
            faults.append(f"after D at {p + 1}")
        if kind != "F" and following == "F":
            faults.append("flipping after min-sum")
    stall = 0
    for p, kind in enumerate(kinds[:-1]):
        if kind != "F":
            break
        if p >= 1:
            stall = stall + 1 if result.flips[p] >= result.flips[p - 1] else 0
        if (kinds[p + 1] != "F") != (stall >= config.window):
            faults.append(f"stall rule after pass {p + 1}")
    if result.passed != (syndrome[-1] == 0):
        faults.append("status")
    if kinds[-1] == "M" or (syndrome[-1] and len(kinds) < limit):
        faults.append("end")
    return faults


@pytest.mark.parametrize("errors,window,limit", [(60, 2, 16), (140, 1, 10), (200, 2, 6), (260, 15, 5)])
def test_mode_controller_sequences(errors, window, limit):
    rng = np.random.default_rng(errors)
    shifts = model.default_shifts()
    config = Config(window=window, limit=limit)
    channel = dict(clean=(0, 0, 0.02, 0.98)) if window == 1 else {}
    for _ in range(3):
        codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
        result = model.decode(model.channel_llrs(codeword, rng, errors, **channel), config)
        print(f"{errors} errors, window {window}, limit {limit}: {result.kinds} passed={result.passed}")
        assert controller_faults(result, config) == []
        if window == 15:
            assert not result.switched


def test_controller_check_catches_a_run_past_the_limit():
    fake = model.FrameResult(None, 3, False, 0, "FFF", [9, 5, 2], [8, 6, 4])
    assert "length" in controller_faults(fake, Config(limit=2))
    fake = model.FrameResult(None, 3, True, 3, "FFM", [9, 5, 2], [8, 6, 0])
    assert controller_faults(fake, Config(limit=4))


# Syndrome weight

EQUAL_SHIFTS = np.full((4, 36), 35, dtype=np.int64)
WEIGHT_TABLES = {"default": model.default_shifts(), "equal": EQUAL_SHIFTS}


def weight_by_checks(llrs, shifts):
    """Unsatisfied checks of the hard decisions, each check's 36 variables found from its own equation."""
    hard = (np.asarray(llrs, dtype=np.int64).reshape(36, model.Z) >> 2) & 1
    shifts = np.asarray(shifts)
    columns = np.arange(36)
    weight = 0
    for i in range(4):
        for check in range(model.Z):
            x = (check - shifts[i]) % model.Z
            weight += int(hard[columns, x].sum()) % 2
    return weight


def weight_frames(seed):
    """Frames of few, some and many hard 1s, and one of random LLRs."""
    rng = np.random.default_rng(seed)
    frames = []
    for errors in (3, 40, 700):
        llrs = rng.integers(0, 4, model.FRAME_BITS).astype(np.uint8)
        llrs[rng.choice(model.FRAME_BITS, errors, replace=False)] |= 4
        frames.append(llrs)
    frames.append(rng.integers(0, 8, model.FRAME_BITS).astype(np.uint8))
    return frames


def weight_faults(frames, shifts):
    """Weights that the model records and sends against the direct count, under one table."""
    config = Config(shifts=np.array(shifts), limit=1)
    beats = model.config_packet(model.config_writes(config))
    for n, llrs in enumerate(frames):
        beats += model.frame_packet(n, llrs)
    output, records, _ = model.run_stream(beats)
    statuses = [word for last, word in output if last]
    faults = []
    for n, llrs in enumerate(frames):
        expected = weight_by_checks(llrs, shifts)
        sent = model.unpack_status(statuses[n])["weight"]
        print(f"frame {n}: weight {records[n].weight}, sent {sent}, counted by check {expected}")
        if records[n].weight != expected or sent != expected:
            faults.append(n)
    return faults


@pytest.mark.parametrize("table", list(WEIGHT_TABLES))
def test_weight_matches_the_syndrome_of_the_hard_decisions(table):
    assert weight_faults(weight_frames(81), WEIGHT_TABLES[table]) == []


def test_weight_check_catches_a_weight_under_the_default_table(monkeypatch):
    decode = model.decode

    def default_table(llrs, config=None):
        result = decode(llrs, config)
        hard = (np.asarray(llrs).reshape(36, model.Z) >> 2) & 1
        result.weight = int(model.syndrome_of(hard, model.default_shifts()).sum())
        return result
    monkeypatch.setattr(model, "decode", default_table)
    assert weight_faults(weight_frames(81), WEIGHT_TABLES["default"]) == []
    assert weight_faults(weight_frames(81), EQUAL_SHIFTS) == [1, 2, 3]


def test_weight_check_catches_the_weight_of_the_decisions(monkeypatch):
    decode = model.decode

    def decisions(llrs, config=None):
        result = decode(llrs, config)
        result.weight = int(model.syndrome_of(result.decisions, config.shifts).sum())
        return result
    monkeypatch.setattr(model, "decode", decisions)
    assert weight_faults(weight_frames(81), WEIGHT_TABLES["default"])


def test_weight_of_two_hard_ones_depends_on_the_table():
    # Variables 0 and 576 are bit 0 of block columns 0 and 1. In block row i they meet checks s(i,0) and s(i,1),
    # which the default table sets to (0, 101, 233, 419) and (373, 68, 540, 490): eight different checks, so the
    # weight is 8. Under equal shifts both meet the same check in every row, and the weight is 0.
    llrs = np.full(model.FRAME_BITS, 3, dtype=np.uint8)
    llrs[[0, 576]] |= 4
    default = model.default_shifts()
    assert list(default[:, 0]) == [0, 101, 233, 419] and list(default[:, 1]) == [373, 68, 540, 490]
    assert weight_by_checks(llrs, default) == 8 and weight_by_checks(llrs, EQUAL_SHIFTS) == 0
    assert weight_faults([llrs], default) == [] and weight_faults([llrs], EQUAL_SHIFTS) == []

    # Take the table in force when each header is accepted
    beats = model.frame_packet(1, llrs)
    beats += model.config_packet(model.config_writes(Config(shifts=EQUAL_SHIFTS)))
    beats += model.frame_packet(2, llrs)
    beats += model.config_packet(model.config_writes(Config()))
    beats += model.frame_packet(3, llrs)
    output, records, _ = model.run_stream(beats)
    assert [record.weight for record in records] == [8, 0, 8]
    assert [model.unpack_status(word)["weight"] for last, word in output if last] == [8, 0, 8]


def length_weight_faults():
    """Weights of a short, a long and a header-only frame packet against the frame that is decoded."""
    rng = np.random.default_rng(82)
    llrs = rng.integers(0, 4, model.FRAME_BITS).astype(np.uint8)
    llrs[rng.choice(model.FRAME_BITS, 300, replace=False)] |= 4
    short = llrs.copy()
    short[1000 * 16:] = 0
    beats = model.frame_packet(1, llrs, beats=1000)
    beats += model.frame_packet(2, llrs, beats=model.FRAME_BEATS + 5)
    beats += model.frame_packet(3, llrs, beats=0)
    _, records, _ = model.run_stream(beats)
    expected = [weight_by_checks(short, model.default_shifts()), weight_by_checks(llrs, model.default_shifts()), 0]
    recorded = [record.weight for record in records]
    print(f"short, long and header-only packets: weights {recorded}, counted by check {expected}")
    faults = [] if recorded == expected else ["weights"]
    if not all(record.length_error for record in records):
        faults.append("length error")
    if expected[0] == expected[1]:
        faults.append("the short packet's padding does not change its weight")
    return faults


def test_weight_of_a_frame_of_the_wrong_length():
    assert length_weight_faults() == []


def test_length_weight_check_catches_a_parser_that_keeps_the_tail(monkeypatch):
    payload_llrs = model.payload_llrs

    def tail(payload):
        llrs, error = payload_llrs(list(payload)[-model.FRAME_BEATS:])
        return llrs, error or len(payload) != model.FRAME_BEATS
    monkeypatch.setattr(model, "payload_llrs", tail)
    assert length_weight_faults() == ["weights"]


def test_weight_does_not_depend_on_the_decoding_settings():
    rng = np.random.default_rng(83)
    shifts = model.default_shifts()
    codeword = model.encoder_for(shifts).encode(rng.integers(0, 2, model.DATA_BITS))
    llrs = model.channel_llrs(codeword, rng, 120, clean=(0, 0, 0.02, 0.98))
    results = [model.decode(llrs, config) for config in
               (Config(), Config(limit=1), Config(window=1, limit=8), Config(thresholds=(1, 1, 1, 1)))]
    print("passes " + ", ".join(result.kinds for result in results))
    assert len({result.kinds for result in results}) > 1
    assert {result.weight for result in results} == {weight_by_checks(llrs, shifts)}


def test_weight_reaches_every_check():
    # Every bit of block column 0 wrong puts one wrong bit in every check, and the first pass flips them all.
    rng = np.random.default_rng(84)
    codeword = model.encoder_for(model.default_shifts()).encode(rng.integers(0, 2, model.DATA_BITS))
    llrs = model.channel_llrs(codeword, rng, 0, positions=np.arange(model.Z))
    output, records, _ = model.run_stream(model.frame_packet(5, llrs))
    assert records[0].weight == model.CHECKS and records[0].result.kinds == "F" and records[0].result.passed
    assert output[-1][1] >> 32 == 0x900


def test_weight_is_even():
    # Each block row meets every variable once, so its count has the parity of the hard 1s, and four such counts
    # add up to an even number.
    for n, llrs in enumerate(weight_frames(85)):
        for table, shifts in WEIGHT_TABLES.items():
            hard = (llrs.reshape(36, model.Z) >> 2) & 1
            rows = model.syndrome_of(hard, shifts).sum(axis=1)
            assert (rows % 2 == hard.sum() % 2).all() and rows.sum() % 2 == 0, f"frame {n}, {table} table"


def boundary_frames():
    """Frames of weights 286 and 288 under the default table, as hard 1s on the all-zero codeword."""
    # Each of 72 hard 1s at bits 0 to 71 of block column 0 is alone in its four checks, so they weigh 288. Bits 0 to
    # 70 weigh 284, and bit 203 of block column 1 shares check 0 of block row 0 with bit 0 while no bit of them
    # meets its other three checks, so adding it clears one check and sets three.
    shifts = model.default_shifts()
    partner = (shifts[0, 0] - shifts[0, 1]) % model.Z
    frames = []
    for count, paired in ((71, True), (72, False)):
        llrs = np.full(model.FRAME_BITS, 3, dtype=np.uint8)
        llrs[:count] |= 4
        if paired:
            llrs[model.Z + partner] |= 4
        frames.append(llrs)
    return frames


def high_error_faults():
    """Weights and flags of the two frames on either side of the flag's threshold."""
    frames = boundary_frames()
    beats = []
    for n, llrs in enumerate(frames):
        beats += model.frame_packet(0x20 + n, llrs)
    output, _, _ = model.run_stream(beats)
    statuses = [model.unpack_status(word) for last, word in output if last]
    counted = [weight_by_checks(llrs, model.default_shifts()) for llrs in frames]
    print(f"weights counted by check {counted}, sent {[status['weight'] for status in statuses]}, "
          f"flags {[status['high_error'] for status in statuses]}")
    faults = []
    if counted != [286, 288] or [status["weight"] for status in statuses] != counted:
        faults.append("weights")
    if [status["high_error"] for status in statuses] != [0, 1]:
        faults.append("flags")
    return faults


def test_high_error_flag_at_286_and_288():
    assert high_error_faults() == []


def test_high_error_check_catches_a_threshold_of_290(monkeypatch):
    pack_status = model.pack_status

    def late(tag, passes, passed, switched, first_minsum, length_error, weight):
        word = pack_status(tag, passes, passed, switched, first_minsum, length_error, weight)
        return word & ~(1 << 31) | int(weight >= 290) << 31
    monkeypatch.setattr(model, "pack_status", late)
    assert high_error_faults() == ["flags"]


def test_high_error_check_catches_a_flag_stuck_at_0(monkeypatch):
    pack_status = model.pack_status

    def stuck(tag, passes, passed, switched, first_minsum, length_error, weight):
        return pack_status(tag, passes, passed, switched, first_minsum, length_error, weight) & ~(1 << 31)
    monkeypatch.setattr(model, "pack_status", stuck)
    assert high_error_faults() == ["flags"]


STATUS_FIELDS = {"tag": (0, 16), "passes": (16, 6), "passed": (22, 1), "switched": (23, 1),
                 "first_minsum": (24, 6), "length_error": (30, 1), "high_error": (31, 1), "weight": (32, 12)}


def switching_frame():
    """Frame that switches to min-sum at pass 6 and fails at a limit of 8 with a stall window of 1."""
    rng = np.random.default_rng(83)
    codeword = model.encoder_for(model.default_shifts()).encode(rng.integers(0, 2, model.DATA_BITS))
    return model.channel_llrs(codeword, rng, 120, clean=(0, 0, 0.02, 0.98))


def status_bit_faults():
    """Status words of frames of several weights, lengths and outcomes, field by field, against their records."""
    frames = weight_frames(86)
    lengths = [model.FRAME_BEATS - n for n in range(len(frames))] + [model.FRAME_BEATS]
    beats = model.config_packet([(model.REGISTER_LIMIT, 2)])
    for n, llrs in enumerate(frames):
        beats += model.frame_packet(0x10 + n, llrs, beats=lengths[n])
    beats += model.config_packet([(model.REGISTER_LIMIT, 8), (model.REGISTER_WINDOW, 1)])
    beats += model.frame_packet(0x10 + len(frames), switching_frame())
    output, records, _ = model.run_stream(beats)
    faults = []
    if [last for last, _ in output] != ([0] * model.DATA_BEATS + [1]) * len(lengths):
        faults.append("beat order")
    statuses = [word for last, word in output if last]
    for n, (word, record) in enumerate(zip(statuses, records)):
        result = record.result
        print(f"frame {n}: status {word:016x}, passes {result.kinds}, weight {record.weight}")
        expected = {"tag": 0x10 + n, "passes": result.passes, "passed": int(result.passed),
                    "switched": int(result.switched), "first_minsum": result.first_minsum,
                    "length_error": int(lengths[n] != model.FRAME_BEATS),
                    "high_error": int(result.weight >= model.HIGH_ERROR_WEIGHT), "weight": result.weight}
        for name, (low, width) in STATUS_FIELDS.items():
            if (word >> low) & ((1 << width) - 1) != expected[name]:
                faults.append(f"frame {n}: {name}")
        if word >> 44:
            faults.append(f"frame {n}: reserved bits")
    weights = [record.weight for record in records]
    flagged = [weight >= model.HIGH_ERROR_WEIGHT for weight in weights]
    if not all(weights) or len(set(weights)) < len(weights) or all(flagged) or not any(flagged):
        faults.append("weights of the frames")
    if not any(record.result.passed for record in records) or not any(record.result.switched for record in records):
        faults.append("outcomes of the frames")
    return faults


def test_status_word_fields():
    assert status_bit_faults() == []


def test_status_bit_check_catches_a_weight_one_bit_up(monkeypatch):
    pack_status = model.pack_status

    def one_up(tag, passes, passed, switched, first_minsum, length_error, weight):
        return pack_status(tag, passes, passed, switched, first_minsum, length_error, 0) | weight << 33
    monkeypatch.setattr(model, "pack_status", one_up)
    assert [fault for fault in status_bit_faults() if fault.endswith("weight")] == \
        [f"frame {n}: weight" for n in range(5)]


def test_status_bit_check_catches_a_status_without_the_weight(monkeypatch):
    pack_status = model.pack_status

    def without(tag, passes, passed, switched, first_minsum, length_error, weight):
        return pack_status(tag, passes, passed, switched, first_minsum, length_error, 0)
    monkeypatch.setattr(model, "pack_status", without)
    faults = status_bit_faults()
    assert [fault for fault in faults if fault.endswith("weight")] == [f"frame {n}: weight" for n in range(5)]
    assert [fault for fault in faults if fault.endswith("high_error")] == [f"frame {n}: high_error" for n in (2, 3, 4)]


def test_status_bit_check_catches_swapped_flags(monkeypatch):
    pack_status = model.pack_status

    def swapped(tag, passes, passed, switched, first_minsum, length_error, weight):
        return pack_status(tag, passes, passed, length_error, first_minsum, switched, weight)
    monkeypatch.setattr(model, "pack_status", swapped)
    assert status_bit_faults() == [f"frame {n}: {name}" for n in range(1, 5) for name in ("switched", "length_error")]


# Cases

def read_hex(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    assert len(lines) == count + 1, f"{path}: {len(lines) - 1} lines for a count of {count}"
    return [int(line, 16) for line in lines[1:]]


def case_faults(folder, input_words=None):
    words = input_words if input_words is not None else read_hex(folder / "input.hex")
    beats = [(word >> 48, word & (2**48 - 1)) for word in words]
    output, _, _ = model.run_stream(beats)
    expected = read_hex(folder / "expected.hex")
    produced = [last << 64 | data for last, data in output]
    if len(produced) != len(expected):
        return [f"{len(produced)} beats against {len(expected)}"]
    return [n for n, (a, b) in enumerate(zip(produced, expected)) if a != b]


CASE_NAMES = ["workload", "minsum", "limits", "config", "zeros", "length", "reset", "stalls", "backpressure",
              "weight_queue"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_the_model(name):
    folder = CASES_DIR / name
    assert (folder / "input.hex").is_file() and (folder / "expected.hex").is_file(), f"{name} not generated"
    assert case_faults(folder) == []


def test_case_check_catches_a_changed_beat():
    folder = CASES_DIR / "workload"
    words = read_hex(folder / "input.hex")
    words[0] ^= 1
    assert case_faults(folder, words) == [288]


def test_case_check_catches_a_status_without_the_weight(monkeypatch):
    pack_status = model.pack_status

    def without(tag, passes, passed, switched, first_minsum, length_error, weight):
        return pack_status(tag, passes, passed, switched, first_minsum, length_error, 0)
    monkeypatch.setattr(model, "pack_status", without)
    assert case_faults(CASES_DIR / "weight_queue") == [288 + 289 * n for n in range(6)]


# Frame outcomes

def test_measure_frame_outcomes():
    rows = model.measure([40, 120], frames=4, seed=3, processes=1)
    print()
    print(model.format_measurement(rows))
    assert len(rows) == 4 and all(0 <= row["failed"] <= row["frames"] for row in rows)
