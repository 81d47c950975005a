import numpy as np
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


def test_searched_beats_read_faster_than_a_tuple():
    assert gen_supply.searched_beats(20) == list(range(4, 15))
    assert gen_supply.searched_beats(49) == list(range(4, 15))
    assert [gen_supply.fastest_reads(beats) for beats in (4, 5, 6, 7, 14, 15)] == [3, 4, 5, 6, 11, 12]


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
    for beats in gen_supply.searched_beats(k_prime):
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
    assert gen_supply.search(TABLE_VALUES, 20, 4, keep=200)[0][3] <= gen_supply.MARGIN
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
    # after the 11 lists of the lead, each symbol of N = 3 waits 12 - 3 cycles
    code = raptorq.block_code(20)
    fast, slow = gen_supply.extreme_tuples(code, 4)
    for run in (11, 12, 16, 25):
        timing = supply.replay(code, 4, [slow] * 20 + [fast] * run + [slow])
        assert timing.idle_list == 9 * (run - 11) + 2


def test_worst_sequence_at_b4_r24():
    entry = gen_supply.worst_sequence(raptorq.block_code(20), 4, 24)
    assert entry["read_cycles"] <= entry["envelope"]
    assert entry["idle_list"] > 0 and entry["cycles_per_beat"] > 4


def test_long_block_limit():
    # the plan's figure for N = 3 against N = 33 at B = 4, and K' = 20 with N up to 31
    assert gen_supply.long_block_limit(3, 33, 4) == pytest.approx(4 + 9 * 17 / 120)
    assert round(gen_supply.long_block_limit(3, 31, 4), 3) == 5.205
    assert round(gen_supply.long_block_limit(9, 93, 12), 3) == 4.134
