Run 152: process antennas in the merged GDS of the release build
================================================================

The own check ``check-antenna`` is new. It runs the kit's antenna deck with
a diode credited to a gate only from the layer at which the diode joins the
gate's net (Own checks, section Antennas). It ran on the hand-off GDS of
release build 151 (``build/views`` of the clean clone of ``release-1.0``),
with the commands of the make target and 4 threads for the slice and
6 for the top:

::

    python3 scripts/check_antenna.py --gds .../fec_slice/fec_slice.gds --top fec_slice ...
    fec_slice: 31 rules, 0 violations
    PASS  fec_slice: no antenna violation

    python3 scripts/check_antenna.py --gds .../sanaga_fec/sanaga_fec.gds --top sanaga_fec ...
    sanaga_fec: 31 rules, 0 violations
    PASS  sanaga_fec: no antenna violation

These lines come from the script's first version, which ran the same deck
and printed each rule's count, zeros included, before the committed version
grouped the violations by gate. The committed version gave the same result
on the same layouts in run 154 (``31 rules read, 0 violations on 0 gates``
at both levels).

The slice took about 2.5 minutes and the top, with the four slices and 20
SRAMs merged (238 cells in the GDS), about 13. The 1,495 diodes in the
top (1,431 of them from the routing script, beside the slice pins) leave no
gate unprotected, with the stricter credit too.

``make check-antenna-bad`` writes a GDS of three ``sg13g2_inv_1``: one input
under a 20 x 20 um Metal2 plate, and one under a 20 x 23 um plate that its
driver joins only on Metal3. The check fails it and names both gates (two
transistors each), from Metal2 up:

::

    Ant.b_Metal2            4
        gate at (60.72, 0.96) um, 0.13 x 0.74 um: Ant.b_Metal2, ..., Ant.b_TopMetal2
    antenna_bad: 31 rules read, 24 violations on 4 gates
    FAIL  antenna_bad: 24 antenna violations with diodes credited only below their joining layer

The kit's deck as shipped (``--kit``) finds only the first gate (12
violations on 2 gates), since it counts the driver's diffusion as a diode of
the second gate's whole net.

The check was not part of ``make signoff`` in run 151. It is one of the
own checks from this commit on, so the next clean build runs it.
