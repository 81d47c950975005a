import numpy as np
import pytest

import encoder
import program
import raptorq
import tables


def block_setup(k, k_prime, beats=4, repair_count=6, first_isi=None, length=0):
    return encoder.BlockSetup(
        k=k,
        k_prime=k_prime,
        beats=beats,
        repair_count=repair_count,
        first_isi=k_prime if first_isi is None else first_isi,
        program_base=0,
        program_length=length,
    )


@pytest.fixture(scope="module")
def k10():
    table_values = tables.random_tables()
    code = raptorq.block_code(10)
    operations = program.shortest(raptorq.constraint_matrix(table_values, code), code)
    return table_values, operations


def random_source(k, beats, seed):
    generator = tables.SplitMix64(seed)
    return np.frombuffer(generator.data(k * beats * 32), dtype=np.uint8).reshape(k, beats * 32).copy()


def test_repair_isis_skip_padding():
    assert encoder.repair_isis(9, 10, 0, 12) == [0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12]
    assert encoder.repair_isis(6, 10, 10, 3) == [10, 11, 12]
    assert encoder.repair_isis(6, 10, 5, 3) == [5, 10, 11]


def test_esi_mapping():
    assert encoder.esi_of(8, 9, 10) == 8
    assert encoder.esi_of(10, 9, 10) == 9
    assert encoder.esi_of(12, 6, 10) == 8
    with pytest.raises(ValueError):
        encoder.esi_of(9, 9, 10)


@pytest.mark.parametrize("k", [1, 6, 10])
def test_block_output(k10, k):
    table_values, operations = k10
    setup = block_setup(k, 10, length=len(operations))
    source = random_source(k, 4, k)
    result = encoder.encode_block(table_values, setup, operations, source, sbn=7)
    assert len(result.beats) == (k + 6) * 4
    for n, (tlast, tuser, data) in enumerate(result.beats):
        assert tlast == int(n % 4 == 3)
        assert tuser >> 24 == 7
    assert [tuser & 0xFFFFFF for _, tuser, _ in result.beats[::4]] == list(range(k + 6))
    assert result.beats[0][2] == int.from_bytes(bytes(source[0][:32]), "little")


def test_reencoding_gives_the_source(k10):
    table_values, operations = k10
    setup = block_setup(9, 10, repair_count=12, first_isi=0, length=len(operations))
    source = random_source(9, 4, 99)
    result = encoder.encode_block(table_values, setup, operations, source, sbn=0)
    assert result.repair_isis[:10] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 10]
    assert [beat[2] for beat in result.beats[36:72]] == [beat[2] for beat in result.beats[:36]]
    assert [beat[1] for beat in result.beats[36:84:4]] == list(range(12))


def test_model_sees_a_wrong_program(k10):
    table_values, operations = k10
    setup = block_setup(10, 10, length=len(operations))
    source = random_source(10, 4, 3)
    with pytest.raises(AssertionError):
        encoder.encode_block(table_values, setup, operations[:-1], source, sbn=0)


def test_model_sees_wrong_tables(k10):
    table_values, operations = k10
    other = tables.random_tables(tables.TABLE_SEED + 1)
    setup = block_setup(10, 10, length=len(operations))
    with pytest.raises(AssertionError):
        encoder.encode_block(other, setup, operations, random_source(10, 4, 3), sbn=0)


def test_commit_checks():
    with pytest.raises(ValueError):
        block_setup(11, 10, length=1).validate()
    with pytest.raises(ValueError):
        block_setup(9, 10, first_isi=9, length=1).validate()
    with pytest.raises(ValueError):
        block_setup(10, 10, beats=33, length=1).validate()
    with pytest.raises(ValueError):
        block_setup(10, 10, length=0).validate()
    with pytest.raises(ValueError):
        block_setup(101, 101, beats=17, length=1).validate()
    block_setup(101, 101, beats=16, length=1).validate()


def test_register_words_round_trip():
    setup = encoder.BlockSetup(11, 12, 5, 24, 12, 280, 358, sbn_start=9, sbn_load=True)
    words = setup.register_words()
    assert words[:4] == [0x000C000B, 0x000A0007, 0x000A0013, 0x0276000B]
    assert words[7] == 0x01660118 and words[9] == 3
    assert encoder.setup_from_register_words(words) == setup


def test_register_words_with_a_loaded_p1():
    setup = encoder.BlockSetup(10, 10, 4, 3, 191, 640, 282, p1=13)
    words = setup.register_words()
    assert words[3] == 0x00FE000D
    assert encoder.setup_from_register_words(words) == setup
    words[3] = 0x00FE000C
    with pytest.raises(ValueError):
        encoder.setup_from_register_words(words)
