Metal-only changes
------------------

A fault found after the base layers are made can be mended at the top by a
change of metal and vias alone. Two provisions make that possible. Spare
cells stand in 34 clusters over the top's standard-cell area (646 cells,
each cluster with 14 logic spares and 5 ties), so that every placed cell
lies within 300 um of a cluster, and each slice carries 14 such clusters
(flow document, section Spare cells). Their inputs are tied and their
outputs are open. The ID register's METAL_REVISION field (Sanaga-FEC
interface, section ID register) comes from a tie-high and a tie-low cell
per bit, placed side by side beside the read multiplexer, so that any value
is one short wire away. Every metal-only change raises the revision, so
that firmware can tell the layouts apart.

The change itself is made by the ECO stage on the routed top of a signed-off
build (``eco/README.rst`` in the repository gives the details)::

    make eco ECO=eco/NAME THREADS=4
    signoff run signoff/sanaga_fec.eco.toml -D eco=NAME -j 4 --out build/signoff/eco_NAME

``eco/NAME`` holds the RTL change and the testbench change as patches. The
stage synthesizes the changed RTL, computes the patch against the routed
netlist, moves revision loads between their tie cells, wires spare gates
in, and routes again only the nets whose pins changed. It adds, moves and
removes no cell, fill cells included, and cures antennas with metal bridges
only. Its results (DEF, GDS, netlist and the timing views at each corner)
are in ``build/eco/NAME``, and take the place of the release's top views.

Sign-off judges the result with the same limits as the release. Its
``[frozen]`` table compares the result with the base's final DEF and must
find the base layers (every cell in its place), the pins and the outline
unchanged, and the grid's upper layers untouched. Its equivalence check
proves the patched netlist equal to the changed RTL's synthesis, and the
changed testbench runs on the RTL and on the patched netlist.

The slices have spares, but the stage is scripted for the top only, so a fix
inside a slice needs the slice's views written again by hand before the top
is signed off with them.

The stage was rehearsed on the top with spares (run 221): the metal
revision went from 0x00 to 0x01 by one tie move, and a new status flag
(LINK_STATUS bit 1) was added by one term of four existing nets on four
spares near the register. No cell was added, moved or removed, 17 nets were
rerouted, and the whole stage took about seven minutes.
