Runs 197 to 199: the search and the long-block check of the release 1.2 design
==============================================================================

Commit 6647dcc gives the supply model last-read credits, as the RTL of
commit 4bc93e4 has, and 5fe908e starts the search at ISI 0. The search ran
in two parts over the machine at once, both with ``--jobs 12`` on the model
of 5fe908e, and ``--join`` made model/supply_blocks.json of them (1948d66).

.. list-table::
   :header-rows: 1

   * - run
     - pairs
     - time
     - result
   * - 198
     - B from 15 to 32, 204 pairs
     - 4,249 s
     - no block above 4; worst 4.000; worst credit-waiting block K' = 30,
       B = 32, R = 16 from ISI 13,598,178 (3.994, 1 wait)
   * - 199
     - B from 4 to 14, 132 pairs
     - 4,035 s
     - no block above 4; worst 4.000; list waiters at most 3.483 (K' = 36,
       B = 4, R = 36 from ISI 4,884,659, 17 waits); no credit-waiting block
       found

::

    204 pairs of K' and B, 9996 searches in 4249 s on 12 processes
    132 pairs of K' and B, 6468 searches in 4035 s on 12 processes

The seven blocks of run 195 measure 4.000 or less with the change. The
search simulated 164,956 windows and no window broke its bound. The credit
search reached its limit of 300 candidates at 143 pairs, mostly at B of 14
and less where a wait needs two symbols of N = 3. The long-block margin is
at least 41 from B = 5 on (K' = 32, B = 5) and negative at B = 4 for 10 of
the 12 K', as on the old design (down to -48).

Run 197 repeated the long-block check of run 196 with last-read credits
(``--long-check --jobs 2``, 593 s): all 112 blocks within the bound, the
constructed ones up to 5.083 cycles per beat, the real ones at most 2.977.
The result is model/supply_long.json.

The case generator takes the search's worst block (K' = 18, B = 4, R = 16
from ISI 12,568,425, the first at 4.000 by K', B, R and ISI) and the worst
credit-waiting block from B = 15 on into the sizes run, whose twelve runs
pass in 19.8 s (run 202 setup, SEED=1).
