Runs 144 and 145: the top laid out again with each cause removed
================================================================

Runs 142 and 143 found two causes of added cells in the top's constraints
and settings: the flow times ``scan_en`` at the functional period, and every
hold repair keeps 0.1 ns in hand. To measure what each costs, both levels
were built from RTL to GDS (``make top-final THREADS=4``) three times, in
scratch copies of commit 29a4526 with their own build folders, changed only
as below. The copies are not committed and the flow is unchanged.

* Baseline: no change. It took 146 s and its routed top is byte for byte
  the DEF of run 111.
* ``scan_en`` held (run 144): in constraints/sanaga_fec.sdc, the branch that the flow
  reads (no mode set) also holds ``scan_en`` at 0, as the functional mode
  does. Both mode files are unchanged.
* No hold margin (run 145): ``HOLD_SLACK_MARGIN`` = 0.0 in flow/sanaga_fec/config.mk
  and ``-hold_margin 0.0`` in the routed repair.

Each changed top then went through sign-off's slack and electrical checks
(``signoff run signoff/sanaga_fec.toml --only slack,electrical``), which both
passed. Router violations and antenna violations are 0 in both.

.. list-table::
   :header-rows: 1

   * - figure
     - run 111 (baseline)
     - ``scan_en`` held (144)
     - no hold margin (145)
   * - placed cells
     - 35,709
     - 34,407 (-1,302)
     - 34,084 (-1,625)
   * - timing repair cells
     - 2,885
     - 2,142
     - 2,453
   * - slew, capacitance, fanout, length
     - 3,605
     - 3,265
     - 3,471
   * - hold cells
     - 2,227
     - 2,038
     - 1,022
   * - clock tree
     - 1,113
     - 1,105
     - 1,230
   * - antenna diodes
     - 1,627
     - 1,681
     - 1,580
   * - design area with macros
     - 7,755,296 um2
     - 7,741,339 um2
     - 7,746,514 um2
   * - routed repair, end (router)
     - +0.388 ns, short of 0.7
     - +0.715 ns, aim met
     - +0.343 ns, short of 0.7
   * - sign-off setup, functional / shift (slow)
     - +0.396 / +1.606 ns
     - +0.489 / +1.567 ns
     - +0.390 / +1.682 ns
   * - sign-off hold, functional / shift (fast)
     - +0.094 / +0.111 ns
     - +0.113 / +0.113 ns
     - +0.030 / +0.030 ns

With ``scan_en`` held, the repair buffers on the ``scan_en`` net fell from
680 and 857 (repair, timing) to 745 and 310, and the routed repair met its
aim in its first round:

::

    [INFO RCX-0910] Routed: setup slack 0.609, total 0.000, hold slack 0.058, pins at or over limits 129.
    [INFO RCX-0911] Round 1 kept: setup slack 0.715, total 0.000, hold slack 0.139, pins at or over limits 130.

Shift mode still meets hold with this layout (+0.113 ns), although the flow
no longer sees the scan paths with ``scan_en`` at 1. The scan data pins are
checked for hold in the functional mode too, so their padding stays.

Without the hold margin, the hold cells fall by 1,205. The scan data pins
lose nearly all of theirs (500 to 2), the ``m_axis_*`` outputs go from 851 to
313 and the memory pins from 166 to 50. Sign-off's hold slack drops to +0.030
ns, on ``s_axis_tdata[211]`` into its ingress register, and the next is a
table memory address at +0.037 ns, so the margin buys about 0.06 ns at both.
The setup slack of the flow's own routed repair falls to +0.343 ns.

Not run
-------

Only the slack and electrical checks of sign-off ran on the two changed
tops: no DRC, LVS, antenna, power or IR-drop check, no own check and no
flat timing. The two changes were tried one at a time, not together, and a
margin kept only at the memory pins was not tried.
