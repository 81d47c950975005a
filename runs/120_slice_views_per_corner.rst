Run 120: the slice's timing views from each corner's own extraction
====================================================================

Up to run 111 the slice's Liberty at slow, typical and fast was written from
one SPEF, the flow's 6_final.spef, so the top's hierarchical timing saw the
slice's wires at nominal capacitance at every corner. That SPEF had a second
fault. The saved database carries the platform's estimate of 2 ohm for each
via (0.4 and 0.22 ohm on the top vias), set by the flow's RC settings before
the database is written, and extraction takes the cut resistance from the
database. The kit's technology LEF gives 20 ohm (22 for contacts, 4 and 2.2
on the top vias). Summed over all resistors of the slice, the flow's SPEF
held 0.80 Mohm against 2.85 Mohm in sign-off's parasitics of run 111.

Sign-off extracts each level once with the kit's rules and prices its corners
from that extraction. It says so in its corner check (run 111, and again in
this run):

::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

and its SPEF headers keep resistance at the rules' value (``*R_UNIT 1 OHM``)
at every corner.

Fix
---

Each corner's view session (flow/scripts/slice_views.tcl, one corner a
session as before) now reads the routed slice, sets the cut resistances from
the kit's technology LEF, extracts with the kit's rules
(``VIEW_RCX_RULES``), scales every capacitance by 1.12, 1.00 or 0.88 and
keeps resistance, writes build/fec_slice/final/fec_slice_CORNER.spef, reads
it and writes that corner's Liberty. The steps live in
flow/scripts/view_steps.tcl, which the top's views use too. The view
rule ran on the routed slice of run 111 (a copy of the release build), with the
layout stages left alone (``make -o .../6_final.gds
build/fec_slice/final/fec_slice_clock.txt``), at commit 4a8ee65.

The flow's extraction against sign-off's parasitics of run 111, summed over the
14,777 nets that both hold:

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance, own / sign-off
     - resistance, own / sign-off
   * - slow
     - 264.84 / 258.78 pF (+2.3%)
     - 2.838 / 2.851 Mohm (-0.4%)
   * - typical
     - 236.46 / 231.06 pF (+2.3%)
     - 2.838 / 2.851 Mohm
   * - fast
     - 208.09 / 203.33 pF (+2.3%)
     - 2.838 / 2.851 Mohm

The flow's extraction reads 2.3% more capacitance than sign-off's at every corner,
so the views are slightly pessimistic.

Boundary figures
----------------

scripts/compare_liberty.py reads every arc of the old and the new view at one
point (clock and data slews of 0.1 ns, 0.020 pF load, the SDC's
``set_load``). The worst value is over the slice's pins (the largest, or for
the early clock-to-output the smallest), and the typical one the median over
them. Old / new (change), in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - worst
     - typical
   * - slow
     - clock to output, late (68 pins)
     - 2.561 / 2.764 (+0.203)
     - 1.731 / 1.808 (+0.076)
   * - slow
     - clock to output, early (68 pins)
     - 1.624 / 1.699 (+0.074)
     - 1.720 / 1.796 (+0.076)
   * - slow
     - setup (143 pins)
     - 2.715 / 2.880 (+0.165)
     - -0.015 / -0.121 (-0.106)
   * - slow
     - hold (143 pins)
     - 0.781 / 0.835 (+0.054)
     - 0.323 / 0.441 (+0.117)
   * - slow
     - clock insertion, late
     - 1.218 / 1.331 (+0.113)
     - 
   * - slow
     - clock insertion, early
     - 0.975 / 1.051 (+0.076)
     - 
   * - typical
     - clock to output, late (68 pins)
     - 1.644 / 1.712 (+0.068)
     - 1.118 / 1.163 (+0.045)
   * - typical
     - clock to output, early (68 pins)
     - 1.052 / 1.096 (+0.044)
     - 1.112 / 1.157 (+0.044)
   * - typical
     - setup (143 pins)
     - 1.707 / 1.701 (-0.006)
     - -0.039 / -0.107 (-0.068)
   * - typical
     - hold (143 pins)
     - 0.483 / 0.522 (+0.039)
     - 0.238 / 0.313 (+0.075)
   * - typical
     - clock insertion, late
     - 0.796 / 0.883 (+0.087)
     - 
   * - typical
     - clock insertion, early
     - 0.640 / 0.692 (+0.053)
     - 
   * - fast
     - clock to output, late (68 pins)
     - 1.090 / 1.104 (+0.013)
     - 0.767 / 0.795 (+0.028)
   * - fast
     - clock to output, early (68 pins)
     - 0.723 / 0.710 (-0.013)
     - 0.763 / 0.792 (+0.029)
   * - fast
     - setup (143 pins)
     - 1.107 / 1.041 (-0.066)
     - -0.048 / -0.097 (-0.049)
   * - fast
     - hold (143 pins)
     - 0.320 / 0.370 (+0.051)
     - 0.170 / 0.225 (+0.055)
   * - fast
     - clock insertion, late
     - 0.550 / 0.615 (+0.065)
     - 
   * - fast
     - clock insertion, early
     - 0.441 / 0.479 (+0.038)
     - 

The typical view changes by the cut resistances alone, since its
capacitance factor is 1, and that already moves the slice's clock insertion
by 87 ps. At the fast corner the higher cut resistance outweighs the lower
capacitance, so the fast view got slower too, apart from the earliest
clock-to-output. The internal clock tree grows more than the data paths
behind the pins, so the typical setup requirement falls and the hold
requirement rises. The slice's mean clock arrival, which the top's clock
balance reads from fec_slice_clock.txt, went from 1.142 to 1.233 ns.

The top with the slice models
-----------------------------

The routed top of run 111, its netlist and sign-off's parasitics of that run,
timed in OpenSTA in the functional mode with the old and then the new slice
views (scripts/check_views_timing.tcl, one corner a session). Slack in ns,
old / new:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - hold, fast
     - setup, fast
     - hold, slow
   * - whole top
     - 0.396 / 0.396
     - 0.094 / 0.094
     - 1.894 / 1.894
     - 0.388 / 0.388
   * - into the slices (top to slice pins)
     - 1.530 / 1.583 (+0.053)
     - 0.356 / 0.314 (-0.042)
     - 3.666 / 3.720
     - 0.980 / 0.863
   * - out of the slices (through slice outputs)
     - 1.318 / 0.993 (-0.325)
     - 0.187 / 0.210 (+0.023)
     - 3.485 / 3.403
     - 0.616 / 0.705

The paths out of the slices lost 0.325 ns of setup at the slow corner, from
the later clock insertion and the slower clock-to-output, and the paths into
them lost 42 ps of hold at the fast corner. Neither is the top's worst path,
so the whole top's figures stay those of run 111.

Sign-off's own timing of the top with the new views (``signoff run
signoff/sanaga_fec.toml --only timing -j 4 --out
build/signoff/timing_top_120``, 2 min 21 s) gives the figures of run 111
exactly:

::

    PASS  electrical   19 of 19 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  corners      12 of 12 items passed, 76 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  constrained  19 of 19 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          23 of 23 items passed, 140 s
    figures: period_ns=8.533 setup_slack_ns=0.39559 hold_slack_ns=0.093937 timed_endpoints=26542 exceptions=9 excepted_endpoints=1590 max_delays_ns=8.5

Not done
--------

The top was not laid out again with the new views. Its clock balance counts
the slice's mean arrival, which moves by 91 ps, so the next build of the top
will balance its slice group later, and the boundary slack above will move
again. The flat check reads sign-off's parasitics of both levels and does not
use the views, so it is unaffected. The slice's own sign-off does not read
its views either.

The flow's own extraction (6_final.spef) still takes the platform's cut
resistances, and so does the routed repair, since every saved database from
the floorplan on holds them (2 ohm on Via1 in 2_1_floorplan, 4_cts and
5_1_grt). On the slice at the slow corner (flow SDC without driving cells,
timed in the router) the two causes of the gap to sign-off split as below, so
the cuts are a small part of the 0.7 ns that the routed repair keeps in hand:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS
     - hold WNS
   * - flow's 6_final.spef (platform cuts, capacitance x1)
     - +0.743 ns
     - +0.242 ns
   * - own extraction, kit cuts, capacitance x1
     - +0.698 ns
     - +0.262 ns
   * - sign-off's typical SPEF of run 111 (capacitance x1)
     - +0.688 ns
     - +0.254 ns
   * - sign-off's slow SPEF of run 111 (capacitance x1.12)
     - +0.482 ns
     - +0.267 ns
