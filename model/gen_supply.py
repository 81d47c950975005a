#!/usr/bin/env python3
"""Search the ISIs for the list-limited blocks of the sizes case and write model/supply_blocks.json."""

import argparse
import json
import os
import sys
import time

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import encoder
import gen_cases
import raptorq
import supply
import tables

K_PRIME = 20
BEATS = (4, 7)
REPAIR_COUNTS = (16, 24, 32, 48, 64)

# The estimate that ranks the windows fell 0 to 4 cycles short of the cycle
# model on random windows and never above it, so every window whose estimate
# is within twice that of the best span is simulated.
MARGIN = 8
RESULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_blocks.json")


def search(table_values, k_prime, beats, count, keep=3000, margin=8, chunk=1 << 20, end=1 << 24):
    """Block inside the envelope with the largest span from the supply model.

    Every window of ``count`` consecutive ISIs from K' up to ``end`` is ranked
    by supply.estimate_spans(), and windows are run through supply.simulate() from the
    largest estimate down until an estimate falls ``margin`` cycles below the
    best span found. Ties go to the lowest ISI. Returns the first ISI, its
    timing and the number of windows simulated.
    """
    code = raptorq.block_code(k_prime)
    beat_gaps = count * beats - 1
    top_spans = np.zeros(0, dtype=np.int64)
    top_isis = np.zeros(0, dtype=np.int64)
    last = end - count
    for first in range(k_prime, last + 1, chunk):
        size = min(chunk, last + 1 - first)
        counts = gen_cases.neighbour_counts(table_values, code, first, size + count - 1)
        windows = sliding_window_view(counts, count)
        total = windows.sum(axis=1) * ((beats + 3) // 4)
        inside = total <= 4 * beat_gaps + windows[:, 0] - supply.drains(windows, beats)
        spans = np.where(inside, supply.estimate_spans(windows, beats), -1)
        order = np.argsort(-spans, kind="stable")[:keep]
        top_spans = np.concatenate([top_spans, spans[order]])
        top_isis = np.concatenate([top_isis, first + order])
        order = np.lexsort((top_isis, -top_spans))[:keep]
        top_spans, top_isis = top_spans[order], top_isis[order]

    best = None
    simulated = 0
    for estimate, isi in zip(top_spans.tolist(), top_isis.tolist()):
        if estimate < 0 or (best is not None and estimate + margin < best[1].span):
            break
        setup = encoder.BlockSetup(k=k_prime, k_prime=k_prime, beats=beats, repair_count=count, first_isi=isi,
                                   program_base=0, program_length=1)
        timing = supply.simulate(table_values, setup)
        simulated += 1
        if best is None or (timing.span, -isi) > (best[1].span, -best[0]):
            best = (isi, timing)
    else:
        raise AssertionError(f"B = {beats}, R = {count}: all {keep} windows kept are within the margin, keep more")
    return best[0], best[1], simulated


def block_figures(table_values, beats, count, first_isi):
    setup = encoder.BlockSetup(k=K_PRIME, k_prime=K_PRIME, beats=beats, repair_count=count, first_isi=first_isi,
                               program_base=0, program_length=1)
    timing = supply.simulate(table_values, setup)
    total, fill, drain = gen_cases.envelope_terms(timing.counts, beats)
    return {
        "beats": beats,
        "repair_count": count,
        "first_isi": first_isi,
        "counts": timing.counts,
        "read_cycles": int(total),
        "fill": int(fill),
        "drain": int(drain),
        "envelope": 4 * (count * beats - 1) + int(fill) - int(drain),
        "span": timing.span,
        "idle_list": timing.idle_list,
        "idle_credit": timing.idle_credit,
        "cycles_per_beat": round(timing.rate, 3),
    }


def write_result(result):
    """One line per search, so that a new search shows as a plain diff."""
    lines = [f' "{key}": {json.dumps(value)},' for key, value in result.items() if key != "searches"]
    lines.append(' "searches": [')
    lines.append(",\n".join(f"  {json.dumps(entry)}" for entry in result["searches"]))
    lines.append(" ]")
    with open(RESULT, "w", encoding="ascii", newline="\n") as handle:
        handle.write("{\n" + "\n".join(lines) + "\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", type=int, default=3000, help="windows kept for the cycle model")
    arguments = parser.parse_args()

    table_values = tables.random_tables(tables.TABLE_SEED)
    searches = []
    for beats in BEATS:
        for count in REPAIR_COUNTS:
            started = time.time()
            first_isi, _, simulated = search(table_values, K_PRIME, beats, count, keep=arguments.keep,
                                                    margin=MARGIN)
            figures = block_figures(table_values, beats, count, first_isi)
            figures["simulated"] = simulated
            print(f"B = {beats}, R = {count}: ISI {first_isi}, span {figures['span']}, "
                  f"{figures['cycles_per_beat']:.3f} cycles per beat, idle {figures['idle_list']} "
                  f"+ {figures['idle_credit']}, T {figures['read_cycles']} of {figures['envelope']}, "
                  f"{simulated} simulated, {time.time() - started:.0f} s", flush=True)
            searches.append(figures)

    result = {
        "generator": "model/gen_supply.py",
        "k_prime": K_PRIME,
        "table_seed": f"0x{tables.TABLE_SEED:016X}",
        "isis": f"{K_PRIME} to {(1 << 24) - 1}",
        "keep": arguments.keep,
        "margin": MARGIN,
        "searches": searches,
    }
    write_result(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
