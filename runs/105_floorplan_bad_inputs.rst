Run 105: the floorplan check on a bad input for each rule
=========================================================

The floorplan check (scripts/check_floorplan.tcl) ran on the placed layouts
of the clean rebuild at commit 18b3fd8, the slice's global placement and the
top's placed repair, and then on bad copies of them. Each copy changes one
line of the DEF or of the level's flow settings (``config.mk``), or adds one
component, except the utilization copy, which drops six rows. The runs used
the command of ``floorplan-check`` and ``floorplan-check-top`` with two
threads, in a scratch folder. The top read the abstract of the routed slice
that its layout used (build/fec_slice/final), because the rebuild had not
made the placed slice's abstract that ``floorplan-check-top`` names. One run
takes 1 to 9 s.

Both good layouts pass every rule:

::

    PASS  keep-outs                4.8 x 3.78 um, 0 rows inside, cells not judged (12367 off the rows, placement not legal yet)
    PASS  utilization              51.2%, cells 234493 um2, macros 600410 um2, target 53%
    PASS  scan chains              4 own chains of 549 549 549 549 flops, 0 broken
    fec_slice: 0 checks failed

    PASS  keep-outs                4.8 x 3.78 um, 0 rows and 0 cells inside
    PASS  pin sides                690 pins, 0 misplaced
    PASS  scan chains              7 own chains of 879 879 879 879 879 879 485 flops, 0 broken
    sanaga_fec: 0 checks failed

Bad inputs
----------

Every bad copy fails with exit 1 and exactly one FAIL line, with the script
as changed below:

.. list-table::
   :header-rows: 1

   * - rule
     - bad input
     - result
   * - outline
     - slice, ``DIEAREA`` 10 um taller (610 um). Taller rather than wider
       keeps the east pins on their edge.
     - exit 1, ``FAIL outline 2772.00 x 610.00 um``
   * - routing layer settings
     - slice settings with ``MAX_ROUTING_LAYER = TopMetal1``
     - exit 1, ``FAIL routing layer settings Metal2 to TopMetal1``
   * - pin layers
     - slice, ``out_data[0]`` on TopMetal1
     - exit 1, ``FAIL pin layers 1 pins off their layers {out_data[0] on
       TopMetal1}``
   * - pin layers
     - slice, one ``VDD`` stripe of the pin on Metal5
     - exit 1, ``FAIL pin layers 1 pins off their layers {VDD on Metal5}``
   * - keep-outs
     - slice settings with ``MACRO_PLACE_HALO = 0 0``
     - exit 1, ``FAIL keep-outs 0 x 0 um, 0 rows inside, ...``
   * - keep-outs
     - slice, row ``ROW_4_3`` started two sites west, 0.8 um into the halo
       of ``u_bank1``
     - exit 1, ``FAIL keep-outs 4.8 x 3.78 um, 1 rows inside, ...``
   * - keep-outs
     - top, one tie cell moved onto a row at (864.00, 665.28), inside the
       halo west of ``u_slice1``
     - exit 1, ``FAIL keep-outs 4.8 x 3.78 um, 0 rows and 1 cells inside``
   * - utilization
     - slice, the six top rows (y from 570.78 um) removed, so the core is
       567.0 um high
     - exit 1, ``FAIL utilization 53.2%, ... target 53%``
   * - pin sides
     - slice, ``out_data[0]`` on the west edge
     - exit 1, ``FAIL pin sides 213 pins, 1 misplaced {out_data[0] west at
       63.8}``
   * - pin sides
     - top, ``m_axis_tready`` on the east edge at y = 1,480.2 um, outside its
       stretch of 1,180 to 1,380 um
     - exit 1, ``FAIL pin sides 690 pins, 1 misplaced {m_axis_tready east
       at 1480.2}``
   * - macro, top memories
     - top, ``u_op_mem1`` in R270 (``E``) at the same box
     - exit 1, ``FAIL macro u_op_mem1.u_macro R270 at (231.34, 1755.52) to
       (422.68, 2540.00) ...``
   * - macro, slices
     - top, ``u_slice1`` in MX (``FS``) at the same box
     - exit 1, ``FAIL macro u_slice1 MX at (868.00, 660.00), plan R0 at
       (868.00, 660.00)``
   * - scan chains, top pass-through
     - top, ``u_slice1/scan_in[1]`` cut from the net of ``scan_in[5]``
     - exit 1, ``FAIL scan chains ... 1 broken {chain 5: scan_in reaches ,
       slice output reaches {port {scan_out[5]}}}``
   * - flops on chains
     - slice, one unconnected scan flop added
     - exit 1, ``FAIL flops on chains 2196 chained, 1 scan flops off every
       chain, ..., 1 scan enables off scan_en extra_scan_flop``
   * - flops on chains
     - slice, one plain flop (``sg13g2_dfrbpq_1``) added
     - exit 1, ``FAIL flops on chains ..., 1 flops without scan, ...``
   * - flops on chains
     - slice, ``SCE`` of ``addr_c1[0]`` cut from the scan enable net
     - exit 1, ``FAIL flops on chains ..., 1 scan enables off scan_en
       {addr_c1\[0\]$_DFF_P_}``
   * - flops on chains
     - top, ``SCE`` of one flop of ``u_apb_regs`` cut from its enable buffer
     - exit 1, ``FAIL flops on chains ..., 1 scan enables off scan_en
       {u_apb_regs.u_apb.u_held_request.q\[101\]$_DFF_P_}``
   * - flops on chains
     - top, ``u_slice2/scan_en`` cut from its enable buffer
     - exit 1, ``FAIL flops on chains ..., 1 scan enables off scan_en
       u_slice2``

Cause and fix
-------------

With the script of 18b3fd8, the last three rows and the plain flop passed
with exit 0:

=====================================  ===========  ==========
bad input                              18b3fd8      changed
=====================================  ===========  ==========
slice, plain flop added                exit 0       exit 1
slice, ``SCE`` of one flop cut         exit 0       exit 1
top, ``SCE`` of one flop cut           exit 0       exit 1
top, ``scan_en`` of ``u_slice2`` cut   exit 0       exit 1
=====================================  ===========  ==========

The count of flops without scan asked for the sequential flag of each
master. The check reads LEF only, and a master read from LEF is never marked
sequential, so the count was zero on every layout. Flops and latches are now
told by name (``sg13g2_df*``, ``sg13g2_dlh*``, ``sg13g2_dll*``). The script
did not look at scan enables at all, so a flop whose ``SCE`` was cut still
lay on a whole chain. Every ``SCE`` pin (scan flops and clock gates) and
each slice's ``scan_en`` pin at the top must now reach the ``scan_en`` port
through buffers and inverters. The trace is the one the clock rule used,
renamed ``root_port``.

With the change, both good layouts pass again with the lines above, and the
routed DEFs of the same rebuild pass too (slice utilization 52.8%). A run of
the slice now takes 6.2 s instead of 1.0 s, and of the top 8.6 s instead of
2.7 s.

Not run
-------

The outline, layer, pin layer and row keep-out rules were not given a bad
top, since they run the same code at both levels with the top's numbers. On
the slice, a cell inside a halo was not tried, because global placement is
not legal and the check judges only the rows there. Not tried either are a
pin off the slice's west channel or the south stretch of ``clk``, a pin in
no rule, an unplaced macro, a missing bank or slice, a chain over 1,000
flops and a chain on the wrong clock. A tied ``SCE`` was not tried, only a
cut one. The enable trace does not count inverters, so an enable inverted by
an odd number of them passes, which is a weakness of the rule. The buffer
test in the traces still asks for the sequential flag, which changes nothing
because no flop or latch of the kit has a single input and a single output.
