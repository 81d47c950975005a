Run 221: the metal-only ECO rehearsal on the top
================================================

The rehearsal changes the top after its base layers are fixed, as a test of
the ECO stage (``make eco-rehearsal``). Its inputs are the rehearsal's test
case: the metal revision goes from 0x00 to 0x01, and LINK_STATUS bit 1 reads
STAGING_VALID. The base is a layout of the release 1.4 flow with spare cells
and kept revision ties (``make top-final THREADS=4`` at commit 9bedc18, the
spare cells' commit df48ca5 merged), whose top holds 646 spares in 34
clusters. The later merge of main (918004c) changed the constraints only where
the hand-off views read them, so the layout was not built again. This base
has had no whole sign-off run of its own.

The stage
---------

``make eco-rehearsal THREADS=4`` took 7 minutes 22 seconds in all:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - source (patched copies, design file, frozen start)
     - 1 s
   * - synthesis of the patched RTL
     - 8 s
   * - patch (comparison, proofs, spares)
     - 371 s
   * - route (patch, reroute, final report, GDS merge)
     - 29 s
   * - views (three corners, both modes)
     - 48 s

The patch script compared 7,773 points (register inputs, macro inputs and
output ports). 3,099 points with equal signatures were built differently from
the base's own synthesis and went to the solver, and 137 of them were still
open after two seconds each. Sign-off's equivalence check decided those. The
revision's tie move is applied to the base before the comparison, and then
one point differed, ``s_apb_prdata[1]``.

The revision took one tie move: the read multiplexer's input of bit 0
(``_21340_/B``) moved from ``g_bit[0].low`` to ``g_bit[0].high``. For bit 1
the solver found, in 18 rounds, that the new register input is the old one
ORed with an AND of four base nets:

.. code-block:: text

    new input = old input or (and _03503_ _00659_ _02911_ _03333_) (round 18)

That term took four spares: three ``and2`` (clusters 14, 07 and 09, 116 to
314 um from the register) and one ``or2`` (cluster 14, 123 um). The
register's D pin moved to the ``or2``. The router changed no cell and
rerouted exactly the 17 nets whose pins changed (the two revision nets, the
five base nets, four new nets and the six tie nets of the used spares), in
about two seconds, with one antenna bridge and no diode:

.. code-block:: text

    cells added 0
    cells removed 0
    cells moved or resized 0
    nets patched 17
    nets rerouted 17
    antenna violations 0

A first patch (the same run's inputs, before the term search) copied the new
cone of bit 1 instead. Synthesis had restructured the whole read multiplexer
of that bit, so the walk rebuilt 13 gates from register outputs, and 11 of
them had no spare of their kind and were split into 34 two-input spares from
22 clusters, up to 1.4 mm apart. Sign-off (``--only frozen,equiv,timing``,
build/signoff/eco_first) passed frozen and equivalence, but setup missed by
1.512 ns from ``s_apb_paddr[10]`` to ``s_apb_prdata[1]``, 26 pins broke the
slew limit (3.895 ns at ``spare_10_and2/B``), 3 the capacitance limit and
two nets reached a fanout of 9. The term search and the fanout rule of the
patch script followed from that run.

Sign-off
--------

The whole run, ``signoff run signoff/sanaga_fec.eco.toml -j 4 --out
build/signoff/eco_rehearsal``, started at 05:31 with the rehearsal's bench
change (tb.patch) applied to the copy. At the time limit of this record
(06:50) it had passed 25 checks and was still running mutants, DRC, LVS,
levels, goals, faults and record, so it has no verdict here:

.. code-block:: text

    PASS  lock, design, size, structure, placement, equiv, crossings, grid,
          antenna, frozen (7 of 7), bench (16 of 16), parasitics,
          electrical (19 of 19), slack (42 of 42), corners, exceptions,
          clocks, constrained, sdc, routing, power, gatesim (24 of 24),
          macros, coverage, rtl, ir

``levels`` can be expected to fail, because the slice of this base build had
no whole sign-off run. The ECO does not touch the slice, and a clean
``make signoff`` runs it first. The first patch's run gave the frozen figures
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 126; the final patch's figures
come with the whole run's report.json.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - frozen
     - equivalence
     - worst setup
     - worst hold
   * - eco_first
     - 34 spares (cone copied)
     - pass, 126 nets rerouted
     - pass
     - -1.512 ns
     - +0.082 ns
   * - eco_rehearsal
     - 4 spares (term)
     - pass
     - pass
     - met (slack check passed)
     - met

The base's own timing (``signoff run signoff/sanaga_fec.toml --only
timing``) was not run in the time, so the before figures of this layout are
not recorded. The solver's 137 open points rest on sign-off's equivalence
check, which passed.

Open
----

* The final verdict, the frozen figures and the timing figures of the whole
  run, and the base's timing before the ECO.
* A slice ECO is not scripted.
