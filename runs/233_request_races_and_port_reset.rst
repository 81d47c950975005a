Runs 233 to 237: four RTL faults where requests meet, the slice context check, and the top laid out again
=========================================================================================================

Four faults of the top's RTL lost or mislabelled source blocks when legal
requests met (design review, R91 to R94), and the own check of the slice
contexts never compared a side of a budget with its share (R95). The mends
changed the top's RTL, so the top was laid out again from synthesis; the
slice's RTL and layout inputs are unchanged.

Cause and mend
--------------

* ``presetn`` just before a first beat. Arming and ``s_axis_tready`` lagged
  the configuration state by two cycles, while the SBN register followed the
  load at once. The configuration core now gives the next cycle's arming
  (``cfg_armed_next``), and the ingress lowers ``s_axis_tready`` on the edge
  at which ENABLE, PROGRAM_READY or COMMITTED clears.
* A commit in the cycle of a first beat. The block took its SBN state from
  the cycle of its first beat but reported the load as taken from the next
  cycle's state. The sequencer now samples the load flag with the SBN and
  reports that sample, and the configuration core keeps a load committed in
  the first-beat cycle.
* RESYNC during a source phase that ends without ``s_axis_tlast``. The
  pending request survived the TLAST_LATE discard and started a second one.
  It now joins a discard that starts in the same cycle.
* ``rst_n`` near a ``clk`` edge. The asynchronous core reset cleared
  ``s_axis_tready`` and ``m_axis_tvalid`` mid-cycle, so the packet engine,
  the framer and the inside-a-block flag could disagree on a transfer. The
  stream ports' registers now have no asynchronous reset, and ``rst_n``
  clears them at the next ``clk`` edge.

Run 233, the bench before and after
-----------------------------------

Each case has a test in the bench, as the second part of an existing run,
since sign-off's design check allows twelve runs. With the final bench,
``scripts/run_bench.sh`` on the RTL of commit 295398c fails exactly the four
runs that hold the new parts, each in its new part::

    FAIL test=apb           [558916000] %Error: fec_sequencer.sv:201: Assertion failed in sanaga_fec_tb.dut.u_sequencer
    FAIL test=preset_write  [490874000] %Error: fec_sequencer.sv:201: Assertion failed in sanaga_fec_tb.dut.u_sequencer
    FAIL test=resets        ERROR 1386446.107 ns [resets] s_axis_tready was 1 3.8 ns before the clk edge, where the packet engine samples it, and 0 at the edge
    FAIL test=tlast         ERROR 442399.919 ns [tlast] STATUS after the discard up to beat 27, RESYNC with the block held at beat 8, 4 beats late: 0x008 reads 0x00000147, expected 0x00000007
    8 passed, 4 failed

Past the first assertion, the ``preset_write`` part also showed a first
beat taken at the third ``clk`` edge after ``presetn`` fell, with SBN 0x49
for 0x47, and the ``apb`` part a set-B block with SBN 0x8b for B's load of
0x89. On the mended RTL all twelve runs pass, in 25.4 s together.

One earlier test changed with the port rule: the ``resets`` run's reset
between blocks offered the next block at the assertion of ``rst_n``, and an
armed encoder now takes a beat at the next edge, which the flag then
discards as the interface specifies. The engine now offers the block once
the core is in reset.

Runs 234 and 235, the check and a first mend of the port fault
--------------------------------------------------------------

Run 234 is the rewritten ``check-slice-contexts`` on run 231's layouts. It
passes, and it fails on a copy of the slice's constraints with the west
share at 35% (the top's side over 2.987 ns in all four contexts, 3.406 ns at
worst) and, in its judge, with the ``out_data`` minimum at 0.1 ns (the top's
hold margin down to -0.069 ns).

Run 235 laid out a first mend of the port fault, in which the core and slice
reset synchronizers sampled ``rst_n`` for assertion as well, so that the
whole core entered reset on a ``clk`` edge (commit 5faf7cd). Crossings,
equivalence and timing passed (top setup +0.594 ns, hold +0.071 ns, at six
threads), but sign-off's gate-level runs failed from random starts and from
all ones at both levels::

    fail synth/test=workload: fails from seed2: %Error: fec_slice_fifo.sv:89: Assertion failed in sanaga_fec_tb.dut.u_u_slice2.u_fifo.no_overflow

From a random power-up state the core ran for two cycles before its reset.
Commit 1c0d8f2 returns to asynchronous assertion and clears only the port
registers on the edge.

Run 236, the layout of the mends
--------------------------------

Both levels laid out at THREADS=8 from commit 1c0d8f2's layout inputs. The
routed slice is run 231's (DEF md5 f7dfd74c...). At the top, sign-off's
lock, design, structure, equivalence, crossings, timing, bench, coverage,
mutants, rtl and gate-level groups pass, and the sign-off record was renewed
from ``--record`` runs (commit fd6e3bd)::

    figures: setup_slack_ns=0.647808 hold_slack_ns=0.090501 synth_cells=24153 power_mw=68.044 wire_length_um=2.55935e+06

Run 237, the clean build
------------------------

Run 237 is ``make signoff RUN=237 THREADS=8`` on a clean clone of commit
fd6e3bd, beside the locked limits, with an empty HOME. Every step passes::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

It took an hour and 29 minutes, beside the ECO rehearsal's sign-off of run
232. The routed slice is run 231's. ``make budget-table RUN=237`` wrote the
budget sheet's context tables, ``make report-clock-derate`` and ``make
pictures`` ran on the same build afterwards, and doc/views_manifest.txt is
its views' MANIFEST.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 231)
     - main (run 237)
   * - top setup, func slow / fast (ns)
     - +0.648 / +1.911
     - +0.648 / +1.892
   * - top hold, func slow / fast (ns)
     - +0.317 / +0.093
     - +0.301 / +0.091
   * - top setup, shift slow (ns)
     - +3.363
     - +2.206
   * - flat func setup / hold (ns, slow / fast)
     - +0.335 / +1.924, +0.284 / +0.082
     - +0.335 / +1.906, +0.284 / +0.090
   * - clock latency, worst sink (ns)
     - 3.090
     - 2.833
   * - slice contexts
     - 80 joined figures met
     - 160 side figures within their shares
   * - top cells without spares
     - 32,146
     - 32,226
   * - top power (mW)
     - 68.45
     - 68.04
   * - top IR drop, VDD
     - 0.044%
     - 0.030%
   * - top coverage, lines and branches
     - 99.6% and 98.9%
     - 99.6% and 98.9%
   * - top mutants, all and control
     - 86.7% and 80%
     - 86.7% and 80%
   * - boundary clock derate, flat slow (ns)
     - 0.143 to 0.291 (run 228)
     - 0.142 to 0.260

The slice context check's worst figures: the top's side 4.097 ns of 5.120
ns (``sched_*`` into ``u_slice3``, slow), the slice's side 2.679 ns of 3.153
ns (``rst_n`` of ``u_slice3``), hold margins from 0.041 ns (``out_data`` of
``u_slice0``, fast). The views read back with 10 of 12 setup figures within
10 ps; the slice's slow figures (58 and 21 ps worse) and the top's
functional slow (47 ps worse) and shift figures (18 to 60 ps better) equal
sign-off's on sign-off's parasitics. The shift mode's slack at the top fell
by 1.16 ns with the new layout and stays positive; it was not traced.

Not run on this layout: the release runs, the ECO rehearsal and ``make
flow-slack``.

After run 237, the rule that passes over the open outputs of spare and
revision cells moved into one file, scripts/open_outputs.tcl, which the flat
checks and the views' read-back both source. On run 237's build,
``make check-flat-timing`` again gives 8 of 8 (1,178 open outputs, 0
drivers missing otherwise), ``make check-views`` passes with the same
twelve timing figures, and the read-back still fails on the slice views
with one net taken out of the slow SPEF.
