Run 005: the egress unit does not fit the strip
===============================================

The plan puts the egress unit in the strip east of the slice column, x =
3,760 to 3,840 um. Every ``u_egress`` cell was fenced into that strip, and the
first placement stopped:

::

    [INFO FLW-0914] 3121 egress cells kept in the strip.
    [ERROR GPL-0301] Utilization 115.444 % exceeds 100% in region egress_strip.

The strip's rows cover 77 x 2,552 um (196,500 um2). The egress unit holds
1,573 flops (a four-entry FIFO of 256 bits, the head registers and the
sideband), which are about 100,000 um2 as scan flops alone, and about
227,000 um2 with its logic. At a usual 60 to 70% it needs a strip of 130 to
150 um.

The fence was dropped (run 006), so the egress unit now gathers near the
middle of the strip and spills out of it. The cost shows in the budget sheet:
slice 2's outputs take 5.61 ns to the egress registers against 4.27 ns.

Fix, for the plan: a wider strip. Moving the slice column from x = 820 to 700
um gives a strip of 200 um and leaves the top strip 700 um wide, where the
top's cells fill about a third of the free rows now. Not tried, because the
outline and the slice positions are the plan's.
