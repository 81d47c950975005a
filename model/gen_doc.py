#!/usr/bin/env python3
"""Write the generated tables of doc/model.rst."""

import argparse
import json
import os
import re
import sys

import gen_cases
import program
import raptorq
import tables

DOCUMENT = os.path.join(gen_cases.REPOSITORY, "doc", "model.rst")

# Table seeds besides the project's own, to show how much a length depends on the tables
OTHER_SEEDS = range(1, 9)

# ISIs per K' for the neighbour statistics
STATISTICS_ISIS = 65536
STATISTICS_K_PRIMES = (10, 26, 49, 101)

# Solve time estimate: bank cycles per group of 4 beats, and the gap between operations
XOR_CYCLES = 3
SCALED_CYCLES = 6
GAP_CYCLES = 3


def largest_groups(code):
    return min(8, 512 // code.l)


def solve_cycles(operations, groups):
    work = sum((SCALED_CYCLES if op.is_scaled() else XOR_CYCLES) * groups for op in operations)
    return work + GAP_CYCLES * (len(operations) - 1)


def program_or_none(table_values, code):
    try:
        return program.shortest(raptorq.constraint_matrix(table_values, code), code)
    except program.SingularMatrix:
        return None


def simple_table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[n]) for row in cells) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def list_table(header, rows):
    """A reStructuredText list table, for cells that need to wrap."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for n, cell in enumerate(row):
            lines.append(("   * - " if n == 0 else "     - ") + str(cell))
    return lines


def number(value):
    return f"{value:,}"


def program_section(lengths, spread):
    header = ["K'", "L", "operations", "scaled", "other tables", "G = 1", "G = 2", "G = 4", "G = 8"]
    rows = []
    for k_prime, operations in lengths:
        code = raptorq.block_code(k_prime)
        if operations is None:
            rows.append([k_prime, code.l, "singular", "", "", "", "", "", ""])
            continue
        low, high, singular = spread.get(k_prime, (None, None, 0))
        other = "" if low is None else f"{number(low)} to {number(high)}"
        if singular:
            other += f" ({singular} singular)"
        cycles = []
        for groups in (1, 2, 4, 8):
            fits = groups <= largest_groups(code) and len(operations) <= program.PROGRAM_CAPACITY
            cycles.append(number(solve_cycles(operations, groups)) if fits else "")
        scaled = sum(op.is_scaled() for op in operations)
        rows.append([k_prime, code.l, number(len(operations)), number(scaled), other or "not run"] + cycles)
    return simple_table(header, rows)


def supported_section(lengths):
    header = ["K'", "L", "operations", "B", "G"]
    rows = []
    for k_prime, operations in lengths:
        code = raptorq.block_code(k_prime)
        if operations is None or len(operations) > program.PROGRAM_CAPACITY:
            continue
        groups = largest_groups(code)
        rows.append([k_prime, code.l, number(len(operations)), f"4 to {min(32, 4 * groups)}", f"1 to {groups}"])
    return simple_table(header, rows)


def exact_mean_neighbours(code):
    """Mean of d + d1 when Rand is uniform, from the degree table alone."""
    f = raptorq.DEGREE_THRESHOLDS
    total = 1 << 20
    mean = 0.0
    at_least_18 = 0.0
    for d in range(1, 31):
        chance = (f[d] - f[d - 1]) / total
        degree = min(d, code.w - 2)
        extra = 2.5 if degree < 4 else 2.0
        mean += chance * (degree + extra)
        if degree < 4:
            at_least_18 += chance * ((degree + 2 >= 18) + (degree + 3 >= 18)) / 2
        else:
            at_least_18 += chance * (degree + 2 >= 18)
    return mean, at_least_18


def statistics_section(table_values):
    header = ["K'", "W", "mean N", "N >= 18", "largest N", "mean N (table)", "N >= 18 (table)"]
    rows = []
    for k_prime in STATISTICS_K_PRIMES:
        code = raptorq.block_code(k_prime)
        counts = [len(raptorq.isi_neighbours(table_values, code, isi))
                  for isi in range(k_prime, k_prime + STATISTICS_ISIS)]
        mean, share = exact_mean_neighbours(code)
        rows.append([
            k_prime, code.w,
            f"{sum(counts) / len(counts):.2f}",
            f"{100 * sum(n >= 18 for n in counts) / len(counts):.1f}%",
            max(counts),
            f"{mean:.2f}",
            f"{100 * share:.1f}%",
        ])
    return simple_table(header, rows)


def cases_section():
    header = ["case", "blocks (K/K' B REPAIR_COUNT FIRST_ISI)", "source beats", "output beats", "operations",
              "tables"]
    rows = []
    cache = {}
    for spec in gen_cases.case_specs():
        case = gen_cases.build_case(spec, cache)
        blocks = ", ".join(f"{s.k}/{s.k_prime} {s.beats} {s.repair_count} {s.first_isi}"
                           + ("" if s.p1 is None else f" (P1 = {s.p1})") for s in case.setups)
        loaded = sum(len(cache[(k_prime, spec.table_seed, p1)]) for k_prime, p1 in {(s.k_prime, s.p1) for s in case.setups})
        seed = "project" if spec.table_seed == tables.TABLE_SEED else f"project + {spec.table_seed - tables.TABLE_SEED}"
        rows.append([spec.name, blocks, number(len(case.source_beats)), number(len(case.expected_beats)), number(loaded),
                     seed])
    return list_table(header, rows)


def search_section():
    """One row per K' from the supply search's result."""
    with open(gen_cases.SUPPLY_BLOCKS, encoding="ascii") as handle:
        result = json.load(handle)
    header = ["K'", "B", "worst rate", "blocks that wait for lists, the highest rate (B, R, first ISI, waits)",
              "worst block that waits for credits (B, R, first ISI, waits)", "least margin beyond R = 64 (B)"]

    def rate(entry):
        return entry["span"] / (entry["repair_count"] * entry["beats"] - 1)

    rows = []
    for k_prime in sorted({entry["k_prime"] for entry in result["searches"]}):
        searches = [entry for entry in result["searches"] if entry["k_prime"] == k_prime]
        pairs = [pair for pair in result["pairs"] if pair["k_prime"] == k_prime]
        beats = sorted({entry["beats"] for entry in searches})
        waiting = [entry for entry in searches if entry["idle_list"]]
        if waiting:
            top = max(waiting, key=rate)
            lists = (f"{len(waiting)}, {rate(top):.3f} ({top['beats']}, {top['repair_count']}, "
                     f"{number(top['first_isi'])}, {top['idle_list']})")
        else:
            lists = "none"
        credits = [pair["credit_block"] for pair in pairs if pair["credit_block"]]
        if credits:
            top = max(credits, key=rate)
            credit = (f"{rate(top):.3f} ({top['beats']}, {top['repair_count']}, {number(top['first_isi'])}, "
                      f"{top['idle_credit']})")
        else:
            credit = "none"
        least = min(pairs, key=lambda pair: pair["long_margin"])
        rows.append([str(k_prime), f"{beats[0]} to {beats[-1]}", f"{max(map(rate, searches)):.3f}", lists, credit,
                     f"{number(least['long_margin'])} ({least['beats']})"])
    return list_table(header, rows)


def generated_sections():
    table_values = tables.random_tables()
    lengths = [(k_prime, program_or_none(table_values, raptorq.block_code(k_prime))) for k_prime in raptorq.all_k_primes()]

    # length range over other tables up to two rows past the last supported K'
    spread = {}
    beyond = 0
    for k_prime, operations in lengths:
        if beyond >= 2:
            break
        if operations is not None and len(operations) > program.PROGRAM_CAPACITY:
            beyond += 1
        code = raptorq.block_code(k_prime)
        others = [program_or_none(tables.random_tables(seed), code) for seed in OTHER_SEEDS]
        found = [len(ops) for ops in others if ops is not None]
        spread[k_prime] = (min(found), max(found), len(others) - len(found))

    return {
        "programs": program_section(lengths, spread),
        "supported": supported_section(lengths),
        "statistics": statistics_section(table_values),
        "cases": cases_section(),
        "search": search_section(),
    }


def fill(text, sections):
    for name, lines in sections.items():
        pattern = re.compile(
            rf"(\.\. begin generated {name}\n)(.*?)(\n\.\. end generated {name}\n)", re.DOTALL)
        if not pattern.search(text):
            raise ValueError(f"no generated section {name} in the document")
        body = "\n" + "\n".join(lines) + "\n"
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the document is out of date")
    arguments = parser.parse_args()

    with open(DOCUMENT, encoding="utf-8") as handle:
        text = handle.read()
    updated = fill(text, generated_sections())
    if arguments.check:
        if updated != text:
            print("doc/model.rst is out of date", file=sys.stderr)
            return 1
        return 0
    with open(DOCUMENT, "w", encoding="utf-8") as handle:
        handle.write(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
