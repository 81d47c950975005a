Runs 223 and 224: hand-off SDC per mode and its read-back against sign-off
===========================================================================

Up to release 1.3 the views shipped the project's constraint files. Their
port budgets come from the sign-off tool's helper, which each file sources
by an absolute path on the build machine, so they could not be read at chip
integration. The top's Liberty was written from the common file's view
branch, which holds ``scan_en`` at 0 and puts the flow's 0.26 pF cap on
every net (R54).

The change
----------

Each level's SDC of a mode is now written by ``write_sdc`` in a session that
holds the routed level with its slow and fast extractions and reads the
project's mode file (flow/scripts/mode_sdc.tcl). The helper runs there once,
and every budget comes out as a number with ``-reference_pin`` on the clock
pin of the register nearest the mean arrival at both corners:

.. list-table::
   :header-rows: 1

   * - level
     - reference pin
     - ports
   * - ``fec_slice``
     - ``u_fifo.g_entry[7].value[43]$_DFF_P_/CLK``
     - every port
   * - ``sanaga_fec``
     - ``u_ingress.in_data[72]$_DFF_P_/CLK``
     - ports on ``core_clk``
   * - ``sanaga_fec``
     - ``u_apb_regs.u_apb.u_mem_rdata_hi.q[31]$_DFF_PP0_/CLK``
     - ports on ``apb_clk``

The top's Liberty is written for each mode and corner from that mode's SDC
less its driving cells (top_model.tcl). The shift session releases
``scan_en`` before it writes the model. The slice keeps one view a corner
from its common file's view branch, which leaves ``scan_en`` free.

Run 223
-------

``make views RUN=220 THREADS=3`` (220 was its working number, which its
manifest names) at commit 8c50724, in a build folder holding
a copy of run 216's routed levels, own checks and sign-off reports and
parasitics (release 1.3). Nothing was laid out again. It took about three
minutes and ended in ``VIEWS PASS`` with 35 checks passed (build/check_views.log).

.. list-table::
   :header-rows: 1

   * - level
     - files
   * - ``fec_slice``
     - fec_slice.gds, .lef, .v, fec_slice.func.sdc, fec_slice.shift.sdc,
       fec_slice_CORNER.lib and fec_slice_CORNER.spef for slow, typ and fast
   * - ``sanaga_fec``
     - sanaga_fec.gds, .lef, .v, sanaga_fec.func.sdc, sanaga_fec.shift.sdc,
       sanaga_fec_MODE_CORNER.lib for func and shift at each corner,
       sanaga_fec_CORNER.spef

The SDC files hold 661 lines at the slice and 2,112 at the top, and source
nothing. The top's models against release 1.3's slow view:

.. list-table::
   :header-rows: 1

   * - view
     - output max_capacitance
     - arcs on ``scan_en``
   * - sanaga_fec_slow.lib (run 216)
     - 0.26 pF on all 348 outputs
     - 0
   * - sanaga_fec_func_slow.lib
     - 0.300 pF
     - 0
   * - sanaga_fec_shift_slow.lib
     - 0.300 pF
     - 4 (setup and hold to ``clk`` and ``pclk``)

The functional view is otherwise the release 1.3 view line for line.

Each level, mode and corner was read back in a fresh timer session with the
views alone, and its worst slack set beside sign-off's report of run 216
(ns):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - ``fec_slice``
     - func
     - slow / typ / fast
     - 0.668 / 1.923 / 2.354
     - 0.663 / 1.923 / 2.354
     - 0.227 / 0.110 / 0.038
     - 0.229 / 0.112 / 0.038
   * - ``fec_slice``
     - shift
     - slow / typ / fast
     - 17.732 / 18.510 / 18.941
     - 17.740 / 18.510 / 18.941
     - 0.227 / 0.110 / 0.038
     - 0.229 / 0.112 / 0.038
   * - ``sanaga_fec``
     - func
     - slow / typ / fast
     - 0.557 / 1.573 / 1.952
     - 0.653 / 1.576 / 1.955
     - 0.321 / 0.182 / 0.092
     - 0.312 / 0.179 / 0.092
   * - ``sanaga_fec``
     - shift
     - slow / typ / fast
     - 2.506 / 4.947 / 6.321
     - 2.517 / 4.953 / 6.324
     - 0.321 / 0.182 / 0.092
     - 0.312 / 0.179 / 0.092

OpenROAD, as a second timer, read the slice's functional SDC with its view
netlist and slow SPEF by hand and gave the same 0.668 and 0.227 ns.

Two figures lie more than 10 ps off, both setup at the top's slow corner:

::

  PASS  timing/sanaga_fec/func/slow  setup   0.557 ns (sign-off   0.653,   -96 ps) ...
        extraction: setup: on sign-off's parasitics 0.653 ns (+0 ps); the views' worst path
        u_tuple_gen.p1_minus_1[2]$_DFF_P_/Q to u_tuple_gen.g_reduce[2].u_reduce.result[6]$_DFFE_PP_/D
        reads 0.557 ns on the views' SPEF and 0.669 ns on sign-off's
  PASS  timing/sanaga_fec/shift/slow setup   2.506 ns (sign-off   2.517,   -11 ps) ...
        extraction: setup: on sign-off's parasitics 2.517 ns (+0 ps); the views' worst path
        u_apb_regs.u_apb.u_held_request.q[168]$_DFF_P_/Q to u_apb_regs.u_core.u_answer.q[62]$_DFF_P_/D
        reads 2.506 ns on the views' SPEF and 2.517 ns on sign-off's

The netlist and SDC of the views give sign-off's figure exactly on
sign-off's parasitics, so the difference lies in the SPEF. The views'
extraction gives each net more capacitance than sign-off's extraction with
the same rules, net by net at the slow corner: 0.2 fF more on average
below 5 fF and 0.4 to 0.7 fF from 5 to 100 fF at both levels, and above
100 fF 1.9 fF more in the slice and 0.3 fF less at the top. In all it is
2.4% more in the slice and 2.2% at the top (run 120 saw 2.3%). The 7 ns path of the tuple generator collects that over
about 40 nets.

Run 224
-------

``make check-views-bad THREADS=3`` on the views of run 223, with the slice's
functional SDC changed to a period of 8.0 ns. The three functional corners
fail, and the target passes because they do:

::

  FAIL  timing/fec_slice/func/slow   setup   0.135 ns (sign-off   0.663,  -528 ps) ... not explained:
        setup: on sign-off's parasitics 0.130 ns (-533 ps) ...
  FAIL  timing/fec_slice/func/typ    setup   1.390 ns (sign-off   1.923,  -533 ps) ...
  FAIL  timing/fec_slice/func/fast   setup   1.821 ns (sign-off   2.354,  -533 ps) ...
  VIEWS FAIL: 3 checks failed: timing/fec_slice/func/slow timing/fec_slice/func/typ timing/fec_slice/func/fast

Not run
-------

The views of release 1.4's layout come from its clean build, which was not
run here. doc/views_manifest.txt still lists release 1.3's views, since run
223 is no release build. The views' extraction was left as it is, so the
top's long paths stay pessimistic in the views by up to about 0.1 ns at the
slow corner.
