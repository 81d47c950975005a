Run 180: the RTL with the queue of eight and the PI lookahead, laid out and checked
==================================================================================

Run 160 measured a block inside the repair envelope at 4.127 cycles per beat
because its banks waited for neighbour lists, and run 175 traced the waits
that the deeper queue left to the expansion's cycle on a passed-over PI
value. Two RTL changes answer them: the tuple queue holds eight tuples
(commit 451e49a), and the PI walk looks one value ahead (commit 16ca5c9).
This run takes that RTL through the bench, synthesis, the layout of both
levels on the frozen floorplan (``make top-final THREADS=8``) and the
sign-off command on that layout, and renews the recorded figures. The slice
RTL did not change.

Bench
-----

``scripts/run_bench.sh`` (SEED=1) at commit b54f411, with the cases of the
search of run 178 and the block that waits for output credits, passed all
twelve runs::

    PASS test=workload               1.5 s  FIGURE repair_cycles_per_beat 2.205 FIGURE source_cycles_per_beat 1.000
    PASS test=sizes                  2.8 s  ... FIGURE envelope_repair_cycles_per_beat 4.000
    PASS test=burst                  1.7 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    12 passed, 0 failed

Every block of a run with ``m_axis_tready`` high takes exactly the supply
model's span. In ``sizes`` these include the block of run 160 (248 cycles,
no wait), the block of run 175 (268 cycles, 4.000; 270 without the
lookahead), and K' = 20, B = 32, R = 16 from ISI 6,818,874, which waits 4
read cycles for output credits in the model and takes its modelled 2,042
cycles on the RTL, the first RTL block to wait for credits.

Synthesis and size
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (tag rebuilt)
     - this RTL
   * - top, synthesized cells (sign-off's count)
     - 24,018 (run 150)
     - 24,484
   * - top, flops
     - 5,813
     - 6,004
   * - tuple generator, cells (``make top-units THREADS=4``)
     - 5,861
     - 6,344
   * - tuple generator, flops
     - 922
     - 1,113
   * - top, placed cells (``scripts/top_cells.py kinds``)
     - 34,317
     - 35,572
   * - of them synthesized / slew and fanout / timing / hold
     - 22,369 / 3,228 / 2,169 / 2,083
     - 22,839 / 3,769 / 1,970 / 2,354
   * - of them diodes / tie / clock tree / port buffers
     - 1,495 / 1,154 / 1,147 / 672
     - 1,585 / 1,180 / 1,210 / 665

The release-1.0 column is the tag (re-created at 61eb003, the commit that
docs name) rebuilt to GDS with ``make top-final THREADS=8`` in a clean
clone. It places 34,317 cells, as run 150 did. The queue adds 188 flops and
the lookahead a second 10-bit modulo step; with the tree, repair, hold and
diode cells that follow them the top places 1,255 cells more.

Sign-off on this layout
-----------------------

The sign-off command ran on the branch's layout with the project's files of
commit b54f411 (``--out build/signoff_rec``, 8 threads). Every check that
finished passed but lvs, whose one failing item is the slice (``nothing
shows that this macro is clean``), because the slice was not signed off in
this build. The run was stopped during the deck run once the figures had
been recorded below; drc, lvs and levels are left to the release build.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    ERROR lvs          12 of 13 items passed
            error inside/fec_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  mutants      2 of 2 items passed

Mutants: the survivors are the eight of run 164, renumbered by the new RTL
(8, 16, 25, 26, 92, 100, 102 and 107), and one new one in the new logic::

    survivor 108 (control): rtl/fec_tuple_expand.sv:66: u_tuple_gen.u_expand.pi_usable stuck at 1 in 'in_lt || pi_usable', in the logic of u_tuple_gen.u_expand.emit

No supported K' has P1 - P of 2 or more, so no case reached the walk's
fallback cycle, and coverage lists its two arms (fec_tuple_expand.sv lines
102 and 127) as not reached. A block with a P1 loaded in place of the RFC's
value answers it (run 185).

``signoff run signoff/sanaga_fec.toml --only bench,size,placement,slack,
exceptions,power,routing,constrained --record`` and ``signoff run
signoff/fec_slice.toml --only bench --record`` then renewed
``runs/signoff.csv`` (commit 231cea6):

.. list-table::
   :header-rows: 1

   * - figure
     - recorded before (run 150)
     - run 180
   * - top setup, functional, slow
     - +0.449 ns
     - +0.471 ns
   * - top hold, fast
     - +0.108 ns
     - +0.084 ns
   * - top wire length
     - 2.589 m
     - 2.662 m
   * - top cell area
     - 633,362 um2
     - 653,485 um2
   * - top timed endpoints
     - 26,542
     - 27,309
   * - top power (workload)
     - 65.0 mW
     - 22.0 mW, see below
   * - bench: repair, envelope, source, burst
     - 2.583, none, 1, 7.667
     - 2.205, 4.000, 1, 7.667

The worst setup paths through the changed logic, from
``scripts/report_through.tcl`` with sta on the sign-off command's slow
extraction and the functional SDC with propagated clocks (no derate), end in
the PI walk's new second modulo step::

    u_tuple_gen.u_expand.pi_row[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.640   10.104    0.536 (MET)
    u_tuple_gen.u_expand.pi_row[4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.509    9.946    0.564 (MET)
    u_tuple_gen.u_queue.count[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.606    8.169    2.437 (MET)

The path from ``pi_step`` through both steps to ``pi_row`` has 37 cells. The
sign-off command's worst setup slack of the top, +0.471 ns with its derate,
is within 0.07 ns of it.

Power
-----

The power of 22.0 mW recorded here is not comparable with the 65.0 mW of
run 150. The sign-off command counts each slice with the power of the
slice's own sign-off run when that run is in the build, and with only what
the slice's Liberty states otherwise. This build had no slice sign-off, so
the slices counted with almost nothing. ``signoff run signoff/sanaga_fec.toml
--only power`` on the layout of the rebuilt release-1.0 tag, also without a
slice run, gives 21.8 mW, so the new RTL adds about 0.2 mW at the top. In
the release build, where the slice is signed off first, the top measures
65.237 mW with each slice at 10.82 mW (commit 8a707cf renews the record).

Not done
--------

The own checks were not run on this layout: they read the sign-off
command's outputs under build/signoff, which only ``make signoff`` lays
out. The slice was not signed off here, so lvs and levels could not pass,
and drc was stopped. The release build runs all of them.
