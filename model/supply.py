"""Cycle timing of a block's repair phase: neighbour list supply, bank reads and output."""

from dataclasses import dataclass

import numpy as np

import encoder
import raptorq

# Tuple generator: one tuple per 12 table reads, pushed 23 cycles after its
# start, and never more than four tuples queued or in flight
TUPLE_CYCLES = 12
PUSH_LATENCY = 23
QUEUE_DEPTH = 4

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

    @property
    def rate(self):
        return self.span / (len(self.beat_cycles) - 1)


def _step(value, step, modulus):
    value += step
    return value - modulus if value >= modulus else value


def simulate(table_values, setup, settle=400, tuple_cycles=TUPLE_CYCLES):
    """Run the repair phase of a block with m_axis_tready held high.

    The tuple generator starts at cycle 0 and the scheduler at cycle
    ``settle``, long enough for the lists to fill. ``tuple_cycles`` other
    than 12 only shows that a check of the span fails on a slower supply.
    """
    code = setup.code
    groups = setup.groups
    tail_beats = setup.beats % 4
    isis = encoder.repair_isis(setup.k, setup.k_prime, setup.first_isi, setup.repair_count)
    tuples = [raptorq.tuple_of(table_values, code, isi) for isi in isis]
    counts = [len(raptorq.neighbours(code, value)) for value in tuples]
    total_beats = setup.repair_count * setup.beats

    # tuple generator
    reading = False
    phase = 0
    tuples_left = setup.repair_count
    in_flight = 0
    isi = setup.first_isi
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
    reads_per_symbol = [0] * setup.repair_count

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
    limit = settle + 64 * total_beats + 100 * setup.repair_count + 1000
    while len(beat_cycles) < total_beats:
        if cycle > limit:
            raise AssertionError(f"repair phase of ISI {setup.first_isi} did not end")

        # tuple generator
        padding = setup.k <= isi < setup.k_prime
        padding_next = setup.k - 1 <= isi < setup.k_prime - 1
        credit = in_flight + len(queue) < QUEUE_DEPTH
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
        go = cycle >= settle and symbols_done < setup.repair_count
        tail_group = group == groups - 1 and tail_beats != 0
        group_beats = tail_beats if tail_group else 4
        complete = full[read_buffer]
        unread = pending if open_group else all_entries
        loaded = written[read_buffer] if (complete or not tail_group) else 0
        candidates = unread & loaded
        reads = go and candidates != 0 and (open_group or credits >= group_beats)
        selected = 0
        if candidates:
            overall_first = candidates & -candidates
            first_class = classes[read_buffer][overall_first.bit_length() - 1]
            class_first = [0, 0, 0, 0]
            for index in range(LIST_ENTRIES):
                bit = 1 << index
                if candidates & bit and not class_first[classes[read_buffer][index]]:
                    class_first[classes[read_buffer][index]] = bit
            if tail_group and tail_beats == 1:
                selected = class_first[0] | class_first[1] | class_first[2] | class_first[3]
            elif tail_group and tail_beats == 2:
                selected = class_first[first_class] | class_first[(first_class + 2) % 4]
            else:
                selected = overall_first
        group_done = complete and (candidates & ~selected) == 0
        reserve = group_beats if reads and not open_group else 0
        push_beats = group_beats if reads and group_done else 0
        symbol_done = reads and group_done and group == groups - 1
        if reads:
            read_cycles.append(cycle)
            reads_per_symbol[symbols_done] += 1
        elif go and read_cycles:
            if candidates and not open_group and credits < group_beats:
                idle_credit += 1
            else:
                idle_list += 1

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
        elif advance:
            if in_lt:
                lt_left -= 1
                lt_row = _step(lt_row, lt_step, code.w)
            else:
                if emit:
                    pi_left -= 1
                    active = not emit_last
                pi_row = _step(pi_row, pi_step, code.p1)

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
                  idle_credit=idle_credit, beat_cycles=beat_cycles)


# Symbol-level estimate of the same timing for many windows of ISIs at once.
# It leaves out the PI rows that the expansion passes over and the output
# credits, so it can fall short of simulate() by a few cycles, and it only
# ranks windows for model/gen_supply.py.
def estimate_spans(counts, beats):
    """Estimated first-to-last repair beat span of every row of counts (windows x R)."""
    windows, count = counts.shape
    groups = (beats + 3) // 4
    last_beats = beats - 4 * (groups - 1)
    reads = counts * groups
    never = np.full(windows, -(1 << 40), dtype=np.int64)
    pop = [never] * count
    start = [never] * count
    first_write = [never] * count
    ends = [never] * count
    end = np.full(windows, -1, dtype=np.int64)
    for n in range(count):
        # lists 0 to 2 are loaded or in the expansion at the start, 3 to 6 queued
        if 3 <= n <= 6:
            pop[n] = first_write[n - 1] + counts[:, n - 1] - 2
        elif n >= 7:
            start[n] = np.maximum(pop[n - QUEUE_DEPTH] + 1, start[n - 1] + TUPLE_CYCLES)
            pop[n] = np.maximum(start[n] + PUSH_LATENCY + 1, first_write[n - 1] + counts[:, n - 1] - 2)
        if n >= 2:
            first_write[n] = np.maximum(pop[n] + 2, ends[n - 2] + 1)
        end = np.maximum(end, first_write[n]) + reads[:, n]
        ends[n] = end
    return end - (counts[:, 0] - 1) + (last_beats - 1)


def drains(counts, beats):
    """D of every row of counts, as envelope_terms gives it."""
    groups = (beats + 3) // 4
    last_beats = beats - 4 * (groups - 1)
    windows, count = counts.shape
    most = np.full(windows, last_beats - 1, dtype=np.int64)
    beats_from = 0
    reads_after = np.zeros(windows, dtype=np.int64)
    for n in range(count - 1, -1, -1):
        for group in range(groups - 1, -1, -1):
            beats_from += last_beats if group == groups - 1 else 4
            most = np.maximum(most, beats_from - 1 - reads_after)
            reads_after = reads_after + counts[:, n]
    return most
