R02 floorplan routability
=========================

The block is laid out as two macro walls on the north and south edges with a
middle band of logic between them. Each wall holds two columns of line-buffer
macros (lanes 0 and 1 north, 2 and 3 south) and one column of candidate-list
macros, each column two macros deep. We judged every arrangement at global
route on the full netlist, with signals on met1 to met4, and read each result
by region with ``make congestion``. That target bins the router's congestion
report into the band, the column channels beside the macros, the row channels
between them and their crossings, and lists where the cells of each unit
stand. It also draws the cells by unit beside the overflow.

The synthesized netlist changed while this work ran, when the candidate FIFO
was deepened to 128 entries (86,337 to 88,626 cells, 1.111 to 1.172 mm2 with
the scan twins). All runs below but the first use the newer netlist, frozen
for the comparison, and ``build/ctg`` was rebuilt from it with the final
settings.

Result
------

=================================== ========================== ====================
Quantity                            Before (first walls)       After
=================================== ========================== ====================
Core (um)                           1853.34 x 2600.32          1867.60 x 2622.08
Utilization at the floorplan        56.03%                     54.10%
Utilization after placement         58.33%                     56.01%
Overflow met1 / met2 / met3 / met4  1708 / 10083 / 567 / 5419  0 / 1 / 3 / 0
Total overflow                      17,777                     4
Placed WNS at 10 ns                 -0.63 ns                   -0.09 ns (TNS -0.09)
WNS with global-route wires         -2.21 ns                   -0.33 ns (TNS -1.59)
Merge-split loop at 9.615 ns        -0.53 ns                   +0.19 ns
=================================== ========================== ====================

Timing is at ss_100C_1v60 with ideal clocks and placement wires unless noted.
The final global route needs no tracks beyond the routing grid. The four edges
that remain are over the capacity less the layer adjustments, and the router
reports free tracks on every one of them. The congestion report ends with:

.. code-block:: text

   met1            429494        169571           39.48%             0 /  0 /  0
   met2            552149        285262           51.66%             0 /  1 /  1
   met3            413347        197464           47.77%             1 /  0 /  3
   met4            299298        121978           40.75%             0 /  0 /  0
   Total          1694288        774275           45.70%             1 /  1 /  4

Diagnosis
---------

With the first walls the bins put four fifths of the overflow in the walls, and
nearly all of it on the vertical layers:

.. code-block:: text

   Region                                  Free   Cells (%)  H    V     Share (%)
   north column line buffer | list         72k    48         4    3956  24.9
   macro edge                              0k                237  2543  17.5
   north column list | edge                46k    32         1    1613  10.1
   south column line buffer | list         99k    65         6    1412  8.9
   open                                    1314k  73         553  823   8.6
   north column line buffer | line buffer  17k    5          3    1211  7.6
   north column edge | line buffer         17k    2          3    1204  7.6

The 20 um channels beside the line-buffer columns were nearly empty of cells
and still overflowed, so their load was wires that pass through. Only one side
of the four active sides of a line-buffer column faced the band, the write
port of the lower macro. The lower read port, the upper write port and the
upper read port (about 110 nets a column) ran along the row channels to their
ends and then down the column channels to the band. The channels had been
sized for the pins on their own edges only, which is why lower utilization
(45% in an earlier trial) had not cleared them. The gaps between the line
buffers and the lists held 31k um2 of FIFO cells that had spilled out of the
band, and their wires crossed the walls as well. The picture showed the
overflow as solid bars in the column channels of the inner rows, between the
row channels and the band.

After the walls were fixed, the remaining overflow was in the band, spread in
single gcells over the FIFO and the merge-split block. Those gcells had a
capacity of 11 to 13 vertical tracks against 19 elsewhere, and they lay on the
met4 straps. A strap and its stacked vias to the rails take about a third of
the vertical tracks of the gcells they cross, and at a pitch of 54.28 um they
took about 8% of the band's vertical capacity. Horizontal overflow gathered in
the rows of the template pins, whose bus entered the band over 91 um.

Fixes
-----

* The outline is sized for the finished cell area. Placement grows the cell
  area by 3.5% over the floorplan's count (buffers of the timing-driven
  placement, less the synthesis buffers that it drops), and the clock tree
  adds 2 to 4%. Sizing for 56% of the finished area would need a growth of
  1.066, which puts the floorplan at 52.5%, outside the check's window of
  56 +/- 2%. We take 1.035, so the floorplan reads 54.1%, the placed design
  56.0% and the finished layout 57.1 to 58.3%. The first walls would have
  finished at 59.5 to 60.7%.
* The inner line buffer of each column is turned so that its read port faces
  the band (MX in the north, R0 in the south) and the outer one keeps its read
  port at the core-edge capture channel. The write ports of a lane's two
  macros then face each other across the row channel. Both macros take the
  same write bus, so it enters the wall once, and the hidden nets of a column
  fall from about 110 to 76.
* Each column channel is sized for the pins on its edges and for half the
  hidden nets of the columns on either side, at 0.5 um a net (about 1.35
  tracks a net on met2 and met4). The channel beside the west edge is 33.8 um,
  the one between the line-buffer columns 55.8 um and the gap to the lists
  95.7 um (north) and 102.6 um (south).
* Soft blockages keep cells out of the column channels, the row channels and
  a 20 um mouth in front of each column channel in the band. The south gap
  takes cells up to 60%, for the AHB slave at its pins.
* The cells of each macro wrapper, the capture registers among them, go into
  a region along the macro's read pins, beyond an 8 um pin-access strip. The
  region is three rows deep, enough for its cells at half density.
* The outer lists touch the core edge. Their port-1 edge carries two tied
  address pins and the clock, which are reached through the die margin near
  the east channel. This lowers the list walls by 21 um and gives the band
  about 28k um2.
* The template pins are spread every six tracks (274 um) instead of every two.
* The met4 straps are 108.56 um apart instead of 54.28 um, so half as many
  gcell columns lose tracks to them. Both grids were analyzed at the slow
  corner with an activity of 0.2 (209 mW), fed at the met5 strap ends. The
  worst IR drop rose from 18.3 mV (1.15%) to 20.9 mV (1.31%), and both grids
  connect every shape.
* The clock corridor at the north-east is 40 um. It also carries half of the
  north list's hidden nets, and the clock enters there from its corner pin.

Runs
----

Overflow is per layer, met1 / met2 / met3 / met4. Runs 1 to 5 ended with the
router's last resort of routing met3 and met4 off their tracks, so their
totals are lower than the grid would give. Run 3 routed on the tracks alone as
well, with 3,283, and run 4 with 131. From run 6 on no run needed it. Each run
adds its change to the run named in brackets.

=== ============================================================ ========== =================== ========================= ======= =======
Run Arrangement and change                                       Util. (%)  Core (um)           Overflow by layer         Total   WNS
=== ============================================================ ========== =================== ========================= ======= =======
0   First walls, earlier netlist                                 56.0/58.2  1831.26 x 2570.40   736/9340/585/5253         15,914  +0.46
1   First walls                                                  56.0/58.3  1853.34 x 2600.32   1708/10083/567/5419       17,777  -0.63
2   Outline for the finished area, column channels sized for     54.1/56.4  1867.60 x 2622.08   349/2516/187/1092         4,144   -0.16
    their through nets and capped at 25%, corridor 40 um (1)
3   Write ports face to face, capture regions (2)                54.1/56.2  1867.60 x 2622.08   56/119/33/41              249     -0.06
4   Column channels closed to cells with mouths, 0.5 um a net,   54.1/56.0  1867.60 x 2622.08   2/4/0/0                   6       +0.08
    row channels capped at 40% (3)
5   Layer adjustments read by the placer (4)                     54.1/56.0  1867.60 x 2622.08   1/6/1/1                   9       +0.34
--  Row channels capped at 25% (4)                               --         1867.60 x 2622.08   capture regions too small  --      --
6   Row channels closed but for the capture regions (4)          54.1/55.9  1867.60 x 2622.08   26/91/27/6                150     0.00
7   Capture regions sized for their cells, pin strips 8 um,      54.1/55.9  1867.60 x 2622.08   2/8/6/0                   16      -0.05
    south gap at 60% (6)
8   Layer adjustments read by the placer (7)                     54.1/55.9  1867.60 x 2622.08   6/13/0/1                  20      +0.02
9   Routability-driven placement asked for explicitly (7)        54.1/55.9  1867.60 x 2622.08   2/8/6/0                   16      -0.05
10  No timing repair in global placement (7)                     54.1/55.1  1867.60 x 2622.08   955/2229/1055/951         5,190   -0.03
11  Pin strips 6 um, mouths 12 um (7)                            54.1/56.0  1867.60 x 2622.08   0/12/8/2                  22      +0.19
12  Lower north gap at 25%, south gap at 75% (7)                 54.1/55.9  1867.60 x 2622.08   1/11/8/0                  20      -0.06
13  Routability aim at 0.9 of capacity (7)                       54.1/55.9  1867.60 x 2622.08   95/71/56/2                224     -0.09
14  Growth 1.037 (7)                                             54.1/55.8  1868.52 x 2622.08   0/30/5/2                  37      -0.08
15  Outer lists on the core edge (7)                             54.1/55.9  1867.60 x 2622.08   5/9/5/1                   20      +0.17
16  Density cap 0.80 in the routability passes (15)              54.1/55.9  1867.60 x 2622.08   31/57/82/5                175     +0.02
17  Density cap 0.84 in the routability passes (15)              54.1/55.9  1867.60 x 2622.08   5/14/7/1                  27      +0.01
18  Template pins every six tracks (15)                          54.1/56.0  1867.60 x 2622.08   0/11/2/0                  13      -0.08
19  Met4 straps 108.56 um apart (18), final                      54.1/56.0  1867.60 x 2622.08   0/1/3/0                   4       -0.09
20  Layer adjustments read by the placer (19)                    54.1/56.0  1867.60 x 2622.08   1/0/2/0                   3       +0.19
21  Grid vias on the routing tracks (19)                         54.1/56.0  1867.60 x 2622.08   0/3/0/0                   3       +0.19
=== ============================================================ ========== =================== ========================= ======= =======

Utilization is at the floorplan and after placement, by the plan's definition.
WNS is after placement at 10 ns. Run 0 is the state we started from, as
recorded in the table of runs.

Runs 7 to 21 sit between 3 and 37 and move by a few gcells with any change to
the placement. The changes that held across them are the ones kept (runs 15,
18 and 19). Reading the layer adjustments in the placer (runs 5, 8 and 20)
made no steady difference, so the placer still runs without them. Capping the
placer's density (runs 16 and 17) made the band worse. The placer packs the
FIFO at 80 to 90% in 50 um bins while the merge-split block stands at 40 to
60%, and that packing is its answer to the congestion it sees, not its cause.
Dropping the timing repair of global placement (run 10) saved 1.5% of area but
left the high-fanout FIFO nets unbuffered while the cells were spread. The
on-grid vias of run 21 were not kept, because their rules were not checked.

Other arrangements
------------------

We weighed macros at the long edges instead of walls, with each macro's
active sides opening to the logic. The west edge must keep about 550 um free
for the 805 pixel pins, so it holds four line buffers, the east edge four
lists or four line buffers, and the north and south edges between those
columns one macro each. That places ten of the twelve macros. The last two
must stand behind another macro, and their channels then open into the side
channels of the column next to them, which carry through nets as the walls
do. The macros are 54% of the core, so some macros stand two deep in any
arrangement, and the walls place the hidden ports where the channels can be
sized for them. We kept the walls.

Open points
-----------

* Detailed routing was not run. The router still finds 4.7% of the die above
  what detailed routing can fill, at most 114%, all of it in the band, where
  the cells stand at 75% of the room left to them.
* The clock tree was not built, so the finished utilization (57.1 to 58.3%)
  is an estimate. It is within the window only if the tree and its repair
  stay under about 3.6% of the cell area.
* The IR drop was checked with a uniform activity of 0.2, not the workload's.
* The inner line buffers face their write ports into the wall, toward the
  row channel that carries the lane's write bus, and their read ports to the
  band. The plan's floorplan section asks that the write port face the lanes'
  data and the read port a capture channel. We read the shared write bus in
  the row channel as the lanes' data and the band edge, where the capture
  registers stand in their regions, as the capture channel. The plan's
  sizing rule for channels (by the pins on each edge) also needs the hidden
  nets added for the column channels.
* The FIFO is 42% of the cell area and sets the band's density. A deeper FIFO
  would push the band past what routed here.
