#!/usr/bin/env python3
"""Write the testbench's test vectors into tests/cases/."""

import argparse
import json
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import encoder
import program
import raptorq
import supply
import tables

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# Array sizes of the testbench
MAX_BLOCKS = 64
MAX_SOURCE_BEATS = 16384
MAX_EXPECTED_BEATS = 32768

# B of the blocks at the repair envelope: one group per symbol, 3-beat tails
# that never share a read cycle, and eight full groups
ENVELOPE_BEATS = (4, 7, 32)

# Blocks of the supply search in the sizes case: the worst at K' = 20 and
# B = 4, the block that waited with the four-entry queue (run 160), and the
# block that waited for the PI value passed over (run 175)
SUPPLY_K_PRIME = 20
SUPPLY_BEATS = 4
QUEUE_FOUR_BLOCK = (4, 16, 6818880)
PI_SKIP_BLOCK = (4, 17, 5800469)

# A block whose banks wait for output credits in the supply model (4 read
# cycles at B = 32), so that the bench holds the model's credit path to the RTL
CREDIT_BLOCK = (32, 16, 6818874)

# A real block inside the envelope that measured 4.005 cycles per beat when
# a group reserved its credits at its first read, 2 read cycles waiting for
# credits (K', B, R, first ISI; run 195)
CREDIT_MISS_BLOCK = (30, 24, 16, 15682519)

# The search's worst block that waits for credits is taken from B = 15 on,
# where lists can no longer make the banks wait
CREDIT_LEAST_BEATS = 15

# Back-to-back case: a K' = 10 block loaded with P1 = 13, whose PI walks pass
# over 10 to 12. From ISI 191 one walk meets two of them after its first b1
# and one in the middle of its PI rows, which every RFC code with P1 - P of
# 0 or 1 never does.
PI_GAP_P1 = 13
PI_GAP_FIRST_ISI = 191

FILE_NAMES = ("counts.hex", "blocks.hex", "ops.hex", "tables.hex", "source.hex", "expect.hex", "spans.hex")

# Further cases of a run, one name a line, in the folder of its first case
MORE_FILE = "more.txt"

# Blocks that model/gen_supply.py found to idle the banks most for want of lists
SUPPLY_BLOCKS = os.path.join(REPOSITORY, "model", "supply_blocks.json")


@dataclass
class BlockSpec:
    k: int
    k_prime: int
    beats: int
    repair_count: int
    first_isi: int = None
    sbn_load: bool = False
    sbn_start: int = 0
    p1: int = None


@dataclass
class CaseSpec:
    name: str
    seed: int
    blocks: list
    table_seed: int = tables.TABLE_SEED
    checks: list = field(default_factory=list)
    more: list = None
    part_of: str = None


@dataclass
class Case:
    spec: CaseSpec
    setups: list
    sbns: list
    operation_words: list
    table_words: list
    source_beats: list
    expected_beats: list
    files: dict


# Burst case: first pair of consecutive ISIs from K' up with the most neighbours
def burst_first_isi(table_seed, k_prime, search=1 << 16):
    table_values = tables.random_tables(table_seed)
    code = raptorq.block_code(k_prime)
    counts = [len(raptorq.isi_neighbours(table_values, code, isi)) for isi in range(k_prime, k_prime + search + 1)]
    pairs = [min(counts[n], counts[n + 1]) for n in range(search)]
    best = max(pairs)
    if best < 18:
        raise AssertionError(f"no two neighbouring ISIs with N >= 18 for K' = {k_prime}")
    return k_prime + pairs.index(best)


# N = d + d1 of Tuple[K', X] for ISIs first to first+count-1, vectorized
# because the bound search runs over more than a million ISIs
def neighbour_counts(table_values, code, first, count):
    d, _, _, d1, _, _ = supply.tuple_arrays(table_values, code, first, count)
    return d + d1


# Sizes case: first run of consecutive ISIs from K' up whose mean N*G is
# exactly 4*B, the bound that the interface promised before the envelope
def bound_first_isi(table_values, k_prime, beats, count, search=1 << 22, chunk=1 << 18):
    code = raptorq.block_code(k_prime)
    groups = (beats + 3) // 4
    target = 4 * beats * count
    for start in range(k_prime, k_prime + search, chunk):
        reads = neighbour_counts(table_values, code, start, chunk + count - 1) * groups
        sums = np.convolve(reads, np.ones(count, dtype=np.int64), mode="valid")
        hits = np.flatnonzero(sums == target)
        if hits.size:
            return start + int(hits[0])
    raise AssertionError(f"no {count} ISIs in a row at mean N*G = {4 * beats} for K' = {k_prime}")


def read_groups(counts, beats):
    """(beats, read cycles) of every group in read order, for B mod 4 of 0 or 3."""
    if beats % 4 in (1, 2):
        raise ValueError(f"B = {beats} packs its tails, so N*G is not its read count")
    groups = (beats + 3) // 4
    last = beats - 4 * (groups - 1)
    return [(4 if group < groups - 1 else last, count) for count in counts for group in range(groups)]


def envelope_terms(counts, beats):
    """Read cycles T, fill F and drain D of a block with these N, in output order.

    A group's beats leave one per cycle once its last read is done, so the
    last beat comes D cycles after the last read, where D is the largest
    of (beats from group j on - 1 - reads after group j) over the groups.
    """
    groups = read_groups(counts, beats)
    drains = []
    beats_from = 0
    reads_after = 0
    for group_beats, reads in reversed(groups):
        beats_from += group_beats
        drains.append(beats_from - 1 - reads_after)
        reads_after += reads
    return reads_after, groups[0][1], max(drains)


def envelope_limit(counts, beats):
    """Largest T of the envelope, 4*(R*B - 1) + F - D."""
    _, fill, drain = envelope_terms(counts, beats)
    return 4 * (len(counts) * beats - 1) + fill - drain


# Sizes case: first run of consecutive ISIs from K' up that lies exactly at
# the repair envelope with a first symbol shorter than the block's mean N.
# Only N = 3 gives a group fewer reads than beats, so D is at most g_last - 1
# plus G for each such symbol, which bounds the windows checked in full.
def envelope_first_isi(table_values, k_prime, beats, count, search=1 << 24, chunk=1 << 18):
    code = raptorq.block_code(k_prime)
    groups = (beats + 3) // 4
    last_beats = beats - 4 * (groups - 1)
    most = 4 * (count * beats - 1)
    ones = np.ones(count, dtype=np.int64)
    end = min(k_prime + search, (1 << 24) - count)
    for start in range(k_prime, end, chunk):
        size = min(chunk, end - start)
        counts = neighbour_counts(table_values, code, start, size + count - 1)
        sums = np.convolve(counts, ones, mode="valid")
        threes = np.convolve((counts == 3).astype(np.int64), ones, mode="valid")
        first = counts[:size]
        slack = most - (groups * sums - first) - (last_beats - 1)
        for hit in np.flatnonzero((slack >= 0) & (slack <= groups * threes) & (first * count < sums)):
            window = [int(n) for n in counts[hit:hit + count]]
            if groups * sum(window) == envelope_limit(window, beats):
                return start + int(hit)
    raise AssertionError(f"no {count} ISIs in a row at the envelope with a short first symbol for B = {beats}, "
                         f"K' = {k_prime}")


def repair_counts(table_values, setup):
    """N of every repair symbol of a block, in output order."""
    isis = encoder.repair_isis(setup.k, setup.k_prime, setup.first_isi, setup.repair_count)
    return [len(raptorq.isi_neighbours(table_values, setup.code, isi)) for isi in isis]


def repair_reads(table_values, setup):
    """Read cycles N*G of every repair symbol of a block, no tail packed."""
    groups = (setup.beats + 3) // 4
    return [count * groups for count in repair_counts(table_values, setup)]


def supply_searches():
    with open(SUPPLY_BLOCKS, encoding="ascii") as handle:
        return json.load(handle)["searches"]


def supply_pairs():
    with open(SUPPLY_BLOCKS, encoding="ascii") as handle:
        return json.load(handle)["pairs"]


def _severity(entry):
    """Rate first, then the most waiting cycles, then the smallest K', B, R and ISI."""
    return (entry["span"] / (entry["repair_count"] * entry["beats"] - 1), entry["idle_list"] + entry["idle_credit"],
            -entry["k_prime"], -entry["beats"], -entry["repair_count"], -entry["first_isi"])


def search_worst():
    """The block of the whole search with the largest rate."""
    return max(supply_searches(), key=_severity)


def credit_worst():
    """The search's block with the largest rate among those that wait for credits, from B = 15 on."""
    found = [pair["credit_block"] for pair in supply_pairs()
             if pair["beats"] >= CREDIT_LEAST_BEATS and pair["credit_block"] is not None]
    if not found:
        raise AssertionError(f"the supply search has no block from B = {CREDIT_LEAST_BEATS} on that waits for credits")
    return max(found, key=_severity)


def supply_worst(k_prime=SUPPLY_K_PRIME, beats=SUPPLY_BEATS):
    """The block of the supply search with the largest rate at this K' and B."""
    found = [entry for entry in supply_searches() if (entry["k_prime"], entry["beats"]) == (k_prime, beats)]
    if not found:
        raise AssertionError(f"the supply search has no block at K' = {k_prime}, B = {beats}")
    return max(found, key=lambda entry: (entry["span"] / (entry["repair_count"] * beats - 1), -entry["repair_count"]))


def supply_keys():
    """(K', B, R, first ISI) of the supply blocks that the sizes case holds to their spans."""
    worst = supply_worst()
    keys = [(SUPPLY_K_PRIME, worst["beats"], worst["repair_count"], worst["first_isi"])]
    keys += [(SUPPLY_K_PRIME, *block) for block in (QUEUE_FOUR_BLOCK, PI_SKIP_BLOCK, CREDIT_BLOCK)]
    keys.append(CREDIT_MISS_BLOCK)
    keys += [(entry["k_prime"], entry["beats"], entry["repair_count"], entry["first_isi"])
             for entry in (search_worst(), credit_worst())]
    return list(dict.fromkeys(keys))


def supply_blocks():
    return [BlockSpec(k_prime, k_prime, beats, count, first_isi=first_isi)
            for k_prime, beats, count, first_isi in supply_keys()]


def pi_walk_waits(code, tuple_value):
    """Cycles in which the expansion sends no PI row, as in the RTL.

    A first b1 from P to P1-1 steps once per LT row, and a step in the PI
    walk that lands there looks one value further. A value that is still
    from P to P1-1 after that costs a cycle.
    """
    d, _, _, d1, a1, b1 = tuple_value
    row = b1
    for _ in range(d):
        if row >= code.p:
            row = (row + a1) % code.p1
    waits = 0
    left = d1
    while left:
        if row >= code.p:
            waits += 1
            row = (row + a1) % code.p1
            continue
        left -= 1
        row = (row + a1) % code.p1
        if row >= code.p:
            row = (row + a1) % code.p1
    return waits


def block_timing(table_values, setup):
    """(span, idle read cycles waiting for lists) of a block's repair beats from the supply model."""
    if setup.repair_count == 0:
        return 0, 0
    timing = supply.simulate(table_values, setup)
    return timing.span, timing.idle_list


# Hazard case: the first K' from 10 whose program ends with a write to a row
# that ISI K' reads, with the project's tables if one of the first five has
# it, else with the first table seed after TABLE_SEED that gives it at 10
def hazard_setting(candidates=(10, 12, 18, 20, 26), tries=200):
    def has_hazard(table_values, k_prime):
        code = raptorq.block_code(k_prime)
        try:
            operations = program.shortest(raptorq.constraint_matrix(table_values, code), code)
        except program.SingularMatrix:
            return False
        return operations[-1].dst in raptorq.isi_neighbours(table_values, code, k_prime)

    project = tables.random_tables(tables.TABLE_SEED)
    for k_prime in candidates:
        if has_hazard(project, k_prime):
            return k_prime, tables.TABLE_SEED
    for seed in range(tables.TABLE_SEED + 1, tables.TABLE_SEED + 1 + tries):
        if has_hazard(tables.random_tables(seed), candidates[0]):
            return candidates[0], seed
    raise AssertionError("no setting gives the hazard")


def unique_blocks(blocks):
    """The blocks in order, each once: the search's worst block can be one already in the case."""
    kept = []
    for block in blocks:
        if block not in kept:
            kept.append(block)
    return kept


def program_of(program_cache, table_seed, k_prime, p1=None):
    key = (k_prime, table_seed, p1)
    if key not in program_cache:
        code = raptorq.block_code(k_prime, p1)
        program_cache[key] = program.shortest(raptorq.constraint_matrix(tables.random_tables(table_seed), code), code)
    return program_cache[key]


def sizes_specs(seed, fixed, further, program_cache):
    """The sizes case and the further cases that take the blocks whose programs do not fit beside its own.

    A block goes to the first case that already loads its K', else to the
    first with room for its program, else to a new case.
    """
    parts = [list(fixed)]
    loaded = [{block.k_prime for block in fixed}]
    used = [sum(len(program_of(program_cache, tables.TABLE_SEED, k_prime)) for k_prime in loaded[0])]
    for block in further:
        if any(block in blocks for blocks in parts):
            continue
        length = len(program_of(program_cache, tables.TABLE_SEED, block.k_prime))
        if length > program.PROGRAM_CAPACITY:
            raise AssertionError(f"K' = {block.k_prime} needs {length} operations, more than the program memory")
        for n in range(len(parts)):
            if block.k_prime in loaded[n] or used[n] + length <= program.PROGRAM_CAPACITY:
                break
        else:
            parts.append([])
            loaded.append(set())
            used.append(0)
            n = len(parts) - 1
        if block.k_prime not in loaded[n]:
            loaded[n].add(block.k_prime)
            used[n] += length
        parts[n].append(block)

    names = ["sizes"] + [f"sizes_{n + 1}" for n in range(1, len(parts))]
    specs = [CaseSpec(names[0], seed, parts[0], checks=["bound", "supply"], more=names[1:])]
    specs += [CaseSpec(name, seed + (n << 8), blocks, checks=["bound", "supply"], part_of=names[0])
              for n, (name, blocks) in enumerate(zip(names[1:], parts[1:]), start=1)]
    return specs


def case_specs(program_cache=None):
    if program_cache is None:
        program_cache = {}
    seed = tables.TABLE_SEED
    hazard_k_prime, hazard_seed = hazard_setting()
    specs = [
        CaseSpec("short", 0x5E01, [BlockSpec(10, 10, 4, 4)]),
        CaseSpec("workload", 0x5E02, [
            BlockSpec(10, 10, 4, 32),
            BlockSpec(26, 26, 4, 32),
            BlockSpec(12, 12, 5, 24),
            BlockSpec(10, 10, 8, 24),
            BlockSpec(26, 26, 6, 16),
            BlockSpec(12, 12, 32, 16),
        ]),
        *sizes_specs(0x5E03, unique_blocks([
            BlockSpec(12, 12, 5, 12),
            BlockSpec(18, 18, 6, 12),
            BlockSpec(20, 20, 7, 12),
            BlockSpec(20, 20, 7, 16, first_isi=bound_first_isi(tables.random_tables(seed), 20, 7, 16)),
            BlockSpec(20, 20, 4, 16, first_isi=bound_first_isi(tables.random_tables(seed), 20, 4, 16)),
        ] + [
            BlockSpec(20, 20, beats, 16, first_isi=envelope_first_isi(tables.random_tables(seed), 20, beats, 16))
            for beats in ENVELOPE_BEATS
        ]), supply_blocks(), program_cache),
        CaseSpec("small_k", 0x5E04, [
            BlockSpec(1, 10, 4, 8),
            BlockSpec(6, 10, 4, 8),
        ]),
        CaseSpec("burst", 0x5E05, [
            BlockSpec(26, 26, 32, 2, first_isi=burst_first_isi(seed, 26)),
        ], checks=["burst"]),
        CaseSpec("hazard", 0x5E06, [BlockSpec(hazard_k_prime, hazard_k_prime, 4, 4)], table_seed=hazard_seed,
                 checks=["hazard"]),
        CaseSpec("reencode", 0x5E07, [BlockSpec(9, 10, 4, 14, first_isi=0)], checks=["reencode"]),
        CaseSpec("back_to_back", 0x5E08, [
            BlockSpec(10, 10, 4, 3),
            BlockSpec(11, 12, 4, 3),
            BlockSpec(10, 10, 4, 3, sbn_load=True, sbn_start=0),
            BlockSpec(11, 12, 4, 3),
            BlockSpec(10, 10, 4, 3, first_isi=PI_GAP_FIRST_ISI, p1=PI_GAP_P1),
        ], checks=["pi_gap"]),
    ]
    return specs


def place_programs(spec, programs):
    """Load the programs of every K' of the case one after the other from 0."""
    bases = {}
    words = []
    for block in spec.blocks:
        key = (block.k_prime, block.p1)
        if key in bases:
            continue
        bases[key] = len(words)
        words += [program.encode_word(operation) for operation in programs[key]]
    if len(words) > program.PROGRAM_CAPACITY:
        raise AssertionError(f"case {spec.name}: programs need {len(words)} operations")
    return bases, words + [0] * (program.PROGRAM_CAPACITY - len(words))


def operation_memory_lines(words):
    """Operation n is in memory n / 1024, word (n mod 1024) / 2, low half for even n."""
    return [f"{words[2 * n + 1]:08x}{words[2 * n]:08x}" for n in range(program.PROGRAM_CAPACITY // 2)]


def expect_line(beat):
    tlast, tuser, data = beat
    return f"{tlast:01x}{tuser:08x}{data:064x}"


def build_case(spec, program_cache):
    table_values = tables.random_tables(spec.table_seed)
    programs = {}
    for block in spec.blocks:
        programs[(block.k_prime, block.p1)] = program_of(program_cache, spec.table_seed, block.k_prime, block.p1)
    bases, operation_words = place_programs(spec, programs)

    setups = []
    for block in spec.blocks:
        first_isi = block.k_prime if block.first_isi is None else block.first_isi
        setup = encoder.BlockSetup(
            k=block.k,
            k_prime=block.k_prime,
            beats=block.beats,
            repair_count=block.repair_count,
            first_isi=first_isi,
            program_base=bases[(block.k_prime, block.p1)],
            program_length=len(programs[(block.k_prime, block.p1)]),
            sbn_start=block.sbn_start,
            sbn_load=block.sbn_load,
            p1=block.p1,
        )
        setup.validate()
        setups.append(setup)

    generator = tables.SplitMix64(spec.seed)
    source_beats = []
    for setup in setups:
        data = generator.data(setup.k * setup.symbol_bytes)
        source_beats += [int.from_bytes(data[n:n + 32], "little") for n in range(0, len(data), 32)]

    expected_beats, sbns = encoder.run_case(table_values, setups, operation_words, source_beats)

    block_words = []
    span_words = []
    for setup, sbn in zip(setups, sbns):
        block_words += setup.register_words() + [sbn, setup.source_beats]
        span_words += block_timing(table_values, setup)
    counts = [len(setups), len(source_beats), len(expected_beats), len(block_words)]

    files = {
        "counts.hex": [f"{word:08x}" for word in counts],
        "blocks.hex": [f"{word:08x}" for word in block_words],
        "ops.hex": operation_memory_lines(operation_words),
        "tables.hex": [f"{word:08x}" for word in tables.table_memory_words(table_values)],
        "source.hex": [f"{beat:064x}" for beat in source_beats],
        "expect.hex": [expect_line(beat) for beat in expected_beats],
        "spans.hex": [f"{word:08x}" for word in span_words],
    }
    if spec.more is not None:
        files[MORE_FILE] = list(spec.more)
    return Case(spec, setups, sbns, operation_words, tables.table_memory_words(table_values),
                source_beats, expected_beats, files)


def parse_hex(lines, digits):
    values = []
    for number, line in enumerate(lines):
        if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"line {number + 1}: {line!r} is not {digits} hex digits")
        values.append(int(line, 16))
    return values


def check_files(files, table_seed):
    """Rebuild the expected beats from the file contents alone and compare."""
    counts = parse_hex(files["counts.hex"], 8)
    block_words = parse_hex(files["blocks.hex"], 8)
    memory_words = parse_hex(files["ops.hex"], 16)
    table_words = parse_hex(files["tables.hex"], 8)
    source_beats = parse_hex(files["source.hex"], 64)
    expected = parse_hex(files["expect.hex"], 73)
    span_words = parse_hex(files["spans.hex"], 8)

    if len(counts) != 4 or len(memory_words) != 1024 or len(table_words) != 1024:
        raise AssertionError("counts.hex, ops.hex or tables.hex has the wrong length")
    blocks, source_count, expected_count, word_count = counts
    if word_count != len(block_words) or word_count != 12 * blocks:
        raise AssertionError("counts.hex does not match blocks.hex")
    if source_count != len(source_beats) or expected_count != len(expected):
        raise AssertionError("counts.hex does not match source.hex or expect.hex")
    if blocks > MAX_BLOCKS or source_count > MAX_SOURCE_BEATS or expected_count > MAX_EXPECTED_BEATS:
        raise AssertionError("case exceeds the testbench's array sizes")
    if table_words != tables.table_memory_words(tables.random_tables(table_seed)):
        raise AssertionError("tables.hex is not the generated table")

    operation_words = []
    for word in memory_words:
        operation_words += [word & 0xFFFFFFFF, word >> 32]
    setups = []
    for n in range(blocks):
        words = block_words[12 * n:12 * n + 12]
        setup = encoder.setup_from_register_words(words[:10])
        if words[11] != setup.source_beats:
            raise AssertionError(f"block {n}: source beat count is not K*B")
        setups.append(setup)

    beats, sbns = encoder.run_case(tables.tables_from_memory_words(table_words), setups, operation_words, source_beats)
    for n in range(blocks):
        if block_words[12 * n + 10] != sbns[n]:
            raise AssertionError(f"block {n}: expected SBN is not the SBN count")
    rebuilt = [tlast << 288 | tuser << 256 | data for tlast, tuser, data in beats]
    if rebuilt != expected:
        raise AssertionError("expect.hex differs from the model run on the other files")
    table_values = tables.tables_from_memory_words(table_words)
    spans = []
    for setup in setups:
        spans += block_timing(table_values, setup)
    if spans != span_words:
        raise AssertionError("spans.hex differs from the supply model run on the other files")


def check_special(case, further=()):
    """The property that each special case exists to exercise.

    The bound and supply checks hold over the case and its further cases
    together, since the run applies them to all of them.
    """
    table_values = tables.random_tables(case.spec.table_seed)
    joined = list(case.setups) + [setup for part in further for setup in part.setups]
    for check in case.spec.checks:
        setup = case.setups[0]
        code = setup.code
        if check == "burst":
            counts = [len(raptorq.isi_neighbours(table_values, code, setup.first_isi + n)) for n in range(2)]
            if min(counts) < 18 or setup.first_isi < setup.k_prime:
                raise AssertionError(f"burst case neighbour counts {counts}")
        elif check == "hazard":
            last = program.decode_word(case.operation_words[setup.program_base + setup.program_length - 1])
            rows = raptorq.isi_neighbours(table_values, code, setup.k_prime)
            if setup.first_isi != setup.k_prime or last.dst not in rows:
                raise AssertionError(f"last operation writes row {last.dst}, ISI K' reads {rows}")
        elif check == "bound":
            at_envelope = set()
            limit_block = False
            for block in joined:
                if block.repair_count < 16 or block.first_isi < block.k_prime or block.beats % 4 in (1, 2):
                    continue
                counts = repair_counts(table_values, block)
                total = sum(repair_reads(table_values, block))
                if total == envelope_limit(counts, block.beats) and counts[0] * len(counts) < sum(counts):
                    at_envelope.add(block.beats)
                if (block.beats == 4 and total == 4 * block.beats * block.repair_count
                        and total > envelope_limit(counts, block.beats)):
                    limit_block = True
            missing = [beats for beats in ENVELOPE_BEATS if beats not in at_envelope]
            if missing:
                raise AssertionError(f"no block of 16 or more repair symbols at the envelope with a short first "
                                     f"symbol at B = {', '.join(str(beats) for beats in missing)}")
            if not limit_block:
                raise AssertionError("no block of 16 or more repair symbols at B = 4 with a mean N*G of 4*B "
                                     "outside the envelope")
        elif check == "supply":
            check_supply(joined, table_values)
        elif check == "pi_gap":
            check_pi_gap(case, table_values)
        elif check == "reencode":
            isis = encoder.repair_isis(setup.k, setup.k_prime, setup.first_isi, setup.repair_count)
            if isis[:setup.k] != list(range(setup.k)) or isis[setup.k] != setup.k_prime:
                raise AssertionError(f"re-encode ISIs {isis}")
            source = case.expected_beats[:setup.source_beats]
            repair = case.expected_beats[setup.source_beats:2 * setup.source_beats]
            if [beat[2] for beat in source] != [beat[2] for beat in repair]:
                raise AssertionError("re-encoded symbols differ from the source")
        else:
            raise AssertionError(f"unknown check {check}")


def check_supply(setups, table_values):
    """The worst searched block of every K' and B still gives its figures, and the case holds the B = 4 blocks."""
    searches = supply_searches()
    worst = {}
    for entry in searches:
        key = (entry["k_prime"], entry["beats"])
        rate = entry["span"] / (entry["repair_count"] * entry["beats"] - 1)
        if key not in worst or rate > worst[key][0]:
            worst[key] = (rate, entry)
    rechecked = [entry for _, entry in worst.values()]
    rechecked += [entry for entry in searches if entry["span"] > 4 * (entry["repair_count"] * entry["beats"] - 1)
                  and entry not in rechecked]
    for entry in rechecked:
        setup = encoder.BlockSetup(k=entry["k_prime"], k_prime=entry["k_prime"], beats=entry["beats"],
                                   repair_count=entry["repair_count"], first_isi=entry["first_isi"], program_base=0,
                                   program_length=1)
        timing = supply.simulate(table_values, setup)
        found = (sum(timing.reads), timing.span, timing.idle_list, timing.idle_credit)
        recorded = (entry["read_cycles"], entry["span"], entry["idle_list"], entry["idle_credit"])
        if found != recorded or entry["read_cycles"] > entry["envelope"]:
            raise AssertionError(f"supply block K' = {entry['k_prime']}, B = {entry['beats']}, R = "
                                 f"{entry['repair_count']} from ISI {entry['first_isi']} gives T, span and idle "
                                 f"{found}, recorded {recorded} against the envelope {entry['envelope']}")

    wanted = set(supply_keys()) - {(SUPPLY_K_PRIME, *CREDIT_BLOCK)}
    for block in setups:
        key = (block.k_prime, block.beats, block.repair_count, block.first_isi)
        if key in wanted:
            counts = repair_counts(table_values, block)
            if sum(repair_reads(table_values, block)) <= envelope_limit(counts, block.beats):
                wanted.discard(key)
    if wanted:
        k_prime, beats, count, first_isi = sorted(wanted)[0]
        raise AssertionError(f"no block of the supply search inside the envelope at K' = {k_prime}, B = {beats} "
                             f"(ISI {first_isi}, {count} repair symbols)")


def check_pi_gap(case, table_values):
    """A block with P1 - P of 2 or more has a repair symbol whose PI walk waits, after its first b1 and within."""
    found = []
    for block in case.setups:
        code = block.code
        if code.p1 - code.p < 2:
            continue
        isis = encoder.repair_isis(block.k, block.k_prime, block.first_isi, block.repair_count)
        for isi in isis:
            value = raptorq.tuple_of(table_values, code, isi)
            first = value[5]
            for _ in range(value[0]):
                if first >= code.p:
                    first = (first + value[4]) % code.p1
            waits = pi_walk_waits(code, value)
            if waits:
                found.append(("first" if first >= code.p else "within", isi, value, waits))
    kinds = {kind for kind, _, _, _ in found}
    if kinds != {"first", "within"}:
        raise AssertionError(f"no repair symbol whose PI walk waits after its first b1 and one that waits within it "
                             f"({found})")
    return found


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    for name, lines in case.files.items():
        with open(os.path.join(directory, name), "w", encoding="ascii", newline="\n") as handle:
            handle.write("".join(f"{line}\n" for line in lines))


def read_case(directory):
    files = {}
    names = FILE_NAMES + ((MORE_FILE,) if os.path.exists(os.path.join(directory, MORE_FILE)) else ())
    for name in names:
        with open(os.path.join(directory, name), encoding="ascii") as handle:
            files[name] = handle.read().splitlines()
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--output", default=CASES_DIRECTORY, help="directory that holds one folder per case")
    arguments = parser.parse_args()

    program_cache = {}
    specs = case_specs(program_cache)
    known = [spec.name for spec in specs]
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        parser.error(f"unknown case {unknown[0]}; cases are {', '.join(known)}")

    # a case and its further cases are written and checked together
    heads = {spec.part_of or spec.name for spec in specs if spec.name in arguments.names}
    selected = [spec for spec in specs if not arguments.names or (spec.part_of or spec.name) in heads]

    cases = {spec.name: build_case(spec, program_cache) for spec in selected}
    stale = []
    for spec in selected:
        case = cases[spec.name]
        check_files(case.files, spec.table_seed)
        head = cases[spec.part_of or spec.name]
        check_special(case, [cases[name] for name in head.spec.more or () if name != spec.name]
                      + ([head] if head is not case else []))
        directory = os.path.join(arguments.output, spec.name)
        if arguments.check:
            if not os.path.isdir(directory) or read_case(directory) != case.files:
                stale.append(spec.name)
        else:
            write_case(case, directory)
        lengths = ", ".join(f"K'={s.k_prime}{'' if s.p1 is None else f' P1={s.p1}'}:{s.program_length}"
                            for s in dict(((s.k_prime, s.p1), s) for s in case.setups).values())
        print(f"{spec.name}: {len(case.setups)} blocks, {len(case.source_beats)} source beats, "
              f"{len(case.expected_beats)} expected beats, programs {lengths}")
    # A further case that the list no longer names is left behind on disk. Folders
    # without case files (the ECO stage's test inputs) are not cases.
    if arguments.check and not arguments.names:
        stale += sorted(name for name in os.listdir(arguments.output)
                        if os.path.isfile(os.path.join(arguments.output, name, "counts.hex")) and name not in known)
    if stale:
        print(f"out of date: {', '.join(stale)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
