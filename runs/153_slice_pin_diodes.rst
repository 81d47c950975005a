Run 153: which diodes beside the slice pins sign-off needs
==========================================================

The top's routing script puts a diode beside every slice input and beside
every gate that a slice drives. The reason given since run 024, a slice
abstract without antenna areas, no longer holds: the routed slice's LEF
carries gate areas on 144 of its 145 inputs and diffusion areas on all 68
outputs. Three trials tested the diodes on the routed top of run 150 (the
release layout). Each took a scratch copy of the repository with a copy of the top's
build up to the clock tree, one change to top_route.tcl (not committed),
the router's route and finish stages at 6 threads, then ``signoff run
signoff/sanaga_fec.toml --only size,placement,antenna,routing,parasitics,
electrical,slack -j 4`` and the own antenna check on the merged GDS.

==============================  ======  ====================================  =========  ======  ================
diodes beside the slices        diodes  sign-off antenna                      own check  cells   setup, hold (ns)
==============================  ======  ====================================  =========  ======  ================
inputs and driven gates (150)   1,495   pass                                  pass       34,317  +0.449, +0.108
driven gates only               916     fail, 2 nets (ratio 228 and 399)      pass       --      +0.614, +0.098
none                            64      fail, 5 nets (ratio 284 to 557)       pass       --      +0.477, +0.098
inputs only                     648     pass                                  pass       33,787  +0.444, +0.116
==============================  ======  ====================================  =========  ======  ================

::

    fail nets: 5 nets break an antenna rule: net7212 on Metal4 at u_slice3/sched_addr[4]
    (ratio 557.00, at most 200.00), net7688 on Metal4 at u_slice2/scan_in[3] (ratio 398.52,
    at most 200.00), u_ingress.src_data[15] on Metal3 at u_slice0/src_data[15] (ratio 283.81,
    at most 200.00) and 2 more

Every failing net runs into a slice input, and the router's own repair
reported no violation on it at the end, since the gate it would protect lies
inside the slice. The own check reads the merged GDS, in which the top's
driver has joined those nets by the layer of the long wire, and passes all
four. Sign-off's check judges the slice pin by its LEF areas alone and is
the bar, so the diodes at the slice inputs stay.

The diodes beside the gates that a slice drives are needed by neither
check. Without them the top has 847 fewer diodes but about 320 more repair
buffers and hold delay cells, 530 fewer placed cells in all, with setup 5 ps
lower and hold 8 ps higher. Cell area and the other checks were not run on
that trial. The release keeps these diodes, and the change is left for a
later layout, with a full sign-off.

The comment in top_route.tcl now gives the reason found here. Only the
comment changed, so the layout is unchanged.
