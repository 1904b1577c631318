R03 back end: clock tree to hand-off views
==========================================

The back end takes the placed, scan-stitched block of R02 (88,626 cells,
28,063 flops, 12 macros) through the clock tree, timing repair at the ss and
ff corners, global and detailed routing, fill, the GDS merge and the
hand-off views. Each stage is a make target (``cts``, ``repair``, ``route``,
``final``, ``gds``, ``views``) with a content stamp like the stages before
it, and ``clock-report`` checks the tree at each corner on the final
database with its extracted parasitics. All runs used four threads, on the
placement that the floorplan of R02 gives.

We ran the chain twice. The first run estimated wires from the LEF, as the
stages before the tree do, and reached a clean route. Its extraction showed
that those estimates carry about half the capacitance that sign-off's
extraction finds, so the stages now estimate from values fitted to that
route, and the second run repaired against them.

Stages and run times
--------------------

================ ========== ===============================================
Stage            Wall time  Result (first run, LEF estimates)
================ ========== ===============================================
Clock tree       14 s       2,385 clock cells, 1.0 m of clock wire
Repair           41 s       9,521 hold buffers, no setup or hold miss
Route            783 s      0 router markers, 0 antenna violations
Fill             3 s        97,561 fill and decap cells, both supplies joined
GDS              20 s       239,842 instances, 1,136,283 vias
Views            17 s       each corner in its own session
Clock report     5 s        each corner
================ ========== ===============================================

Detailed routing took 702 s of the route stage. The first global route had
504 tracks over the adjusted capacity and the incremental one after repair
620, and the router reported free tracks on every one of those edges. Global
routing found 374 antenna violations, cured with 150 diodes and some
repeaters, and neither ``check_antennas`` after detailed routing nor the
router left any.

Timing, first run
-----------------

=========================== ================== ================= ================= =================
Point                       ss setup WNS (ns)  ss hold WNS (ns)  ff setup WNS (ns) ff hold WNS (ns)
=========================== ================== ================= ================= =================
After repair (placement)    +0.052             +0.305            +1.091            +0.090
Global routes, before fix   -0.675             +0.312            +0.998            +0.002
Global routes, after fix    -0.138             +0.311            +1.056            +0.074
Extracted, Calibre max/min  -2.819 (TNS -1444) +0.115            +0.931            +0.003
=========================== ================== ================= ================= =================

Repair after global routing uses a hold margin of 0.05 ns. With the 0.15 ns
of the stage after the tree it added 5,264 buffers, although no end missed
hold on the global routes (50 ends lay under 0.05 ns and 3,470 between 0.05
and 0.15 ns), and the overflow rose from 504 to 4,428. With 0.05 ns it added
1,352. The extracted ff hold came out at +0.003 ns, so nothing is to spare
there.

The worst setup path on global routes runs from ``scan_in[10]`` to the first
register of its chain. The func constraints give the scan ports 8 ns outside
the block, which leaves about 1.3 ns for a wire across the die.

Clock tree, first run
---------------------

The clock report on the final database of the first run:

.. code-block:: text

   clock clk at ss_100C_1v60: 27766 sinks, 27742 flops
     insertion   5.757 ns  limit 4.500  u_cand_fifo.g_bank[0].g_row[1].entry[63]$_DFF_P_/CLK
     skew        1.460 ns  limit 0.600
     port spread +0.490 ns limit 0.250  u_cand_fifo.g_bank[1].g_row[31].entry[5]$_DFF_P_ (scan_out[12])
   clock report at ss_100C_1v60: MISSED clk insertion, clk skew, clk port spread

===================== ============== ========= =============== ==============
Corner                Insertion (ns) Skew (ns) Port spread (ns) hclk skew (ns)
===================== ============== ========= =============== ==============
ss_100C_1v60          5.757          1.460     +0.490          0.030
tt_025C_1v80          3.108          0.762     +0.244          0.021
ff_n40C_1v95          1.947          0.424     +0.143          0.015
===================== ============== ========= =============== ==============

The same tree read 3.08 ns of insertion and 0.19 ns of skew at ss on the
placement estimates. Arrivals are taken midway between early and late, as
the constraints' mean arrival takes them, so the derates do not widen the
figures.

Wire estimates
--------------

We fitted resistance and capacitance per micron to the extracted route, net
by net, against each net's routed length on each layer. The resistance of the
rules at minimum width matched the fit on met1 and met2 once vias were
counted apart, so the estimates take the rules' resistance and the fitted
capacitance:

====== ================= ================= =================
Layer  C max (fF/um)     C nom (fF/um)     C min (fF/um)
====== ================= ================= =================
met1   0.277             0.246             0.212
met2   0.165             0.145             0.132
met3   0.262             0.236             0.201
met4   0.209             0.193             0.170
signal 0.226             0.202             0.177
clock  0.241             0.215             0.186
====== ================= ================= =================

The signal and clock rows are averages over nets longer than 50 um. On the
LEF's values the root net of the tree estimated 0.19 pF against 0.43 pF
extracted. On the fitted values the first run's tree estimates 5.13 ns of
insertion at ss against 5.76 ns extracted, the rest being detours of the
routed clock nets.

Second run, fitted estimates
----------------------------

With the fitted values the builder's tree grew far longer, and we tried the
options below on the same placement (ss, on estimates):

=========================================================== ============== =========
Tree                                                        Insertion (ns) Skew (ns)
=========================================================== ============== =========
Buffers, skew bound 0.3 ns                                  7.64 to 8.03   0.39
Buffers, no skew bound                                      5.62 to 6.08   0.46
Buffers, skew bound 0.3 ns, slew 0.5 ns                     4.78 to 5.20   0.42
Inverters and buffers, skew bound 0.3 ns (kept)             4.71 to 5.11   0.40
Inverters and buffers, skew bound 0.5 ns                    4.94 to 5.32   0.38
Trunk of four clkbuf_16 to the sink centroid, tree below it 4.75 to 7.25   2.50
=========================================================== ============== =========

The scripted trunk ran from the corner pin down the clock corridor and
across the band to the centroid of the clock sinks at (802, 1303) um, a
buffer every 594 um. The builder then had to be given the root net and the
144 gated nets by name, and it does not balance the gated branches against
the rest, so their registers came 1.5 to 2 ns late. We kept the builder's own
tree with inverters. Its insertion at ss misses 4.5 ns on estimates already:

===================== ============== ========= ===============
Corner                Insertion (ns) Skew (ns) Port spread (ns)
===================== ============== ========= ===============
ss_100C_1v60          5.192          0.543     +0.151
tt_025C_1v80          2.883          0.314     +0.065
ff_n40C_1v95          1.893          0.207     +0.039
===================== ============== ========= ===============

Repair on these estimates started from ss setup WNS -3.63 ns (TNS -2013 ns)
and ended at -0.51 ns (TNS -8.8 ns), ss hold +0.18 ns, ff setup +0.94 ns and
ff hold +0.02 ns. It added 3,477 buffers for slew, 6,660 for setup and 6,622
for hold, and sized 43,119 cells, which took utilization with the macros from
82.9% after the tree to 86.2%. The global route then stopped:

.. code-block:: text

   Total          1835125       1060740           57.80%            10 / 20 / 13723
   [WARNING GRT-1285] 3006 nets must cross the edge of the area from (0.0, 876.3) to (690.0, 1759.5) um,
   but at these settings the router counts 2722 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Open points
-----------

- The block misses 10 ns at ss on extracted wires by about 2.8 ns as placed.
  Synthesis and placement time with the LEF's wire values, so the placement
  should take the fitted ones, and the area that repair then needs has to be
  planned into the floorplan.
- An insertion delay of 4.5 ns at ss is out of reach of every tree above from
  the north-east corner pin. The way from the pin to the band alone takes
  about 2 ns at ss.
- The route, fill, GDS, views and the clock check ran end to end only on the
  first run's layout. The views' own sessions, without the driving cell,
  show hold at -0.07 to -0.09 ns at each corner where the route stage showed
  +0.003 ns at ff; the paths behind that were not examined.
- Sign-off's decks have not been run on the GDS. Metal fill is not drawn.
