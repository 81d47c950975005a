import dataclasses
import os

import pytest

import gen_cases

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


def test_formats_are_fixed_width():
    files = gen_cases.read_case(os.path.join(gen_cases.CASES_DIRECTORY, "workload"))
    widths = {"counts.hex": 8, "blocks.hex": 8, "ops.hex": 16, "tables.hex": 8, "source.hex": 64, "expect.hex": 73}
    for name, width in widths.items():
        assert all(len(line) == width for line in files[name])
    assert len(files["ops.hex"]) == 1024 and len(files["tables.hex"]) == 1024
