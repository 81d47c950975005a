import dataclasses
import os

import pytest

import gen_cases
import raptorq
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
    for check in ("burst", "hazard", "reencode", "bound"):
        spec = dataclasses.replace(SPECS["short"], checks=[check])
        plain = gen_cases.build_case(spec, {})
        with pytest.raises(AssertionError):
            gen_cases.check_special(plain)


@pytest.mark.parametrize("beats", gen_cases.BOUND_BEATS)
def test_bound_check_needs_every_bound_b(beats):
    sizes = SPECS["sizes"]
    blocks = [block for block in sizes.blocks if not (block.beats == beats and block.repair_count >= 16)]
    assert len(blocks) == len(sizes.blocks) - 1
    case = gen_cases.build_case(dataclasses.replace(sizes, blocks=blocks), {})
    with pytest.raises(AssertionError, match=f"at B = {beats}$"):
        gen_cases.check_special(case)


def test_neighbour_counts_follow_tuple():
    table_values = tables.random_tables()
    for k_prime in (10, 20, 49):
        code = raptorq.block_code(k_prime)
        for first in (k_prime, 1587934, (1 << 24) - 2000):
            counts = gen_cases.neighbour_counts(table_values, code, first, 2000)
            assert list(counts) == [len(raptorq.isi_neighbours(table_values, code, isi))
                                    for isi in range(first, first + 2000)]


def test_formats_are_fixed_width():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "workload"))
    widths = {"counts.hex": 8, "blocks.hex": 8, "ops.hex": 16, "tables.hex": 8, "source.hex": 64, "expect.hex": 73}
    for name, width in widths.items():
        assert all(len(line) == width for line in files[name])
    assert len(files["ops.hex"]) == 1024 and len(files["tables.hex"]) == 1024
