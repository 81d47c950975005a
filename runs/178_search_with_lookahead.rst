Run 178: the supply search with the PI lookahead
================================================

Run 175 found six blocks of real ISIs inside the envelope above 4 cycles per
beat with the eight-entry queue, all at B = 4, and traced them to the
expansion's cycle on a passed-over PI value. The RTL of commit 16ca5c9 steps
over such a value without a cycle, and commit 65bf4a3 gives the supply model
the same walk. This run repeats the search of run 175 with it.

``python3 model/gen_supply.py --jobs 6`` on the model of 65bf4a3 (the search
code of 9bafe60 with the lookahead) ran the same 1,617 searches (K' = 20, 32
and 49, B = 4 to 14, R = 16 to 64) in 1,620 s on 6 processes and simulated
30,721 windows. From the log::

    K' = 20, B = 4: worst R = 16 from ISI 919377, 4.000 cycles per beat, 0 waiting, 455 simulated, 252 s
    K' = 32, B = 4: worst R = 16 from ISI 343625, 4.000 cycles per beat, 0 waiting, 630 simulated, 240 s
    33 searches in 1620 s

The worst block of every K' and B is at exactly 4.000 and does not wait. No
block exceeds 4. The worst blocks that wait for lists are all at B = 4 with
36 or more repair symbols, at most 3.469 cycles per beat (K' = 32, R = 36
from ISI 3,891,803, 55 waiting cycles). None waits for credits. The largest
shortfall of the estimate fell from 11 to 5.

.. list-table::
   :header-rows: 1

   * - block (K', B, R, first ISI)
     - eight entries (run 175)
     - eight entries with lookahead (run 178)
   * - 20, 4, 17, 5,800,469
     - 270 cycles, 2 waiting, 4.030
     - 268 cycles, 0 waiting, 4.000
   * - 32, 4, 16, 1,278,937
     - 253 cycles, 1 waiting, 4.016
     - 252 cycles, 0 waiting, 4.000
   * - 20, 4, 16, 6,818,880
     - 248 cycles, 0 waiting, 3.937
     - the same
   * - worst of the search
     - 4.030
     - 4.000

The generated ``model/supply_blocks.json`` and the cases were committed in
42c34bd. The ``sizes`` case takes the worst block at K' = 20 and B = 4 (R =
16 from ISI 919,377, already in the case at the envelope) and keeps the
blocks from ISI 6,818,880 and 5,800,469. ``make cases-check`` and ``make
model-test`` (122 tests, 32 s) pass, and all twelve bench runs pass on the
RTL of 16ca5c9, ``sizes`` printing ``FIGURE envelope_repair_cycles_per_beat
4.000``.

The synthetic sequences of run 176 were not run again. Their tuples step
their PI rows from 0 by 1 and never meet a value from P to P1 - 1, so the
lookahead does not change them. The search holds for the project's tables
only.
