#!/usr/bin/env python3
"""Search the ISIs for the blocks that wait longest for neighbour lists and write model/supply_blocks.json."""

import argparse
import hashlib
import json
import multiprocessing
import os
import sys
import time

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import encoder
import raptorq
import supply
import tables

K_PRIMES = (20, 32, 49)
REPAIR_COUNTS = tuple(range(16, 65))
WINDOW = max(REPAIR_COUNTS)
LAST_ISI = (1 << 24) - 1

# The estimate fell 0 to 6 cycles short of the cycle model on random windows
# and never above it. Windows are simulated until an estimate falls 8 cycles
# below the best span, or twice the largest shortfall seen in the search if
# that is more, because blocks that wait many times fall further short.
MARGIN = 8
RESULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_blocks.json")
SEQUENCES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_sequences.json")


def fastest_reads(beats):
    """Read cycles of a symbol of N = 3, its tail packed where it has one or two beats."""
    groups = (beats + 3) // 4
    tail = {1: 1, 2: 2}.get(beats % 4, 3)
    return 3 * (groups - 1) + tail


def searched_beats(k_prime):
    """B at which a symbol can read in fewer cycles than a tuple takes, and L*G fits a bank."""
    code = raptorq.block_code(k_prime)
    return [beats for beats in range(4, 33)
            if fastest_reads(beats) < supply.TUPLE_CYCLES and code.l * ((beats + 3) // 4) <= 512]


def window_arrays(table_values, code, beats, first, count):
    """N, tail reads and read cycles of the ISIs first to first + count - 1."""
    values = supply.tuple_arrays(table_values, code, first, count)
    counts = values[0] + values[3]
    tails = supply.tail_reads(supply.row_classes(code, *values), beats)
    return counts, tails, supply.symbol_reads(counts, tails, beats)


def rank_windows(table_values, k_prime, beats, keep, chunk):
    """For every R, the windows inside the envelope with the largest estimates, and how many were inside."""
    code = raptorq.block_code(k_prime)
    last_first = LAST_ISI + 1 - min(REPAIR_COUNTS)
    top = {count: (np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)) for count in REPAIR_COUNTS}
    inside_total = {count: 0 for count in REPAIR_COUNTS}
    for first in range(k_prime, last_first + 1, chunk):
        size = min(chunk, last_first + 1 - first)
        counts, tails, reads = window_arrays(table_values, code, beats, first, size + WINDOW - 1)
        counts = sliding_window_view(counts, WINDOW)
        tails = sliding_window_view(tails, WINDOW)
        reads = sliding_window_view(reads, WINDOW)
        estimates = supply.estimate_spans(counts, reads, beats)
        total, limit = supply.envelope_prefixes(counts, tails, beats)
        starts = first + np.arange(size, dtype=np.int64)
        for count in REPAIR_COUNTS:
            inside = (starts + count - 1 <= LAST_ISI) & (total[:, count - 1] <= limit[:, count - 1])
            inside_total[count] += int(inside.sum())
            spans = np.where(inside, estimates[:, count - 1], -1)
            if size > keep:
                chosen = np.argpartition(-spans, keep)[:keep]
            else:
                chosen = np.arange(size)
            best_spans = np.concatenate([top[count][0], spans[chosen]])
            best_isis = np.concatenate([top[count][1], starts[chosen]])
            order = np.lexsort((best_isis, -best_spans))[:keep]
            top[count] = (best_spans[order], best_isis[order])
    return top, inside_total


def search(table_values, k_prime, beats, keep=20000, margin=MARGIN, chunk=1 << 18):
    """Worst block inside the envelope at every R, from the cycle model.

    Every window of consecutive ISIs from K' to 2^24 - 1 is ranked by
    supply.estimate_spans(), and windows are run through the cycle model from
    the largest estimate down until an estimate falls ``margin`` cycles, or
    twice the largest shortfall seen, below the best span found. Ties go to
    the lowest ISI. A run of R symbols also gives the span of every shorter
    block from the same ISI.
    """
    code = raptorq.block_code(k_prime)
    top, inside_total = rank_windows(table_values, k_prime, beats, keep, chunk)
    beat_cycles = {}
    results = []
    for count in REPAIR_COUNTS:
        best = None
        simulated = 0
        shortfall = 0
        for estimate, isi in zip(top[count][0].tolist(), top[count][1].tolist()):
            if estimate < 0 or (best is not None and estimate + max(margin, 2 * shortfall) < best[1]):
                break
            if len(beat_cycles.get(isi, ())) < count * beats:
                tuples = [raptorq.tuple_of(table_values, code, isi + n) for n in range(count)]
                beat_cycles[isi] = supply.replay(code, beats, tuples).beat_cycles
            cycles = beat_cycles[isi]
            span = cycles[count * beats - 1] - cycles[0]
            simulated += 1
            if span < estimate:
                raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}, ISI {isi}: estimate {estimate} "
                                     f"above the model's {span}")
            shortfall = max(shortfall, span - estimate)
            if best is None or (span, -isi) > (best[1], -best[0]):
                best = (isi, span)
        else:
            if best is None:
                raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}: no window inside the envelope")
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}: all {keep} windows kept are within "
                                 f"the margin, keep more")
        results.append((count, best[0], simulated, shortfall, inside_total[count]))
    return results


def block_figures(table_values, k_prime, beats, count, first_isi):
    setup = encoder.BlockSetup(k=k_prime, k_prime=k_prime, beats=beats, repair_count=count, first_isi=first_isi,
                               program_base=0, program_length=1)
    timing = supply.simulate(table_values, setup)
    counts, tails, _ = window_arrays(table_values, setup.code, beats, first_isi, count)
    total, limit = supply.envelope_prefixes(counts[None, :], tails[None, :], beats)
    if int(total[0, -1]) != sum(timing.reads):
        raise AssertionError(f"ISI {first_isi}: packed read count {int(total[0, -1])}, model {sum(timing.reads)}")
    return {
        "k_prime": k_prime,
        "beats": beats,
        "repair_count": count,
        "first_isi": first_isi,
        "counts": timing.counts,
        "read_cycles": int(total[0, -1]),
        "fill": timing.counts[0],
        "drain": 4 * (count * beats - 1) + timing.counts[0] - int(limit[0, -1]),
        "envelope": int(limit[0, -1]),
        "span": timing.span,
        "idle_list": timing.idle_list,
        "idle_credit": timing.idle_credit,
        "cycles_per_beat": round(timing.rate, 3),
    }


def search_job(job):
    table_values, k_prime, beats, keep = job
    started = time.time()
    entries = []
    for count, first_isi, simulated, shortfall, inside in search(table_values, k_prime, beats, keep=keep):
        figures = block_figures(table_values, k_prime, beats, count, first_isi)
        figures.update(simulated=simulated, shortfall=shortfall, windows_inside=inside)
        entries.append(figures)
    worst = max(entries, key=lambda entry: entry["span"] / (entry["repair_count"] * beats - 1))
    print(f"K' = {k_prime}, B = {beats}: worst R = {worst['repair_count']} from ISI {worst['first_isi']}, "
          f"{worst['cycles_per_beat']:.3f} cycles per beat, {worst['idle_list']} waiting, "
          f"{sum(entry['simulated'] for entry in entries)} simulated, {time.time() - started:.0f} s", flush=True)
    return entries


# Any sequence of neighbour counts: long runs of the fastest symbol balanced by
# the slowest inside the envelope, from tuples of any shape the generator
# can produce at this K'
def tuple_reads(code, value, beats):
    """(N, read cycles) of one tuple at this B."""
    rows = raptorq.neighbours(code, value)
    classes = np.zeros((1, 4), dtype=np.int64)
    for row in rows:
        classes[0, row & 3] += 1
    tail = int(supply.tail_reads(classes, beats)[0])
    return len(rows), len(rows) * ((beats + 3) // 4 - 1) + tail


def extreme_tuples(code, beats):
    """The tuple of N = 3 that reads fastest and the tuple of the largest N that reads slowest."""
    degree = min(code.w - 2, len(raptorq.DEGREE_THRESHOLDS) - 1)
    slow = max(((degree, a, b, 2, 1, 0) for a in range(1, code.w) for b in range(code.w)),
               key=lambda value: tuple_reads(code, value, beats)[1])
    fast = min(((1, 1, b, 2, a1, b1) for b in range(4) for a1 in range(1, code.p1) for b1 in range(code.p)),
               key=lambda value: tuple_reads(code, value, beats)[1])
    return fast, slow


def sequence_terms(code, beats, values):
    counts, tails = [], []
    for value in values:
        rows = raptorq.neighbours(code, value)
        classes = np.zeros((1, 4), dtype=np.int64)
        for row in rows:
            classes[0, row & 3] += 1
        counts.append(len(rows))
        tails.append(int(supply.tail_reads(classes, beats)[0]))
    total, limit = supply.envelope_prefixes(np.array([counts]), np.array([tails]), beats)
    return int(total[0, -1]), int(limit[0, -1])


def worst_sequence(code, beats, count, tries=4):
    """Largest rate inside the envelope over blocks of the form fast^f, slow^s, filler, fast^m, slow^e.

    The filler is the tuple with the most read cycles that keeps the block
    inside the envelope. For each f in 0, 1 and e in 0 to 2, the ``tries``
    smallest m that fit are run through the cycle model.
    """
    fast, slow = extreme_tuples(code, beats)
    fillers = sorted(((tuple_reads(code, value, beats)[1], value)
                      for d in range(1, min(code.w - 2, 30) + 1) for value in
                      ([(d, 1, 0, 2, 1, 0), (d, 1, 0, 3, 1, 0)] if d < 4 else [(d, 1, 0, 2, 1, 0)])),
                     key=lambda item: item[0])
    best = None
    for lead_fast in (0, 1):
        for closing in (0, 1, 2):
            fitted = 0
            for run in range(count - lead_fast - closing):
                opening = count - lead_fast - closing - run - 1
                shape = [fast] * lead_fast + [slow] * opening + [fillers[0][1]] + [fast] * run + [slow] * closing
                total, limit = sequence_terms(code, beats, shape)
                room = limit - total + fillers[0][0]
                fitting = [value for reads, value in fillers if reads <= room]
                if not fitting:
                    continue
                shape[lead_fast + opening] = fitting[-1]
                total, limit = sequence_terms(code, beats, shape)
                timing = supply.replay(code, beats, shape)
                entry = (timing.rate, -run, {"lead_fast": lead_fast, "slow": opening, "filler": len(
                    raptorq.neighbours(code, fitting[-1])), "fast": run, "closing_slow": closing, "read_cycles": total,
                    "envelope": limit, "span": timing.span, "idle_list": timing.idle_list,
                    "idle_credit": timing.idle_credit, "cycles_per_beat": round(timing.rate, 3)})
                if best is None or entry[:2] > best[:2]:
                    best = entry
                fitted += 1
                if fitted == tries:
                    break
    return best[2]


def long_block_limit(fast_reads, slow_reads, beats):
    """Rate of long blocks at the envelope with a fraction of fast symbols that each take max(12, B) cycles."""
    fast_share = (slow_reads - 4 * beats) / (slow_reads - fast_reads)
    return 4 + fast_share * (max(supply.TUPLE_CYCLES, beats) - fast_reads) / beats


def sequence_job(job):
    k_prime, beats = job
    code = raptorq.block_code(k_prime)
    fast, slow = extreme_tuples(code, beats)
    entries = []
    for count in REPAIR_COUNTS:
        fast_reads = tuple_reads(code, fast, beats)[1]
        slow_n, slow_reads = tuple_reads(code, slow, beats)
        entry = {"k_prime": k_prime, "beats": beats, "repair_count": count, "fast_reads": fast_reads,
                 "slow_n": slow_n, "slow_reads": slow_reads,
                 "long_block_limit": round(long_block_limit(fast_reads, slow_reads, beats), 3)}
        entry.update(worst_sequence(code, beats, count))
        entries.append(entry)
    worst = max(entries, key=lambda entry: entry["cycles_per_beat"])
    print(f"K' = {k_prime}, B = {beats}: worst R = {worst['repair_count']}, {worst['cycles_per_beat']:.3f} cycles per "
          f"beat, {worst['idle_list']} + {worst['idle_credit']} idle", flush=True)
    return entries


def write_result(result, path):
    """One line per search, so that a new search shows as a plain diff."""
    lines = [f' "{key}": {json.dumps(value)},' for key, value in result.items() if key != "searches"]
    lines.append(' "searches": [')
    lines.append(",\n".join(f"  {json.dumps(entry)}" for entry in result["searches"]))
    lines.append(" ]")
    with open(path, "w", encoding="ascii", newline="\n") as handle:
        handle.write("{\n" + "\n".join(lines) + "\n}\n")


def read_table_words(path):
    with open(path, encoding="ascii") as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) != 1024 or any(not 0 <= word < 1 << 32 for word in words):
        raise ValueError(f"{path}: the table memories hold 1,024 words of 32 bits")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", help="1,024 hex words in the table memories' order (default: the project's)")
    parser.add_argument("--k-prime", type=int, action="append", help="K' to search (default: 20, 32 and 49)")
    parser.add_argument("--keep", type=int, default=20000, help="windows kept per R for the cycle model")
    parser.add_argument("--jobs", type=int, default=1, help="searches run at once")
    parser.add_argument("--sequences", action="store_true",
                        help="search synthetic sequences of N instead and write model/supply_sequences.json")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    if arguments.sequences:
        jobs = [(k_prime, beats) for k_prime in arguments.k_prime or list(K_PRIMES) for beats in searched_beats(k_prime)]
        with multiprocessing.Pool(arguments.jobs) as pool:
            searches = [entry for entries in pool.imap(sequence_job, jobs) for entry in entries]
        write_result({"generator": "model/gen_supply.py --sequences", "queue_depth": supply.QUEUE_DEPTH,
                      "searches": searches}, arguments.output or SEQUENCES)
        return 0

    if arguments.tables:
        words = read_table_words(arguments.tables)
        source = {"tables_sha256": hashlib.sha256("".join(f"{word:08x}\n" for word in words).encode()).hexdigest()}
    else:
        words = tables.table_memory_words(tables.random_tables(tables.TABLE_SEED))
        source = {"table_seed": f"0x{tables.TABLE_SEED:016X}"}
    table_values = tables.tables_from_memory_words(words)

    k_primes = arguments.k_prime or list(K_PRIMES)
    jobs = [(table_values, k_prime, beats, arguments.keep) for k_prime in k_primes
            for beats in searched_beats(k_prime)]
    started = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        searches = [entry for entries in pool.imap(search_job, jobs) for entry in entries]
    print(f"{len(jobs)} searches in {time.time() - started:.0f} s")

    result = {
        "generator": "model/gen_supply.py",
        **source,
        "queue_depth": supply.QUEUE_DEPTH,
        "isis": f"K' to {LAST_ISI}",
        "keep": arguments.keep,
        "margin": MARGIN,
        "searches": searches,
    }
    write_result(result, arguments.output or RESULT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
