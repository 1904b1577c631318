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

R49 the skip in merge-split
---------------------------

The monitors of R46 were run again, with each slot record at a refused
reload sorted by who could still reach it. On average a refused reload at 8
slots saw 2.0 list records that lay between the candidates' reaches (below
the waiting candidate's reach and beyond every candidate in the decision
stages), 2.2 records waiting for the list write port, 1.2 records needed by
candidates in stages a, b and d, 0.55 needed by queued candidates and 1.5
slots kept for candidates. The records between the reaches are needed by no
candidate of the row, yet each held a slot until the retirement bound
passed it.

Merge-split now skips them in windows of fewer than 12 slots: such a list
head leaves at once as a template, or waits in a pass queue of four records
until the write bank can take it in column order (doc/plan.rst, Merge-split
reach). No signal of the decision loop changed. The same runs as in R46, on
the RTL with the skip:

=============== ====== ====== ====== ====== ====== ======
Stalled clocks  8      9      10     11     12     20
=============== ====== ====== ====== ====== ====== ======
100 a row       0      0      0      0      0      0
110 a row       0      0      0      0      0      0
120 a row       179 to 46 to  0      0      0 to 5 0
                272    113
=============== ====== ====== ====== ====== ====== ======

The 120 rows used seeds 909 and 911 to 913 (R46: 909 and 911, 759 to 780
and 448 to 469 at 8 and 9 slots); 12 and 20 slots have no skip.
``make slot-sizes`` passes at 8, 9, 20, 24 and 28 slots with 256 clocks a
row. Every record and count was right, and the bench's twelve runs passed at
20 and at 8 slots. At 8 slots, merge-split still takes about 264 clocks for
a row of 110, which the candidate FIFO hides over the 16 rows of the case:
strips of 64 rows of 110 (seeds 931 and 932) stall for 206 and 171 of 16,384
clocks at 8 slots, and not at 9 to 20 slots, and 64 rows of 100 not at all.
A strip of 64 rows of 120 (seed 931) stalls at every size, for 59 clocks at
20 slots without the skip and 40 with it. Pass queues of two and one record
stalled the 16-row case at 8 slots for 0 and up to 28 clocks, and the
64-row strips for 492 to 524 with two. The strip-end stalls of R47 came out
the same with the skip, to within one clock.

Synthesis of the RTL with the skip at the delivered 20 slots gives the same
netlist as before, byte for byte (SHA-256 efcfc6ab...), so every layout
stands. The function sign-off on it (``signoff run signoff/ctg.toml --only
lock,design,bench,coverage,mutants``) passed: twelve runs, 100% of lines and
branches, 29 of 30 mutants and 18 of 20 in control logic, with the three
survivors that doc/verification.rst lists.

R50 the skip at 20 slots
------------------------

Built at every size, the skip cost 704 cells at 20 slots, and 1,396 in a
form that kept each queued candidate's lower reach in registers, which is
1.5% of the scan-swapped cell area at the floorplan (1.206 against 1.188
mm2). The trial layouts below were made of the second form. Two
trial layouts of the base on that netlist, outside the project's targets:

======================== ===================== =====================
Figure                   Outline for 1.219     Outline for 1.21
======================== ===================== =====================
Die                      5.467 mm2             5.446 mm2
Finished utilization     56.50%                57.75%
Setup at ss, routed      +0.699 ns             +0.396 ns
Hold at ff, routed       +0.033 ns             +0.035 ns
clk insertion at ss      4.099 ns              4.440 ns
======================== ===================== =====================

The first outline's die is 0.017 mm2 over the goal of 5.45 mm2, and the
second, the largest within it, misses the utilization of 56% by more than a
point. The skip is therefore built only where the window needs it.

R51 CI with the new steps
-------------------------

``.ci/run`` on a clean clone of commit 730bbfd, with an empty build folder
and a HOME of its own, exited 0 after 2,188 s (36.5 minutes). It ran ``make
slot-sizes slot-sizes-bad`` (8 and 9 slots then listed as misses), B1's
bench on the patched RTL (16 of 16 items), and the proof of B1's netlist
against the patched RTL with its refusal of a broken copy, beside the
earlier steps. Synthesis, layouts and a function sign-off of other work ran
on the machine at the same time, so the figure is an upper bound; the
landing before these steps took 1,911 s in CI. Both lie above the aim of 30
minutes.
