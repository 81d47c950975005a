Release notes
=============

Release 1.0
-----------

Release 1.0 of Sanaga-FEC is the commit tagged ``release-1.0``. Its RTL is
the frozen RTL of commit 8e78d1a with the one change to the repair scheduler
(run 107), and its layouts are those of run 150 (commit 53deea6), whose
layout inputs the release commit keeps unchanged.

The release build is ``make signoff RUN=151 THREADS=8`` on a clean clone of
the release commit with an empty build folder, followed by ``signoff run
signoff/LEVEL.toml --release`` at both levels on that build. It gave SIGNOFF
PASS at both levels, with every own check and the views' read-back passing,
and both release runs passed (SIGNOFF PASS, 29 checks at the slice and 30
at the top). The MANIFEST of the views is doc/views_manifest.txt.

The hand-off set is the folder build/views of that build:

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``fec_slice``
     - GDS, LEF abstract, Liberty at slow, typical and fast from per-corner
       extraction, netlist, SPEF per corner, SDC per mode
   * - ``sanaga_fec``
     - GDS with the slices merged, LEF abstract and Liberty of the whole
       block per corner, netlist, SPEF per corner, SDC per mode
   * - both
     - flat timing reports per mode and corner, MANIFEST

The pin plan, the budget sheet and the integration notes take their figures
from run 150.

After the release, a clean build of commit 9ebbd81 (run 154) gave the same
layouts, every view but the GDS headers equal to the release build's, and
SIGNOFF PASS at both levels with every own check, the new antenna check
included. Its testbench adds the worst list-limited block found (run 160).

Open at release:

* A block inside the repair envelope with a long run of symbols that read
  faster than the tuple generator supplies lists can measure above 4 cycles
  per beat (the plan, section Repair rate). The worst block found among
  real ISIs measures 4.127 at B = 4 with 16 repair symbols (run 160).
* The top's clock balance step delays only ``u_slice1``, and the derate on
  the unshared clock path costs 0.13 to 0.19 ns at the slice boundaries.
* The hold margin at the stream outputs adds about 1,000 hold cells at the
  top, and the diodes beside the gates that a slice drives, which neither
  antenna check needs, about 530 cells net (Flow, section on added cells;
  run 153).
