R46 to R48 window sizes, strip ends and crossing bounds
=======================================================

Three simulation runs of the RTL of commit b62fdd1 (the layouts' RTL) with
the project's testbench, on rows of scattered candidates that
``case_scattered`` in model/make_cases.py draws: each row holds exactly the
given number of maxima at random columns, none touching another of its own
row or of the row above, pure pixels with sums of 1,500 to 4,499, about half
of their neighbours below them, and calls shared over blocks of 8 columns by
4 rows. Thresholds are 0, 0, 24 and 4, ``pix_tvalid`` and ``tmpl_tready``
are high on every clock, and the bench's workload run fails on any stall.

R46 window sizes
----------------

``make slot-sizes`` (commit 730bbfd) runs the workload check on the case
``scattered`` (16 rows of 110, seed 909) with ``SLOTS`` set through a
defparam top. Trial runs of the same check outside the project's targets,
with the generator's seed 909 at 100 candidates a row, seeds 909 and 911 to
913 at 110 and seeds 909 and 911 at 120, gave the rest of the table (12
slots at 110 with seeds 909 and 911 only).

=============== ====== ====== ====== ====== ====== ======
Stalled clocks  8      9      10     12     20     28
=============== ====== ====== ====== ====== ====== ======
100 a row       0      0      0      0      0      0
110 a row       362 to 104 to 0      0      0      0
                375    108
120 a row       759 to 448 to 233 to 0 to 5 0      0
                780    469    248
=============== ====== ====== ====== ====== ====== ======

``make slot-sizes`` itself gave 365, 107, 0, 0 and 0 stalled clocks at 8,
9, 20, 24 and 28 slots, with 256 clocks a row at 20 and more. Every record and count was right in every run. Monitors on merge-split at 8
slots (seed 909) counted 1,058 clocks in which a wanted reload was refused,
2,416 in which the waiting candidate lacked records and 231 in which it had
them but no free slot. At each refused reload the slots held 1 to 3 slots kept
for candidates in stages a, b and d, 3 to 7 records below the waiting
candidate's reach that no candidate had passed yet, and 0 to 6 records that
could retire but waited for the list write port. None was loaded beyond the
waiting candidate's reach. The reload and list write ports each run at about
82% at 110 candidates a row, and at 8 or 9 slots the slots cannot also hold
the records that queue between them.

Two mends were tried on the trial copy and dropped: loading only records
within the waiting candidate's reach stalled at every size (148 clocks at 20
slots, since a candidate's reloads then start only when it heads the queue),
and keeping a further slot before loading ahead of it stalled more at 8 to
12 slots. Sending records that the undecided candidates have passed straight
from the list head to the write bank changed nothing, because loading ahead
takes them first. The miss stays in signoff/pending (``slots_8``,
``slots_9``).

R47 strip ends
--------------

Back-to-back strips cut from the same case at 85 and 110 candidates a row
(seeds 921 and 922, 20 slots): six strips of one or two rows, four of four
rows, two of eight rows, and one of 16 rows.

============== ========== ========== ========== ========== ==========
Stalled clocks 1 row      2 rows     4 rows     8 rows     16 rows
============== ========== ========== ========== ========== ==========
85 a row       641, 651   606, 672   70, 86     24, 35     0, 0
110 a row      914, 962   1,177,     516, 531   109, 118   0, 0
                          1,193
============== ========== ========== ========== ========== ==========

Per strip boundary that is about 130 clocks for strips of one or two rows at
85 a row, 25 to 30 at four or eight rows, and 110 to 240 at 110 a row. A
monitor showed merge-split ending a two-row strip at 110 a row for 265 to
310 clocks, in which the records of the strip's last two rows are reloaded
and leave as templates, while the next strip's candidates wait behind the
strip-end item. No record or count was wrong.

R48 crossing times
------------------

A monitor on the register block measured, over the bench's threshold, reset,
power-up and protocol runs, the longest time from a write's data phase to
the fall of ``THRESH_BUSY`` (6 ``hclk`` cycles with no transfer in flight,
13 behind one) and of ``SNAPSHOT_BUSY`` (11), from a strip's last record to
its snapshot's arrival (4), and from the later reset's release to
``pix_tready`` high (267.0 ns). The simulator keeps one phase between the
clocks and models no metastability, so these lie below the bounds that the
interface specification derives from the RTL (7, 17, 14, 5 and 15 ``hclk``
cycles), which take the worst phase and one extra cycle at each
synchronizer.
