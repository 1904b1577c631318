R32 and R36 whole sign-offs of the compact derivative
=====================================================

``make LEVEL=ctg_compact THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
signoff-level`` ran on the layout of commit f14fc99 (R32), from 02:56 to
03:35 UTC. It ran the sign-off command in full on ``ctg_compact``, which
gave **SIGNOFF PASS** with 29 checks passed, and then our own checks on the
finished layout. The run wrote the ``ctg_compact`` rows of
runs/signoff.csv, so its record check was not applicable. The layout was
built in the working tree, and the excerpt is
runs/excerpts/r32_compact_signoff.txt. R36 repeated it from a clean
checkout.

================================ ==========================================
Figure (R32, sign-off)           ``ctg_compact``, 10 ns
================================ ==========================================
Die                              1889.68 x 2646.56 um, 5.001 mm2 (goal at
                                 most 5.12 mm2)
Setup slack at ss                +0.703 ns (``func``), +4.503 ns
                                 (``shift``)
Hold slack, every corner         +0.011 ns at ff
Clock at ss (sign-off)           latency 3.977 ns at the mean, skew
                                 0.440 ns, port skew 0.221 ns
Power at tt, workload            296.4 mW, of which 42.2 mW clock and
                                 137.3 mW SRAMs, an estimate
Static IR drop                   VPWR 12.4 mV (0.69%), VGND 12.2 mV
                                 (0.68%), estimates
Wire length                      6.00 m (base 6.50 m)
Router, deck and antenna markers 0, 0, 0
Coverage                         100% of lines, 100% of branches
Mutants caught                   29 of 30, 18 of 20 in control
Throughput                       256 clocks per strip row
================================ ==========================================

The worst setup path runs from an input skid-buffer register
(``u_pix_rx.rx_data[340]``) to a lane's cycle sum
(``g_lane[1].u_lane.cycle_sum[47]``), in full in the excerpt. Hold at ff
keeps only 11 ps, at a level with the base's 14 ps. The three mutants that
survived are those listed under Known gaps in doc/verification.rst, so no
mutant went without a verdict in this run.

Our own checks
--------------

============================== ============================================
Check                          Result on the finished layout
============================== ============================================
Floorplan and scan             passed, with the west pins 1.02 um apart on
                               the band's edge and 16 chains
Utilization                    65.73%, within 64.5 to 66%
Feed points                    passed, 194 strap ends, each with one point
Clock report, ss, tt, ff       met at every corner (doc/plan.rst)
Equivalence with the RTL       EQUIVALENT, 28,743 registers paired
Scan shift                     16 of 16 chains, after the fix below
Reset check                    passed, no unknown output over 836 ``clk``
                               and 418 ``hclk`` edges
============================== ============================================

The scan shift first failed before it could simulate. Our tracer of the
chains stopped on chain 7, where the repair had put a ``bufbuf_8`` on a
scan net, because it knew buffers only by the names ``buf``, ``clkbuf`` and
the delay cells. It now passes ``bufbuf`` cells and inverts through
``bufinv`` cells, and the shift then passed all 16 chains of the finished
netlist. Its refusal of a chain one flop short, and the reset check's
refusal of an uncleared ``tmpl_tvalid``, were run again on that netlist and
still fail as they must.

The GDS that this run judged was written before the GDS step stopped
stamping the write time into its records (SHA-256 1d6dba2f...). The GDS
made again from the same finished DEF (SHA-256 cd449dba...) by the present
step (SHA-256 c932cc23...) differs from it only in the dates of 579
library and cell records.

R36, from a clean checkout
--------------------------

A clean checkout of commit b92b1ed stood beside the locked files, with an
empty build folder. ``make synth`` and then ``make LEVEL=ctg_compact
THREADS=4 SIGNOFF_JOBS=8 signoff-level`` ran from 04:07 to 04:50 UTC and
exited 0 with no step missed. The layout came out as in R32, with the same
finished DEF (cd449dba...) and the GDS of the present step (c932cc23...).
The sign-off command gave **SIGNOFF PASS** with 30 checks, the record check
among them (16 of 16 items against the rows that R32 wrote), and the same figures
to the digits that it prints: setup +0.703 ns, hold +0.011 ns, 296.4 mW,
0.69% drop, 29 of 30 mutants. Every own check passed on the finished
layout, the scan shift of all 16 chains and the reset check among them.
The excerpt is runs/excerpts/r36_compact_clean_signoff.txt.

An earlier attempt of the same run, started beside CI's run and an ECO
rebuild, was stopped by the machine for want of memory in its ``macros``
check, after 24 checks had passed. Alone, the run used up to 26 GB.

The released revisions rebuilt
------------------------------

The base and both steppings' rounds were rebuilt with the present scripts
(``make gds views``, then ``make STEPPING=ctg_104 eco`` and
``make STEPPING=ctg_110 eco``), three times for the rounds over the work
on the derivative:

=============== ========================= ==================================
Level           Finished DEF, SHA-256     Compared with
=============== ========================= ==================================
``ctg``         2ddffe7d1d85651a...       the build of the release 1.1
                                          scripts on this machine: equal
``ctg_104``     c262ca280eb63d2a...       R20, R22 and R26 (c262ca28...):
                                          equal
``ctg_110``     6b0ad625cc1dbedc...       the other rebuilds: equal; no
                                          record gives an earlier hash
=============== ========================= ==================================

The ECO check of ``ctg_110`` counts 41 resized, 0 moved and 5 added, as in
R24. No earlier GDS can be compared byte for byte, because the GDS step
stamped its write time into the records until commit 1101f52. The present
step gives the same file for the same DEF: 3282b073... for ``ctg``,
19dd2617... for ``ctg_104`` and 16077063... for ``ctg_110``.

Not run
-------

* ``make signoff`` of all four levels from a clean checkout and ``make
  release`` were not run, so release 1.2 is not named. R36 ran the
  derivative's part of ``make signoff`` alone.
* The whole sign-offs of ``ctg``, ``ctg_104`` and ``ctg_110`` were not run
  again. Their finished DEFs were rebuilt with the present scripts and equal
  those of the earlier builds (see the README).
