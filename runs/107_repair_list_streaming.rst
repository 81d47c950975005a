Run 107: the repair scheduler reads a list while it loads
=========================================================

Run 106 put a block exactly at the interface's repair bound into the
``sizes`` run (B = 7, 16 repair symbols, mean N*G = 28), and the frozen RTL
missed it at 4.811 cycles per repair beat against 4. The cause was in the
repair part of the bank scheduler. A symbol started only once its whole
neighbour list was in a list buffer, and the list loads at one neighbour per
cycle, so after a short symbol the banks waited for the next long list.

This failing run is the reason for the one RTL change after the freeze. In
rtl/fec_bank_sched_repair.sv the first group of a symbol, which is always a
full group since B is at least 4, now reads the list one entry behind the
load. An entry is a candidate once it is written, the group ends only once
the list is complete and its last entry read, and tail groups still wait for
the whole list because their packing needs every class. No register was
added. The new assertion ``open_group_reads`` checks that an open group on a
complete list always has an entry left to read.

``make bench`` on the changed RTL and the bench of run 106:

::

    PASS test=workload    1.1 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    PASS test=sizes       0.9 s  RECORD bound_repair_cycles_per_beat 3.955
    PASS test=burst       1.3 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - rate
     - frozen RTL (run 106)
     - run 107
   * - block at the bound (``sizes``)
     - 4.811
     - 3.955
   * - worst workload block (figure)
     - 2.614
     - 2.583
   * - burst of two symbols (figure)
     - 7.667
     - 7.667
   * - one high-degree symbol alone
     - 7.323
     - 7.323

The burst rates do not change, because a single symbol of N = 32 at B = 32
takes its eight groups of 32 reads whatever the list does.

The module is part of the top only, so the slice's layout is unchanged. The
top was synthesized and laid out again. Its sign-off timing then missed
setup by 0.062 ns on the new path from ``load_buffer`` to the bank address,
through the compare of each entry with the load index. A mask of the entries
written to each buffer (66 flops) took the compare off that path (commit
2a026e6), and the relaid top then met setup with +0.111 ns and hold with
+0.069 ns (sign-off slack check alone). The function checks on that commit
are run 108, and the sign-off runs of both levels with ``--record``, since
the bench's repair figure changed, are run 109.

The two new assertions were each given a scratch copy of the repository
with one change to this module, and ``make bench`` stopped on them with
Verilator's ``%Error: ... Assertion failed``:

.. list-table::
   :header-rows: 1

   * - assertion
     - change in the scratch copy
     - runs that failed on it
   * - ``written_matches_length``
     - the written-entry mask is not cleared at the end of a symbol
     - 10 of 12 (``sizes`` at 330.445 us); ``burst`` stopped on
       ``open_group_reads`` first
   * - ``open_group_reads``
     - a streaming group keeps only its loaded, unread entries pending, so
       entries loaded later are lost
     - 6 of 12 (``sizes`` at 330.658 us); a seventh run failed on its
       output check

Not run: a block at the bound at B = 4, where the list load and the tuple
generator come closest to the read rate. A scratch case of run 106 at B = 4
and mean N = 16 gave 5.810 cycles per beat on the frozen RTL; it was not
repeated on the changed RTL.
