R39 to R45: revision B, base layers and metal-only change
=========================================================

B0 (``make LEVEL=ctg_b0``) lays out the base's synthesized netlist (89,492
cells) again in the base's floorplan, grid and pins, with spare groups, the
compact derivative's placed clock trunk and hold repaired with more margin.
B1 (``make b1-eco``) changes B0's routed layout in met1 to met3 alone, so
that ``ID`` reads 0x43544702 and ``EDGE`` counts the template records taken
with the edge flag. Every layout below was built at a fixed thread count on
this machine, and the figures are those of our clock report on the finished
layout and of ``signoff run --only frozen,slack,electrical`` unless a whole
sign-off is named.

B0 layouts
----------

========================= ========= ========= ========= ======== ======== =========== ========
Layout                    Insertion Mean      Skew      Clock    Finished Global-route Setup
                          at ss     at ss     at ss     buffers  use      overflow     at ss
========================= ========= ========= ========= ======== ======== =========== ========
A0 (R19)                  4.247 ns  3.913 ns  0.551 ns  5,642    56.96%   254 tracks  +0.728
Compact derivative (R32)  4.220 ns  3.992 ns  0.386 ns  2,034    65.73%   1 track     +0.703
R39, first                4.083 ns  3.905 ns  0.319 ns  2,131    54.69%   0           +0.442
R39, grid shifted         4.181 ns  3.968 ns  0.481 ns  2,084    --       --          --
R41, buf_8, flop rule     4.305 ns  4.118 ns  0.353 ns  2,184    55.10%   1 track     +0.931
R41, grid shifted         4.338 ns  4.160 ns  0.398 ns  2,032    --       --          --
R43, buf_8, flops in all  4.030 ns  3.854 ns  0.326 ns  2,220    56.52%   2 tracks    +0.931
R43, grid shifted         4.256 ns  4.078 ns  0.299 ns  2,120    --       2 tracks    --
========================= ========= ========= ========= ======== ======== =========== ========

Clock buffers are those that the tree builder inserted below the trunk's
four inverters. The mean is over every ``clk`` sink, and A0's means of
3.913, 2.185 and 1.465 ns at ss, tt and ff are the reference (DR23).

* R39, the first B0 layout, had spares of the smallest size and two spare
  flops in every group. Its trial at CTS gave 1.245 ns to the root,
  2.719 ns below it, 3.964 ns of insertion and 0.249 ns of skew on
  placement estimates. From CTS to the finished layout the derivative's
  trunk had grown 0.122 ns and its tree below the root 0.144 ns, so the
  budgets are the trial's figures with that growth, rounded up to 50 ps:
  1.4 ns for the trunk, 2.9 ns below the root and 4.3 ns of insertion,
  with the skew aim of 0.45 ns. Its mean arrival lay within 0.016 ns of
  A0's at every corner, but its utilization (54.69%) missed the band, and
  the layout with the grid shifted half a pitch moved the skew by 0.162 ns.
  The latest sinks of that layout were spare flops alone in wall corners.
* R40 (below) showed that spares of the smallest size cannot carry a
  changed signal across the band, so R41 gives every group a ``buf_8``. It
  also put spare flops only in squares with 48 ``clk`` sinks or more, to keep
  lone spare flops off the tree. The grid shift then moved insertion, mean
  and skew by at most 0.045 ns, but the mean of both layouts lay 0.205 and
  0.247 ns after A0's at ss. R41 passed a whole sign-off on a copy of its
  files (runs/excerpts/r41_b0_signoff.txt).
* Six trials from R41's settings, each taken to the finished clock report,
  looked for the cause. A skew bound of 0.45 ns in place of 0.3 changed
  nothing (4.118 ns). Leaf clusters of 32 sinks over 150 um gave 4.122 ns,
  and a sink slew aim of 0.25 or 0.3 ns 4.027 ns. Two spare flops in every
  group gave 3.854 ns, and the same with a sink slew aim of 0.25 ns gave
  4.399 ns.
* R43 keeps two flops in every group. It meets every limit and the mean at
  every corner, and the budgets. Its layout with the grid shifted half a
  pitch moved the mean by 0.224 ns at ss (4.078 ns, 0.165 ns after A0's),
  insertion by 0.226 ns and skew by 0.027 ns.

So the tree's mean arrival moves by about 0.2 ns between layouts that
differ only in where about 2,000 small cells stand, in either direction,
and no setting tried so far holds it within the 0.1 ns that DR23 asks of a
layout and its shifted twin. R43 is the B0 that stands, because it meets
the mean at ss, tt and ff, and the robustness target stays open in
signoff/pending.

R43 at every corner:

========== ========= ======== ======== ============ ========= ============
Corner     Insertion Skew     Mean     A0's mean    Trunk     Below root
========== ========= ======== ======== ============ ========= ============
ss         4.030 ns  0.326 ns 3.854 ns 3.913 ns     1.269 ns  2.761 ns
tt         2.274 ns  0.203 ns 2.133 ns 2.185 ns     --        --
ff         1.540 ns  0.143 ns 1.436 ns 1.465 ns     --        --
========== ========= ======== ======== ============ ========= ============

The port spread is +0.136 ns at ss and +0.074 ns at tt, within 0.25 ns.
The global route ahead of detailed routing ended with 2 tracks of overflow
on 1 edge (R39 had none), and detailed routing with no marker and no
antenna violation. The hand-off timing views against A0's are in
runs/excerpts/r43_b0_liberty.txt: at ss the ``clk`` tree path is 0.373 ns
shorter at its longest and 0.149 ns at its shortest, and the port arcs move
by the difference of each port register's clock from the mean, by up to
about 1 ns on single template outputs.

Spares
------

R43 has 159 groups on a grid of 163 um from the core's corner, over the
squares that hold at least a tenth of their area in rows: 2,385 cells of
23,475 um2 (0.88 points of utilization), each group a ``conb_1`` whose outputs tie every input,
NAND2, NOR2, AND2, OR2, an inverter, a ``buf_1``, a ``buf_8``, MUX2, XOR2,
XNOR2, AOI21, OAI21 and two ``sdfrtp_1``. The pitch is the square root of
the rows' 2.56 mm2 over 96 groups, which would be 1.5% of the netlist's
cells in groups of 14, but the walls' channels are narrower than a pitch
and need groups of their own, so there are 159. Every point of the rows has
a group within 116 um, 99% within 104 um. build/ctg_b0/spares.rst lists the
groups by region.

B1 changes
----------

=========================================== ============ ================================
Change                                      Setup at ss  Electrical
=========================================== ============ ================================
R40: on R39, spares of size 1               -6.119 ns    24 pins over 0.75 ns of slew
R42a: on R41, buf_8 hops up to 1,200 um     +0.815 ns    6 pins over, worst 1.247 ns
R42b: edge flag registered alone            -0.086 ns    pass
R42c: its register and AND2 by the template -0.034 ns    pass
R42d: hops of at most 600 um                -0.239 ns    pass
R42e: fewest hops, shortest longest wire    -0.240 ns    pass
R42f: hops of at most 1,050 um              +0.064 ns    pass
R45: on R43, buf_8 after each XOR2          +0.044 ns    pass
=========================================== ============ ================================

* R40: the edge event had to cross about 1,450 um from the template output
  registers to the counters, and spares of size 1 do so in eight hops of up
  to 1 ns each.
* R42a: with the ``buf_8`` spares setup met, but the event of the plan
  (taken, sum not zero, bit 63 set) tapped ``event_template``'s D signal,
  whose only copy without met4 wiring is driven by an ``a21oi_1`` at the
  core's east edge, 130 um from the nearest spare group. That pin reached
  1.247 ns of slew at ss.
* R42b to R42f: the RTL change now registers the edge flag of the output
  register alone and ANDs it with ``event_template`` after the registers
  (design review CR4), which counts the same records on the same edge. The
  register and the AND2 went first by the counters, then by
  ``event_template``. Hops shorter than 600 um cost more in buffers and slow
  input edges than they saved on the wire, and one ``buf_8`` hop of up to
  1,050 um met setup.

Every B1 layout kept the cells, their places, the fill, the grid and every
other net's wiring of its B0, with no wiring on met4 or above in the change
(sign-off ``frozen`` passes and our layout comparison). The router cures
antennas with metal bridges only, because a diode would be a new cell.

Whole sign-offs
---------------

R44 is ``signoff run signoff/ctg_b0.toml -j 7 --record`` on R43's layout
in build/ctg_b0 (commit 10d5948): SIGNOFF PASS with 30 checks, setup
+0.754 ns at ss, hold +0.035 ns at ff, 299.5 mW at tt on the workload and
0.66% of static drop on the worst rail (runs/excerpts/r44_b0_signoff.txt).
``frozen`` found no change of ports, pins, pin order or outline against
A0's finished DEF (2ddffe7d...). Our own checks on the same layout all
passed, and each refused its broken copy (runs/excerpts/r44_b0_own_checks.txt):
the floorplan and utilization (56.52% finished), the 202 feed points, the
clock report with A0's mean at ss, tt and ff, equivalence with the RTL
(28,743 registers paired, the 2,385 idle spares left out), the scan shift
through 16 chains and the reset check.

R45 is ``make b1-signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on R43:
SIGNOFF PASS with 30 checks, setup +0.044 ns at ss, hold +0.036 ns at ff,
299.5 mW and 0.66% of drop (runs/excerpts/r45_b1_signoff.txt). ``frozen``
found 0 cells added, removed, resized or moved, no change of ports, pins,
outline or base layers, and none on met4, via4 or met5 against R43's DEF,
with 30 nets rerouted. ``equiv`` proved every register against the netlist
synthesized from the patched RTL, and ``rtl`` 28,183 of 28,197 registers
against the patched RTL, the other 14 resting on its 64 random runs, which
found no difference. Our own checks (runs/excerpts/r45_b1_own_checks.txt)
passed and refused their broken copies: the comparison of B0's and B1's
layouts, that of their GDS by layer (mcon, met1, via, met2, via2 and met3
changed), equivalence with the patched RTL, the scan shift through 16
chains with the used spare flop in a ``clk`` chain, the check that refuses
a chain mixing ``clk`` and ``hclk``, the reset check and the clock report.

CI
--

``.ci/run`` on a clean clone of commit 1556c6e stopped in B0's part: the
refusal test of the routed netlist's proof crashed, because the net that it
moved a clock gate's pin to had an escaped name, whose backslash the
substitution read as a group reference. With that fixed, ``make ci-ctg_b1``
in the same clone took B0's flow on through its routing and slack checks
and B1's change. The clone rebuilt R43's finished DEF (114f7ac7...) and
R45's (604863b6...) bit for bit from the committed files.

Not run
-------

* Clock levels and clock power were not extracted for the B0 layouts.
* The tree builder's mean arrival was not brought under the 0.1 ns of
  DR23 for a layout and its shifted twin.
