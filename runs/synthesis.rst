.. ======================================================================
.. synthesis.rst: first synthesis and the lane count
.. ======================================================================

########################
Synthesis and cell count
########################

1. synth-1, commit 66d89c6
==========================

The first synthesis of the whole RTL (``flow/synth.tcl``, each module
mapped to the slow library, then flattened) gave 32,183 cells with the
ten SRAMs and 268,215 um2 of standard cells. The count by unit, taken
before flattening, is listed below.

====================  ======  =====  ===========
Unit                  Cells   Flops  Clock gates
====================  ======  =====  ===========
prune_merge           12,510  2,338  320
fanout_unit           4,999   1,475  16
state_lane, each      2,065   386    0
                      to
                      2,148
group_scanner         2,517   331    0
vsd (own logic)       983     540    0
mem_bridge            899     176    0
word_end_recorder     664     157    0
frame_control         439     68     0
score_input           317     208    0
axi_regs              296     42     0
reset_sync, each      6       2      0
====================  ======  =====  ===========

With four lanes the design is within 6% of the planned 34,000 cells,
so LANES stays at 4. The pruning merge is the largest unit, since the
256 x 5-bit best-bin rows, the 256-bit bitmaps and four 32 x 9-bit
histograms are flip-flops.

After the timing changes (commit 36e4ecb) synthesis gives 32,639 cells
and 271,000 um2, with 6,919 flip-flops.
