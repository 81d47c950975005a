Metal-only ECOs
===============

Once the base layers of a release are made, a fix of the top level can change
only metal and vias. The block is prepared for that with spare cells in
clusters over the standard-cell area and with a metal revision in the ID
register, whose eight bits each have a tie-high and a tie-low cell side by
side (integration notes, section Metal-only changes). This folder holds the
real ECOs of the block, one folder each. The stage that applies them is
scripted, and its rehearsal is a test input in ``tests/cases/eco_rehearsal``.

An ECO folder
-------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change, a unified diff against ``rtl/`` (``patch -p1``)
   * - ``tb.patch``
     - the testbench change, a unified diff against ``tb/``, whose new checks
       fail on the base RTL and pass on the changed one
   * - ``README.rst``
     - the change of the specification and its reason

Every metal-only change must also raise the metal revision, so that firmware
can tell the layouts apart. The RTL patch therefore always changes ``VALUE``
in ``rtl/fec_metal_revision.sv``. The RTL on main and the frozen release's
scripts stay as they are, so that ``make`` still rebuilds the base.

Running the stage
-----------------

The stage starts from the routed top of a build that passed sign-off, in
``build/`` unless ``ECO_BASE`` names another build folder::

    make eco ECO=eco/NAME THREADS=4
    signoff run signoff/sanaga_fec.eco.toml -D eco=NAME -j 4 --out build/signoff/eco_NAME

``make eco-rehearsal`` is the same with ``ECO=tests/cases/eco_rehearsal``,
and the sign-off configuration's default is that rehearsal. The stage works
in ``build/eco/NAME`` and runs these steps, each timed in ``times.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - result
   * - source
     - copies ``rtl/`` and ``tb/``, applies the patches, writes the design
       file of the copy and copies the base's final DEF as sign-off's frozen
       start
     - ``rtl/``, ``tb/``, ``sanaga_fec.json``, ``start.def``
   * - synthesis
     - synthesizes the patched RTL with the release's script and settings
     - ``synth/sanaga_fec.v``
   * - patch
     - ``scripts/eco_patch.py`` computes the functional patch (below)
     - ``patch.tcl``, ``patch.txt``
   * - route
     - ``flow/scripts/eco_route.tcl`` applies the patch to the base's
       ``6_final.odb``, routes the touched nets again and counts what
       changed; the flow's final report and GDS merge then write the results
     - ``final/`` (DEF, GDS, netlist), ``changes.txt``
   * - views
     - the hand-off views of the changed top, as ``make views`` writes the
       release's (each corner's extraction, LEF, netlist, plain SDC per mode
       and a timing model per mode and corner)
     - ``views/sanaga_fec/``

The functional patch
--------------------

No tool computes the patch, so ``scripts/eco_patch.py`` does it from the two
netlists. Registers keep their names from synthesis to the routed netlist,
while gates and nets do not, so the register inputs, macro inputs and output
ports are the points that are compared. Both netlists are simulated with the
cells' Liberty functions on 4,096 random patterns, with the same values on
every port, register output and macro output. Random patterns rarely reach a
decode of many inputs, so a point whose signatures agree is proved by the SMT
solver (z3) unless its cone is built exactly as in the base's own synthesis,
which sign-off proved equal to the routed base. A proof that does not end
within two seconds is listed in ``patch.txt`` and left to sign-off's
equivalence check. Such a point is not taken as proved: the stage's own
comparison only finds what to patch, and a change that it misses there
fails sign-off's equivalence check of the patched netlist against the
changed RTL's synthesis (137 of 3,099 points were left so in run 221).

The metal revision is set first. For each bit whose new ``VALUE`` differs,
every load of the bit's tie-low net moves to its tie-high net, or back.

For each other changed register the script first looks for the smallest
change: the new input of the register's D pin (the functional input of the
scan flop) as the old input with one term added (OR) or taken away (AND),
where the term is an AND of up to four nets that the base already has. The
solver gives input values on which the old and new inputs differ, the nets
near the register are sifted on those values, and each candidate term is
proved or refuted by the solver, whose counterexamples join the patterns for
the next round. Synthesis of the changed RTL often restructures the whole
read multiplexer of a bit, so this finds far smaller patches than copying the
new cone.

Where no such term exists, the script walks the new fan-in cone back from the
D pin until it reaches nets that the routed base has (same signature, same
inputs, proved equal), and the gates in between become new logic. Either way
the gates are mapped onto the nearest free spares of the same function, and a
gate whose kind no spare has (an ``a22oi``, say) is split along its Liberty
function into two-input gates and inverters. Nets at the kit's fanout limit
of 8 are not used as inputs. The old cone stays in place. The script then
applies the patch to its copy of the base netlist and compares it with the
new netlist again on fresh patterns.

The script stops when the change needs a register that the base lacks, a
changed output port or macro input, or more spares of a kind than are left.
Such a change is not metal-only with this stage.

What sign-off checks
--------------------

``signoff/sanaga_fec.eco.toml`` includes the locked limits and the settings
that the release's configuration uses (``signoff/sanaga_fec.common.toml``),
with the patched copy's design file, the new synthesis as ``files.synth``,
and the ECO'd DEF and GDS. Its ``[frozen]`` table holds the base layers
(every cell in its place, fill cells included), the pins and the outline
against ``start.def``, and the grid's layers (TopVia1 to TopMetal2). Sign-off
then reports ``cells_added``, ``cells_moved``, ``cells_removed`` and
``nets_rerouted``, which must be 0, 0, 0 and a count. Its equivalence check
proves the ECO'd netlist equal to the new synthesis.

Limits
------

Only the top has a scripted stage. The slices hold spares too, but a slice
ECO would also need the slice's views written again and the top signed off
with them, which the stage does not do yet.

The patch uses spare gates only. A new register is not mapped onto a spare
flop, and no hold fix is mapped onto the spare delay cell. The term search
handles a change that is the old function ANDed or ORed with a term of up to
four existing nets; anything else falls back to a copy of the new cone,
which can take more spares than a cluster holds. The stage compares each
net's wiring before and after by its length and bounding box, not shape by
shape, and fails when a net that the patch did not touch changed; sign-off's
``[frozen]`` check counts ``nets_rerouted`` on its own. The pending list
keeps these limits.
