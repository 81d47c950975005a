import dataclasses
import os

import pytest

import encoder
import gen_cases
import raptorq
import supply
import tables

SPECS = {spec.name: spec for spec in gen_cases.case_specs()}


@pytest.mark.parametrize("name", sorted(SPECS))
def test_committed_case_matches_the_model(name):
    directory = os.path.join(gen_cases.CASES_DIRECTORY, name)
    files = gen_cases.read_case(directory)
    gen_cases.check_files(files, SPECS[name].table_seed)


def test_case_check_sees_one_wrong_digit():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "short"))
    line = files["expect.hex"][45]
    files["expect.hex"][45] = line[:-1] + ("0" if line[-1] != "0" else "1")
    with pytest.raises(AssertionError):
        gen_cases.check_files(files, SPECS["short"].table_seed)


def test_case_check_sees_a_wrong_sbn():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "back_to_back"))
    files["blocks.hex"][12 * 2 + 10] = "00000002"
    with pytest.raises(AssertionError):
        gen_cases.check_files(files, SPECS["back_to_back"].table_seed)


def test_special_case_checks_see_a_plain_case():
    for check in ("burst", "hazard", "reencode", "bound", "pi_gap"):
        spec = dataclasses.replace(SPECS["short"], checks=[check])
        plain = gen_cases.build_case(spec, {})
        with pytest.raises(AssertionError):
            gen_cases.check_special(plain)


FURTHER_SIZES = [spec for spec in SPECS.values() if spec.part_of == "sizes"]


class SizesWithout:
    """The sizes case and its further cases with the blocks that keep() refuses left out."""

    def __init__(self, keep):
        table_values = tables.random_tables(SPECS["sizes"].table_seed)
        cache = {}
        self.cases = []
        dropped = 0
        for spec in [SPECS["sizes"]] + FURTHER_SIZES:
            blocks = []
            for block in spec.blocks:
                single = gen_cases.build_case(dataclasses.replace(spec, blocks=[block], checks=[]), cache)
                if keep(single.setups[0], table_values):
                    blocks.append(block)
            dropped += len(spec.blocks) - len(blocks)
            if blocks:
                self.cases.append(gen_cases.build_case(dataclasses.replace(spec, blocks=blocks), cache))
        assert dropped > 0

    def check(self):
        gen_cases.check_special(self.cases[0], self.cases[1:])


def at_envelope(setup, table_values):
    if setup.repair_count < 16 or setup.beats % 4 in (1, 2):
        return False
    counts = gen_cases.repair_counts(table_values, setup)
    return sum(gen_cases.repair_reads(table_values, setup)) == gen_cases.envelope_limit(counts, setup.beats)


@pytest.mark.parametrize("beats", gen_cases.ENVELOPE_BEATS)
def test_bound_check_needs_every_envelope_b(beats):
    case = SizesWithout(lambda setup, table_values: not (setup.beats == beats and at_envelope(setup, table_values)))
    with pytest.raises(AssertionError, match=f"short first symbol at B = {beats}$"):
        case.check()


def outside_envelope(setup, table_values):
    if setup.repair_count < 16 or setup.beats % 4 in (1, 2):
        return False
    counts = gen_cases.repair_counts(table_values, setup)
    return sum(gen_cases.repair_reads(table_values, setup)) > gen_cases.envelope_limit(counts, setup.beats)


def test_bound_check_needs_the_limit_block():
    case = SizesWithout(lambda setup, table_values: not (setup.beats == 4 and outside_envelope(setup, table_values)))
    with pytest.raises(AssertionError, match="outside the envelope$"):
        case.check()


def test_envelope_terms_of_the_limit_block():
    counts = [4, 31, 4, 23, 8, 31, 14, 24, 7, 14, 4, 25, 5, 31, 13, 18]
    assert gen_cases.envelope_terms(counts, 4) == (256, 4, 3)
    assert gen_cases.envelope_limit(counts, 4) == 253


def test_drain_counts_short_last_groups():
    # at B = 4, three reads for four beats leave one beat more after the last read
    assert gen_cases.envelope_terms([20, 3], 4) == (23, 20, 4)
    assert gen_cases.envelope_terms([20, 3, 3], 4) == (26, 20, 5)
    # at B = 7 the 3-beat tail sets D = 2 unless the full group before it falls short
    assert gen_cases.envelope_terms([9, 4], 7) == (26, 9, 2)
    assert gen_cases.envelope_terms([9, 3], 7) == (24, 9, 3)
    with pytest.raises(ValueError):
        gen_cases.read_groups([9], 5)


def test_neighbour_counts_follow_tuple():
    table_values = tables.random_tables()
    for k_prime in (10, 20, 49):
        code = raptorq.block_code(k_prime)
        for first in (k_prime, 1587934, (1 << 24) - 2000):
            counts = gen_cases.neighbour_counts(table_values, code, first, 2000)
            assert list(counts) == [len(raptorq.isi_neighbours(table_values, code, isi))
                                    for isi in range(first, first + 2000)]


@pytest.mark.parametrize("first_isi", [gen_cases.supply_worst()["first_isi"], gen_cases.QUEUE_FOUR_BLOCK[2]])
def test_supply_check_needs_the_b4_blocks(first_isi):
    case = SizesWithout(lambda setup, table_values: setup.first_isi != first_isi)
    with pytest.raises(AssertionError, match=f"B = 4 \\(ISI {first_isi},"):
        case.check()


def test_sizes_checks_hold_over_the_further_cases():
    sizes = gen_cases.build_case(SPECS["sizes"], {})
    further = [gen_cases.build_case(spec, {}) for spec in FURTHER_SIZES]
    gen_cases.check_special(sizes, further)
    for n, case in enumerate(further):
        gen_cases.check_special(case, [sizes] + further[:n] + further[n + 1:])


def test_supply_check_needs_the_credit_miss_block():
    k_prime, beats, count, first_isi = gen_cases.CREDIT_MISS_BLOCK
    case = SizesWithout(lambda setup, table_values: setup.first_isi != first_isi)
    with pytest.raises(AssertionError, match=f"K' = {k_prime}, B = {beats} \\(ISI {first_isi},"):
        case.check()


def test_sizes_lists_its_further_cases():
    assert SPECS["sizes"].more == [spec.name for spec in FURTHER_SIZES]
    assert FURTHER_SIZES, "every supply block fits beside the sizes case, so no further case is exercised"
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "sizes"))
    assert files[gen_cases.MORE_FILE] == SPECS["sizes"].more
    for spec in FURTHER_SIZES:
        assert gen_cases.MORE_FILE not in gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, spec.name))


def test_sizes_blocks_are_packed_by_program_memory():
    fixed = [gen_cases.BlockSpec(12, 12, 5, 12), gen_cases.BlockSpec(18, 18, 6, 12), gen_cases.BlockSpec(20, 20, 7, 12)]
    further = [gen_cases.BlockSpec(30, 30, 24, 16), gen_cases.BlockSpec(10, 10, 4, 16),
               gen_cases.BlockSpec(49, 49, 4, 16), gen_cases.BlockSpec(30, 30, 4, 16)]
    specs = gen_cases.sizes_specs(0x5E03, fixed, further, {})

    # K' = 12, 18 and 20 take 1,637 operations, so K' = 10 (280) fits beside
    # them and K' = 30 (1,020) and 49 (1,897) need a case each
    assert [[block.k_prime for block in spec.blocks] for spec in specs] == [[12, 18, 20, 10], [30, 30], [49]]
    assert [spec.name for spec in specs] == ["sizes", "sizes_2", "sizes_3"]
    assert specs[0].more == ["sizes_2", "sizes_3"]
    assert all(spec.part_of == "sizes" and spec.more is None for spec in specs[1:])
    cache = {}
    for spec in specs:
        gen_cases.build_case(dataclasses.replace(spec, checks=[]), cache)


def setup_of(k_prime, beats, repair_count, first_isi):
    return encoder.BlockSetup(k=k_prime, k_prime=k_prime, beats=beats, repair_count=repair_count,
                              first_isi=first_isi, program_base=0, program_length=1)


# Spans from the first repair beat to the last that the testbench measured on
# the RTL with the four-entry tuple queue (run 160), for the blocks of the
# sizes and workload cases
MEASURED_SPANS = [
    (setup_of(12, 5, 12, 12), 121),
    (setup_of(18, 6, 12, 18), 103),
    (setup_of(20, 7, 12, 20), 152),
    (setup_of(20, 7, 16, 142165), 439),
    (setup_of(20, 4, 16, 1587934), 255),
    (setup_of(20, 4, 16, 919377), 252),
    (setup_of(20, 7, 16, 268786), 444),
    (setup_of(20, 32, 16, 5659360), 2044),
    (setup_of(20, 4, 16, 6818880), 260),
    (setup_of(10, 4, 32, 10), 328),
    (setup_of(26, 4, 32, 26), 328),
    (setup_of(12, 5, 24, 12), 238),
    (setup_of(10, 8, 24, 10), 278),
    (setup_of(26, 6, 16, 26), 158),
    (setup_of(12, 32, 16, 12), 910),
]


@pytest.mark.parametrize("setup, span", MEASURED_SPANS, ids=lambda value: getattr(value, "first_isi", value))
def test_supply_model_gives_the_measured_spans(setup, span):
    assert supply.simulate(tables.random_tables(), setup, queue_depth=4, lookahead=False).span == span


@pytest.mark.parametrize("setup", [setup for setup, _ in MEASURED_SPANS if setup.beats % 4 in (0, 3)],
                         ids=lambda setup: setup.first_isi)
def test_supply_model_reads_n_times_g(setup):
    # with no tail packed, each symbol reads N*G cycles, as the bench counts them
    timing = supply.simulate(tables.random_tables(), setup)
    assert timing.reads == [count * setup.groups for count in timing.counts]


def test_supply_model_sees_a_faster_period():
    # one tuple per 11 cycles instead of 12 shortens the block that waits for lists
    setup = setup_of(20, 4, 16, 6818880)
    assert supply.simulate(tables.random_tables(), setup, tuple_cycles=11, queue_depth=4, lookahead=False).span != 260


def test_supply_model_lookahead_removes_the_pi_waits():
    # run 175's worst block waits two read cycles for the PI value passed over
    setup = setup_of(20, 4, 17, 5800469)
    assert supply.simulate(tables.random_tables(), setup, lookahead=False).idle_list == 2
    timing = supply.simulate(tables.random_tables(), setup)
    assert (timing.span, timing.idle_list) == (268, 0)


def test_case_check_sees_a_wrong_span():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "sizes"))
    files["spans.hex"][-2] = f"{int(files['spans.hex'][-2], 16) - 1:08x}"
    with pytest.raises(AssertionError, match="spans.hex"):
        gen_cases.check_files(files, SPECS["sizes"].table_seed)


def test_formats_are_fixed_width():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "workload"))
    widths = {"counts.hex": 8, "blocks.hex": 8, "ops.hex": 16, "tables.hex": 8, "source.hex": 64, "expect.hex": 73,
              "spans.hex": 8}
    for name, width in widths.items():
        assert all(len(line) == width for line in files[name])
    assert len(files["ops.hex"]) == 1024 and len(files["tables.hex"]) == 1024


def test_pi_gap_check_needs_the_loaded_p1():
    back_to_back = SPECS["back_to_back"]
    blocks = [dataclasses.replace(block, p1=None) for block in back_to_back.blocks]
    plain = gen_cases.build_case(dataclasses.replace(back_to_back, blocks=blocks), {})
    with pytest.raises(AssertionError):
        gen_cases.check_special(plain)


def test_pi_walk_waits_by_hand():
    code = raptorq.block_code(10, 13)

    # 9, then 10 and its lookahead 11, which waits, then 12 waits, then 0 and 1
    assert gen_cases.pi_walk_waits(code, (2, 1, 15, 3, 1, 9)) == 2
    assert raptorq.neighbours(code, (2, 1, 15, 3, 1, 9)) == [15, 16, 17 + 9, 17 + 0, 17 + 1]

    # first b1 of 12 steps to 11 and 10 on the two LT rows, and 10 waits
    assert gen_cases.pi_walk_waits(code, (2, 11, 1, 3, 12, 12)) == 1

    # one value from P to P1-1 costs no cycle, and the RFC's P1 = 11 has one only
    assert gen_cases.pi_walk_waits(code, (1, 1, 0, 2, 2, 9)) == 0
    assert gen_cases.pi_walk_waits(raptorq.block_code(10), (1, 1, 0, 3, 1, 9)) == 0
