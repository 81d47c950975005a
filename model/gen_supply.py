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

K_PRIMES = (10, 12, 18, 20, 26, 30, 32, 36, 42, 46, 48, 49)
LARGEST_BEATS = {46: 28, 48: 28, 49: 28}
REPAIR_COUNTS = tuple(range(16, 65))
WINDOW = max(REPAIR_COUNTS)
LAST_ISI = (1 << 24) - 1

# The estimate fell 0 to 6 cycles short of the cycle model on random windows
# and never above it. Windows are simulated until an estimate falls 8 cycles
# below the best span, or twice the largest shortfall seen in the search if
# that is more, because blocks that wait many times fall further short.
MARGIN = 8

# Blocks that can wait for output credits, simulated for each K' and B at most
CREDIT_LIMIT = 300

# Credit gains absorbed before the banks can wait. A group reserves its
# credits at its last read, which waits while 13 of the 16 are held, and the
# output returns one every cycle while more than 6 are held, so a wait takes
# a gain of 7 first. The RTL of release 1.1 reserved at the first read and
# waited with 4 less (the plan, section List supply).
CREDIT_HELD = 7
RESULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_blocks.json")
SEQUENCES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_sequences.json")
LONG_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_long.json")
LONG_K_PRIMES = (10, 20, 32, 49)
SEQUENCE_K_PRIMES = (20, 32, 49)
LONG_BEATS = (4, 5, 8, 14, 15, 20, 28)
LONG_COUNTS = (128, 256)


def fastest_reads(beats):
    """Read cycles of a symbol of N = 3, its tail packed where it has one or two beats."""
    groups = (beats + 3) // 4
    tail = {1: 1, 2: 2}.get(beats % 4, 3)
    return 3 * (groups - 1) + tail


def lists_can_bind(beats):
    """A symbol can read in fewer cycles than a tuple takes."""
    return fastest_reads(beats) < supply.TUPLE_CYCLES


def searched_beats(k_prime):
    """Every supported B at this K' (plan, section Supported block sizes)."""
    code = raptorq.block_code(k_prime)
    beats = list(range(4, LARGEST_BEATS.get(k_prime, 32) + 1))
    if any(code.l * ((value + 3) // 4) > 512 for value in beats):
        raise AssertionError(f"K' = {k_prime}: a supported B does not fit a bank")
    return beats


def credit_gains(counts, beats):
    """Beats that a symbol's groups send ahead of their reads.

    Only a full group of a symbol of N = 3 reads faster than its beats
    leave: 3 cycles for 4 beats. A tail reads at least one cycle a beat.
    """
    return np.where(counts == 3, beats // 4, 0)


def window_arrays(table_values, code, beats, first, count):
    """N, tail reads and read cycles of the ISIs first to first + count - 1."""
    values = supply.tuple_arrays(table_values, code, first, count)
    counts = values[0] + values[3]
    tails = supply.tail_reads(supply.row_classes(code, *values), beats)
    return counts, tails, supply.symbol_reads(counts, tails, beats)


def _keep_best(kept, scores, starts, extra, keep):
    if len(kept[0]) == keep:
        # later windows lose ties to the kept ones, which have lower ISIs
        chosen = np.flatnonzero(scores > kept[0][-1])
        if not len(chosen):
            return kept
    elif len(scores) > keep:
        chosen = np.argpartition(-scores, keep)[:keep]
    else:
        chosen = np.arange(len(scores))
    scores = np.concatenate([kept[0], scores[chosen]])
    isis = np.concatenate([kept[1], starts[chosen]])
    extra = np.concatenate([kept[2], extra[chosen]])
    order = np.lexsort((isis, -scores))[:keep]
    return scores[order], isis[order], extra[order]


def _columns(values, size):
    """Row k holds values[k:k + size]: symbol k of every window, windows along the row."""
    return np.stack([values[k:k + size] for k in range(WINDOW)])


def rank_windows(table_values, k_prime, beats, keep, chunk):
    """Bounds on the span of every window inside the envelope, best first for every R.

    A window's bound is its span without waits, or the estimate where lists
    can bind, plus its credit gains less CREDIT_HELD, which bound its waits
    for credits. The
    windows that can wait for credits are kept apart as well. The reads and
    N of every ISI are returned for the bound on longer blocks.
    """
    code = raptorq.block_code(k_prime)
    lists = lists_can_bind(beats)
    last_first = LAST_ISI + 1 - min(REPAIR_COUNTS)
    empty = (np.zeros(0, dtype=np.int64),) * 3
    top = {count: empty for count in REPAIR_COUNTS}
    credit_top = {count: empty for count in REPAIR_COUNTS}
    inside_total = {count: 0 for count in REPAIR_COUNTS}
    stream_counts, stream_reads = [], []
    for first in range(0, last_first + 1, chunk):
        size = min(chunk, last_first + 1 - first)
        counts, tails, reads = window_arrays(table_values, code, beats, first, size + WINDOW - 1)
        stream = size if first + size <= last_first else LAST_ISI + 1 - first
        stream_counts.append(counts[:stream])
        stream_reads.append(reads[:stream])
        peaks = supply.symbol_peaks(counts, tails, beats).astype(np.int32)
        gains = np.cumsum(_columns(credit_gains(counts, beats).astype(np.int32), size), axis=0, dtype=np.int32)
        gains = np.maximum(gains - CREDIT_HELD, 0)
        symbols = np.arange(WINDOW, dtype=np.int32)[:, None]
        lengths = beats * (symbols + 1)
        symbol_reads = _columns(reads.astype(np.int32), size)
        total = np.cumsum(symbol_reads, axis=0, dtype=np.int32)
        most = np.maximum.accumulate(total - symbol_reads - beats * symbols + _columns(peaks, size), axis=0)
        del symbol_reads
        fill = counts[None, :size].astype(np.int32)
        plain = lengths - 1 - fill + most
        inside = total <= 4 * (lengths - 1) + fill - (lengths - total - 1 + most)
        del total, most
        if lists:
            estimates = supply.estimate_spans(sliding_window_view(counts, WINDOW), sliding_window_view(reads, WINDOW),
                                              beats)
            plain = np.maximum(plain, estimates.T)
            del estimates
        starts = first + np.arange(size, dtype=np.int64)
        inside &= starts[None, :] + symbols.astype(np.int64) <= LAST_ISI
        bound = np.where(inside, plain + gains, -1)
        del plain
        waiting = np.where(gains > 0, bound, -1)
        counted = inside.sum(axis=1)
        for count in REPAIR_COUNTS:
            inside_total[count] += int(counted[count - 1])
            top[count] = _keep_best(top[count], bound[count - 1], starts, gains[count - 1], keep)
            credit_top[count] = _keep_best(credit_top[count], waiting[count - 1], starts, gains[count - 1], keep)
    return top, credit_top, inside_total, np.concatenate(stream_counts), np.concatenate(stream_reads)


def long_block_bound(counts, reads, beats, shortest=WINDOW + 1):
    """Least margin to 4 cycles per beat over every block of ``shortest`` or more symbols.

    With Rd the reads up to a group and Bt the beats from it on, a block
    that never waits spans the largest Rd + Bt - 1 - F, which is at most
    R*B - 1 - F + max over symbols k of (sum over i < k of (c_i - B) + c_k).
    Each symbol adds at most w_i = max(0, 12 - c_i) waits for lists and its
    credit gain for credits. The block stays within 4 cycles per beat if
    for every k

      sum_{i<k} (c_i + w_i - 4B) + (c_k + w_k - 3B) + sum_{k<i<R} (w_i - 3B) - F + 3 <= 0.

    Every w_i - 3B is negative, so the worst block ends after symbol k or
    at the shortest length. The result is min over first symbols s of
    (F - 3 - the largest left side), with the s and k where it is least.
    """
    waits = np.maximum(0, supply.TUPLE_CYCLES - reads) + credit_gains(counts, beats)
    if np.any(waits >= 3 * beats):
        raise AssertionError("a symbol waits 3B cycles or more")
    x = np.concatenate([[0], np.cumsum(reads + waits - 4 * beats)])
    y = np.concatenate([[0], np.cumsum(waits - 3 * beats)])
    u = reads + waits - 3 * beats
    symbols = len(reads)
    firsts = symbols - shortest + 1
    if firsts <= 0:
        raise AssertionError("no block of the shortest length")
    peak = x[:symbols] + u
    # k at or beyond s + shortest - 1: the block ends after k
    late = np.maximum.accumulate(peak[::-1])[::-1]
    # k before it: the block ends at s + shortest
    near = peak - y[1:symbols + 1]
    worst = np.empty(firsts, dtype=np.int64)
    where = np.empty(firsts, dtype=np.int64)
    span = shortest - 1
    for offset in range(0, firsts, 1 << 20):
        stop = min(firsts, offset + (1 << 20))
        window = sliding_window_view(near[offset:stop + span - 1], span)
        near_best = window.max(axis=1) + y[offset + shortest:stop + shortest]
        near_at = offset + np.arange(stop - offset) + window.argmax(axis=1)
        late_best = late[offset + span:stop + span]
        pick = late_best >= near_best
        worst[offset:stop] = np.where(pick, late_best, near_best) - x[offset:stop]
        where[offset:stop] = np.where(pick, -1, near_at)
    margins = counts[:firsts] - 3 - worst
    first = int(np.argmin(margins))
    return int(margins[first]), first, int(where[first]), int(np.count_nonzero(margins < 0))


def search(table_values, k_prime, beats, keep=20000, margin=MARGIN, chunk=1 << 18, credit_limit=CREDIT_LIMIT):
    """Worst block inside the envelope at every R, the worst that waits for credits, and the bound beyond R = 64.

    Every window of consecutive ISIs from K' to 2^24 - 1 is ranked by its
    bound, and windows are run through the cycle model from the largest
    bound down. Where lists cannot bind, a window with no credit gain spans
    exactly its bound and the bound is strict, so the run stops below the
    best span. Where lists can bind, it stops once a bound falls ``margin``
    cycles, or twice the largest shortfall of the estimate, below the best
    span. Ties go to the lowest ISI. A run of 64 symbols gives the span and
    the waits of every shorter block from the same ISI.
    """
    code = raptorq.block_code(k_prime)
    lists = lists_can_bind(beats)
    top, credit_top, inside_total, counts, reads = rank_windows(table_values, k_prime, beats, keep, chunk)
    runs = {}
    checked = [0]

    def measure(isi, count, bound, gain):
        if isi not in runs:
            tuples = [raptorq.tuple_of(table_values, code, isi + n) for n in range(WINDOW)]
            timing = supply.replay(code, beats, tuples)
            runs[isi] = (timing.beat_cycles, timing.list_waits, timing.credit_waits)
        cycles, list_waits, credit_waits = runs[isi]
        last = cycles[count * beats - 1]
        span = last - cycles[0]
        waits = (sum(1 for cycle in list_waits if cycle < last), sum(1 for cycle in credit_waits if cycle < last))
        plain = bound - gain
        if waits[1] > gain:
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}, ISI {isi}: {waits[1]} credit waits "
                                 f"above the gain {gain}")
        if not lists and (waits[0] or not plain <= span <= bound):
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}, ISI {isi}: span {span} outside "
                                 f"{plain} to {bound}, or {waits[0]} list waits")
        if lists and span < plain:
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}, ISI {isi}: estimate {plain} "
                                 f"above the model's {span}")
        checked[0] += 1
        return span, waits

    results = []
    for count in REPAIR_COUNTS:
        best = None
        simulated = 0
        shortfall = 0
        for bound, isi, gain in zip(*(values.tolist() for values in top[count])):
            if bound < 0:
                break
            if best is not None:
                if lists and bound + max(margin, 2 * shortfall) < best[1]:
                    break
                if not lists and (bound, -isi) < (best[1], -best[0]):
                    break
            if not lists and gain == 0:
                span, waits = bound, (0, 0)
            else:
                span, waits = measure(isi, count, bound, gain)
                simulated += 1
                if lists:
                    shortfall = max(shortfall, span - (bound - gain))
            if best is None or (span, -isi) > (best[1], -best[0]):
                best = (isi, span)
        else:
            if best is None:
                raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}: no window inside the envelope")
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}: all {keep} windows kept are within "
                                 f"the margin, keep more")
        results.append((count, best[0], best[1], simulated, shortfall, inside_total[count]))

    # the worst block that waits for credits, over every R by rate
    candidates = []
    for count in REPAIR_COUNTS:
        for bound, isi, gain in zip(*(values.tolist() for values in credit_top[count])):
            if bound >= 0:
                candidates.append((bound / (count * beats - 1), -isi, count, bound, gain))
    candidates.sort(reverse=True)
    credit = None
    credit_simulated = 0
    credit_shortfall = 0
    exhausted = True
    for rate, negative_isi, count, bound, gain in candidates:
        slack = max(margin, 2 * credit_shortfall) if lists else 0
        if credit is not None and (bound + slack) / (count * beats - 1) < credit[0]:
            break
        if credit_simulated == credit_limit:
            exhausted = False
            break
        span, waits = measure(-negative_isi, count, bound, gain)
        if lists:
            credit_shortfall = max(credit_shortfall, span - (bound - gain))
        credit_simulated += 1
        if waits[1] and (credit is None or span / (count * beats - 1) > credit[0]):
            credit = (span / (count * beats - 1), count, -negative_isi)

    long_margin, long_first, long_symbol, long_failing = long_block_bound(counts, reads, beats)
    summary = {
        "k_prime": k_prime, "beats": beats, "credit_block": None if credit is None else list(credit[1:]),
        "credit_simulated": credit_simulated, "credit_exhausted": exhausted,
        "long_margin": long_margin, "long_first_isi": long_first,
        "long_symbol": None if long_symbol < 0 else long_symbol, "long_failing": long_failing,
        "simulated": checked[0],
    }
    return results, summary


def symbol_waits(counts, reads, beats):
    """The most waits a symbol can add: for lists, 12 less its reads, and its credit gain."""
    return np.maximum(0, supply.TUPLE_CYCLES - reads) + credit_gains(counts, beats)


def long_terms(code, beats, tuples):
    """Span, span without waits, wait bound and envelope of a block given by its tuples."""
    counts, tails = [], []
    for value in tuples:
        rows = raptorq.neighbours(code, value)
        classes = np.zeros((1, 4), dtype=np.int64)
        for row in rows:
            classes[0, row & 3] += 1
        counts.append(len(rows))
        tails.append(int(supply.tail_reads(classes, beats)[0]))
    counts, tails = np.array([counts]), np.array([tails])
    reads = supply.symbol_reads(counts, tails, beats)
    total, limit, plain = supply.window_terms(counts, tails, reads, supply.symbol_peaks(counts, tails, beats), beats)
    timing = supply.replay(code, beats, tuples)
    return {"span": timing.span, "plain": int(plain[0, -1]), "wait_bound": int(symbol_waits(counts, reads, beats).sum()),
            "read_cycles": int(total[0, -1]), "envelope": int(limit[0, -1]), "idle_list": timing.idle_list,
            "idle_credit": timing.idle_credit, "cycles_per_beat": round(timing.rate, 3)}


def long_check_job(job):
    """Blocks of R = 128 and 256 against the bound of long_block_bound().

    The real block is the one with the least margin among the windows from
    the first 2^20 ISIs, and the constructed one is the worst of the family
    of worst_sequence(), which waits for lists or credits by design.
    """
    table_values, k_prime, beats, count = job
    code = raptorq.block_code(k_prime)
    counts, tails, reads = window_arrays(table_values, code, beats, k_prime, (1 << 20) + count)
    waits = symbol_waits(counts, reads, beats)
    x = np.concatenate([[0], np.cumsum(reads + waits - 4 * beats)])
    y = np.concatenate([[0], np.cumsum(waits - 3 * beats)])
    peak = x[:-1] + reads + waits - 3 * beats - y[1:]
    firsts = len(reads) - count + 1
    best = sliding_window_view(peak, count).max(axis=1) + y[count:count + firsts] - x[:firsts]
    margins = counts[:firsts] - 3 - best
    first = int(np.argmin(margins))
    entries = []
    real = [raptorq.tuple_of(table_values, code, k_prime + first + n) for n in range(count)]
    entry = {"k_prime": k_prime, "beats": beats, "repair_count": count, "block": f"ISI {k_prime + first}",
             "margin": int(margins[first]), **long_terms(code, beats, real)}
    entries.append(entry)
    shape = worst_sequence(code, beats, count, tries=2)
    fast, slow = extreme_tuples(code, beats)
    fillers = {len(raptorq.neighbours(code, value)): value for d in range(1, min(code.w - 2, 30) + 1) for value in
               ([(d, 1, 0, 2, 1, 0), (d, 1, 0, 3, 1, 0)] if d < 4 else [(d, 1, 0, 2, 1, 0)])}
    constructed = ([fast] * shape["lead_fast"] + [slow] * shape["slow"] + [fillers[shape["filler"]]]
                   + [fast] * shape["fast"] + [slow] * shape["closing_slow"])
    entries.append({"k_prime": k_prime, "beats": beats, "repair_count": count,
                    "block": f"constructed {shape['lead_fast']}+{shape['slow']}+1+{shape['fast']}+"
                             f"{shape['closing_slow']}", "margin": None, **long_terms(code, beats, constructed)})
    for entry in entries:
        entry["holds"] = entry["span"] <= entry["plain"] + entry["wait_bound"]
        print(f"K' = {k_prime}, B = {beats}, R = {count}, {entry['block']}: span {entry['span']}, no-wait span "
              f"{entry['plain']} + wait bound {entry['wait_bound']}, {entry['idle_list']} + {entry['idle_credit']} "
              f"waiting, {entry['cycles_per_beat']:.3f} cycles per beat"
              + ("" if entry["holds"] else ", BOUND EXCEEDED"), flush=True)
    return entries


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
    results, summary = search(table_values, k_prime, beats, keep=keep)
    for count, first_isi, span, simulated, shortfall, inside in results:
        figures = block_figures(table_values, k_prime, beats, count, first_isi)
        if figures["span"] != span:
            raise AssertionError(f"K' = {k_prime}, B = {beats}, R = {count}, ISI {first_isi}: the search's span "
                                 f"{span}, the model's {figures['span']}")
        figures.update(simulated=simulated, shortfall=shortfall, windows_inside=inside)
        entries.append(figures)
    if summary["credit_block"] is not None:
        count, first_isi = summary["credit_block"]
        summary["credit_block"] = block_figures(table_values, k_prime, beats, count, first_isi)
    summary["seconds"] = round(time.time() - started)
    worst = max(entries, key=lambda entry: entry["span"] / (entry["repair_count"] * beats - 1))
    credit = summary["credit_block"]
    print(f"K' = {k_prime}, B = {beats}: worst R = {worst['repair_count']} from ISI {worst['first_isi']}, "
          f"{worst['cycles_per_beat']:.3f} cycles per beat, {worst['idle_list']} + {worst['idle_credit']} waiting; "
          + ("no block waits for credits" if credit is None else
             f"credits R = {credit['repair_count']} from ISI {credit['first_isi']}, {credit['cycles_per_beat']:.3f}, "
             f"{credit['idle_credit']} waiting") +
          f"{'' if summary['credit_exhausted'] else ' (limit reached)'}; long-block margin {summary['long_margin']}; "
          f"{summary['simulated']} simulated, {summary['seconds']} s", flush=True)
    return entries, summary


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
    lines = [f' "{key}": {json.dumps(value)},' for key, value in result.items() if not isinstance(value, list)]
    lists = [key for key, value in result.items() if isinstance(value, list)]
    for key in lists:
        lines.append(f' "{key}": [')
        lines.append(",\n".join(f"  {json.dumps(entry)}" for entry in result[key]))
        lines.append(" ]," if key != lists[-1] else " ]")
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
    parser.add_argument("--k-prime", type=int, action="append", help="K' to search (default: every supported K')")
    parser.add_argument("--beats", type=int, action="append", help="B to search (default: every supported B)")
    parser.add_argument("--keep", type=int, default=20000, help="windows kept per R for the cycle model")
    parser.add_argument("--jobs", type=int, default=1, help="searches run at once")
    parser.add_argument("--sequences", action="store_true",
                        help="search synthetic sequences of N instead and write model/supply_sequences.json")
    parser.add_argument("--long-check", action="store_true",
                        help="run blocks of 128 and 256 symbols against the long-block bound and write "
                             "model/supply_long.json")
    parser.add_argument("--join", nargs="+", metavar="FILE",
                        help="join the results of searches over parts of the pairs into one file")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    if arguments.join:
        parts = []
        for path in arguments.join:
            with open(path, encoding="ascii") as handle:
                parts.append(json.load(handle))
        fixed = {key: value for key, value in parts[0].items() if not isinstance(value, list)
                 and key not in ("seconds", "jobs")}
        for part in parts[1:]:
            if {key: value for key, value in part.items() if key in fixed} != fixed:
                raise ValueError("the parts were searched with different settings or tables")
        result = {**fixed, "seconds": sum(part["seconds"] for part in parts), "jobs": parts[0]["jobs"],
                  "pairs": sorted((pair for part in parts for pair in part["pairs"]),
                                  key=lambda pair: (pair["k_prime"], pair["beats"])),
                  "searches": sorted((entry for part in parts for entry in part["searches"]),
                                     key=lambda entry: (entry["k_prime"], entry["beats"], entry["repair_count"]))}
        keys = [(pair["k_prime"], pair["beats"]) for pair in result["pairs"]]
        if len(set(keys)) != len(keys):
            raise ValueError("a pair of K' and B was searched twice")
        write_result(result, arguments.output or RESULT)
        return 0

    if arguments.tables:
        words = read_table_words(arguments.tables)
        source = {"tables_sha256": hashlib.sha256("".join(f"{word:08x}\n" for word in words).encode()).hexdigest()}
    else:
        words = tables.table_memory_words(tables.random_tables(tables.TABLE_SEED))
        source = {"table_seed": f"0x{tables.TABLE_SEED:016X}"}
    table_values = tables.tables_from_memory_words(words)

    if arguments.long_check:
        jobs = [(table_values, k_prime, beats, count) for k_prime in arguments.k_prime or list(LONG_K_PRIMES)
                for beats in arguments.beats or list(LONG_BEATS) for count in LONG_COUNTS]
        started = time.time()
        with multiprocessing.Pool(arguments.jobs) as pool:
            blocks = [entry for entries in pool.imap(long_check_job, jobs) for entry in entries]
        seconds = round(time.time() - started)
        write_result({"generator": "model/gen_supply.py --long-check", **source, "seconds": seconds,
                      "jobs": arguments.jobs, "blocks": blocks}, arguments.output or LONG_CHECK)
        failed = [entry for entry in blocks if not entry["holds"]]
        print(f"{len(blocks)} blocks in {seconds} s, {len(failed)} above the bound")
        return 1 if failed else 0

    if arguments.sequences:
        jobs = [(k_prime, beats) for k_prime in arguments.k_prime or list(SEQUENCE_K_PRIMES)
                for beats in filter(lists_can_bind, searched_beats(k_prime))]
        with multiprocessing.Pool(arguments.jobs) as pool:
            searches = [entry for entries in pool.imap(sequence_job, jobs) for entry in entries]
        write_result({"generator": "model/gen_supply.py --sequences", "queue_depth": supply.QUEUE_DEPTH,
                      "searches": searches}, arguments.output or SEQUENCES)
        return 0

    k_primes = arguments.k_prime or list(K_PRIMES)
    jobs = [(table_values, k_prime, beats, arguments.keep) for k_prime in k_primes
            for beats in searched_beats(k_prime) if not arguments.beats or beats in arguments.beats]
    started = time.time()
    searches, pairs = [], []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for entries, summary in pool.imap(search_job, jobs):
            searches.extend(entries)
            pairs.append(summary)
    seconds = round(time.time() - started)
    print(f"{len(jobs)} pairs of K' and B, {len(searches)} searches in {seconds} s on {arguments.jobs} processes")

    result = {
        "generator": "model/gen_supply.py",
        **source,
        "queue_depth": supply.QUEUE_DEPTH,
        "isis": f"0 to {LAST_ISI}",
        "keep": arguments.keep,
        "margin": MARGIN,
        "credit_limit": CREDIT_LIMIT,
        "seconds": seconds,
        "jobs": arguments.jobs,
        "pairs": pairs,
        "searches": searches,
    }
    write_result(result, arguments.output or RESULT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
