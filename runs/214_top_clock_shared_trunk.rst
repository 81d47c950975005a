Run 214: a shared clock trunk for the slices and the top's groups
===================================================================

On a path between a top register and a slice register, the 5% derate
applies to the whole clock path after the point where launch and capture
part, and the slice's own tree (1.229 ns mean at the slow corner) is always
on the slice side of that point. Balanced clocks need about as much delay
on the top side after that point, so even a parting point at the slice pin
leaves 0.05 x 2 x 1.229 = 0.123 ns of unshared-path derate flat at the slow
corner, and 0.061 ns with the slices as timing models. The aim of 0.05 ns
cannot be met with this slice tree. This run tried to move the parting
point as close to the slice pins as the top's tree allows.

The tree before the change
--------------------------

The unchanged build of commit 70d2580 (``make top-final THREADS=4`` in a
build folder of its own, with the cell count and sign-off slacks of run
209) has one H-tree from ``clk``.
It runs east along the south margin and branches at ``clkbuf_5_0_0_clk`` in
the east strip (3,645, 714 um), 0.65 ns after the pin at the slow corner
with sign-off's parasitics. That buffer feeds the west root (3 mm back west
along the channel at y = 627 um), the east root, and the slices through
copies of ``clkroot_slices``. The slice clock pins arrive at 1.17 to
1.39 ns, so 0.52 to 0.74 ns of the top's tree lies on the slice side after
the parting point. The common-path credit of 0.062 ns on every worst setup
path (to ``scan_out``, whose budget counts from a reference register of
the top) matches 0.62 ns of shared tree.

The change
----------

A trunk buffer, ``clkroot_trunk``, is placed in the channel between slices 1
and 2 at the slice clock pins (2,568, 1,280 um). It drives the four slice
clock pins directly and the roots of the west and east groups, so every
group parts behind it. The tree builder is told not to copy clock buffers
(an option in the tool include), so that the trunk and the roots stay
single. The balance step now measures the slices on the trunk's own tree
and puts its delay buffers ahead of each slice clock pin, all four alike.

What the tree builder made of it
--------------------------------

The tree builder moved the trunk buffer into the east strip (3,645,
900 um) and built a tree over the whole die behind it, with five buffers
to each slice pin and six to the west root. The shared part grew, with
credits of 0.081 to 0.172 ns (0.81 to 1.72 ns shared) on the worst paths
between registers or to outputs, but the slice pins now arrive at 1.61 to
1.66 ns, 0.77 to 0.81 ns after the trunk. Of that, about 0.23 ns are two
balance buffers on each slice. The tree builder balances the slice pins by the slice model's ``max_clock_tree_path`` (1.30 ns and more),
while the balance step uses the 1.229 ns mean, so the slices came out
0.16 ns early::

    Clock groups, round 0: west 3.114, east 3.112, slices 2.954 ns (slices with their own 1.229).
    Clock groups, round 2: west 3.114, east 3.112, slices 3.154 ns (slices with their own 1.229).
    Delay buffers ahead of the roots: west 0, east 0, slices 2.

The whole tree also came out 0.2 ns later (3.11 against 2.91 ns mean, the
flow's estimate). A variant with the trunk buffer fixed on its row site was
laid out once and judged by the flow's estimates only. The builder then led
the trunk's tree into the east strip anyway, and the slice pins arrived at
1.72 to 1.76 ns with a mean latency of 3.87 ns. That variant was dropped.

Results
-------

Gain of each context's worst boundary path when the derate is taken off
the whole clock path (``make report-clock-derate THREADS=4``, on sign-off's
netlists and parasitics), before and after, in ns:

.. list-table::
   :header-rows: 1

   * - context
     - check
     - flat, slow
     - flat, fast
     - models, slow
     - models, fast
   * - ``u_slice0``
     - setup
     - 0.175 / 0.169
     - 0.068 / 0.077
     - 0.116 / 0.112
     - 0.052 / 0.052
   * - ``u_slice0``
     - hold
     - 0.169 / 0.258
     - 0.076 / 0.083
     - 0.113 / 0.208
     - 0.052 / 0.078
   * - ``u_slice1``
     - setup
     - 0.176 / 0.102
     - 0.038 / 0.076
     - 0.116 / 0.113
     - 0.052 / 0.051
   * - ``u_slice1``
     - hold
     - 0.171 / 0.185
     - 0.075 / 0.083
     - 0.115 / 0.129
     - 0.052 / 0.058
   * - ``u_slice2``
     - setup
     - 0.184 / 0.194
     - 0.080 / 0.085
     - 0.124 / 0.129
     - 0.057 / 0.059
   * - ``u_slice2``
     - hold
     - 0.146 / 0.139
     - 0.063 / 0.061
     - 0.090 / 0.083
     - 0.040 / 0.037
   * - ``u_slice3``
     - setup
     - 0.174 / 0.195
     - 0.075 / 0.084
     - 0.114 / 0.127
     - 0.051 / 0.058
   * - ``u_slice3``
     - hold
     - 0.152 / 0.156
     - 0.069 / 0.071
     - 0.096 / 0.100
     - 0.045 / 0.047
   * - worst
     -
     - 0.184 / 0.258
     - 0.080 / 0.085
     - 0.124 / 0.208
     - 0.057 / 0.078

The worst figure rose in every view. The new worst, ``u_slice0`` hold, is a
different path, from ``scan_in[3]`` into the slice::

    u_slice0 hold      0.736     0.000     0.024     0.258     0.994  scan_in[3] to u_slice0/u_bank2.rdata[12]$_DFF_P_

An input's launch clock is the budget's reference register, and the path
gets no common-path credit, so it carries the derate of both whole clock
paths. It most likely became the context's worst hold path because
``u_slice0`` is now balanced against the top's registers, where it was
0.18 ns early before. At the slow corner, ``u_slice0`` and ``u_slice1``
setup and ``u_slice2`` hold gained, and the other paths lost.

.. list-table::
   :header-rows: 1

   * - figure
     - before (70d2580)
     - after (cb612bc)
   * - top sign-off timing group
     - 8 of 8 pass
     - 8 of 8 pass
   * - setup / hold slack
     - +0.641 / +0.077 ns
     - +0.608 / +0.065 ns
   * - top placed cells
     - 33,722
     - 32,813
   * - hold cells
     - 1,863
     - 1,208
   * - clock tree cells
     - 1,392
     - 1,398

What limits the figure
----------------------

Besides the 0.123 ns set by the slice tree, the floorplan sets the rest.
The slice's abstract blocks Metal1 to Metal5 over its whole outline
(x = 868 to 3,640 um), so a clock that serves both the west and the east
groups reaches a slice pin only through the east strip or the west area
and then a run of 1.1 or 1.7 mm along a channel. That puts roughly 0.4 to
0.5 ns of the top's tree on the slice side of any shared point, and the
balance bias of the tree builder adds up to 0.16 ns more. By that rough
estimate the old tree's 0.146 to 0.184 ns lies within about 0.03 ns of
what this floorplan allows with balanced slices. This was reasoned from the
arrivals above, not built, and a hand-built trunk with a fixed split that
the tree builder leaves alone was not tried. A shorter slice tree, or slice
clock pins nearer the east strip, would lower the floor itself.

Not run or not met
------------------

The slice's sign-off timing group on the unchanged slice failed
``electrical`` on one pin (``u_bank1.u_macro/A_DOUT[49]``, 69.44 fF against
64 fF), at both modes of the slow corner, as in run 209, whose slice this
is. The slice was not changed here.
The rest of sign-off, the flat timing check, the context check and the
clock latency check were not run on the new top. The change was not taken
into the flow: its commits stay on their own line of history, tagged
``trial-214-clock-trunk`` (cb612bc, with the tree builder's option in the
tool include at f8c1023). The flow document's section Area recovery gives
the result.
