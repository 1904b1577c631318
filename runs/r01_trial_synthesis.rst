R01 trial synthesis and the choice of SLOTS
===========================================

The first RTL with every unit wired (commit 2691f44 sets the result), synthesized at ss_100C_1v60 with the
func constraints, medium effort, four threads, once for each ``SLOTS`` value.
The counts are those of the synthesis report by unit (``cells_by_unit.txt``)
and include tie cells and the instantiated clock gates, not taps or buffers
that the layout adds.

===== ======== ================= ========= ============ ==========================
SLOTS Cells    Merge-split cells Flops     Cell area    Worst path by the estimate
===== ======== ================= ========= ============ ==========================
16    79,235   22,930            25,690    0.897 mm2    +0.19 ns (merge-split)
20    86,337   29,835            26,206    0.947 mm2    +0.26 ns (merge-split)
24    92,312   36,217            26,754    1.001 mm2    +0.14 ns (lane divider)
28    99,807   43,643            27,334    1.061 mm2    +0.26 ns (FIFO to subpixel)
===== ======== ================= ========= ============ ==========================

We set ``SLOTS`` to 20, the value nearest the planned 85,000 cells. The
merge-split unit (with its slots and list) grows by about 1,700 cells a slot, most of it in the
pairwise nearer-than matrix, which grows with the square of the slot count.

At 20 slots the units are:

======================= ======== ======= =============================================
Unit                    Cells    Flops   Note
======================= ======== ======= =============================================
``ctg_merge_split``     29,835   3,685   with its 20 slots (about 220 cells each) and
                                         the list control (1,426)
``ctg_cand_fifo``       23,133   13,139  112 entries of 114 bits
``ctg_lane`` x4         18,790   3,108   five restoring dividers a lane
``ctg_pix_rx``          5,049    2,511   two 800-bit skid entries and the output beat
``ctg_nms``             2,578    902
``ctg_ahb_regs``        2,527    1,045   both handshakes and the counters
``ctg_line_buffer``     1,900    1,003   eight 256x32 macros
``ctg_subpixel``        1,871    676
``ctg_tmpl_tx``         368      135
top level               286      2       reset synchronizer and ties
======================= ======== ======= =============================================

The FIFO is the largest unit. Four neighbour sums (60 of its 114 bits) are
kept for the fit that follows it, and its depth covers the end-of-strip burst
of about 170 templates. The merge-split unit is about a third of the design, not the half
that the plan estimated for the slots, so the planned size is corrected here rather than
met by padding.

The worst paths above are the synthesis estimate with layout wires and no
repair. Placed timing is in the layout records.
