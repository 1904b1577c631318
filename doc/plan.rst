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
The base revision is signed off at 100 MHz. The next stepping reaches 104 MHz
by timing ECO rounds on the frozen routed database.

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
  strip's first row, with that row masked. Back-to-back strips then cost no
  extra clocks. A pass of zeros runs on its own only while no beat is
  offered, which flushes the last strip of a stream.
* The zero pass writes nothing to the line buffers and keeps the last
  position that it judged. If a beat ends it early, the next strip's
  first-row pass makes only the judgements that are left, so every maximum
  is judged exactly once for any gap between strips.
* Merge-split has three separate exits a clock: one reload from the list, one
  write to the list and one template.

With N candidates in a row, the row needs 2N reloads, 2N list writes, N
templates and N decisions, each at most one a clock, plus a few clocks to
turn the banks round. Rows of up to about 120 candidates therefore pass
without a stall. The design density is about 85 candidates in a 1,024-pixel
row, which leaves 30% of the list bandwidth spare. Note that clusters drawn
at one per 12 square pixels give only about 65 maxima a row in our pixel
model, because close clusters share a maximum or lose it to a brighter
neighbour, so the workload draws about one cluster per 7 square pixels to
reach 85 candidates a row. Denser rows, a clump larger than the window or a stalled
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

* Reload. A record is loaded into the window only while it lies within reach
  of the oldest undecided candidate, or of the column that the NMS has
  reached when none is queued, and only while two slots are free. One slot
  then always stays free for the waiting candidate.
* Retirement. A record leaves the window once ``x <= 16c - 40`` for the
  oldest undecided candidate. It goes to the write bank if the next row can
  still reach it (``y > 16r - 24``), and otherwise leaves as a template.
  Everything that enters the window lies above the retirement bound, so
  taking the lowest ``x`` each clock keeps the write bank in column order.
* Window occupancy. The records that can be neither retired nor skipped lie
  within two columns of the waiting candidate, in rows ``r - 2`` to ``r``.
  Because no two maxima touch, a 3-row by 5-column block holds at most six,
  so eight slots (the lowest accepted size) always leave one free.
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

The 104 MHz stepping runs ``clk`` at 9.615 ns and keeps 0.30 ns of setup
uncertainty, 12 ps above 3% of its period, because it includes the base
limits. Corners are ss_100C_1v60 (setup), ff_n40C_1v95 (hold) and
tt_025C_1v80 (power and IR drop), with 5% OCV on cells and nets and 10% on
the SRAMs, whose models are typical only. Figures that rest on those models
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
and it is 56% for the finished layout. Our own check measures it at every
stage, because sign-off's figure counts the macros. The core is therefore the
macro area plus the finished cell area divided by 0.56. The twelve macros are
2.66 mm2. The synthesized cells with their scan twins are 1.17 mm2, placement
adds about 3.5% and the clock tree 2 to 4%. We size the outline for a growth
of 1.035, which gives a core of 1867.6 x 2622.1 um (4.90 mm2, within the 7
mm2 allotted), 54.1% at the floorplan and 56.0% after placement. The macros
are 54% of the core, so the block is macro-dominated and their arrangement
decides routability.

* The macros stand in walls along the north and south edges, two macros
  deep. Each wall holds two columns of line buffers at the west (lanes 0 and 1
  north, 2 and 3 south) and one column of candidate-list macros at the east.
  The north-east corner keeps a 40 um corridor for the clock. The middle band
  carries the data flow from west to east: input and lanes at the west edge,
  then NMS, FIFO and subpixel, the merge-split block and the template output
  at the east edge. The AHB-Lite slave sits in the south gap at its pins.
* The outer line buffer of a column keeps its read port at a capture channel
  on the core edge. The inner one is turned so that its read port faces the
  band. The write ports of a lane's two macros then face each other across the
  row channel and share one write bus. The capture registers stand in a
  region along each macro's read pins.
* Column channels are sized for the pins on their edges and for the nets that
  pass them to the outer macros, at 0.5 um a net: 33.8 um at the west edge,
  55.8 um between the line-buffer columns and about 100 um between line
  buffers and lists. Soft blockages keep cells out of them and out of a mouth
  in front of each.
* Orientations are R0, MX, MY or R180 only, because the macros' met4 supply
  rings must cross the met5 straps. The outer lists touch the core edge,
  whose port-1 side carries only tied pins.
* Pins: the pixel stream on the west edge, templates on the east edge,
  AHB-Lite, scan, ``test_mode`` and ``rst_n`` on the south edge, and ``clk``
  at the north-east corner.

The arrangements tried and their global-route results are in the run record
of the floorplan (runs/). Global route of the finished floorplan leaves 4
tracks of overflow, all on edges where the router still finds free physical
tracks.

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

The tree is built by the tree builder with a skew bound. A scripted trunk of
large buffers from the pin toward the centroid of the west loads was tried
and gave 7.25 ns of insertion and 2.5 ns of skew, because the builder does not
balance the clock-gated branches once their nets are named to it, so it is
not used yet. The first routed layout misses all three limits at the slow
corner (5.13 ns, 1.29 ns and 0.50 ns). The trunk from the pin to the band
costs about 1.7 ns, and each FIFO row's clock gate drives its 115 flops with
no tree below it. The run records give the budget that would meet the limits.

The upper levels of the tree are routed with twice the spacing on met3 and
met4 (rule ``clock_upper``), to keep switching neighbours off the long trunk
wires. A clock net carries the rule when all of its loads are tree buffers,
inverters or clock gates, so the leaf nets into registers and SRAMs keep the
default rule. The tree is built without a rule, and the route stage assigns
it after timing repair, ahead of its global route. In run R13 this gave 2,290
of the 5,316 clock nets the rule, with 272 mm of ruled wire on met3 and met4,
and the router kept 0.600 um or more from every other signal and clock net.
The cost is global-route overflow before detailed routing (194 tracks against
46) and seven times the CPU time of detailed routing. ``make clock-spacing``
measures the routed rule on the finished layout.

RTL freeze
----------

The RTL is frozen at commit c28bc32; its last RTL change is c9d3a5d (the
candidate FIFO's registered head entry and four clock gates a storage row).
From here an RTL change needs a reason from a report, a review finding or a
failing test, given in its commit.
