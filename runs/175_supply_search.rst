Runs 175 to 177: list supply with the eight-entry tuple queue
============================================================

The tuple generator's queue grows from four to eight tuples, so the banks
start the repair phase with 11 lists ready instead of 7. Run 160 found a
block of real ISIs inside the envelope at 4.127 cycles per beat with the
four-entry queue, and searched only K' = 20, B = 4 and 7 and five values of
R. These runs move the supply model to eight entries, search every window of
real ISIs for every R from 16 to 64 at every B where a symbol can read faster
than a tuple is made, at K' = 20, 32 and 49, and drive the model with
synthetic tuples for the worst case over any sequence of N. Nothing under
``rtl/`` or ``tb/`` changed.

What changed
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/supply.py``
     - queue depth 8 (a parameter, so 4 still models the RTL of run 160),
       ``replay()`` on any list of tuples with ``simulate()`` built on it,
       ``synthetic_tuples()`` from (d, d1) pairs. The estimate follows the
       queue depth and gives every block length in one pass. Tuples, packed
       tail reads and the exact T and envelope of every prefix are
       vectorized
   * - ``model/gen_supply.py``, ``model/supply_blocks.json``
     - the search over K' = 20, 32, 49, B = 4 to 14 and R = 16 to 64 with
       exact T, ``--tables FILE``, ``--jobs``, and its generated result
   * - ``model/gen_supply.py --sequences``, ``model/supply_sequences.json``
     - the worst case over synthetic sequences of N and its generated result
   * - ``model/gen_cases.py``, ``tests/cases/``
     - the ``sizes`` case takes the worst block of the search at K' = 20 and
       B = 4 (17 repair symbols from ISI 5,800,469) and keeps the block from
       ISI 6,818,880. Its ``supply`` check reruns the worst block of every
       K' and B and every block above 4. ``spans.hex`` of every case follows
       the eight-entry model
   * - ``tests/model/``
     - ``test_supply.py`` for the new parts, the run 160 spans kept at
       queue depth 4

Search over real ISIs (run 175)
-------------------------------

``python3 model/gen_supply.py --jobs 6`` on commit 22c99de with the margin
rule of 9bafe60 ran 33 searches (K' = 20, 32, 49 by B = 4 to 14) in 1,608 s
on 6 processes and simulated 30,602 windows. B = 4 to 14 is where a symbol of
N = 3 reads in fewer than 12 cycles (3 at B = 4 up to 11 at B = 14, 12 at
B = 15). From the log::

    K' = 20, B = 4: worst R = 17 from ISI 5800469, 4.030 cycles per beat, 2 waiting, 406 simulated, 230 s
    K' = 32, B = 4: worst R = 16 from ISI 1278937, 4.016 cycles per beat, 1 waiting, 560 simulated, 261 s
    K' = 49, B = 7: worst R = 16 from ISI 362911, 4.000 cycles per beat, 0 waiting, 4748 simulated, 282 s
    33 searches in 1608 s

Every other K' and B has its worst block at exactly 4.000 without waiting.
Six blocks exceed 4, all at B = 4 and R = 16 to 20: K' = 20 from ISI
5,800,469 (R = 17, 4.030), 9,734,806 (R = 18, 4.028) and 6,312,690 (R = 20,
4.013), and K' = 32 from ISI 1,278,937 (R = 16, 4.016), 882,854 (R = 17,
4.015) and 13,771,502 (R = 18, 4.014). They wait 1 to 3 read cycles. Each
gives the same span with 4, 8, 16 or 64 queue entries, and none waits once
each tuple's PI walk is replaced by one that passes over no row. The cause is
the expansion's cycle on PI row 10 (P = 10, P1 = 11 at K' = 20 and 32), not
the queue. K' = 49 has P = P1 and no block above 4.

A first run with a fixed margin of 8 stopped at K' = 32, B = 4, R = 56 (ISI
13,086,062, estimate 717 against the model's 726). Blocks that wait many
times fall further short of the estimate, about a cycle per wait. The search
now keeps simulating while an estimate is within twice the largest shortfall
seen. The largest shortfall recorded is 11. On 4,356 random windows of 64
ISIs (12 and 3 x 40 per K' and B, every R) the estimate was 0 to 6 cycles
short and never above the model.

.. list-table::
   :header-rows: 1

   * - record
     - four entries (run 160)
     - eight entries (run 175)
   * - block from ISI 6,818,880 (K' = 20, B = 4, R = 16)
     - 260 cycles, 12 waiting, 4.127
     - 248 cycles, 0 waiting, 3.937
   * - worst block of real ISIs
     - 4.127 (K' = 20, B = 4 and 7, five R only)
     - 4.030 (K' = 20, B = 4, R = 17, ISI 5,800,469), every R from 16 to 64
   * - workload blocks at B = 4 and 5
     - 328 / 328 / 238 cycles
     - 280 / 280 / 223 cycles (workload figure 2.583 to 2.205)

Any sequence of N (run 176)
---------------------------

``python3 model/gen_supply.py --sequences --jobs 5`` (about 8 minutes) drove
the cycle model with synthetic tuples: slow symbols of N_max, a filler, a
run of N = 3, and one or two slow symbols at the end. The list waits of a
run of m fast symbols at B = 4 are 9*(m - 11) + 2, exactly as the model
gives for m = 11 to 25. The long-block limit is
4 + (c_s - 4B)(max(12, B) - c_f)/((c_s - c_f)B), 5.205 at K' = 20 and B = 4
(5.241 at K' = 32 and 49); the model gives 4.808 at R = 64, 5.050 at
R = 256 and 5.097 at R = 1,024. Worst of the family over R = 16 to 64::

    K' = 20, B = 4: worst R = 63, 4.809 cycles per beat, 197 + 6 idle
    K' = 20, B = 9: worst R = 63, 4.138 cycles per beat, 27 + 52 idle
    K' = 20, B = 12: worst R = 64, 4.128 cycles per beat, 0 + 98 idle
    K' = 32, B = 4: worst R = 63, 4.845 cycles per beat, 206 + 6 idle

List waiting takes a block above 4 from R = 22 at B = 4 (25, 28, 31, 42 and
54 at B = 5 to 9) and not at all at B = 10 and above for R up to 64. The
output credits alone put blocks of 16 symbols above 4 at every B (4.027 to
4.105 at K' = 20): a run of N = 3 fills the 16 credits, and the envelope
counts those symbols at their read cycles.

Model tests and cases (run 177)
-------------------------------

``make cases`` 9 s, ``make cases-check`` 9 s and ``make model-test`` 36 s
pass (121 tests). ``model/gen_doc.py`` refreshed the cases table (6 min 43 s).
The bad inputs, each seen to fail:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``sizes`` case without the block from ISI 5,800,469, or without the
       block from ISI 6,818,880
     - the case generator refuses it (no block of the supply search inside
       the envelope at K' = 20, B = 4)
   * - an estimate one cycle above the honest one
     - the search stops (estimate above the model's span)
   * - a table file of 1,023 words
     - ``--tables`` refuses it
   * - the first search with a margin of 8
     - stopped at K' = 32, B = 4, R = 56 (shortfall 9)

Not done
--------

* The search covers one chosen family of synthetic sequences. Its rates are a lower
  bound on the worst case over any sequence, and the R bounds above hold
  only within it.
* The stopping rule of the search rests on windows that were not simulated
  falling short of the estimate by no more than the margin in use. That is
  checked on random windows only.
* No block of the RTL has waited for output credits, so the credit part of
  the model is not measured. The credit limit found with synthetic
  sequences is a miss of the promise by reasoning and the model only.
* The testbench still requires a block at B = 4 that waits and exceeds 4 in
  ``sizes``. The new worst block (4.030, 2 waiting) meets that, but it comes
  from the PI row passed over, not from the queue. The testbench, the plan,
  the interface, the README and the pending list were left alone, and no
  simulation of the RTL was run on the new cases.

