R68 to R71 stall figures over many draws
========================================

Simulation runs of the RTL of commit de72bf7 (the RTL has not changed
since) in tests/slots/strip_tb.sv, through ``make stall-draws`` of commit
9c00d22. Each draw is a case of one strip, or of several strips back to
back with no gap, each strip drawn on its own by ``case_scattered`` in
model/make_cases.py with a seed of its own, so that every row of every
strip holds exactly the stated number of maxima. Thresholds 0, 0, 24 and
4; ``pix_tvalid`` and ``tmpl_tready`` high on every clock. A strip's stall
clocks are the clocks in which one of its beats waited, so those of a later
strip are the cost of the boundary before it. In a stream of 24 strips,
"mean a boundary" is the mean of strips 12 to 23 (counted from 0), after
the candidate FIFO has filled. Every run of R68 to R71 ended with every
record and count right. The runs went 12 or 14 draws at a time, with one
simulator thread each; the figures do not depend on that. Each setting's
summary.log and results.csv went to build/stall_draws/, which is not
committed; runs/excerpts/r68_stall_draws.txt holds the figures that
tests/slots/stall_bounds.py read from them.

Why the plan's earlier figures did not hold
-------------------------------------------

The plan's Throughput section gave the range of the draws that R55 and R57
ran: two to four strips of 64 rows at 115 and 120 a row, and two streams
of six strips for each strip height. The spread between draws is wider.
Six strips also under-state what a long stream pays: the candidate FIFO
hides the first boundaries of a stream, so its later boundaries stall
more than the mean over six strips. In streams of 24 strips of 2 rows of
110, the first two boundaries never stalled, and from the third on a
boundary stalled for about 60 clocks, where R57's six strips gave 37 to 38
a boundary.

The runs
--------

* R68, 19:20 to 21:13 UTC, seeds from 100000, every size from 8 to 28
  unless said: streams of 24 strips of 1, 2, 4, 8 and 16 rows of 110 (100
  draws each) and of 85 (50 draws each); one strip of 64 rows of 120, of
  115 and of 110, and of 16 rows of 120 (200 draws each); one strip of 256
  rows of 110 (20 draws); and, at 8 and 20 slots only, six strips of 2, 4,
  8 and 16 rows of 110 (200 draws each), the case of the plan's earlier
  table.
* R69, 21:13 to 22:22 UTC, seeds from 200000: the same single strips (200
  draws each, every size); streams of 24 strips of 1, 2, 4, 8 and 16 rows
  of 110 (100 draws each) and of 85 (25 draws each) at 8, 9, 10, 11, 12,
  16, 19, 20, 21, 24 and 28 slots.
* R70, 22:22 to 22:59 UTC, seeds from 300000: one strip of 64 rows of 120
  (400 draws at 8 to 12, 16, 20, 24 and 28 slots), of 64 rows of 115 and
  of 16 rows of 120 (400 draws each at 8, 9, 12 and 20 slots), and streams
  of 24 strips of 2, 4, 8 and 16 rows of 110 (100 draws each at 8 to 12
  and 20 slots).
* R71, 22:59 to 23:36 UTC, seeds from 400000: one strip of 64 rows of 120
  (1,000 draws at 8 to 12 and 20 slots), of 64 rows of 115 and of 16 rows
  of 120 (1,000 draws each at 8 and 9 slots), and streams of 24 strips of
  2, 4, 8 and 16 rows of 110 (100 draws each at 8, 11, 12 and 20 slots).

How the figures were set and checked
------------------------------------

1. Commit 4432ecd gave the ranges of R68 and R69, widened outward to round
   numbers. R70's 64 rows of 120 then went past two of them: 174 clocks at
   11 slots (stated 170) and 154 at 20 (stated 150).
2. The maxima of a few hundred draws keep growing with more draws, so
   commit 8eed1b0 took each bound as the larger of the most seen and the
   mean plus 4.5 standard deviations at each size (and each lower bound
   likewise), rounded outward, from ``tests/slots/stall_bounds.py``: 64
   rows of 120 over R68 to R70, the rest over R68 and R69. The strip-end
   table dropped the most at one strip, since which strip a stall is
   charged to varies (below). R70's 16 rows of 120 at 8 slots then gave 32
   clocks against the stated 30: most of its draws do not stall, and over
   all draws 4.5 standard deviations said only 14.
3. Commit 722e9e0 takes, where a case stalls in only some draws, the larger
   of that and the spread over the draws that stalled (``--stalled``): 45
   clocks for 16 rows of 120 and 130 for 64 rows of 115, at 8 slots.
4. R70's streams, read only after 8eed1b0 was committed, and all of R71,
   which started after 722e9e0, check the bounds. Every draw of both fell
   within them (tables below). R71 ran 11 slots only of 9 to 11 in the
   streams, and 12 and 20 only of 12 to 28 throughout.

Results
-------

One strip: the most stalled clocks of any draw in each run, and the plan's
bound. Where a size or case is not shown no draw stalled (every size for
64 rows of 110, 200 draws in R68 and R69 each, and for 256 rows of 110, 20
draws in R68; 9 to 28 slots for 64 rows of 115 and 16 rows of 120).

==================== ========= ====== ====== ====== ====== =======
Case                 Slots     R68    R69    R70    R71    Bound
==================== ========= ====== ====== ====== ====== =======
64 rows of 120       8         792    810    811    815    900
64 rows of 120       9         387    402    421    403    470
64 rows of 120       10        211    228    234    225    280
64 rows of 120       11        150    147    174    149    210
64 rows of 120       12 to 28  136    132    154    135    200
64 rows of 115       8         92     87     106    111    130
16 rows of 120       8         23     23     32     27     45
==================== ========= ====== ====== ====== ====== =======

At 12 to 28 slots 20 slots stall the most (R71 ran 12 and 20 only): 20
slots and more build no skip or drain. At 8 slots 64 rows of 115 stalled
in 100, 83, 195 and 467 of R68's to R71's 200, 200, 400 and 1,000 draws,
and 16 rows of 120 in 16, 13, 28 and 60.

Streams of 24 strips of 110 a row: the least and the most, over the draws
of each run, of the mean a boundary over strips 12 to 23, and the plan's
range:

============ ========= ============ ============ ============ ============ ========
Strip height Slots     R68          R69          R70          R71          Plan
============ ========= ============ ============ ============ ============ ========
2 rows       8 to 28   59.8 to 63.2 59.8 to 68.1 55.4 to 69.2 59.8 to 63.4 55 to 70
4 rows       8         37.3 to 48.1 38.5 to 48.4 39.8 to 49.8 40.1 to 48.2 35 to 55
4 rows       9 to 11   23.4 to 38.2 23.4 to 38.6 25.3 to 39.8 24.4 to 33.9 20 to 45
4 rows       12 to 28  22.7 to 33.3 23.2 to 33.8 24.8 to 34.3 24.1 to 33.8 20 to 40
8 rows       8         7.9 to 20.8  7.6 to 22.2  4.8 to 20.5  5.8 to 21.1  0 to 30
8 rows       9 to 11   0 to 5.9     0 to 5.2     0 to 4.4     0 to 5.2     0 to 10
8 rows       12 to 28  0 to 5.8     0 to 4.1     0 to 4.4     0 to 5.2     0 to 10
16 rows      8         0 to 4.0     0 to 4.3     0 to 4.5     0 to 4.3     0 to 10
16 rows      9 to 11   0 to 3.9     0 to 3.9     0 to 4.4     0 to 3.8     0 to 10
16 rows      12 to 28  0 to 3.8     0 to 3.9     0 to 4.4     0 to 3.8     0 to 10
============ ========= ============ ============ ============ ============ ========

R68 and R69 ran 1-row strips of 110 and every height at 85 a row as well:
no draw stalled at any size, and no strip of any stream stalled while its
first strip's beats were offered. At 2 rows every size gave the same
counts, draw for draw.

The stall falls unevenly on the strips. At 2 rows and 20 slots, 23 strips
in R68's 100 streams and 24 in R69's stalled for 121 to 137 clocks, about
twice the mean, and in each case the next strip stalled for none: one
strip's beats took the stall of two boundaries. A stream's last strip has
no next strip to even it out, which gave R69's and R70's highest means.

Six strips back to back (R68 only, 200 draws, 8 and 20 slots), stalled
clocks over the five boundaries, the case of the plan's earlier table:

============ ============ ============
Strip height 8 slots      20 slots
============ ============ ============
2 rows       169 to 260   169 to 260
4 rows       140 to 220   83 to 153
8 rows       2 to 109     0 to 39
16 rows      0 to 37      0 to 34
============ ============ ============

CI on the new bench
-------------------

R72: ``.ci/run`` on a clean clone of commit 4432ecd, with an empty home
folder, exited 0 (22:33 to 23:19 UTC, 2,762 s). It ran beside R70 and
R71, which held 12 cores, so its time is no measure of CI's; the
window-size and long-strip runs, which use the changed strip bench and
script, passed at every size with their refusals. The commits after it
change only the plan, the records and stall_bounds.py, which CI does not
run.
