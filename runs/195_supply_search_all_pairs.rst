Run 195: the supply search at every supported K' and B, release 1.1 design
===========================================================================

The search of run 178 covered three K' and B up to 14. Commit 8835569 extends
it to every supported pair (12 K', B from 4 to 32, or 28 from K' = 46; 336
pairs) and adds the waits for output credits to the ranking bound. The cycle
model was that of release 1.1, in which a repair group took its credits at
its first read.

``python3 model/gen_supply.py --jobs 11`` on the model of 8835569 searched
every window of 16 to 64 consecutive ISIs from K' to 2^24 - 1 in 6,365 s on
11 processes (16,464 searches). Seven real blocks inside the envelope
measured above 4 cycles per beat, all at B of 20 and more and each waiting
one or two read cycles for credits::

    K' = 30, B = 24: worst R = 16 from ISI 15682519, 4.005 cycles per beat, 0 + 2 waiting
    K' = 32, B = 29: worst R = 17 from ISI 2192365, 4.004 cycles per beat, 0 + 2 waiting
    K' = 26, B = 20: worst R = 17 from ISI 5436624, 4.003 cycles per beat, 0 + 1 waiting

.. list-table::
   :header-rows: 1

   * - K', B, R, first ISI
     - release 1.1 (first-read credits)
     - last-read credits (model of 6647dcc)
   * - 30, 24, 16, 15,682,519
     - 1,534 cycles, 2 waiting, 4.005
     - 1,532 cycles, 0 waiting, 4.000
   * - 32, 29, 17, 2,192,365
     - 4.004, 2 waiting
     - 1,968 cycles, 4.000
   * - 26, 20, 17, 5,436,624
     - 4.003, 1 waiting
     - 1,356 cycles, 4.000
   * - 36, 20, 17, 8,913,149
     - 4.003, 1 waiting
     - 1,356 cycles, 4.000
   * - 26, 24, 16, 3,467,806
     - 4.003, 2 waiting
     - 1,531 cycles, 3.997
   * - 48, 27, 16, 4,632,339
     - 4.002, 1 waiting
     - 1,724 cycles, 4.000
   * - 30, 27, 17, 14,191,366
     - 4.002, 1 waiting
     - 1,832 cycles, 4.000

No block waited for lists above 3.483 cycles per beat (297 of the recorded
worst blocks wait for lists, all far inside the envelope). Each of the seven
holds one symbol of N = 3 among slow symbols, and with B div 4 of 5 or more
its credit gain exceeded the 4 that the output absorbed. This run is the
reason for the change to last-read reservation (the plan, section Credit
reservation). Its result file was not committed, since the committed search
is that of the changed design (runs 198 and 199).

The long-block bound was negative at B = 4 for 10 of the 12 K' (down to -48
at K' = 32) and at least +41 at every B from 5 on. The credit-waiting search
stopped at its limit of 1,500 candidates at 68 of the 336 pairs, so there the
worst credit-waiting block is not known.
