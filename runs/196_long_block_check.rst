Run 196: the long-block bound against the model, release 1.1 design
====================================================================

``python3 model/gen_supply.py --long-check --jobs 2`` on the model before
6647dcc (first-read credits) ran 112 blocks of 128 and 256 symbols at K' =
10, 20, 32 and 49 and B = 4, 5, 8, 14, 15, 20 and 28 in 349 s: at each, the
real block with the least margin among the first 2^20 ISIs and the worst
block of the constructed family. In every block the model's span stayed
within the span without waits plus the sum of every symbol's most waits
(max(0, 12 - c) for lists and the full credit gain). The least room was 0
cycles, on a constructed block. The constructed blocks measured up to 5.083
cycles per beat (K' = 49, B = 4, R = 256), the real ones at most 2.977::

    K' = 20, B = 4, R = 256, constructed 0+114+1+139+2: span 5166, no-wait span 4091 + wait bound 1390, 1154 + 6 waiting, 5.050 cycles per beat
    112 blocks in 349 s, 0 above the bound

Run 197 repeats the check with last-read credits. The bound holds in both,
but it proves nothing at B = 4 (run 195), where it charges each symbol at
least 12 of the 16 cycles it may take.
