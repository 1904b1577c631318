Kawarau-CTG integration notes
=============================

``ctg`` is one sky130hd hard block with twelve SRAM macros inside. It sits
between the registration block, which streams pixels into its west edge, and
the template store, which takes records from its east edge. Both exchange
data with it system-synchronously on ``clk``. The ports, registers and
behaviour are in the interface specification, and the sizes and margins
behind this note are derived in the plan.

The block comes in three revisions with the same outline, pins, power grid,
clock tree and logic, in a compact derivative with the same logic and pins
in a smaller outline (see `Compact derivative`_), and in revision B, whose
base layers hold spare cells and whose B1 changes two registers' function in
metal alone (see `Revision B`_):

=============== ============ =========================================== ==============================
Revision        ``clk``      Layout                                      Sign-off
=============== ============ =========================================== ==============================
``ctg``         10.0 ns      Run R19, commit 4d72ce8, rebuilt unchanged  SIGNOFF PASS (R19, R22, R26,
                             in R22, R26, R37, R52 and R59               R37, R52, R59), release bars
                                                                         (R23, R27, R38, R60)
``ctg_104``     9.615 ns     Timing ECO round 1 on the routed database   SIGNOFF PASS (R21, R22, R26,
                             of R19                                      R37, R52, R59), release bars
                                                                         (R23, R27, R38, R60)
``ctg_110``     9.091 ns     Timing ECO round 1 of its own on the routed SIGNOFF PASS (R25, R26, R37,
                             database of R19 (R24)                       R52, R59), release bars (R27,
                                                                         R38, R60)
``ctg_compact`` 10.0 ns      Run R32, commit f14fc99, rebuilt unchanged  SIGNOFF PASS (R32, R36, R37,
                             in R36, R37, R52 and R59                    R52, R59), release bars (R38,
                                                                         R60)
``ctg_b0``      10.0 ns      Run R43, base layers of revision B with     SIGNOFF PASS (R44, R52, R59),
                             spare cells, rebuilt unchanged in R52 and   release bars (R54, R60)
                             R59
``ctg_b1``      10.0 ns      Run R45, metal-only change on R43, rebuilt  SIGNOFF PASS (R45, R53, R59),
                             unchanged in R53 and R59                    release bars (R54, R60)
=============== ============ =========================================== ==============================

``ctg`` and ``ctg_104`` are release 1.0, commit a4cc534, built from a clean
checkout by ``make signoff`` (R22) and passed by ``make release`` (R23).
The three revisions of the base are release 1.1, commit 983576a, built from
a clean checkout by ``make signoff`` (R26) and passed by ``make release``
(R27). All four levels are release 1.2, commit a57e07e, built from a clean
checkout by ``make signoff`` (R37) and passed by ``make release`` (R38).
All six are release 1.3, commit 07ebdb8, built from a clean checkout by
``make signoff`` (R59) and passed by ``make release`` (R60).
The three revisions of the base have the same layouts and timing figures in
every release that holds them. ``make signoff`` of the six levels from a
clean checkout (R52, with B1 in R53 after a fix of its target) rebuilt every
layout byte for byte and passed each level, and the release bars of B0 and
B1 passed in R54. ``make signoff`` of release 1.3 (R59), with merge-split's
drain below 20 slots, passed all six and rebuilt every layout byte for
byte.

Figures that rest on the SRAMs' typical-only views are estimates (see
`Estimates`_).

Outline and layers
------------------

========== ============================ ================ ===========
Area       Size                         Lower left       Area
========== ============================ ================ ===========
Die        1968.80 x 2755.36 um         (0, 0)           5.425 mm2
Core       1948.56 x 2733.60 um         (10.12, 10.88)   5.327 mm2
========== ============================ ================ ===========

Signals are routed on met1 to met4, and met5 carries the supply straps only.
In the finished DEF of R19 no signal wire lies on met5. R19's abstract view
obstructs every layer from li1 to met5 over the whole die, so the chip routes
nothing across the block and joins it only at its pins and strap ends.

Pins
----

========== ====== ===== ========================= =====================================================
Edge       Layer  Pins  Span                      Ports
========== ====== ===== ========================= =====================================================
West       met3   805   y = 915.6 to 1836.3 um    ``pix_tdata[799:0]``, ``pix_tvalid``, ``pix_tuser[1:0]``,
                                                  ``pix_tlast``, ``pix_tready``
East       met3   67    y = 1242.0 to 1511.3 um   ``tmpl_tdata[63:0]``, ``tmpl_tvalid``, ``tmpl_tlast``,
                                                  ``tmpl_tready``
South      met2   131   x = 1090.9 to 1210.5 um   AHB-Lite with ``hclk`` and ``hresetn``, ``rst_n``,
                                                  ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
                                                  ``scan_out[15:0]``
North      met2   1     x = 1965.35 um            ``clk``, at the north-east corner
========== ====== ===== ========================= =====================================================

``VPWR`` and ``VGND`` are pins on met5 at the strap ends (see `Power grid`_).
The block was timed with every input driven by ``sky130_fd_sc_hd__buf_4``,
every output loaded with 20 fF and a transition limit of 0.75 ns. Every port
has a buffer between its pin and the logic (sign-off, R19).

Power grid
----------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
macros' ``vccd1`` and ``vssd1``.

====== ============ ======== ========================= ===============================================
Layer  Direction    Width    Pitch per net             Extent
====== ============ ======== ========================= ===============================================
met1   horizontal   0.48 um  5.44 um                   Every row edge, the two nets in turn
met4   vertical     1.6 um   108.56 um, offset 54.28   Core, stopping at each macro's 4 um halo
met5   horizontal   1.6 um   54.4 um, offset 13.6      West to east die edge, across the macros, with
                                                       vias onto the macros' met4 supply rings
====== ============ ======== ========================= ===============================================

Offsets are from the core's lower left corner, and the two nets alternate
on met5 every 27.2 um. The chip's grid feeds the block at both ends of every
met5 strap, half a strap width inside the die:

====== ====== =========== ====================== ==========================
Net    Straps Feed points x                      y
====== ====== =========== ====================== ==========================
VPWR   50     100         0.80 and 1968.00 um    51.68 to 2717.28 um
VGND   51     102         0.80 and 1968.00 um    24.48 to 2744.48 um
====== ====== =========== ====================== ==========================

The sign-off IR check held all of these points at an ideal supply, so every
strap end must be joined on both edges.

Static drop
~~~~~~~~~~~

Each rail may drop 3% of 1.8 V (54 mV) from the chip's supply to the cells.
The block's own static drop and the chip's grid drop add, so the chip must
keep its share below what the block leaves. The block's drop is measured at
tt_025C_1v80 with the workload's activity (sign-off IR check, R19) and is an
estimate:

====== ============== ========================= ===========================
Rail   Block's drop   Worst point (um)          Left for the chip's grid
====== ============== ========================= ===========================
VPWR   11.5 mV, 0.64% (732.3, 1368.2)           42.5 mV, 2.36%
VGND   11.0 mV, 0.61% (774.2, 1463.4)           43.0 mV, 2.39%
====== ============== ========================= ===========================

The grids of ``ctg_104`` and ``ctg_110`` are that of ``ctg``, and their
switching current grows with the clock rate:

=========== ======== ============== ============== ==============================
Revision    ``clk``  VPWR           VGND           Run
=========== ======== ============== ============== ==============================
``ctg_104`` 9.615 ns 11.9 mV, 0.66% 11.4 mV, 0.63% Sign-off IR check, R21
``ctg_110`` 9.091 ns 12.6 mV, 0.70% 12.0 mV, 0.67% Sign-off IR check, R25
=========== ======== ============== ============== ==============================

Clocks
------

``clk`` enters on met2 at the north-east corner, and one tree drives every
``clk`` register and the SRAM clock pins. ``hclk`` (50 MHz) has a small tree
of its own at the AHB-Lite slave and is asynchronous to ``clk``, so no path
between them needs a relation at the chip level. The tree is held to 4.5 ns
of insertion delay and 0.6 ns of skew at every corner, and every port
register to 0.25 ns of the clock's mean arrival.

Our own clock report on the finished layout of R19, over every sink
(27,901 on ``clk``, of which 1,718 are port registers, and 321 on ``hclk``):

======== ============= ========= ======== ======== ============
Clock    Corner        Insertion Mean     Skew     Port spread
======== ============= ========= ======== ======== ============
``clk``  ss_100C_1v60  4.247 ns  3.913 ns 0.551 ns -0.163 ns
``clk``  tt_025C_1v80  2.362 ns  2.185 ns 0.302 ns -0.080 ns
``clk``  ff_n40C_1v95  1.566 ns  1.465 ns 0.181 ns +0.048 ns
``hclk`` ss_100C_1v60  1.170 ns  1.157 ns 0.024 ns -0.012 ns
``hclk`` tt_025C_1v80  0.656 ns  0.650 ns 0.013 ns -0.007 ns
``hclk`` ff_n40C_1v95  0.449 ns  0.446 ns 0.008 ns -0.004 ns
======== ============= ========= ======== ======== ============

The port spread is the arrival of the port register farthest from the mean,
less the mean. To the neighbours the block therefore looks like a set of
registers clocked at the mean arrival, within 0.163 ns, and the chip's clock
spine should balance that mean against the neighbours' own insertion.

The port budgets below are counted from the mean arrival. The constraints
reference each port delay to the register clock pin nearest the mean, which
the sign-off clocks check of R19 puts at 3.969 ns (ss), 2.233 ns (tt) and
1.498 ns (ff) on ``clk``, with all 1,786 port registers it counts within
0.158 ns of it. Sign-off takes its mean over register clock pins only,
midway between early and late arrival, so it differs from the clock report's
by up to 0.06 ns.

The clock tree of ``ctg_104`` is that of R19, and our clock report on its
ECO round 1 gives the same figures at every corner. ``ctg_110`` has the same
tree cells, places and sinks, but its round resized one flop on a leaf net
and the router moved the wires of nine clock nets, so its ``clk`` figures
differ by a few picoseconds (clock report, R24):

======== ============= ========= ======== ======== ============
Clock    Corner        Insertion Mean     Skew     Port spread
======== ============= ========= ======== ======== ============
``clk``  ss_100C_1v60  4.242 ns  3.910 ns 0.551 ns -0.160 ns
``clk``  tt_025C_1v80  2.359 ns  2.183 ns 0.302 ns -0.082 ns
``clk``  ff_n40C_1v95  1.564 ns  1.464 ns 0.181 ns -0.049 ns
======== ============= ========= ======== ======== ============

Its ``hclk`` figures are those of R19.

Port budgets
------------

The neighbours' share of each path, outside the block and measured from the
mean clock arrival, is given in ns and is the same for every revision. The
block's share is the period less the outside budget and the setup
uncertainty (0.30 ns on ``clk``, 0.60 ns on ``hclk``). Every minimum outside
delay is 0 ns, and hold uncertainty is 0.05 ns.

==================== ===================================== ======== ========= ========= ========= =========
Interface            Ports                                 Clock    Outside   Inside at Inside at Inside at
                                                                    (max)     10 ns     9.615 ns  9.091 ns
==================== ===================================== ======== ========= ========= ========= =========
Pixel stream         ``pix_*``, both directions            ``clk``  3.8 ns    5.9 ns    5.515 ns  4.991 ns
Template stream      ``tmpl_*``, both directions           ``clk``  4.8 ns    4.9 ns    4.515 ns  3.991 ns
AHB-Lite             ``h*`` with ``hresetn``, both         ``hclk`` 9.0 ns    10.4 ns   10.4 ns   10.4 ns
                     directions
Scan, ``clk``        ``scan_in[14:0]``, ``scan_out[14:0]`` ``clk``  2.0 ns    7.7 ns    7.315 ns  6.791 ns
Scan, ``hclk``       ``scan_in[15]``, ``scan_out[15]``     ``hclk`` 4.0 ns    15.4 ns   15.4 ns   15.4 ns
==================== ===================================== ======== ========= ========= ========= =========

* ``rst_n`` has an input delay of 0 ns and a bound of 10 ns from the pin to
  its synchronizers, with no hold check.
* ``hresetn`` also feeds a ``clk`` synchronizer, bounded at 19 ns from the
  pin (the bus's 9 ns outside and 10 ns inside).
* The scan ports carry nothing in mission mode. They are timed as the
  tester takes them, with 20% of the period outside.
* In shift mode both clocks run at 40 ns with 1.20 ns of setup uncertainty,
  and every port has 8 ns outside.

The derates are 5% on cells and nets and 10% on the SRAMs. At R19 the
tightest port paths were an output at 2.417 ns of setup slack at ss
(``tmpl_tdata[38]``) and a scan input at 0.014 ns of hold slack at ff
(``scan_in[13]``), so the neighbours must hold every input until at least
the mean clock arrival, as the 0 ns minimum assumes.

Resets
------

=========== ======================================================== ================================================
Reset       At the pin                                               Inside
=========== ======================================================== ================================================
``rst_n``   Active low, asynchronous. Must stay low for at least     Two-stage synchronizers into ``clk`` and ``hclk``.
            four ``clk`` periods with ``clk`` running                The ``clk`` domain enters and leaves reset on a
                                                                     ``clk`` edge, two to three edges after the pin
                                                                     changes
``hresetn`` Active low, released on an ``hclk`` edge as AHB-Lite     Resets the ``hclk`` domain directly and is timed
            requires, and at least two ``hclk`` periods long         with the bus. Only its copy toward ``clk`` is
                                                                     synchronized
=========== ======================================================== ================================================

The two resets are independent, and the interface specification states what
each alone does to the other domain. After ``rst_n`` ends, ``pix_tready``
stays low until one threshold set has crossed from the ``hclk`` side, which
needs ``hresetn`` high. It rises at most 15 ``hclk`` cycles after the later
of the two resets ends (interface specification, Resets alone). In the reset
check on the finished netlist of R19 it rose 25 ``clk`` cycles after
``rst_n``, and no output was unknown over 836 ``clk`` edges.

Test
----

=========== =========== ============= =========== ============================== ========
Mode        ``scan_en`` ``test_mode`` ``hresetn`` ``clk``                        ``hclk``
=========== =========== ============= =========== ============================== ========
Mission     0           0             bus reset   10 ns (``ctg_104``: 9.615 ns,  20 ns
                                                  ``ctg_110``: 9.091 ns)
Shift       1           1             1           40 ns from the tester          40 ns
=========== =========== ============= =========== ============================== ========

``test_mode`` holds the synchronized resets released, and ``scan_en`` opens
every clock gate. ``hresetn`` clears the ``hclk`` registers directly, and
they form chain 15, so it must be held high in shift. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
No chain mixes clock domains or ends on a synchronizer's first stage, so no
lockup latch is needed:

=============================== ======== ===========
Chains                          Clock    Flops each
=============================== ======== ===========
0, 2, 4, 6, 8, 10, 12           ``clk``  1,859
1, 3, 5, 7, 9, 11, 13, 14       ``clk``  1,858
15                              ``hclk`` 321
=============================== ======== ===========

The 28,198 flops were traced through the placed DEF of R19 by our floorplan
check, and the simulator shifted all 16 chains through the finished netlist
of R19 without a fault. A full load takes 1,859 shift clocks, 74.4 us at
25 MHz.

Power
-----

Power is taken at tt_025C_1v80 on the testbench's workload run, which keeps
both streams busy. Activity comes from a simulation without cell delays, so
glitch power is left out.

=========== ======== ============ ========= ========= =================================
Revision    ``clk``  Total        SRAMs     Clock     Run
=========== ======== ============ ========= ========= =================================
``ctg``     10 ns    289.9 mW     137.3 mW  40.5 mW   Sign-off power check, R19
``ctg_104`` 9.615 ns 298.0 mW                         Sign-off power check, R21
``ctg_110`` 9.091 ns 310.2 mW                         Sign-off power check, R25
=========== ======== ============ ========= ========= =================================

Leakage is 0.15 mW. The totals are estimates, because the SRAMs' share
rests on their views and on the fixed figures that sign-off is given for
them (6 mW a 256x32 macro and 9 mW a 512x32 macro).

Revisions
---------

``ctg_104`` was made by timing ECO rounds on a copy of the routed database of
R19. A round may only resize cells, move cells and add buffers on data nets,
and our ECO check compares each round with that database. For round 1 it
found:

================================== ==================================
Item                               Round 1 against R19
================================== ==================================
Resized, moved, added buffers      1, 0, 5 (6 instances, 0.005%)
Flops                              28,198, unchanged
Clock-tree cells and clock nets    6,215 and 6,217, unchanged
Macros                             12, not moved, turned or changed
Pins                               1,006, unchanged
Supply wires                       Unchanged on both nets
================================== ==================================

The outline, pins, power grid, clock tree, scan chains and port budgets are
therefore those of ``ctg``, and only ``clk`` is shorter. Setup at ss
already held at 9.615 ns on the unchanged database (round 0), and round 1
raised the hold slack at ff.

The whole sign-off of round 1 (R21) passed, with the frozen check finding no
change of logic, clock tree, ports, pins, pin order or outline. Its figures
against the base:

=============================== ============================ ================================
Figure                          ``ctg``, R19 sign-off, 10 ns ``ctg_104``, round 1, 9.615 ns
=============================== ============================ ================================
Setup slack at ss (``func``)    +0.728 ns                    +0.343 ns (round 0: +0.340 ns)
Hold slack at ff                +0.014 ns                    +0.031 ns (round 0: +0.013 ns)
Equivalence                     Finished netlist with RTL:   With R19's netlist and with the
                                equivalent                   RTL: equivalent
Scan shift, 16 chains           Passed                       Passed
Clock report                    Met at every corner          Same figures as R19
Power, IR drop                  289.9 mW, 0.64% (estimates)  298.0 mW, 0.66% (estimates)
DRC, LVS, antennas              0 markers, clean, 0 nets     0 markers, clean, 0 nets
=============================== ============================ ================================

``ctg_110`` was made the same way, from its own copy of the routed database
of R19, so that nothing of ``ctg_104`` is in it. Its round 1 (R24) resized
40 cells on the setup paths that 9.091 ns left short or close, mostly on the
enables of the FIFO row gates and the merge-split decision loop, and
repaired hold at ff as the 104 MHz round did:

================================== ==================================
Item                               Round 1 against R19
================================== ==================================
Resized, moved, added buffers      41, 0, 5 (46 instances, 0.038%)
Flops                              28,198, unchanged (one resized)
Clock-tree cells and clock nets    6,215 and 6,217, unchanged in cells
                                   and connections, 9 nets rewired
Macros                             12, not moved, turned or changed
Pins                               1,006, unchanged
Supply wires                       Unchanged on both nets
================================== ==================================

The whole sign-off of round 1 (R25) passed, with the frozen check finding no
change of logic, clock tree, ports, pins, pin order or outline. Its figures
against the base:

=============================== ============================ ================================
Figure                          ``ctg``, R19 sign-off, 10 ns ``ctg_110``, round 1, 9.091 ns
=============================== ============================ ================================
Setup slack at ss (``func``)    +0.728 ns                    +0.059 ns (round 0: -0.184 ns)
Hold slack at ff                +0.014 ns                    +0.031 ns (round 0: +0.013 ns)
Equivalence                     Finished netlist with RTL:   With R19's netlist and with the
                                equivalent                   RTL: equivalent
Scan shift, 16 chains           Passed                       Passed
Clock report                    Met at every corner          Met at every corner (R24),
                                                             insertion within 5 ps of R19
                                                             (see `Clocks`_)
Power, IR drop                  289.9 mW, 0.64% (estimates)  310.2 mW, 0.70% (estimates)
DRC, LVS, antennas              0 markers, clean, 0 nets     0 markers, clean, 0 nets
=============================== ============================ ================================

The setup slack at ss is the decision loop's, a ripple carry of five full
adders that the frozen netlist keeps (plan, section Timing ECO of the 110
MHz stepping).

The hand-off views of ``ctg_110`` are written from its round 1 as those of
the other revisions are: GDS, abstract LEF, netlist, SPEF and Liberty at
each corner, and a flat SDC for each mode, whose func file times ``clk`` at
9.091 ns. The outline, pins, grid and port budgets in ns are those of
``ctg``, so the chip can place any of the three revisions in one slot.

Compact derivative
------------------

``ctg_compact`` is the same netlist, ports, constraints and grid structure
in a smaller outline, for a chip that needs area back. It is not a stepping
of the base: its layout, clock tree and scan chains are its own, so it
needs a slot of its own size and its own clock balance. Its figures come
from R32 (commit f14fc99), the layout whose whole sign-off is recorded in
runs/r32_compact_signoff.rst; ``make signoff`` of release 1.2 rebuilt the
same layout (R37).

========== ============================ ================ ===========
Area       Size                         Lower left       Area
========== ============================ ================ ===========
Die        1889.68 x 2646.56 um         (0, 0)           5.001 mm2
Core       1869.44 x 2624.80 um         (10.12, 10.88)   4.907 mm2
========== ============================ ================ ===========

Signals stay on met1 to met4 and met5 carries the supply straps only, as in
the base.

========== ====== ===== ========================= =====================================================
Edge       Layer  Pins  Span                      Ports
========== ====== ===== ========================= =====================================================
West       met3   805   y = 915.6 to 1733.0 um    ``pix_tdata[799:0]``, ``pix_tvalid``, ``pix_tuser[1:0]``,
                                                  ``pix_tlast``, ``pix_tready``
East       met3   67    y = 1190.3 to 1459.6 um   ``tmpl_tdata[63:0]``, ``tmpl_tvalid``, ``tmpl_tlast``,
                                                  ``tmpl_tready``
South      met2   131   x = 1051.3 to 1170.9 um   AHB-Lite with ``hclk`` and ``hresetn``, ``rst_n``,
                                                  ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
                                                  ``scan_out[15:0]``
North      met2   1     x = 1886.23 um            ``clk``, at the north-east corner
========== ====== ===== ========================= =====================================================

The grid has the base's layers, widths, pitches and offsets. Its met5
straps end on the west and east edges, where the chip feeds it:

====== ====== =========== ====================== ==========================
Net    Straps Feed points x                      y
====== ====== =========== ====================== ==========================
VPWR   48     96          0.80 and 1888.88 um    51.68 to 2608.48 um
VGND   49     98          0.80 and 1888.88 um    24.48 to 2635.68 um
====== ====== =========== ====================== ==========================

signoff/ctg_compact.toml lists every point. Our clock report on the
finished layout of R32, over the same 27,901 ``clk`` sinks and 321 ``hclk``
sinks as in the base:

======== ============= ========= ======== ======== ============
Clock    Corner        Insertion Mean     Skew     Port spread
======== ============= ========= ======== ======== ============
``clk``  ss_100C_1v60  4.220 ns  3.992 ns 0.386 ns +0.161 ns
``clk``  tt_025C_1v80  2.379 ns  2.217 ns 0.225 ns +0.131 ns
``clk``  ff_n40C_1v95  1.594 ns  1.484 ns 0.154 ns +0.092 ns
``hclk`` ss_100C_1v60  1.312 ns  1.297 ns 0.026 ns +0.015 ns
``hclk`` tt_025C_1v80  0.760 ns  0.750 ns 0.024 ns -0.014 ns
``hclk`` ff_n40C_1v95  0.524 ns  0.516 ns 0.021 ns -0.013 ns
======== ============= ========= ======== ======== ============

The mean arrival of ``clk`` is 0.08 ns later than the base's at ss, 0.03 ns
at tt and 0.02 ns at ff. The port budgets are counted from that mean, as in
the base, so the chip balances its clock spine to these figures, and the
hand-off Liberty of each corner carries them in its arcs from ``clk``.

Power at tt_025C_1v80 on the workload is 296.4 mW, of which 42.2 mW is
the clock (40.5 mW in the base) and 137.3 mW the SRAMs, and the static drop
is 12.4 mV (0.69%) on VPWR and 12.2 mV (0.68%) on VGND (sign-off power and
IR checks, R32). Both are estimates, as in the base, and the chip's grid
keeps at least 41.6 mV of the 54 mV that each rail may drop.

The hand-off views are written as the base's, in build/ctg_compact: GDS,
abstract LEF, netlist, SPEF and Liberty at ss, tt and ff, and a flat SDC
for each mode. Scan has the same 16 chains on the same clocks, but their
order follows this layout's placement.


Revision B
----------

B0 (``ctg_b0``) is the base's netlist laid out again with spare cells, so
that later changes need new metal masks only, and B1 (``ctg_b1``) is the
first such change. The chip takes either in A0's slot:

============================ ============================== ==============================
Item                         B0 against A0                  B1 against B0
============================ ============================== ==============================
Function                     the same, ``ID`` 0x43544701    ``ID`` 0x43544702, ``EDGE``
                                                            counts template records with
                                                            the edge flag
Outline, pins, pin order     the same (sign-off ``frozen``) the same (sign-off ``frozen``)
Grid and feed points         the same 202 points            the same
Cells and places             new placement, 2,385 spares    the same, 11 spares in use
                             in 159 groups
Masks                        all                            mcon, met1, via, met2, via2,
                                                            met3 (30 nets rerouted)
============================ ============================== ==============================

The spares of each group are a ``conb_1``, NAND2, NOR2, AND2, OR2, an
inverter, a ``buf_1``, a ``buf_8``, MUX2, XOR2, XNOR2, AOI21, OAI21 and two
``sdfrtp_1`` clocked by ``clk``, on a 163 um grid over the rows (the plan
gives the map's rule, and build/ctg_b0/spares.rst lists the groups). B1
took two AND2, two XOR2, six ``buf_8`` and one ``sdfrtp_1``.

The chip's ``clk`` spine is balanced to A0's mean arrival, so B0's mean must
lie within 0.1 ns of A0's at each corner (our clock report on R43, B1's tree
is B0's):

========== ============ ============ ========= ======== ============
Corner     A0's mean    B0's mean    Insertion Skew     Port spread
========== ============ ============ ========= ======== ============
ss         3.913 ns     3.854 ns     4.030 ns  0.326 ns +0.136 ns
tt         2.185 ns     2.133 ns     2.274 ns  0.203 ns +0.074 ns
ff         1.465 ns     1.436 ns     1.540 ns  0.143 ns +0.050 ns
========== ============ ============ ========= ======== ============

The same layout with its spare grid moved half a pitch had its mean
0.224 ns later at ss, so a rebuilt B0 need not land within 0.1 ns of A0's
mean, and the chip must check the views of the B0 that it takes. Against
A0's hand-off Liberty at ss, B0's ``clk`` tree path is 0.373 ns shorter at
its longest and 0.149 ns at its shortest, and the port arcs move with their
registers' clocks by up to about 1 ns on single template outputs
(runs/excerpts/r43_b0_liberty.txt gives every port group at every corner).
The hand-off views of both revisions are made as the base's, in
build/ctg_b0/views_out and build/ctg_b1/views_out.

============ ============= ============= ============= ===========
Revision     Setup at ss   Hold at ff    Power at tt   IR drop
============ ============= ============= ============= ===========
``ctg_b0``   +0.754 ns     +0.035 ns     299.5 mW      0.66%
``ctg_b1``   +0.044 ns     +0.036 ns     299.5 mW      0.66%
============ ============= ============= ============= ===========

Power and IR drop rest on the SRAMs' typical views and are estimates.

Estimates
---------

The SRAM macros come with a typical view only, which serves every corner,
and sign-off times them with a derate of 10% in place of 5%. These figures
rest on those views and are estimates:

* the timing of every path that starts or ends at an SRAM pin, at every
  corner (the read data into its capture flops among them),
* the power of every revision, of which the SRAMs take 137.3 mW in R19,
* the static IR drop of both rails, whose currents follow that power.
