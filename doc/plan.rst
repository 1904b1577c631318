Kawarau-CTG plan
================

The cluster template generator ``ctg`` builds the cluster map of a random
flowcell tile from the first five sequencing cycles. Registered,
background-corrected pixels arrive four per clock on an 800-bit AXI4-Stream,
in strips 1,024 pixels wide. The block finds 3x3 intensity maxima, refines
them to 1/16 pixel, merges or splits neighbouring candidates in a window of
slots, and sends one 64-bit template record per cluster on a 64-bit
AXI4-Stream. An AHB-Lite slave sets the thresholds and reads the counts.

It is one flat sky130hd level of about 85,000 cells and twelve SRAM macros.
The base revision is signed off at 100 MHz. Two steppings reach 104 MHz and
110 MHz by timing ECO rounds on the frozen routed database, and a compact
derivative lays out the same netlist at 65% utilization in a 5.0 mm2 die.

The ports, registers and exact function are in the interface specification
(doc/interface.rst). The units and their internal streams are in
doc/units.rst. This document gives the sizes, margins, clocking and
floorplan behind them.

Pipeline
--------

=== ========================== ===================================================================
#   Unit                       Work per clock
=== ========================== ===================================================================
1   ``ctg_pix_rx``             Registers the beat in a skid buffer, drives ``pix_tready`` from a
                               flop, captures the strip's thresholds at its start beat
2   ``ctg_lane`` x4            Sum, base calls, purities and signature of one pixel each
3   ``ctg_line_buffer``        Writes the 4 new entries, reads rows y-1 and y-2 of the same group
4   ``ctg_nms``                Maxima of centre row y-1 against its 8 neighbours, qualification
5   ``ctg_cand_fifo``          Up to 2 candidates a beat in, 1 item a clock out
6   ``ctg_subpixel``           Quadratic fit on x and y, one pipelined divider per axis
7   ``ctg_merge_split``        One candidate a clock against the slot window
8   ``ctg_tmpl_tx``            64-bit records on the template stream
=== ========================== ===================================================================

Throughput
~~~~~~~~~~

A row is 256 beats, and the block takes one beat a clock, so a strip row
takes 256 clocks when neither stream stalls. Three rules keep it there:

* A strip's last row is judged during the pass that brings in the next
  strip's first row, with that row masked. Back-to-back strips then cost the
  NMS no extra clocks. A pass of zeros runs on its own only while no beat is
  offered, which flushes the last strip of a stream.
* The zero pass writes nothing to the line buffers and keeps the last
  position that it judged. If a beat ends it early, the next strip's
  first-row pass makes only the judgements that are left, so every maximum
  is judged exactly once for any gap between strips.
* Merge-split has three separate exits a clock: one reload from the list, one
  write to the list and one template.

With N candidates in a row, the row needs 2N reloads, 2N list writes, N
templates and N decisions, each at most one a clock, plus a few clocks to
turn the banks round. Strips of any height with up to 110 scattered
candidates a row therefore pass without a stall at every accepted size, and
strips of 16 rows with up to 120 from 9 slots up; at 8 slots such a strip
stalls in about 6.5% of draws, for up to 45 clocks. At 120 a row the
list ports run at 94%, and a strip of 64 such rows can stall at any size,
for up to 200 clocks from 12 slots up and for up to 210, 280, 470 and 900
clocks at 11, 10, 9 and 8 slots. A strip of 64 rows of 115 stalls only at
8 slots, in nearly half the draws, for up to 130 clocks. Each bound lies
above every draw run and 4.5 standard deviations above the mean of the
draws, or of those that stalled where only some do (R68 to R71). The
design density is about 85 candidates in a 1,024-pixel row, which leaves
30% of the list bandwidth spare. Note that clusters drawn at one per 12 square pixels give only about
65 maxima a row in our pixel model, because close clusters share a maximum
or lose it to a brighter neighbour, so the workload draws about one cluster
per 7 square pixels to reach 85 candidates a row.

A strip's end costs merge-split about 2N clocks more, because the records of
its last two rows are reloaded and leave as templates before the next
strip's candidates are taken. The candidate FIFO hides the first boundaries
of a stream of back-to-back strips, and at 85 candidates a row it hides
every boundary, for strips of every height. At 110 a row it hides them for
strips of one row. For taller strips, once the FIFO has filled, the
boundaries stall the pixel stream for the clocks below, as a mean a
boundary over a stream's later boundaries, with the same bounds. Every row
holds exactly 110 maxima (R68 to R71). The stall falls unevenly: one strip
can take that of two boundaries, and the next none.

=================== ================ ================ ================
Strip height        8 slots          9 to 11 slots    12 to 28 slots
=================== ================ ================ ================
1 row               0 clocks         0 clocks         0 clocks
2 rows              55 to 70         55 to 70         55 to 70
4 rows              35 to 55         20 to 45         20 to 40
8 rows              0 to 30          0 to 10          0 to 10
16 rows             0 to 10          0 to 10          0 to 10
=================== ================ ================ ================

Denser rows, a clump larger than the window or a stalled
template stream stall the pixel stream through ``pix_tready``, and nothing
is lost.

Merge-split reach
~~~~~~~~~~~~~~~~~

A candidate at pixel column ``c`` has ``x`` between ``16c - 8`` and
``16c + 8``. A match needs ``|dx| < 32`` (2.0 pixels, strictly), so the
candidate can only reach records with ``16c - 40 < x < 16c + 40``, which is
three columns on either side with the subpixel offsets. In ``y``, a record can
be reached by a candidate of row ``r`` only if ``y > 16r - 40``. Records of
rows ``r - 1`` and ``r`` and most of row ``r - 2`` are reachable, and none of
row ``r - 3``, so the lists hold two rows.

* Reload. A record is loaded into the window once it lies within reach of a
  queued candidate, or of the column that the NMS has reached, and only while
  a slot is free beyond one for each candidate in the three decision stages
  and one for the candidate that enters them. Each of those candidates may
  need a slot of its own when it is decided. Loading ahead of the waiting
  candidate keeps the list port busy, and a record then waits in its slot
  until the candidates have passed it.
* Skip, in windows of fewer than 20 slots. Every list record not yet loaded
  lies beyond the reach of the candidates in the decision stages, because
  each entered only once its reach was loaded, and later candidates come at
  or after the last column queued. A record below the reach of that column
  and out of reach of every queued candidate is needed by none, so it takes
  no slot. It leaves at once as a template, or waits in a pass queue of four
  records for the write bank, which takes it once no slot holds a record of
  lower ``x`` for the bank and the retirement bound has passed it. With the
  queue full or the template output busy, the record is loaded into a slot.
* Drain, in the same windows. Records for the write bank leave the slots two
  a clock, lowest ``x`` first, into a write stage of eight records that the
  write port empties one a clock, and the pass head follows them once no
  slot record below it is ready. A reload or a candidate entering the
  decision stages counts the slots that retire at the same edge as free,
  and a reload with no spare free slot is written into one of them, because
  a load wins over a retirement in the slot.
* The skip and the drain keep the window for the records that candidates
  can reach. Without them, 8 to 12 slots stalled strips of 64 rows of 110
  and of 16 rows of 120 (R46, R55). Windows of 20 slots and more pass the
  same strips without them, and at 20 slots the skip alone would cost 1.5%
  of the cells, which the outline has no room for (R50), so they are built
  without them.
* Retirement. A record leaves the window once ``x <= 16c - 40`` for the
  oldest undecided candidate. It goes to the write bank if the next row can
  still reach it (``y > 16r - 24``), and otherwise leaves as a template.
  Everything that enters the window lies above the retirement bound, so
  taking the lowest ``x`` each clock keeps the write bank in column order.
* Window occupancy. The records that a candidate can reach lie within two
  columns of it, in rows ``r - 2`` to ``r``. Because no two maxima touch, a
  3-row by 5-column block holds at most six. With the four slots kept for
  candidates, the window needs ten slots for one such block, and at 110
  scattered candidates a row about two more for the list records between
  the candidates' reaches, and more for records that wait to leave.
* Bank size. Two adjacent rows hold at most 512 maxima, because maxima in
  adjacent rows may not share or neighbour a column. A bank of 512 records
  never overflows.

Thresholds and strips
~~~~~~~~~~~~~~~~~~~~~

Software writes the thresholds over AHB-Lite. Each write sends the whole set
of four to the ``clk`` domain by a request and acknowledge handshake, where
it becomes the pending set. ``ctg_pix_rx`` copies the pending set when it
accepts a start-of-strip beat, and the copy travels with the strip. The NMS
judges each centre row with the set of that row's strip, and merge-split
takes the strip's radius and agreement count from the strip-start item that
precedes its first candidate. A strip's templates therefore depend only on
the thresholds in force at its start beat, however the streams stall.

After ``rst_n`` ends, ``pix_tready`` stays low until one complete threshold
set has arrived from the ``hclk`` side, so the first strip never runs with
thresholds that were never loaded, whichever reset ends first.

Timing budgets
--------------

=============================== ============================================================
Path                            Budget at ss_100C_1v60, 10 ns
=============================== ============================================================
Pixel input to first register   10 - 3.8 (outside) - 0.3 (uncertainty) = 5.9 ns
``pix_tready`` from its flop    5.9 ns
Template ports                  10 - 4.8 - 0.3 = 4.9 ns
AHB-Lite ports                  20 - 9 - 0.6 = 10.4 ns
SRAM read data to capture flop  about half a period: data appears about 0.5 ns after the
                                falling edge, so the capture flop sits at the read pins
Merge-split decision loop       8.3 ns derated data arrival on the scanned netlist, so that
                                it also closes at 9.615 ns
=============================== ============================================================

The decision loop cannot be pipelined, because each candidate must see the
slot update of the one before it. We keep it short by comparing ahead:
candidate n+1 is compared with every slot, and with candidate n, in the clock
in which n is decided. The loop then only replaces the one stale row and
column of the results, for the slot that n wrote, finds the winner from a
precomputed nearer-than matrix with a wide AND, and writes. Slot records take
their write enable as a data mux, not through a clock gate, whose enable
setup would cost the loop.

Clocks, resets and modes
------------------------

=========== ============ ================ ================== ===========================
Clock       Port         Mode ``func``    Mode ``shift``     Uncertainty setup / hold
=========== ============ ================ ================== ===========================
``clk``     ``clk``      10.0 ns          40 ns              0.30 / 0.05 ns (shift 1.20)
``hclk``    ``hclk``     20 ns, async.    40 ns              0.60 / 0.05 ns (shift 1.20)
=========== ============ ================ ================== ===========================

The 104 MHz stepping runs ``clk`` at 9.615 ns and the 110 MHz stepping at
9.091 ns. Both keep 0.30 ns of setup uncertainty, because they include the
base limits. That is 12 ps and 27 ps above 3% of their periods.
Corners are ss_100C_1v60 (setup), ff_n40C_1v95 (hold) and tt_025C_1v80
(power and IR drop), with 5% OCV on cells and nets and 10% on the SRAMs,
whose models are typical only. Figures that rest on those models
are estimates.

``rst_n`` is asynchronous at the pin. Its assertion and its release both
pass through the reset synchronizer, so the ``clk`` domain enters and leaves
reset on a clock edge and the stream ports never change between edges.
``hresetn`` resets the ``hclk`` domain directly, because AHB-Lite already
releases it on an ``hclk`` edge, and it is timed against ``hclk`` with the
AHB-Lite budget. Only its copy toward ``clk`` is synchronized. Crossings are
bounded at 10 ns with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1,
and both clocks come from the tester at 25 MHz. The sky130 scan flops and
``sky130_fd_sc_hd__sdlclkp`` clock gates (test enable on ``scan_en``) give
full scan. Sixteen chains never mix clock domains, so no lockup latches are
needed, and no chain ends on a synchronizer's first stage. ``test_mode``
holds the synchronized resets released.

Memories
--------

============================ ===== =================== =====================================
Macro                        Count Use                 Organization
============================ ===== =================== =====================================
sky130_sram_1kbyte_1rw1r     8     Line buffers        Lane k owns the two macros of column
_32x256_8                                              group k, one for each row bank; port 0
                                                       writes, port 1 reads
sky130_sram_2kbyte_1rw1r     4     Candidate lists     Two banks of 512 64-bit records, each
_32x512_8                                              bank a low and a high word macro, port
                                                       0 only
============================ ===== =================== =====================================

The line-buffer entry is 32 bits (15-bit sum, 10-bit signature, 7-bit
purity), which fills 2 rows of 1,024 pixels in the eight 256x32 macros
exactly. A write to a macro trails the read of the same address by at least
one clock, because the two ports must never meet on one address in one
clock. The twelve macros are 2.66 mm2 together.

Power
-----

Met1 rails, met4 vertical straps between the macros and met5 horizontal
straps over the whole core. Met4 straps stop at each macro's halo, because
the macros obstruct met4 and carry met4 signal pins. The met5 straps cross
the macros and drop vias onto their met4 supply rings. Signals use met1 to
met4 only. The grid is fed at the met5 strap ends on the west and east edges,
where the chip's grid joins the block. Static IR drop is held to 3% of 1.8 V
per rail at the typical corner with the workload's activity, with each
256x32 macro at 6 mW and each 512x32 at 9 mW.

Floorplan
---------

Utilization is the standard-cell area (taps, tree and repair buffers
included, fill and decap excluded) over the core area less the macro area,
and it is 56% for the finished layout. Our own check measures it at the
floorplan and on the finished layout, because sign-off's figure counts the
macros, and holds the finished figure within one point of 56%.

The outline is derived from measured growth. The synthesized cells with
their scan twins are 1.188 mm2 and the taps 0.043 mm2, 1.231 mm2 at the
floorplan. Port and repair buffers, the clock tree and hold buffers then
grow that area on the way to the finished layout. R12 measured a growth of
1.219, so the free core is 1.231 x 1.219 / 0.56 = 2.66 mm2, and with the
twelve macros (2.664 mm2) the core is 5.327 mm2: 1948.6 x 2733.6 um in a
1968.8 x 2755.4 um die (5.425 mm2, within the 5.45 mm2 goal) with core
margins of 10.12 and 10.88 um. The floorplan then stands at 46.2%, and the
finished layout of R19 at 56.96% (a growth of 1.232).

The window has 20 slots against the planned 24, a miss that stays open.
Trial synthesis (R01) gave 92,312 cells at 24 slots against 86,337 at 20,
with 0.054 mm2 more cell area and 548 more flops. On the derivation above,
24 slots need about 1.29 mm2 at the floorplan, a free core of
1.29 x 1.219 / 0.56 = 2.80 mm2 and a core of 5.47 mm2, which gives a die of
about 5.57 mm2, past the 5.45 mm2 goal. Every level therefore keeps 20 slots.

The largest outline within the goal is sized for 1.229. On it the clock
tree missed its insertion or skew limit at ss in ten of eleven trials (R17,
R18), while on the outline for 1.219 it met both in R16 and R19 (4.25 ns
and 0.55 ns in R19). We keep the smaller outline. Note that the tree's
insertion moves by up to 0.6 ns between outlines a few microns apart, so
the margin of 0.25 ns is not a robust one.

* The macros stand in walls along the north and south edges, two macros
  deep. Each wall holds two columns of line buffers at the west (lanes 0 and 1
  north, 2 and 3 south) and one column of candidate-list macros at the east.
  The north-east corner keeps a 40 um corridor for the clock. The middle band
  (929 um high) carries the data flow from west to east: input and lanes at
  the west edge, then NMS, FIFO and subpixel, the merge-split block and the
  template output at the east edge. The AHB-Lite slave sits in the south gap
  at its pins.
* The outer line buffer of a column keeps its read port at a capture channel
  on the core edge. The inner one is turned so that its read port faces the
  band. The write ports of a lane's two macros then face each other across the
  row channel and share one write bus. The capture registers stand in a
  region along each macro's read pins.
* Column channels are sized by the floorplan script for the pins on their
  edges and for the nets that pass them to the outer macros, at 0.5 um a net:
  33.8 um at the west edge, 55.8 um between the line-buffer columns and 58 um
  needed between line buffers and lists, where the walls leave 177 to 184 um.
  Soft blockages keep cells out of each macro's halo.
* Orientations are R0, MX, MY or R180 only, because the macros' met4 supply
  rings must cross the met5 straps. The outer lists touch the core edge,
  whose port-1 side carries only tied pins.
* Pins: the pixel stream on the west edge, templates on the east edge,
  AHB-Lite, scan, ``test_mode`` and ``rst_n`` on the south edge, and ``clk``
  at the north-east corner.

The band holds every unit but the AHB-Lite slave, so its cells stand at 65%
of its room at the floorplan and about 75% after the repair, against 56% for
the core. Global routing before detailed routing therefore still overflows
(R19: 254 tracks on 233 edges, all with free tracks), and the router ends
without a marker. The overflow lies in the FIFO's part of the band, mostly
on gcell columns under met4 straps, whose via stacks take horizontal
tracks, and 30 to 50% of the nets on those edges are clock nets of the FIFO
row gates, whose registers lie spread along the row's bit columns. The
flow removed three causes, each shown on the same placement (runs/): the
clock-gate copies, an incremental global route after repair that kept the
overflow of untouched routes, and a 10% reduction on met3 and met4. The
router's last overflow still moves from 31 to 254 tracks between layouts
that differ only in their repair buffers, because it ends its rounds early.

Clock tree
----------

``clk`` enters at the north-east corner, and the heavy loads (input, lanes,
line buffers, NMS, FIFO) stand in the west half of the band, up to about
3 mm of Manhattan path from the pin. The SRAM clock pins sit on the same
tree as the registers, and ``hclk`` has its own small tree at the AHB-Lite
slave. Our own clock report measures, at every corner and over every sink,
the insertion delay (at most 4.5 ns), the skew (at most 0.6 ns) and the
spread of the port registers about their clock's mean arrival (within
0.25 ns), because the neighbours exchange data with the block
system-synchronously.

The tree builder builds the whole tree from the pin with a skew bound of
0.3 ns, a sink slew aim of 0.18 ns at ss, large clock buffers and inverters
only, and sink clusters of up to 32 registers over 150 um. In R19 it has
5,642 buffers and 15 levels. In R17 the path to the latest register ran
through ten levels of trunk and branches (3.2 ns at ss), a FIFO row gate
(0.34 ns) and three levels below the gate, because a row gate's 25
registers lie spread along the row's bit columns. The finished layout of
R19 meets every limit at every corner:

========== ========= ======== ===========
Corner     Insertion Skew     Port spread
========== ========= ======== ===========
ss         4.247 ns  0.551 ns -0.163 ns
tt         2.362 ns  0.302 ns -0.080 ns
ff         1.566 ns  0.181 ns +0.048 ns
========== ========= ======== ===========

* Clock gates are not copied. The copies added clock nets across the FIFO,
  and on the outline for 1.219 they missed the insertion limit (R13,
  4.705 ns) where the same netlist without them met it (4.017 ns).
* The builder's own clusters missed insertion and skew (4.66 and 0.62 ns),
  and clusters of 32 over 150 um met both on the same placement (R16).
* The clock nets keep the default rule. Twice the spacing on the tree's
  upper levels survived repair and routed clean, but it quadrupled the
  overflow before detailed routing (R15), so it is not used.
* A scripted trunk from the pin toward the centroid of the west loads was
  tried early and gave 7.25 ns of insertion and 2.5 ns of skew, because the
  builder does not balance the clock-gated branches once their nets are
  named to it.

RTL freeze
----------

The RTL is frozen at commit c28bc32; its last RTL change is c9d3a5d (the
candidate FIFO's registered head entry and four clock gates a storage row).
From here an RTL change needs a reason from a report, a review finding or a
failing test, given in its commit.

The failing bench run with malformed streams was such a reason: commit
43dc5af frames rows by the block's own beat count and judges a mid-strip cut
as the interface specification states.

Base freeze
-----------

The 100 MHz base is frozen at commit 4d72ce8. Its ``make`` rebuilds the
database that passed sign-off in run R19, and the 104 MHz stepping starts
from that database. From here the base's RTL, constraints and flow change
only with a reason from a report, a review or a failing test, given in the
commit.

Timing ECO of the 104 MHz stepping
----------------------------------

The stepping ``ctg_104`` runs ``clk`` at 9.615 ns on the frozen routed
database of the 100 MHz base, built from commit 4d72ce8. It is closed by
timing-ECO rounds, so that its logic, clock tree, pins, outline and power
grid are those of the base. Its constraints are the func ones with the
shorter period, and every port budget stays in ns. Sign-off judges it with a
configuration of its own, which compares the final layout with the frozen
database and runs the power workload at 9.615 ns.

Rounds
~~~~~~

Round 0 is a copy of the frozen database with its views. Each later round
starts from the database of the round before and from sign-off's own
extraction of it at ss and ff, repairs setup at ss where it is short, then
hold at ff where it is missed, and is placed, routed, filled, streamed and
written out as the base is. A round may only resize cells, move cells and
add buffers on data nets. We hold the rest as follows:

* No flop is added or removed, and a resized flop stays a flop.
* Clock nets and the cells that drive them keep their cells, sizes, places
  and sinks. The router may still move their wires.
* Macros, pins and the supply wires do not change.
* Cells that a round leaves alone are locked while the new, resized and
  moved ones are legalized, and only nets on their pins are routed again.

Our own check compares each round with the frozen database and with the
round before, and fails on any breach of these rules or of the limit below.
It refuses a copy of the last round with one macro shifted by a site and the
clock root buffer a size smaller. The finished netlist of each round is
proved equal to the frozen finished netlist, with scan chains and clock
tree, and to the RTL in mission mode. Both proofs were seen to fail on a
copy with one clock gate's enable moved to another net.

Touched instances
~~~~~~~~~~~~~~~~~

The count is taken against the instances of the frozen finished netlist,
which is the netlist of the hand-off views: fill, decap and tap cells are
left out, and macros, clock-tree cells, diodes and the base's repair and
hold buffers are counted. An instance counts once, in the first kind that
fits it:

============ ==============================================================
Kind         Instance
============ ==============================================================
Added        Its name is not in the frozen database (a buffer of a round)
Resized      Same name, another cell
Moved        Same name and cell, another origin or orientation
============ ==============================================================

All rounds together may touch at most 4% of the frozen count. Fill and
decap that the finish places again do not count, and a removed instance is
a breach in itself. The frozen base holds 120,977 such instances (120,794
cells, 171 antenna diodes and 12 macros), which allows 4,839.

The frozen base at 9.615 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ends are classed by their path, in this order: a port at either end, an SRAM
as the start, the candidate FIFO at either end, the merge-split block at
both ends (the decision loop), and all others. Setup is judged at ss and
hold at ff, both in ``func`` and ``shift``. On sign-off's extraction of the
frozen database (R20), no end misses either check:

==================== ============== ================ ==============================
Class                Setup at ss    Hold at ff       Nearest setup end
==================== ============== ================ ==============================
FIFO                 +0.340 ns      +0.027 ns        row clock gate enable
Decision loop        +0.552 ns      +0.060 ns        ``a_record`` to ``a_match``
Other                +0.586 ns      +0.027 ns        line-buffer SRAM ``csb1``
Ports                +0.694 ns      +0.013 ns        ``pix_tuser[0]`` to its gate
SRAM read            over +0.8 ns   over +0.1 ns     --
==================== ============== ================ ==============================

Setup in ``shift`` has over 4.8 ns, and hold is the same in both modes.
Setup needs no repair, because the base flow already times the decision loop
at 9.615 ns during placement and no other class comes within 0.34 ns. We
therefore do not tune the base flow for the stepping.

Hold does not depend on the period, and the base signs off at 100 MHz with
the same 13 ps. We still repair it to 0.03 ns at ff, only at the ends that
miss that margin, because the lowest ends are scan inputs whose outside
delay is the tester's and not a measured figure. Without the restriction to
missed ends the repair would also pad ends that meet hold narrowly: on an
earlier base that was 525 buffers for 701 ends, each of them a touched
instance.

One round was enough (R20). It added five hold buffers and made one port
buffer smaller, six instances in all (0.005%), and left setup where it was:

=============================== =============== ===============
Figure (sign-off's extraction)  Frozen base     Round 1
=============================== =============== ===============
Setup WNS, func, ss             +0.340 ns       +0.340 ns
Setup WNS, shift, ss            +4.884 ns       +4.884 ns
Hold WNS, func and shift, ff    +0.013 ns       +0.031 ns
TNS, setup and hold             0               0
=============================== =============== ===============

Note that the layout constraints, which leave ``scan_en`` and
``test_mode`` free, give -0.194 ns at ss in the round's own session, from
``scan_en`` to the test enable of two FIFO row gates. That path exists in
neither mode that sign-off judges, because ``func`` holds ``scan_en`` at 0
and ``shift`` runs at 40 ns, so the round leaves it.

The whole sign-off of round 1 (R20) passed every check but power and ir,
which stopped on the form of the configuration's workload. Written as
plusargs alone, both passed on their own (297.99 mW, 0.663% drop), so the
stepping waits for a whole run that passes.

``make eco-signoff`` runs the rounds, the whole sign-off of the last round,
and then our own checks on it: the ECO check and its refusal of the broken
copy, the clock report at every corner, both netlist proofs, the scan shift
and the reset check. The ECO stage serves every stepping: ``STEPPING`` names
it (``ctg_104`` by default), eco/STEPPING/stepping.mk gives its period,
constraints and rounds, and eco/STEPPING/roundN.tcl the edits of each round.
``make signoff`` runs ``eco-signoff`` for each stepping as a level of its
own, once the base's layout is built, beside or after the base's own
sign-off.

Timing ECO of the 110 MHz stepping
----------------------------------

The stepping ``ctg_110`` runs ``clk`` at 9.091 ns on the same frozen
database, under the same rules and limit, and with the same checks as the
104 MHz stepping. Its rounds start from a copy of the frozen base in a build
folder of their own, so that the 4% are counted against the frozen netlist
for this stepping alone and no 104 MHz round stands in its history. Its
constraints are the func ones at 9.091 ns (``ctg_func_110.sdc``), every port
budget stays in ns, and the power workload runs at 9.091 ns. The sign-off
configurations of the three revisions share one file for what they have in
common, the feed points among them, and the two steppings another for the
frozen base and the files of a round.

The frozen base at 9.091 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 0.524 ns shorter than at 104 MHz, so the ends that kept less
than that at 9.615 ns come short or close. Ends are classed as before, with
the SRAM class taking an SRAM at either end and the FIFO class only the
enables of its row gates. On sign-off's extraction of the frozen database,
at 9.615 ns in R20 and at 9.091 ns in R24:

==================== ============== ============== ==================================
Class                9.615 ns (R20) 9.091 ns (R24) Worst end at 9.091 ns
==================== ============== ============== ==================================
FIFO row gate        +0.340 ns      -0.184 ns      ``write_bank`` to row 26's gate
Decision loop        +0.552 ns      +0.028 ns      ``a_record`` to ``a_match``
SRAM                 +0.586 ns      +0.062 ns      ``zero_position`` to a ``csb1``
Other                --             +0.094 ns      FIFO head sum to the divisor
Ports                +0.694 ns      +0.170 ns      ``pix_tuser[0]`` to its gate
==================== ============== ============== ==================================

R20 counted the ``csb1`` end as other and gave only the nearest end of each
class.

Only one end misses. The row gates are clocked about 1.5 ns earlier than the
flops that drive their enables, and the worst of them is reached through a
detour of the base's repair tree with two weak buffers on it. The decision
loop is limited by a ripple carry of five full adders in the distance
compare (3.85 ns of 8.25 ns), whose structure the frozen netlist keeps, so
only its cells' sizes and places are free.

Rounds at 110 MHz
~~~~~~~~~~~~~~~~~

A round repairs setup at ss first, with the test ports held at 0 as in
``func``, because the layout constraints leave ``scan_en`` free and would
otherwise send the repair after a path from ``scan_en`` to the row gates'
test enables that no sign-off mode has. It then repairs hold at ff as the
104 MHz round does. The setup repair is the ECO stage's hook, which may
size, move and buffer data cells but neither restructures logic nor places
the die again, and its margin is 0.1 ns over the estimates, to allow for the
rerouted nets' extraction.

Round 1 (R24) closed every class. It resized 41 cells and added five hold
buffers, 46 instances in all (0.038%, against the specification's 4%, or
4,839), and took setup at ss from -0.184 to +0.058 ns, with the decision loop now the limit
and the row gate at +0.302 ns. Hold at ff is +0.031 ns. No second round was
needed. The record is runs/r24_eco_110.rst.

Compact derivative
------------------

``ctg_compact`` is the frozen RTL and synthesized netlist of the base
(89,492 cells at ``SLOTS`` = 20) in a smaller outline at 65% utilization,
for a chip that needs area back. It keeps the base's clocks, modes,
constraints, pin edges, layers, grid structure and limits, and its die must
stay within 5.12 mm2. Only the outline, the arrangement and the clock
structure change. ``make LEVEL=ctg_compact`` builds it in build/ctg_compact
from the base's netlist, with flow/ctg_compact.tcl read after the base's
settings, and signoff/ctg_compact.toml judges it. The base and its two
steppings rebuild unchanged.

Outline
~~~~~~~

The first layout (R28) used the base's growth of 1.232 and finished at
63.45%, because its cells grew only 1.196 times from the floorplan. The
outline is therefore sized for 1.196. The netlist's cells with their scan
twins and the taps are 1.224 mm2 at the floorplan, so the free core is
1.224 x 1.196 / 0.65 = 2.25 mm2, and with the twelve macros (2.664 mm2)
the core is 4.907 mm2: 1869.4 x 2624.8 um in a 1889.7 x 2646.6 um die
(5.001 mm2, 6.2% less than the base) with the base's core margins. The
floorplan then stands at 54.6%, and the finished layout of R32 at 65.73%.
Our own check holds the finished figure between 64.5 and 66%, because at
64% the die would break its limit.

Arrangement
~~~~~~~~~~~

The walls of the base keep their height, so the band between them is 826 um
high, 103 um less than the base's, and its cells stand at 76% of its room
at the floorplan against 65% in the base. We tried three ways to move about
0.17 mm2 of band logic into the walls' free rows (runs/r28_compact_layout.rst):

* the FIFO's last rows in the column channels north and south of the FIFO,
  which missed setup by 4 ns on the read mux;
* the subpixel unit in the north gap, which took the vertical tracks of the
  wall's through nets and overflowed global routing there;
* cells let into every wall channel at 40% density, which overflowed global
  routing by 1,273 tracks.

The walls' free rows are channels of 24 to 95 um whose tracks their own
through nets need, and the units that could stand there have wide ports. So
the arrangement is the base's, with one change: each list bank's wrapper
stands in a fence over the row channel between its two macros. The band
then reads 68 to 96% in slices of 300 um after repair, against the aim of
about 75%, and that miss stays open. The layout still routes with at most
one track of overflow ahead of detailed routing, where the base's overflowed
by 254, because the FIFO row gates' clock nets no longer cross the FIFO.

================================== ============ ==============================
Region at the floorplan (R32)      Use (%)      Contents
================================== ============ ==============================
Middle band                        75.7         every unit but those below
South gap                          88.5         AHB-Lite slave at its pins
Capture regions                    42.1         line-buffer capture registers
North list rows                    9.5          wrapper of list bank 0
South list rows                    9.2          wrapper of list bank 1
================================== ============ ==============================

Channels are sized by the floorplan script as in the base: 33.8 um at the
west edge, 55.8 um between the line-buffer columns, 58 um needed between
line buffers and lists (the walls leave 108 and 115 um), 39.5 um for the
line-buffer write rows, 33.5 um for their capture rows at the core edge,
64.2 um between the list macros and 40 um for the clock corridor.

Each FIFO row gate's registers stand together. Global placement weighs the
512 gates' clock nets eight times, which brings a gate's registers from 119
x 93 um to 6 x 19 um r.m.s. about their centroid without lengthening the
FIFO's bit lines. Drawing them together by hand after placement failed,
because every gate's centroid lies near the middle of the FIFO.

Pins and grid
~~~~~~~~~~~~~

The edges are the base's. The 805 pixel pins stand on the west edge of the
band, on met3, from y = 915.6 to 1733.0 um (1.02 um apart on average), so
that no wall's west channel has to bring them to the band. Templates stand
on the east edge, AHB-Lite, scan, ``test_mode`` and ``rst_n`` on the south
edge, and ``clk`` at the north-east corner. The grid keeps the base's
structure and pitch: met1 rails, met4 straps 108.56 um apart between the
macros, met5 straps 54.4 um apart over everything, fed at their ends on the
west and east edges (194 feed points).

Clock structure
~~~~~~~~~~~~~~~

A trunk of four ``clkinv_16`` runs from the pin down the corridor at the
north-east corner and west across the band to a root at the centroid of the
27,901 ``clk`` sinks, one cell at the pin and one every 790 um or less. Its
nets take a rule of twice the width and spacing on met3 and met4, and the
tree builder builds below the root with leaf clusters of up to 48 sinks
over 200 um. The stage checks the trunk's delay at ss against its budget
before routing.

================= ========== ========== ==========
Figure at ss      Budget     Limit      R32
================= ========== ========== ==========
Trunk, at CTS     1.3 ns     --         1.223 ns
Trunk, routed     1.3 ns     --         1.370 ns
Below the root    2.7 ns     --         2.850 ns
Insertion         4.0 ns     4.5 ns     4.220 ns
Skew              0.45 ns    0.6 ns     0.386 ns
Port spread       --         0.25 ns    +0.161 ns
================= ========== ========== ==========

The limits hold at every corner. The trunk meets its budget at CTS and
takes 0.15 ns more on extracted wires, because the wider rule adds
capacitance where resistance hardly counts on these lengths. The tree below
the root balances the far corners of the walls against the FIFO row gates
and misses its share by 0.15 ns. Insertion therefore keeps 0.28 ns to the
limit, not the 0.5 ns that the budgets aimed at. The ports stay timed from
their clock's mean arrival, so the chip balances its clock to this block's
insertion, which the integration notes give at each corner. An outline
5.5 um wider and 5.4 um taller moved insertion by 0.064 ns and skew by
0.018 ns at ss (R31).

Revision B: spare cells and a metal-only change
-----------------------------------------------

Revisions A0 (``ctg`` and its steppings) and the compact derivative have no
spare cell, so a change after their base layers would need every mask
again. Revision B therefore lays out the base's frozen netlist once more,
with spares, as ``ctg_b0`` (B0), and makes a functional change on it in
metal alone as ``ctg_b1`` (B1). The base's RTL, netlist, constraints and
scripts stay as they are, and the four released levels rebuild unchanged.
``make LEVEL=ctg_b0`` builds B0 with flow/ctg_b0.tcl read after the base's
settings, and ``make b1-eco`` builds B1 from copies of B0's finished files.

Base layers
~~~~~~~~~~~

B0 keeps the base's outline, core, rows, macros, pins, grid and 202 feed
points, so that it drops into the chip where A0 stands. Its sign-off
configuration freezes ports, pins, pin order and outline against A0's
finished layout. It differs from A0 in three ways.

* Spare cells. A group holds a ``conb_1``, whose outputs tie every spare
  input, NAND2, NOR2, AND2, OR2, an inverter, a ``buf_1``, a ``buf_8``,
  MUX2, XOR2, XNOR2, AOI21, OAI21 and two ``sdfrtp_1``, 15 cells in all.
  The groups stand on a grid of 163 um from the core's corner, the square
  root of the rows' 2.56 mm2 over 96 groups, one at the centre of the rows
  of each square that holds at least a tenth of its area in rows. The
  walls' channels are narrower than a pitch, so 159 squares take a group:
  2,385 cells of 23,475 um2 (0.88 points of utilization), where 96 groups
  would have been 1.5% of the netlist's cells. Every point of the rows has
  a group within 116 um, 99% within 104 um. The script places them after
  the tie-cell repair and before legalization, so that neither the tie
  repair nor the scan stitcher takes them. The combinational spares and the
  tie nets are kept from repair. The spare flops are clocked by ``clk`` from
  the start, so that the tree builder includes them and a change that uses
  one touches no clock net, and their D, SCD and SCE inputs are tied low and
  RESET_B high.
* The clock structure of the compact derivative: the placed trunk with its
  rule of twice the width and spacing, the FIFO row gates' registers placed
  together, and leaf clusters of 48 sinks over 200 um. The base's path from
  the pin to the sinks' centroid is about 2,505 um, and a trunk pitch of
  900 um keeps it at four ``clkinv_16``.
* Hold margins of 0.08 ns after the tree and at global route and 0.06 ns on
  extracted wires, in place of 0.05, 0.05 and 0.03 ns, so that hold at ff
  keeps at least 25 ps beyond the 50 ps uncertainty. A metal-only change
  can add no hold buffer outside the spares, and its new wires change the
  coupling of their neighbours.

The chip's clock spine is balanced to A0's mean ``clk`` arrival (3.913,
2.185 and 1.465 ns at ss, tt and ff), from which every port budget counts,
so B0's mean must lie within 0.1 ns of it at each corner, with the port
spread within 0.25 ns. Our clock report holds the level to that reference.
The budgets at ss come from the first B0 layout at CTS (1.245 ns to the
root, 2.719 ns below it) with the derivative's growth from CTS to the
finished layout (0.122 and 0.144 ns), rounded up to 50 ps:

================= ========== ========== ============
Figure at ss      Budget     Limit      B0 (R43)
================= ========== ========== ============
Trunk, routed     1.4 ns     --         1.269 ns
Below the root    2.9 ns     --         2.761 ns
Insertion         4.3 ns     4.5 ns     4.030 ns
Skew              0.45 ns    0.6 ns     0.326 ns
Mean arrival      3.913 ns   +/-0.1 ns  3.854 ns
Port spread       --         0.25 ns    +0.136 ns
================= ========== ========== ============

The mean is not robust, though. The same layout with the spare grid moved
half a pitch put it at 4.078 ns, and layouts that differed only in the
spares' cells or flops moved it by about 0.2 ns either way. This stays
open (runs/r39_revision_b.rst).

Metal-only change
~~~~~~~~~~~~~~~~~

B1 has two functional changes, and no other. ``ID`` reads 0x43544702, and
``EDGE`` counts each template record taken with its edge flag set, on the
same edge as ``TEMPLATES`` (doc/interface.rst). The RTL, model and
testbench changes stand as patches in eco/ctg_b1 that ``make b1-source``
applies to a copy. In the RTL the edge flag of the output register is
registered alone, and ``EDGE`` counts ``event_template`` AND that register,
in place of the two-bit ``event_edge`` of the NMS unit. A register of the
whole event (taken, sum not zero, bit 63 set) would have to tap
``event_template``'s D signal, which no spare stands near enough to take
within the slew limit (design review CR4). ``ID`` is two bits of the read
mux.

The ECO script (eco/ctg_b1/eco.tcl) works on B0's routed database:

* It finds the changed logic by its registers and the read mux's decode,
  and takes the free spares nearest it: AND2 and XOR2 gates for ``ID``, a
  spare flop and an AND2 beside ``event_template`` for ``EDGE``, and
  ``buf_8`` spares to carry a signal further than a small cell drives. The
  counter's inputs from ``event_edge[0]`` take the new event, those from
  ``event_edge[1]`` are tied low, and the NMS unit's dead logic stays.
* The used spare flop joins the chain of the nearest ``clk`` scan flop
  (chains 0 to 14), just ahead of it, so that the block stays full scan and
  no chain mixes ``clk`` with ``hclk`` (DR24).
* No cell is added, removed, moved or resized. Every net whose pins change
  is routed again on met1 to met3 in a session of its own, from the DEF,
  with every other net held as special wiring, and its wiring is spliced
  into the patched DEF. A net that already has met4 wiring is never
  changed, and a copy of its signal is taken instead. Antennas are cured by
  metal bridges only.

So the cells, their places, the fill, the grid and every other net's
wiring are B0's, and met4, via4 and met5 do not change. B1's sign-off
configuration names the patched copy's design file, freezes ports, pins,
outline and base layers against B0's finished layout and holds met4, via4
and met5. Its netlist is proved against the netlist synthesized from the
patched RTL and against the patched RTL.
