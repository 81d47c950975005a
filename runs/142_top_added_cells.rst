Run 142: the cells that the flow adds at the top
================================================

Synthesis gives the top 23,844 cells and the routed top of run 111 places
35,709, fill cells and macros left out. The 11,865 between them were counted
in the DEF of every saved stage of run 111 and in its logs, and the
inserted cells were traced through the routed netlist with scripts/top_cells.py
(``kinds``, ``repair`` and ``hold`` on 6_final.v and 6_final.def). Nothing
was built or timed in this run.

::

    $ python3 scripts/top_cells.py kinds 6_final.v 6_final.def
      143262  fill
       22461  synthesized
        3605  slew, capacitance, fanout, length
        2885  timing
        2227  hold
        1627  antenna diode
        1125  tie
        1113  clock tree
         666  port buffer
           8  macro
       35709  placed cells

Stage by stage, from the DEF of each stage (cells without fill and macros):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - change and its main part (log line)
   * - synthesis
     - 23,844
     - 
   * - floorplan
     - 28,062
     - 1,118 buffers removed (``REMOVE_ABC_BUFFERS``), 5,345 tie cells for
       9 (RSZ-0042)
   * - global placement
     - 28,736
     - 681 port buffers (RSZ-0027, RSZ-0028)
   * - detailed placement
     - 28,583
     - 4,060 buffers for slew, capacitance and fanout (RSZ-0038), 4,213 tie
       cells merged (RSZ-9910)
   * - placed repair
     - 28,877
     - 2,239 buffers (RSZ-0040), 1,676 cells removed or rebuilt
   * - clock tree
     - 30,869
     - 1,109 tree buffers, 849 timing buffers, 487 hold cells
   * - routed, with fill
     - 35,709
     - 425 repair and 683 timing buffers, 456 hold cells and 1,572 diodes
       on the global routes, 55 diodes in detailed routing, then in the
       routed repair 483 repair, 40 timing and 1,284 hold cells

The hold cells by the pin they pad, and the repair buffers by the driver of
the net they serve, give the groups in the flow document (section Cells
added at the top):

::

    hold:  851 m_axis_* outputs, 500 scan data pins (SCD), 342 egress
           registers behind out_data, 332 ingress registers behind s_axis_*,
           166 memory data and address pins, 36 others
    repair and timing buffers behind the scan_en port: 680 and 857
    behind the ingress registers: 727 and 331, of which 656 and 318 on src_data
    behind the scheduler's registers: 279 and 205
    behind the core reset bypass and the APB reset: 194 and 69 (repair)

The tie cells hold 4,697 flop reset pins and 576 memory pins. 489 of the
repair buffers are named for capacitance, and the routed repair's log shows
133 drivers above the 260 fF cap less its margin in each round, such as
``u_slice0/scan_out[3]``, a slice output pin whose own capacitance in the
slice's timing model is 300 fF.

Run 143 times the routed database to test the two causes in the constraints.
