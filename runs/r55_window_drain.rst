R55 to R57 window drain, long strips and strip ends
===================================================

Simulation runs of the RTL with the project's testbench on rows of scattered
candidates that ``case_scattered`` in model/make_cases.py draws: each row
holds exactly the given number of maxima, none touching another of its own
row or of the row above, with thresholds 0, 0, 24 and 4, and ``pix_tvalid``
and ``tmpl_tready`` high on every clock. The workload run fails on any
stall. Strips taller than 128 rows run in tests/slots/strip_tb.sv, which
streams its beats from the case file, because the testbench's pixel source
holds at most 32,768 beats.

R55 draining the window
-----------------------

The skip of R49 let 16 rows of 110 pass at 8 and 9 slots, but taller strips
still stalled at 8 slots, and 16 rows of 120 at 8, 9 and 12 slots (12 had no
skip). Monitors on merge-split at 8 slots, over one strip of 64 rows of 110
(seed 1), counted 1,705 clocks in which a wanted reload was refused. At those
clocks the window held, on average, 2.27 slots kept for candidates, 2.62
records within reach of the candidates in stages a, b and d, 0.89 loaded
for queued candidates, and 2.22 records that the retirement bound had
passed: 1.35 waiting for the write port, 0.44 behind a pass-queue head of
lower ``x`` and 0.43 for the template output. Most of the last group left
at the same edge, yet their slots counted as taken.

Below 20 slots, merge-split now picks the two lowest records for the write
bank each clock into a write stage of eight, which the write port drains in
column order, and the pass head joins the stage once no slot record below it
is ready. A reload or an entering candidate counts the slots that retire at
the same edge, and a reload with no spare free slot is loaded into one of
them, because a load wins over a retirement in the slot. The skip is built
at 12 to 19 slots as well. Depths of 4 and 12 for the stage and the pass
queue were tried on 64 rows of 115 at 8 slots (seeds 1 to 4): a stage of
4 stalled for 0 to 72 clocks, a stage of 8 for 0 to 40, and 12 and 12 for
0 to 33.
Reloading on a retirement bound one clock younger (blocking the list path
while the slot that the last decision wrote was list-ready) stalled more,
204 to 335 clocks, and was dropped.

After the change (commit b53e716) the same monitor counted 490 refused
reloads, with 0.42 records at a refusal that the retirement bound had
passed, and the strip took 17,641 clocks, as at 20 slots.

Stalled clocks of the workload run before (commit aac570e) and after
(commit b53e716); 20 slots and more build none of it and ran once:

=================================== ============ ============ ============ ============ ============
Case                                8            9            10, 11       12           13 to 28
=================================== ============ ============ ============ ============ ============
64 rows of 110, seeds 1 to 4        236 to 269   0            0            0            0
  after                             0            0            0            0            0
256 rows of 110, seeds 1 and 2      1,634,       0            --           0            0
                                    1,764
  after                             0            0            0            0            0
16 rows of 120, seeds 1 to 10       163 to 209   13 to 64     0            0 to 19 (2)  0
  after, seeds 1 to 20              0            0            0            0            0
=================================== ============ ============ ============ ============ ============

The 256-row strips ran in strip_tb.sv (before at 8, 9, 12, 16, 20, 24 and
28 slots; after at every size from 8 to 28); 128 rows of 110 (seeds 1 and 2)
pass at every size after the change. Every record and count was right in
every run. The bench's twelve runs pass at every size from 8 to 28.

Above the design range the window still matters at 8 to 11 slots. In one
strip of 64 rows (seeds 1 to 4 at 115, 1 and 2 at 120):

=============== ======== ======== ======== ======== =============== ========
Stalled clocks  8        9        10       11       12 to 19        20 to 28
=============== ======== ======== ======== ======== =============== ========
115 a row       0 to 40  0        0        0        0               0
120 a row       623,     225,     50, 100  0, 41    0, 17 to 24     0, 17
                641      260                                        to 28
=============== ======== ======== ======== ======== =============== ========

Synthesis of the new RTL at 20 slots gives the same netlist as before, byte
for byte (SHA-256 efcfc6ab...), so every layout stands. Trial synthesis at 8
and 12 slots (``SLOTS`` changed in a scratch copy of ctg.sv) gives 16,572
and 20,658 cells in merge-split against 23,475 at 20 slots. In the
synthesis estimate at 8 slots no merge-split endpoint is among the 20 worst,
and at 12 slots the worst merge-split endpoints are the compare registers
(``a_match``, -1.69 ns by ideal clocks), not the new logic; the estimate
gives -1.79 and -1.91 ns for the whole design at 8 and 20 slots, which the
20-slot layout closes. No layout at 8 or 12 slots was made, so their timing
is not known. A lint of merge-split at 8, 13 and 20 slots, with the
warnings of unused signals and of empty output pins turned off, reported
nothing.

The function sign-off on the new RTL (``signoff run signoff/ctg.toml --only
lock,design,bench,coverage,mutants``) passed with 100% of lines and
branches, 29 of 30 mutants and 18 of 20 in control logic, with the same
three survivors (runs/excerpts/r55_function.txt). The sign-off bench runs
20 slots, where none of the new logic is built.

A later clean-up keeps one copy of the reload, entry, retirement and
free-count logic for both builds, with the differences in the generate
branches. The netlist at 20 slots stayed byte for byte the same, the 624
workload runs at 8 to 19 slots gave the same stall counts, and the twelve
bench runs passed at every size. Its function sign-off passed with the same
figures and survivors (lines 375 and 858). A first run of it, beside a
release run that loaded the machine, read 28 of 30, because the proof of
mutant 1 (a constant bit of the retirement bound's reset value, proved
equivalent in every other run) reached no verdict in time; the rerun on the
idle machine read 29 of 30.

R56 the new runs
----------------

``make slot-sizes`` now runs the workload run at every size from 8 to 28 on
``scattered`` (16 rows of 110), ``tall`` (64 rows of 110) and ``crowded``
(16 rows of 120), and ``make long-strips`` runs 256 rows of 110 (seed 1)
through strip_tb.sv at every size. On commit 6ecce3c,
all 63 runs of the first and 21 of the second passed, in 4 minutes
together with the refusals. ``make long-strips-bad`` refuses a copy of the
case with one template record changed (1 of 27,885 records missing, 1 not
expected) and the dense case (3,790 stall clocks); the log lines are in
runs/excerpts/r55_function.txt. A second strip of 256 rows (seed 2) passed
at every size as well, and so did a strip of 1,024 rows of 110 (seed 3), the
tallest that the interface specification allows, at every size from 8 to 28
(the same target with ``LONG_CASE`` and ``LONG_SIZES`` set, outside CI). The same cases on the RTL
of commit aac570e stall at 8 slots (tall: 248; crowded: 209, and at 9 and 12
slots 64 and 19), as does the long strip at 8 (1,764).

R57 strip ends
--------------

Six strips back to back with no gap, each drawn on its own by
``case_scattered`` with seeds 941 to 946 and 951 to 956, so that every row
of every strip holds exactly the stated number of maxima. The R47 table was
made from strips cut out of one taller case, whose rows next to a cut held
more maxima than stated (about 122 to 198 a row where 85 or 110 were
stated). Stalled clocks over the five boundaries, RTL of commit b53e716:

============ ========= ========== ========== ==========
Strip height 85 a row  110 a row  110 a row  110 a row
             20 slots  20 slots   8 slots    9 slots
============ ========= ========== ========== ==========
1 row        0, 0      0, 0       0, 0       0, 0
2 rows       0, 0      186, 189   186, 189   186, 189
4 rows       0, 0      108, 93    169, 174   135, 132
8 rows       0, 0      9, 6       71, 26     9, 9
16 rows      0, 0      5, 6       23, 9      5, 4
============ ========= ========== ========== ==========

Every size from 8 to 19 ran every height at 85 a row without a stall.
From 10 to 19 slots the 4-row strips at 110 stall for 93 to 116 clocks,
and the others as at 20 slots to within one clock. On the RTL of commit aac570e, 8 slots stalled 4-, 8- and 16-row
strips at 110 for 313 to 858 clocks.

R58 CI
------

``.ci/run`` on a clean clone of commit 0aa20d8, with an empty home folder
and nothing else running, passed in 1,865 s (31.1 minutes): the model's
check, the function sign-off, the window-size and long-strip runs with
their refusals, synthesis, and the layout checks of the base, the compact
derivative and revision B with B1's change, proofs and comparisons. The
routed layouts ended with the setup and hold slack of R52 and R53 (base
+0.728 and +0.014 ns, derivative +0.703 and +0.011, B0 +0.754 and +0.035,
B1 +0.044 and +0.036).

The same on a clean clone of commit c2e99d3, after the clean-up of
merge-split, passed in 1,988 s (33.1 minutes).
