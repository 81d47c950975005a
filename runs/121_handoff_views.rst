Runs 121 and 122: hand-off views and their read-back
====================================================

``make views RUN=NAME`` gathers the hand-off views of a build in build/views
and reads them back. It lays nothing out again: it takes the slice's views
from build/fec_slice/final, runs the top's view sessions (one corner a
session, the slices by their views of that corner), copies the GDS and the
SDC files, copies the own flat check's reports, writes the MANIFEST and runs
``check-views``. ``make signoff`` runs it as its last step, so it now needs
``RUN=``. Without it the step fails and says so.

.. list-table::
   :header-rows: 1

   * - level
     - files
   * - ``fec_slice``
     - fec_slice.gds, fec_slice.lef (pins, a blockage on each of Metal1 to
       TopMetal1, the TopMetal1 straps as VDD and VSS), fec_slice_CORNER.lib
       and fec_slice_CORNER.spef for slow, typ and fast, fec_slice.v,
       fec_slice.func.sdc and fec_slice.shift.sdc with the common
       fec_slice.sdc that both source
   * - ``sanaga_fec``
     - sanaga_fec.gds with the slices and memories merged, sanaga_fec.lef
       (pins, a blockage on each of Metal1 to TopMetal2, the TopMetal2
       straps as VDD and VSS), sanaga_fec_CORNER.lib and
       sanaga_fec_CORNER.spef, sanaga_fec.v, the SDC files as for the slice
   * - flat_timing
     - every \*.rpt of build/checks/flat_timing
   * - MANIFEST
     - commit (``git describe --always --dirty``), run, then bytes, SHA-256
       and path of each file

The netlists are written from the routed databases in the view sessions and
keep the antenna diodes. The flow's 6_final.v leaves them out, and the
timer then met 293 SPEF entries of the slice that it could not place (see
the bad inputs below).

The SDC files are the committed ones. They source the sign-off helper
/opt/signoff/sdc.tcl for the port budgets at the mean clock arrival, so a
reader of the views needs that file or the budgets as numbers.

Run 121: the build of run 111
-----------------------------

The routed layouts and own checks of run 111 (a copy of the release build,
with the slice's views of run 120), commit 9410e78, ``make views RUN=121
THREADS=4``, 1 min 25 s. Every check passes:

::

    PASS  files/fec_slice              12 of 12 present and not empty
    PASS  files/sanaga_fec             12 of 12 present and not empty
    PASS  files/flat_timing            72 reports
    PASS  manifest                     96 files listed
    PASS  lef/fec_slice                2772.00 x 600.00 um, 213 signal pins, supplies on TopMetal1
    PASS  gds/fec_slice                200 cells, top ['fec_slice']
    PASS  model/fec_slice/slow         fec_slice  slow model 213 pins, worst arc against 8.533 ns: setup slack 4.613 ns
    PASS  lef/sanaga_fec               3840.00 x 2560.00 um, 690 signal pins, supplies on TopMetal2
    PASS  gds/sanaga_fec               237 cells, top ['sanaga_fec']
    PASS  model/sanaga_fec/slow        sanaga_fec slow model 690 pins, worst arc against 8.533 ns: setup slack 4.000 ns
    PASS  timing/fec_slice/slow/func   fec_slice  slow func  setup WNS   0.411 ns  hold WNS   0.401 ns  14462 cells
    PASS  timing/fec_slice/fast/func   fec_slice  fast func  setup WNS   2.143 ns  hold WNS   0.099 ns  14462 cells
    PASS  timing/fec_slice/slow/shift  fec_slice  slow shift setup WNS  17.225 ns  hold WNS   0.401 ns  14462 cells
    PASS  timing/sanaga_fec/slow/func  sanaga_fec slow func  setup WNS   0.294 ns  hold WNS   0.389 ns  35717 cells
    PASS  timing/sanaga_fec/slow/func  sanaga_fec slow func  out of the slices  setup   1.000 ns  hold   0.695 ns
    PASS  timing/sanaga_fec/fast/func  sanaga_fec fast func  setup WNS   1.890 ns  hold WNS   0.094 ns  35717 cells
    PASS  timing/sanaga_fec/slow/shift sanaga_fec slow shift setup WNS   1.669 ns  hold WNS   0.389 ns  35717 cells
    VIEWS PASS: every view present, listed and read back

(30 lines in all, in build/check_views.log.) The read-back checks these:

* every file of the table is there and not empty, and the flat check left at
  least one report
* the MANIFEST lists every file, and each size and checksum agrees
* KLayout reads each LEF: the macro is there, every signal pin has a shape,
  VDD and VSS stand on the level's top grid layer, and Metal1 to Metal5
  carry blockages
* KLayout reads each GDS: one top cell of the level's name, the outline of
  its LEF, the memories present and not empty, and at the top four placed
  slices with shapes of their own
* each level's Liberty at each corner in OpenSTA, in a wrapper netlist built
  from the LEF's pins: the LEF and the Liberty have the same pins, and the
  block's arcs are timed against one clock
* each level's netlist with the corner's cell and memory Liberty (and at the
  top the slice's view), SPEF and SDC in OpenSTA: func at every corner, shift
  at slow. Every loaded driver must have parasitics, no SPEF entry may be
  missing from the netlist, and setup and hold slack must come out.

The timing figures prove that the files link. They are not sign-off figures.
The flow's extraction reads 2.3% more capacitance than sign-off's (run 120), so the
top's setup here is 0.294 ns against sign-off's 0.396 ns, and the slice's
0.411 ns against 0.483 ns.

Run 122: damaged views
----------------------

Copies of the views of run 121, each with one fault and a MANIFEST written
again, so that the load itself must find it (``make check-views
VIEWS=build/views_bad_NAME``). Each fails, and ``check-views`` exits non-zero:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - fec_slice.lef cut to its first half
     - ``FAIL lef/fec_slice KLayout: Unexpected end of file (inside
       MACRO/PIN) (line=1958, ...)``
   * - the net of ``m_axis_tvalid`` removed from sanaga_fec_slow.spef
     - ``FAIL timing/sanaga_fec/slow/func ... 1 drivers without parasitics,
       0 in part: output5968/X``, and the same in shift mode
   * - sanaga_fec_fast.lib emptied
     - ``FAIL files/sanaga_fec ... missing or empty: sanaga_fec_fast.lib``
       and ``FAIL model/sanaga_fec/fast``
   * - fec_slice_typ.lib cut to its first third
     - ``FAIL model/fec_slice/typ`` and ``FAIL timing/sanaga_fec/typ/func``
       (Liberty read error)
   * - fec_slice.v replaced by the flow's 6_final.v, without the diodes
     - ``FAIL timing/fec_slice/.../...: 293 SPEF entries not in the
       netlist``, at all four sessions of the slice
   * - the SPEF of the second row, with run 121's MANIFEST
     - ``FAIL manifest ... size or checksum differs:
       sanaga_fec/sanaga_fec_slow.spef`` beside the two timing failures

Not checked
-----------

The SDC files are read with their netlists only, not against the LEF. The
read-back does not compare the views with the layouts (that is sign-off's
work on the same files), nor the top's own Liberty with flat timing.
``write_timing_model`` warned at the top that it leaves out exceptions with
``-through`` or ``-to``, so the block's model may be tighter than the
block. The views were made from run 111's layouts, not from a clean build of
this commit. The release build's MANIFEST is to be taken from the clean build
that signs off.
