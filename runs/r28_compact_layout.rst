R28 to R35 compact derivative: outline, walls, grouped row gates and trunk
==========================================================================

``ctg_compact`` lays out the base's synthesized netlist (89,492 cells,
``SLOTS`` = 20, build/ctg/synth) in a smaller 1.4:1 outline at 65%
utilization, with the base's walls of macros, pins, grid and constraints.
Every build ran at 4 threads from the floorplan in a folder of its own
(build/ctg_compact, and build/ctg_compact_trial for R31). R32 is the
layout that stands, and its whole sign-off is in r32_compact_signoff.rst. Overflow is given
as the first global route of the route stage and the one before detailed
routing, in gcell edges. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95
on the flow's extraction after routing, and the clock figures come from our
own clock report on the finished layout at ss.

Trials at placement (R28 trials)
--------------------------------

The first floorplans kept the base's growth of 1.232 (R19), which gives a
1902.6 x 2662.9 um die (5.066 mm2) and a band of 839 um between the walls.
The region table put the band at 74% at the floorplan, against 65% in the
base, so we first moved units into fences in the walls' free rows and
judged each idea at placement and global route:

================================== ============= ============= ==========
Trial                              Setup, placed Setup, global Overflow,
                                                 route         global route
================================== ============= ============= ==========
FIFO rows 47 to 63 of each bank,   -4.09 ns      -4.23 ns      179,993
subpixel and list wrappers in
wall fences
Subpixel and list wrappers only    -0.49 ns      -0.32 ns      39
Row-gate registers drawn to their  -5.10 ns      -6.41 ns      --
centroid (40 um)
Row-gate registers in tiles of a   -0.39 ns      -1.88 ns      76,466
grid over the FIFO
Row-gate clock nets weighted 8 in  -0.37 ns      -0.17 ns      16
global placement
================================== ============= ============= ==========

* The FIFO's rows in the wall channels missed setup by 4 ns on the read
  mux, whose select and data lines then ran 0.5 to 0.8 mm into the walls
  and back through chains of slow repair buffers.
* A row gate's registers lie spread along the row's bit columns (119 x
  93 um r.m.s. from their centroid in the base), and every gate's centroid
  falls near the middle of the FIFO. Drawn to the centroids, they piled up
  there, so legalization moved the NMS's cells up to 279 um. Laid out in
  tiles, they lengthened the FIFO's bit lines, and the wire length rose
  from 7.9 to 11.2 m.
* Weighting the 512 gates' clock nets in global placement brought the
  registers to 6 x 19 um r.m.s. from their centroid with the data paths as
  short as before. That is the flow's method now.

R28, first layout for a growth of 1.232
---------------------------------------

R28 added the placed trunk and leaf clusters of 48 sinks over 200 um to the
last trial. It routed with 35 and 44 tracks of overflow, no router marker
and no antenna violation, with +0.664 ns of setup and +0.053 ns of hold.
The finished cells stood at 63.45%, below the band of 64.5 to 66%, because
they grew only 1.196 times from the floorplan. The clock report met its
limits (insertion 4.248 ns, skew 0.488 ns at ss).

Trunk trials at CTS on the same placement:

=================================== ============= ===========================
Trunk                               Root at CTS   Tree at CTS
=================================== ============= ===========================
6 clkbuf_16, 400 um apart           2.10-2.32 ns  5.27-5.58 ns, 19 levels
4 clkinv_16, 600 um apart, first    1.34-1.48 ns  4.15-4.61 ns
600 um from the pin
6 clkinv_16, first at the pin       1.31-1.44 ns  4.37-4.63 ns
4 clkinv_16, 800 um apart, first at 1.14-1.25 ns  4.00-4.32 ns
the pin
=================================== ============= ===========================

The root figures give the early and late arrival with the constraints'
derates. A clkbuf_16 stage takes about 0.33 ns at ss, and a clkinv_16
stage with 800 um of wire about 0.25 ns, and the port's driver loses
0.3 ns when it drives the first segment, so the trunk has four inverters
from the pin. Larger leaf clusters (48 sinks over 200 um) then took two
levels and 0.3 ns off the tree below the root against 32 over 150 um, and
inverters alone, or a sink slew aim of 0.25 ns, gained nothing.

R29, growth 1.196 with the subpixel unit in the north gap
---------------------------------------------------------

The outline for R28's measured growth is a 1889.7 x 2646.6 um die
(5.001 mm2), with a band of 826 um. The fences in the column channels start
40 um above the band's edge, to leave the channels' mouths to their wires.
R29 finished at 65.84%, with +0.115 ns of setup and +0.023 ns of hold, but
global routing overflowed 104 and 229 tracks. 40% of it lay on vertical
edges of the north gap beside the subpixel fence, and 22% in the
neighbouring column channel of the line buffers, whose through nets the
subpixel unit's own wires displaced.

R30, subpixel unit back in the band
-----------------------------------

Commit 1f31e28 holds the settings of R30. Only the two list banks' wrappers
stand in fences, in the row channels of their macros. Global routing ends
with 2 and then 0 tracks of overflow, and detailed routing with no marker
and no antenna violation:

================================ ============ ============ ============
Figure                           R28          R29          R30
================================ ============ ============ ============
Die (um)                         1902.6 x     1889.7 x     1889.7 x
                                 2662.9       2646.6       2646.6
Overflow, first / before         35 / 44      104 / 229    2 / 0
detailed routing
Setup at ss                      +0.664 ns    +0.115 ns    +0.447 ns
Hold at ff                       +0.053 ns    +0.023 ns    +0.046 ns
Finished utilization             63.45%       65.84%       65.14%
Router markers, antenna nets     0, 0         0, 0         0, 0
================================ ============ ============ ============

The band is still dense after repair (make congestion-repair, the open
area between the walls in slices of 300 um from west to east):

=============== ========= ============================================
Band slice (um) Cells (%) Largest units
=============== ========= ============================================
10 to 310       92.8      lanes, input skid buffer
310 to 610      88.2      FIFO, lanes
610 to 910      95.7      FIFO
910 to 1210     86.0      FIFO
1210 to 1510    86.3      FIFO, merge-split
1510 to 1810    69.1      merge-split, slots
1810 to 1880    70.6      merge-split, template output
=============== ========= ============================================

The base reads 75.5, 75.5, 85.2, 77.8, 73.8, 60.1 and 61.7% by the same
measure. The plan's aim of about 75% in every region of the band is
therefore missed by up to 21 points. Three moves of band logic into the
walls failed (FIFO rows, the subpixel unit, and cells let into every wall
channel at 40% density, which overflowed 1,273 tracks at the global route of
the placement; that trial's setting for the row channels was taken out of
the floorplan script again), because the walls' free rows are channels of 24 to 95 um
whose tracks their own through nets need. The layout still routes without
overflow, where the base's did not, because the FIFO row gates' clock nets
no longer cross the FIFO. The miss stands in signoff/pending.

Clock tree of R30
~~~~~~~~~~~~~~~~~

================= ========== ========== ========== ==============
Figure at ss      R30        Budget     Limit      Base (R19)
================= ========== ========== ========== ==============
Trunk, at CTS     1.185 ns   1.3 ns     --         1.26 ns to its
                                                   branch point
Trunk, routed     1.334 ns   1.3 ns     --
Below the root    2.911 ns   2.7 ns     --         about 3.0 ns
Insertion         4.244 ns   4.0 ns     4.5 ns     4.247 ns
Skew              0.387 ns   0.45 ns    0.6 ns     0.551 ns
Port spread       +0.216 ns  --         0.25 ns    -0.163 ns
Levels, buffers   14, 2,158  --         --         15, 5,642
================= ========== ========== ========== ==============

The limits hold at every corner (tt: 2.379, 0.249 and +0.153 ns; ff:
1.591, 0.169 and +0.102 ns). The trunk meets its budget at CTS, where the
flow checks it, and takes 0.15 ns more on extracted wires, because the
double-width rule adds capacitance where resistance hardly matters on these
lengths. Below the root the tree takes 2.9 ns. Its latest sinks sit two
levels below a FIFO row gate, behind five levels from the root that the
builder balances against the far corners of the walls, so the budget of
4.0 ns is missed by 0.24 ns while the limit keeps 0.26 ns. The tree has
2.6 times fewer buffers and 2.6 times less wire (330 against 858 mm at CTS)
than the base's.

R31, an outline 5 um larger
---------------------------

``make LEVEL=ctg_compact TRIAL=flow/ctg_compact_trial.tcl
BUILD=build/ctg_compact_trial views`` sizes the outline for a growth of
1.211, a 1895.2 x 2652.0 um die, 5.5 um wider and 5.4 um taller than
R30's, and takes it through CTS and routing with the same settings:

================ ======================== ========================
Figure           R30                      R31
================ ======================== ========================
ss: insertion,   4.244 / 0.387 / +0.216   4.308 / 0.405 / +0.201
skew, spread
tt               2.379 / 0.249 / +0.153   2.429 / 0.273 / +0.154
ff               1.591 / 0.169 / +0.102   1.616 / 0.182 / +0.104
Trunk, routed    1.334 ns                 1.316 ns
Below the root   2.911 ns                 2.993 ns
Levels, buffers  14, 2,158                14, 2,079
Overflow         2 / 0                    20 / 3
Setup, hold      +0.447 / +0.046 ns       +0.077 / +0.012 ns
Finished         65.14%                   63.77%
================ ======================== ========================

Insertion moved by 0.064 ns and skew by 0.018 ns at ss, within the 0.1 ns
that the plan allows, where the base's tree moved by up to 0.6 ns between
outlines a few microns apart. The trunk and the grouped row gates make the
tree's depth follow the sinks' spread rather than the placement's chance.
R31 is a trial only: its finished cells fall below the utilization band,
and its global route ahead of detailed routing overflows 3 tracks.

R30's whole sign-off and R32
----------------------------

The whole sign-off of R30 was stopped after its timing checks, because
``electrical`` failed on one pin. The read data of list bank 1, half 0
(``dout0[19]``) drove 29.29 fF at ss against the macro's limit of 27.56 fF.
The fence of each list bank takes the bank's whole wrapper, the capture
registers of both macros among them, so the registers of the macro whose
read pins face the band stand in the row channel behind it, and its read
nets run round the macro. The flow's own extraction had read that net
within the limit.

A fence that leaves the capture registers in their capture regions holds no
cell at all, since a bank's wrapper is those registers. With such empty
fences global routing overflowed 72 and 278 tracks and the finished cells
reached 66.10%, and with no fence at all setup failed by 8.6 ns after
routing. We did not find the cause of the second. So the fences stay as in
R30, and the electrical
repair keeps 10% of every capacitance limit in hand in the derivative (R32,
commit f14fc99). Sign-off's ``electrical`` check then passed all 19 items.

R32 ends global routing with 3 and then 1 track of overflow. Three changes
aimed at that last track failed, each on R32's settings:

===== ==================================================== ========= ==========
Run   Change                                               Overflow  Setup, hold
===== ==================================================== ========= ==========
R32   cap margin 10%                                       3 / 1     +0.551 /
                                                                     +0.034 ns
R33   mouths of the column channels 40 um deep, not 20     3 / 2     +0.462 /
                                                                     +0.044 ns
R34   100 rounds of the global router, without early end   3 / 1     +0.551 /
                                                                     +0.034 ns
R35   global route without timing weights                  1 / 1     +0.493 /
                                                                     +0.031 ns
===== ==================================================== ========= ==========

The overflowing edges lie at the mouths of the gaps beside the list
columns, by one or two tracks. Detailed routing ends without a marker in
each. R32 stands, and the track stays listed in signoff/pending.

================================ ============ ============
Figure                           R30          R32
================================ ============ ============
Overflow, first / before         2 / 0        3 / 1
detailed routing
Setup at ss                      +0.447 ns    +0.551 ns
Hold at ff                       +0.046 ns    +0.034 ns
Finished utilization             65.14%       65.73%
Clock at ss: insertion, skew,    4.244 /      4.220 /
port spread                      0.387 /      0.386 /
                                 +0.216 ns    +0.161 ns
Trunk at CTS, routed             1.185 /      1.223 /
                                 1.334 ns     1.370 ns
Below the root                   2.911 ns     2.850 ns
Levels, buffers of the tree      14, 2,158    13, 2,034
Band slices after repair         69 to 96%    68 to 96%
================================ ============ ============

Not run
-------

* Clock power of R31 was not measured.
* The base's band was measured with the same script on the base's layout
  as rebuilt on this machine, which equals R19's.
