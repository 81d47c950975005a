"""Cycle timing of a block's repair phase: neighbour list supply, bank reads and output."""

from dataclasses import dataclass

import numpy as np

import encoder
import raptorq

# Tuple generator: one tuple per 12 table reads, pushed 23 cycles after its
# start, and never more than eight tuples queued or in flight
TUPLE_CYCLES = 12
PUSH_LATENCY = 23
QUEUE_DEPTH = 8

# Lists ready when the repair phase starts: two buffers, the expansion, the queue
LISTS_IN_HAND = 3 + QUEUE_DEPTH

# Output FIFO entries of a slice, counted as credits by the scheduler
CREDITS = 16

# Longest list a buffer holds
LIST_ENTRIES = 33


@dataclass
class Timing:
    """What the repair phase of one block does, cycle by cycle."""

    counts: list
    reads: list
    span: int
    first_read: int
    last_read: int
    idle_list: int
    idle_credit: int
    beat_cycles: list
    list_waits: list
    credit_waits: list

    @property
    def rate(self):
        return self.span / (len(self.beat_cycles) - 1)


def _step(value, step, modulus):
    value += step
    return value - modulus if value >= modulus else value


def simulate(table_values, setup, settle=400, tuple_cycles=TUPLE_CYCLES, queue_depth=QUEUE_DEPTH, lookahead=True,
             reserve_last=True):
    """Run the repair phase of a block with m_axis_tready held high.

    The tuple generator starts at cycle 0 and the scheduler at cycle
    ``settle``, long enough for the lists to fill. ``tuple_cycles`` other
    than 12 only shows that a check of the span fails on a slower supply.
    ``queue_depth`` 4 with ``lookahead`` off gives the RTL measured in run
    160, whose expansion spent a cycle on each PI value from P to P1 - 1.
    ``reserve_last`` off reserves a group's output credits at its first read,
    as the RTL of release 1.1 did, instead of at its last.
    """
    isis = encoder.repair_isis(setup.k, setup.k_prime, setup.first_isi, setup.repair_count)
    tuples = [raptorq.tuple_of(table_values, setup.code, isi) for isi in isis]
    return replay(setup.code, setup.beats, tuples, k=setup.k, first_isi=setup.first_isi, settle=settle,
                  tuple_cycles=tuple_cycles, queue_depth=queue_depth, lookahead=lookahead, reserve_last=reserve_last)


def synthetic_tuples(code, pairs):
    """Tuples with these (d, d1) and steps of one row, from row 0 of the LT and PI rows."""
    for d, d1 in pairs:
        if not 1 <= d <= code.w - 2 or d1 not in (2, 3) or (d1 == 3 and d >= 4):
            raise ValueError(f"no tuple has d = {d} and d1 = {d1} at K' = {code.k_prime}")
    return [(d, 1, 0, d1, 1, 0) for d, d1 in pairs]


def replay(code, beats, tuples, k=None, first_isi=0, settle=400, tuple_cycles=TUPLE_CYCLES, queue_depth=QUEUE_DEPTH,
           lookahead=True, reserve_last=True):
    """Run the repair phase on a given list of tuples (d, a, b, d1, a1, b1).

    ISIs from K to K' - 1 cost the generator a cycle each, as in a block
    whose FIRST_ISI lies below K', and K = K' skips none.
    """
    if k is None:
        k = code.k_prime
    repair_count = len(tuples)
    groups = -(-beats // 4)
    tail_beats = beats % 4
    counts = [len(raptorq.neighbours(code, value)) for value in tuples]
    total_beats = repair_count * beats

    # tuple generator
    reading = False
    phase = 0
    tuples_left = repair_count
    in_flight = 0
    isi = first_isi
    started = 0
    push_at = {}
    queue = []

    # neighbour expansion
    active = False
    lt_left = pi_left = 0
    lt_row = lt_step = pi_row = pi_step = 0
    nb_valid = False
    nb_row = 0
    nb_last = False

    # list buffers and bank reads
    load_buffer = 0
    load_index = 0
    written = [0, 0]
    classes = [[0] * LIST_ENTRIES, [0] * LIST_ENTRIES]
    full = [False, False]
    read_buffer = 0
    group = 0
    open_group = False
    pending = 0
    symbols_done = 0
    credits = CREDITS
    read_cycles = []
    idle_list = 0
    idle_credit = 0
    list_waits = []
    credit_waits = []
    reads_per_symbol = [0] * repair_count

    # output path
    announce = ready = 0
    available = 0
    pop_sent = pop_slice = pop_data = False
    entry_count = 0
    tvalid = False
    beat_cycles = []
    sched_push = 0

    all_entries = (1 << LIST_ENTRIES) - 1
    cycle = 0
    limit = settle + 64 * total_beats + 100 * repair_count + 1000
    while len(beat_cycles) < total_beats:
        if cycle > limit:
            raise AssertionError(f"repair phase of ISI {first_isi} did not end")

        # tuple generator
        padding = k <= isi < code.k_prime
        padding_next = k - 1 <= isi < code.k_prime - 1
        credit = in_flight + len(queue) < queue_depth
        last_phase = phase == tuple_cycles - 1
        step_isi = last_phase if reading else padding
        start_read = tuples_left != 0 and credit and ((last_phase and not padding_next) if reading else not padding)
        push = push_at.pop(cycle, None)

        # neighbour expansion
        nb_ready = not full[load_buffer]
        out_free = not nb_valid or nb_ready
        in_lt = lt_left != 0
        pi_usable = pi_row < code.p
        emit = active and out_free and (in_lt or pi_usable)
        emit_last = emit and not in_lt and pi_left == 1
        advance = active and (out_free if in_lt else (out_free or not pi_usable))
        emit_row = lt_row if in_lt else code.w + pi_row
        tuple_pop = bool(queue) and queue[0][1] < cycle and (not active or emit_last)

        # bank reads
        go = cycle >= settle and symbols_done < repair_count
        tail_group = group == groups - 1 and tail_beats != 0
        group_beats = tail_beats if tail_group else 4
        complete = full[read_buffer]
        unread = pending if open_group else all_entries
        loaded = written[read_buffer] if (complete or not tail_group) else 0
        candidates = unread & loaded
        selected = 0
        if candidates:
            overall_first = candidates & -candidates
            selected = overall_first
            if tail_group and tail_beats in (1, 2):
                first_class = classes[read_buffer][overall_first.bit_length() - 1]
                class_first = [0, 0, 0, 0]
                for index in range(LIST_ENTRIES):
                    bit = 1 << index
                    if candidates & bit and not class_first[classes[read_buffer][index]]:
                        class_first[classes[read_buffer][index]] = bit
                if tail_beats == 1:
                    selected = class_first[0] | class_first[1] | class_first[2] | class_first[3]
                else:
                    selected = class_first[first_class] | class_first[(first_class + 2) % 4]
        group_done = complete and (candidates & ~selected) == 0
        if reserve_last:
            reads = go and candidates != 0 and (not group_done or credits >= group_beats)
            reserve = group_beats if reads and group_done else 0
        else:
            reads = go and candidates != 0 and (open_group or credits >= group_beats)
            reserve = group_beats if reads and not open_group else 0
        push_beats = group_beats if reads and group_done else 0
        symbol_done = reads and group_done and group == groups - 1
        if reads:
            read_cycles.append(cycle)
            reads_per_symbol[symbols_done] += 1
        elif go and read_cycles:
            if candidates and (group_done if reserve_last else not open_group) and credits < group_beats:
                idle_credit += 1
                credit_waits.append(cycle)
            else:
                idle_list += 1
                list_waits.append(cycle)

        # output path, m_axis_tready high
        pop_allowed = available != int(pop_sent)
        occupancy = int(tvalid) + entry_count + int(pop_sent) + int(pop_slice) + int(pop_data)
        pop_next = pop_allowed and occupancy - int(tvalid) < 4
        entry_store = pop_data and tvalid
        entry_taken = tvalid and (entry_count != 0 or pop_data)
        valid_next = entry_count != 0 or pop_data
        if tvalid:
            beat_cycles.append(cycle)

        # clock edge: output path
        credits += int(pop_sent) - reserve
        available += ready - int(pop_sent)
        ready = announce
        announce = sched_push
        sched_push = push_beats
        entry_count += int(entry_store) - int(entry_taken)
        tvalid = valid_next
        pop_data = pop_slice
        pop_slice = pop_sent
        pop_sent = pop_next

        # clock edge: list buffers and bank reads
        if nb_valid and nb_ready:
            written[load_buffer] |= 1 << load_index
            classes[load_buffer][load_index] = nb_row & 3
            if nb_last:
                full[load_buffer] = True
                load_buffer ^= 1
                load_index = 0
            else:
                load_index += 1
                if load_index >= LIST_ENTRIES:
                    raise AssertionError("list longer than a buffer")
        if symbol_done:
            written[read_buffer] = 0
        if reads:
            pending = unread & ~selected
            open_group = not group_done
            if group_done:
                if symbol_done:
                    group = 0
                    full[read_buffer] = False
                    read_buffer ^= 1
                    symbols_done += 1
                else:
                    group += 1

        # clock edge: neighbour expansion
        if out_free:
            nb_valid = emit
        if emit:
            nb_row = emit_row
            nb_last = emit_last
        if tuple_pop:
            _, _, value = queue.pop(0)
            d, a, b, d1, a1, b1 = value
            active = True
            lt_left, pi_left = d, d1
            lt_row, lt_step, pi_row, pi_step = b, a, b1, a1
        else:
            if advance and in_lt:
                lt_left -= 1
                lt_row = _step(lt_row, lt_step, code.w)
            # a first b1 from P to P1-1 steps on during the LT rows, held or
            # not, and a PI step passes over one such value at once
            if lookahead and active and in_lt and not pi_usable:
                pi_row = _step(pi_row, pi_step, code.p1)
            elif advance and not in_lt:
                pi_row = _step(pi_row, pi_step, code.p1)
                if lookahead and pi_usable and pi_row >= code.p:
                    pi_row = _step(pi_row, pi_step, code.p1)
                if emit:
                    pi_left -= 1
                    active = not emit_last

        # clock edge: tuple generator
        if push is not None:
            queue.append((push, cycle, tuples[push]))
        if start_read:
            reading = True
            phase = 0
            tuples_left -= 1
            push_at[cycle + PUSH_LATENCY + tuple_cycles - TUPLE_CYCLES] = started
            started += 1
        elif reading:
            reading = not last_phase
            phase += 1
        if step_isi:
            isi += 1
        in_flight += int(start_read) - int(push is not None)

        cycle += 1

    return Timing(counts=counts, reads=reads_per_symbol, span=beat_cycles[-1] - beat_cycles[0],
                  first_read=read_cycles[0], last_read=read_cycles[-1], idle_list=idle_list,
                  idle_credit=idle_credit, beat_cycles=beat_cycles, list_waits=list_waits,
                  credit_waits=credit_waits)


# Vectorized parts for the search over windows of ISIs
def tuple_arrays(table_values, code, first, count):
    """Tuple[K', X] as six arrays (d, a, b, d1, a1, b1) for X = first to first + count - 1."""
    v0, v1, v2, v3 = (np.array(values, dtype=np.int64) for values in table_values)

    def rand(y, i, m):
        return (v0[(y + i) & 255] ^ v1[((y >> 8) + i) & 255] ^ v2[((y >> 16) + i) & 255]
                ^ v3[((y >> 24) + i) & 255]) % m

    a_step = (53591 + code.j * 997) | 1
    x = np.arange(first, first + count, dtype=np.int64)
    y = (10267 * (code.j + 1) + x * a_step) & 0xFFFFFFFF
    d = np.searchsorted(np.array(raptorq.DEGREE_THRESHOLDS), rand(y, 0, 1 << 20), side="right")
    d = np.minimum(d, code.w - 2)
    a = 1 + rand(y, 1, code.w - 1)
    b = rand(y, 2, code.w)
    d1 = np.where(d < 4, 2 + rand(x, 3, 2), 2)
    a1 = 1 + rand(x, 4, code.p1 - 1)
    b1 = rand(x, 5, code.p1)
    return d, a, b, d1, a1, b1


def row_classes(code, d, a, b, d1, a1, b1):
    """Neighbours in each row class (row mod 4, the bank of a tail beat) of every tuple: (count x 4)."""
    classes = np.zeros((len(d), 4), dtype=np.int64)
    rows = np.arange(len(d))
    row = b.copy()
    for step in range(int(d.max())):
        if step:
            row = (row + a) % code.w
        np.add.at(classes, (rows[d > step], row[d > step] & 3), 1)

    def skip(value):
        while True:
            high = value >= code.p
            if not high.any():
                return value
            value = np.where(high, (value + a1) % code.p1, value)

    row = skip(b1.copy())
    for step in range(int(d1.max())):
        if step:
            row = skip((row + a1) % code.p1)
        np.add.at(classes, (rows[d1 > step], (code.w + row[d1 > step]) & 3), 1)
    return classes


def tail_reads(classes, beats):
    """Read cycles of a symbol's last group: packed by row class where it has one or two beats."""
    if beats % 4 == 1:
        return classes.max(axis=1)
    if beats % 4 == 2:
        return np.maximum(classes[:, 0], classes[:, 2]) + np.maximum(classes[:, 1], classes[:, 3])
    return classes.sum(axis=1)


def symbol_reads(counts, tails, beats):
    return counts * ((beats + 3) // 4 - 1) + tails


def envelope_prefixes(counts, tails, beats):
    """T and the envelope 4*(R*B - 1) + F - D of the first R symbols of every row, for R = 1 to the row length.

    D is the largest (beats from group j on - 1 - reads after group j), kept
    as a running maximum of (reads to the end of group j - beats before it).
    """
    windows, count = counts.shape
    groups = (beats + 3) // 4
    last_beats = beats - 4 * (groups - 1)
    total = np.zeros((windows, count), dtype=np.int64)
    limit = np.zeros((windows, count), dtype=np.int64)
    reads_done = np.zeros(windows, dtype=np.int64)
    beats_done = 0
    most = np.full(windows, -(1 << 40), dtype=np.int64)
    for n in range(count):
        for group in range(groups):
            last = group == groups - 1
            reads = tails[:, n] if last else counts[:, n]
            most = np.maximum(most, reads_done + reads - beats_done)
            reads_done = reads_done + reads
            beats_done += last_beats if last else 4
        drain = beats_done - reads_done - 1 + most
        total[:, n] = reads_done
        limit[:, n] = 4 * (beats_done - 1) + counts[:, 0] - drain
    return total, limit


def symbol_peaks(counts, tails, beats):
    """Largest (reads up to the end of a group - beats before it) within each symbol."""
    full = (beats + 3) // 4 - 1
    last = counts * full + tails - 4 * full
    if not full:
        return last
    return np.maximum(np.maximum(counts, counts * full - 4 * (full - 1)), last)


def window_terms(counts, tails, reads, peaks, beats):
    """T, the envelope and the span without waits of the first R symbols of every row, as envelope_prefixes.

    The span without waits is R*B - 1 - F plus the largest (reads before a
    symbol - its B*k beats before + its peak) up to R.
    """
    total = np.cumsum(reads, axis=1)
    before = total - reads - beats * np.arange(counts.shape[1], dtype=np.int64)
    most = np.maximum.accumulate(before + peaks, axis=1)
    lengths = beats * np.arange(1, counts.shape[1] + 1, dtype=np.int64)
    plain = lengths - 1 - counts[:, :1] + most
    limit = 4 * (lengths - 1) + counts[:, :1] - (lengths - total - 1 + most)
    return total, limit, plain


# Symbol-level estimate of simulate() for many windows at once. It leaves out
# the PI rows that the expansion passes over, the output credits and the
# output rate, so it can fall short of simulate() by a few cycles, and it
# only ranks windows for model/gen_supply.py. A symbol's span depends on the
# symbols before it alone, so one pass gives every block length.
def estimate_spans(counts, reads, beats, queue_depth=QUEUE_DEPTH):
    """Estimated span of the first R symbols of every row of counts (windows x count), for R = 1 to count."""
    windows, count = counts.shape
    last_beats = beats - 4 * ((beats + 3) // 4 - 1)
    in_hand = 3 + queue_depth
    never = np.full(windows, -(1 << 40), dtype=np.int64)
    pop, start, first_write, ends = {}, {}, {}, {}
    spans = np.empty((windows, count), dtype=np.int64)
    end = np.full(windows, -1, dtype=np.int64)
    offset = last_beats - counts[:, 0]
    for n in range(count):
        # lists 0 to 2 are loaded or in the expansion at the start, the next queued
        if 3 <= n < in_hand:
            pop[n] = first_write[n - 1] + counts[:, n - 1] - 2
        elif n >= in_hand:
            start[n] = np.maximum(pop[n - queue_depth] + 1, start.get(n - 1, never) + TUPLE_CYCLES)
            pop[n] = np.maximum(start[n] + PUSH_LATENCY + 1, first_write[n - 1] + counts[:, n - 1] - 2)
        first_write[n] = np.maximum(pop.get(n, never) + 2, ends[n - 2] + 1) if n >= 2 else never
        end = np.maximum(end, first_write[n]) + reads[:, n]
        ends[n] = end
        spans[:, n] = end + offset
        for history in (pop, start, first_write, ends):
            history.pop(n - queue_depth - 1, None)
    return spans
