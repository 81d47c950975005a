import numpy as np
from numpy.lib.stride_tricks import sliding_window_view
import pytest

import encoder
import gen_cases
import gen_supply
import raptorq
import supply
import tables

TABLE_VALUES = tables.random_tables()


def window(k_prime, beats, first, count):
    code = raptorq.block_code(k_prime)
    counts, tails, reads = gen_supply.window_arrays(TABLE_VALUES, code, beats, first, count)
    return code, counts, tails, reads


def test_searched_beats_are_the_supported_ones():
    assert gen_supply.searched_beats(20) == list(range(4, 33))
    assert gen_supply.searched_beats(49) == list(range(4, 29))
    assert [beats for beats in range(4, 33) if gen_supply.lists_can_bind(beats)] == list(range(4, 15))
    assert [gen_supply.fastest_reads(beats) for beats in (4, 5, 6, 7, 14, 15)] == [3, 4, 5, 6, 11, 12]


@pytest.mark.parametrize("beats", range(4, 33))
def test_window_terms_follow_envelope_prefixes(beats):
    # real ISIs and runs of short and long lists, tails in random row classes
    generator = np.random.default_rng(beats)
    _, counts, tails, reads = window(20, beats, 919377, 300)
    synthetic = generator.choice([3, 4, 5, 31], size=300)
    classes = np.zeros((300, 4), dtype=np.int64)
    for index, count in enumerate(synthetic):
        np.add.at(classes[index], generator.integers(0, 4, count), 1)
    synthetic_tails = supply.tail_reads(classes, beats)
    for values, tail_values in ((counts, tails), (synthetic, synthetic_tails)):
        read_values = supply.symbol_reads(values, tail_values, beats)
        views = [sliding_window_view(array, 64) for array in
                 (values, tail_values, read_values, supply.symbol_peaks(values, tail_values, beats))]
        total, limit = supply.envelope_prefixes(views[0], views[1], beats)
        found_total, found_limit, plain = supply.window_terms(*views, beats)
        lengths = beats * np.arange(1, 65)
        assert (found_total == total).all() and (found_limit == limit).all()
        assert (plain == total + 4 * (lengths - 1) - limit).all()


@pytest.mark.parametrize("beats", [4, 8, 12, 16, 17, 20, 32])
@pytest.mark.parametrize("reserve_last, held", [(True, gen_supply.CREDIT_HELD), (False, 4)])
def test_credit_waits_stay_within_the_gains(beats, reserve_last, held):
    # runs of N = 3 among N = 4 after slow symbols: waits never exceed the gains less those held
    code = raptorq.block_code(20)
    reached = False
    for lead in (0, 1, 3):
        for fast in range(1, 20):
            for between in (0, 1, 2, 3):
                pairs = [(29, 2)] * lead + ([(1, 2)] + [(2, 2)] * between) * fast + [(29, 2)] * 2
                timing = supply.replay(code, beats, supply.synthetic_tuples(code, pairs), reserve_last=reserve_last)
                gains = int(gen_supply.credit_gains(np.array(timing.counts), beats).sum())
                assert timing.idle_credit <= max(0, gains - held)
                reached |= timing.idle_credit == gains - held > 0
    assert reached or beats % 4


def test_credit_bound_fails_on_a_smaller_allowance():
    # two symbols of N = 3 among slow ones at B = 32 wait exactly their gain less CREDIT_HELD
    code = raptorq.block_code(20)
    timing = supply.replay(code, 32, supply.synthetic_tuples(code, [(29, 2), (1, 2), (1, 2), (29, 2), (29, 2)]))
    gains = int(gen_supply.credit_gains(np.array(timing.counts), 32).sum())
    assert timing.idle_credit == gains - gen_supply.CREDIT_HELD > max(0, gains - gen_supply.CREDIT_HELD - 1)


def test_last_read_reservation_removes_the_credit_miss():
    # K' = 30, B = 24: 16 repair symbols from ISI 15,682,519 wait 2 cycles with first-read reservation (4.005)
    setup = encoder.BlockSetup(k=30, k_prime=30, beats=24, repair_count=16, first_isi=15682519, program_base=0,
                               program_length=1)
    before = supply.simulate(TABLE_VALUES, setup, reserve_last=False)
    after = supply.simulate(TABLE_VALUES, setup)
    assert (before.span, before.idle_credit, after.span, after.idle_credit) == (1534, 2, 1532, 0)


def test_vectorized_tuples_follow_tuple():
    for k_prime in (20, 32, 49):
        code = raptorq.block_code(k_prime)
        values = supply.tuple_arrays(TABLE_VALUES, code, 6818880, 300)
        assert [tuple(int(array[n]) for array in values) for n in range(300)] == [
            raptorq.tuple_of(TABLE_VALUES, code, 6818880 + n) for n in range(300)]


@pytest.mark.parametrize("beats", [4, 5, 6, 7, 9, 10, 13, 14])
def test_packed_reads_follow_the_model(beats):
    # the read count of each symbol, packed tails included, as the banks spend it
    code, counts, tails, reads = window(20, beats, 1677613, 40)
    setup = encoder.BlockSetup(k=20, k_prime=20, beats=beats, repair_count=40, first_isi=1677613, program_base=0,
                               program_length=1)
    assert supply.simulate(TABLE_VALUES, setup).reads == reads.tolist()


@pytest.mark.parametrize("beats", [4, 7, 8, 11, 12])
def test_envelope_prefixes_follow_envelope_terms(beats):
    code, counts, tails, reads = window(20, beats, 919377, 64)
    counts = np.concatenate([counts[:60], [3, 3, 3, 3]])
    total, limit = supply.envelope_prefixes(counts[None, :], counts[None, :], beats)
    for count in (1, 16, 33, 61, 64):
        assert total[0, count - 1] == gen_cases.envelope_terms(counts[:count].tolist(), beats)[0]
        assert limit[0, count - 1] == gen_cases.envelope_limit(counts[:count].tolist(), beats)


def test_replay_of_synthetic_tuples():
    code = raptorq.block_code(20)
    tuples = [raptorq.tuple_of(TABLE_VALUES, code, isi) for isi in range(6818880, 6818896)]
    setup = encoder.BlockSetup(k=20, k_prime=20, beats=4, repair_count=16, first_isi=6818880, program_base=0,
                               program_length=1)
    assert supply.replay(code, 4, tuples).beat_cycles == supply.simulate(TABLE_VALUES, setup).beat_cycles
    pairs = [(1, 2)] * 3 + [(29, 2)]
    assert supply.replay(code, 4, supply.synthetic_tuples(code, pairs)).counts == [3, 3, 3, 31]
    with pytest.raises(ValueError):
        supply.synthetic_tuples(code, [(5, 3)])


def test_shorter_blocks_are_prefixes():
    # the search reads the span of every R from one run of the longest block
    code = raptorq.block_code(20)
    tuples = [raptorq.tuple_of(TABLE_VALUES, code, isi) for isi in range(13516983, 13517047)]
    for beats in (4, 9):
        cycles = supply.replay(code, beats, tuples).beat_cycles
        for count in (16, 31, 50):
            assert supply.replay(code, beats, tuples[:count]).span == cycles[count * beats - 1] - cycles[0]


@pytest.mark.parametrize("k_prime", [20, 49])
def test_estimate_stays_within_the_margin(k_prime):
    # random windows at every searched B, every R from one run of 64 symbols
    generator = np.random.default_rng(k_prime)
    code = raptorq.block_code(k_prime)
    for beats in filter(gen_supply.lists_can_bind, gen_supply.searched_beats(k_prime)):
        for first in generator.integers(k_prime, (1 << 24) - 64, 2):
            _, counts, tails, reads = window(k_prime, beats, int(first), 64)
            estimates = supply.estimate_spans(counts[None, :], reads[None, :], beats)[0]
            tuples = [raptorq.tuple_of(TABLE_VALUES, code, int(first) + n) for n in range(64)]
            cycles = supply.replay(code, beats, tuples).beat_cycles
            for count in gen_supply.REPAIR_COUNTS:
                span = cycles[count * beats - 1] - cycles[0]
                assert span - gen_supply.MARGIN <= estimates[count - 1] <= span, (beats, int(first), count)


def test_search_stops_on_an_estimate_above_the_model(monkeypatch):
    honest = supply.estimate_spans
    monkeypatch.setattr(gen_supply, "LAST_ISI", 20 + 5000)
    monkeypatch.setattr(gen_supply, "REPAIR_COUNTS", (16,))
    assert gen_supply.search(TABLE_VALUES, 20, 4, keep=200)[0][0][4] <= gen_supply.MARGIN
    monkeypatch.setattr(supply, "estimate_spans", lambda *values: honest(*values) + 1)
    with pytest.raises(AssertionError, match="above the model"):
        gen_supply.search(TABLE_VALUES, 20, 4, keep=200)


def test_table_file_needs_1024_words(tmp_path):
    words = tables.table_memory_words(TABLE_VALUES)
    good = tmp_path / "tables.hex"
    good.write_text("".join(f"{word:08x}\n" for word in words))
    assert gen_supply.read_table_words(str(good)) == words
    short = tmp_path / "short.hex"
    short.write_text("".join(f"{word:08x}\n" for word in words[:-1]))
    with pytest.raises(ValueError):
        gen_supply.read_table_words(str(short))


def test_list_waits_of_a_fast_run_at_b4():
    # after the 11 lists held ahead, each symbol of N = 3 waits 12 - 3 cycles; reserving credits at a
    # group's last read moves two of the run's credit waits to list waits and keeps the span
    code = raptorq.block_code(20)
    fast, slow = gen_supply.extreme_tuples(code, 4)
    for run in (11, 12, 16, 25):
        tuples = [slow] * 20 + [fast] * run + [slow]
        first = supply.replay(code, 4, tuples, reserve_last=False)
        last = supply.replay(code, 4, tuples)
        assert first.idle_list == 9 * (run - 11) + 2
        assert (last.span, last.idle_list + last.idle_credit) == (first.span, first.idle_list + first.idle_credit)


def test_worst_sequence_at_b4_r24():
    entry = gen_supply.worst_sequence(raptorq.block_code(20), 4, 24)
    assert entry["read_cycles"] <= entry["envelope"]
    assert entry["idle_list"] > 0 and entry["cycles_per_beat"] > 4


def test_long_block_limit():
    # the plan's figure for N = 3 against N = 33 at B = 4, and K' = 20 with N up to 31
    assert gen_supply.long_block_limit(3, 33, 4) == pytest.approx(4 + 9 * 17 / 120)
    assert round(gen_supply.long_block_limit(3, 31, 4), 3) == 5.205
    assert round(gen_supply.long_block_limit(9, 93, 12), 3) == 4.134


def test_long_block_bound_flags_a_block_that_waits():
    # at B = 4 blocks of N = 7 stay far inside; slow symbols then 80 of N = 3 can exceed 4
    calm = np.full(400, 7)
    assert gen_supply.long_block_bound(calm, calm, 4)[0] > 0
    mixed = np.concatenate([np.full(100, 7), np.full(60, 31), np.full(80, 3), np.full(100, 7)])
    margin, first, symbol, failing = gen_supply.long_block_bound(mixed, mixed, 4)
    assert margin < 0 and failing > 0 and 40 <= first <= 160


def test_long_blocks_stay_within_the_bound():
    # the no-wait span plus every symbol's most waits covers the model at R = 128
    entries = gen_supply.long_check_job((TABLE_VALUES, 20, 8, 128))
    assert all(entry["holds"] for entry in entries)
    assert entries[1]["idle_list"] + entries[1]["idle_credit"] > 0
