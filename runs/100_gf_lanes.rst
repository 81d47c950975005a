Run 100: GF(256) lanes of the slice
===================================

The plan left the number of GF(256) multiply lanes in each slice open between
4 and 8 (planned 8), to be settled by trial synthesis so that the slice comes
nearest its estimate of 14,000 cells. The slice was synthesized twice with the
project's synthesis script at the slow corner, at commit 8a4522f, once as
committed (``SLICE_GF_LANES`` = 8 in the shared package) and once from a
scratch copy of the same RTL with the value set to 4. Synthesis trials are
numbered from 100 so that they stay apart from the layout runs.

=========  ======  =========  =====================  =======================
lanes      cells   registers  area with banks (um2)  synthesis slack (ns)
=========  ======  =========  =====================  =======================
8          10,056  2,196      787,706                +1.31 (SRAM read path)
4           9,517  2,196      782,650                +1.31 (SRAM read path)
=========  ======  =========  =====================  =======================

Both counts lie below 14,000, and 8 lanes comes nearer, so ``GF_LANES`` stays
at its default of 8. With 8 lanes a scaled beat takes one cycle, which also
keeps the solve shorter. The 4-lane build's own worst path (the scale step
into the accumulator) showed +0.02 ns in an earlier trial of the data path
alone, so 4 lanes would also have had the thinner margin.

The first synthesis of each level, before this choice, gave 10,674 cells for
the slice (run 001) and 23,631 for the top with the slices as black boxes (run
002). The counts above leave out scan flops, hold buffers and repair cells,
which placement adds (13,090 placed cells in run 015).
