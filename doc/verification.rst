Kawarau-CTG verification
========================

The self-checking testbench (tb/) is written from the interface
specification. It drives both streams and AHB-Lite through the block's ports
only, and compares each strip's templates as a set with the reference
model's cases in tests/cases/, which model/make_cases.py writes. It also reads
the counts back over AHB-Lite and compares them with the model's. The
sign-off command runs it in Verilator, once for each entry of design.json,
and repeats it on the synthesized and final netlists and on mutants.

Runs
----

======================================== ============ ===============================================================
Run                                      Case         What it covers
======================================== ============ ===============================================================
``workload``                             workload     Both streams busy, ``FIGURE row_cycles``, fails on any pixel
                                                      stall; activity for power
``pixel_gaps``                           small        Random ``pix_tvalid`` gaps and gaps of 0 to 1,000 clocks
                                                      between strips, which cut the zero pass part-way
``template_stalls``                      workload     Random and long ``tmpl_tready`` stalls
``dense``                                dense        Maxima at every other pixel with ``tmpl_tready`` held low
``corners``                              corners      Seams, 2.0 and 31/16 pixel pairs, plateaus, zero cycles, ties,
                                                      double matches, the reload-deadlock strip, empty strips
``thresholds``                           thresholds   A set for each strip, written during the strip before, under
                                                      back-pressure
``high``                                 high         About 120 candidates a row. Then, at that density and in
                                                      mid-traffic, the streams against the rules listed below, and
                                                      whole strips after them. Then the broken strips again with
                                                      gaps, back-pressure and ``rst_n``
``core_reset``                           thresholds   ``rst_n`` alone in mid-traffic and at row ends, outputs only on
                                                      ``clk`` edges, an access in the first clock after reset
``bus_reset``                            thresholds   ``hresetn`` alone in mid-traffic, a write and a read in the first
                                                      ``hclk`` cycle after release
``power_up`` (``core_first``,            corners      Either reset ending first; no beat is taken before a
``bus_first``)                                        threshold set has arrived
``bus_protocol``                         small        IDLE, BUSY, narrow writes, unmapped and read-only addresses,
                                                      back-to-back write and read, saturation, counts
======================================== ============ ===============================================================

Streams against the rules
-------------------------

The ``high`` case follows its 16-row strip with thirteen short strips at the
same density, which break the stream rules one at a time. Strips are counted
from 0 in the case, and beats and rows from the strip's start beat. The model
gives each strip the outcome that the interface specification's section
"Streams against the rules" states, and the testbench sends the faults from
the case's hints.

=================================================== ==========================================================
Case                                                Strips of ``high``
=================================================== ==========================================================
``pix_tuser[0]`` after ``n`` rows and ``b`` beats   Strip 1 with ``n`` = 3 and ``b`` = 100, strip 2 with
                                                    ``n`` = 2 and ``b`` = 1, strip 10 with ``n`` = 1 and
                                                    ``b`` = 255 (the start beat in place of beat 255), and
                                                    strips 7 and 11 with ``n`` = 2 and ``b`` = 0
``pix_tuser[0]`` in the first row of a strip        Strip 8, cut 100 beats in, which sends nothing
``pix_tlast`` on a beat other than 255, or missing  Strip 3, high on beat 77 of row 1 and beat 3 of row 3 and
                                                    low on beat 255 of row 2, and strip 6, high on beat 60 of
                                                    a discarded row
``pix_tuser[1]`` on a beat other than 255           Strip 5, on the start beat, beat 100 of row 1 and beat 254
                                                    of the last row
``pix_tuser[1]`` missing from the last row          Strip 7, two rows long, followed by a pause of 1,500
                                                    clocks before the next start beat, and strip 11, cut
                                                    right after row 1 and followed by a pause of 1,000 clocks
``pix_tuser[1]`` on beat 255 of an earlier row      Strip 6, which ends after row 1 of 3, and strip 12, which
                                                    ends after its first row of 3, so the rows after the end
                                                    beat are discarded and counted only in ``ROWS``
=================================================== ==========================================================

Strips 4, 9 and 13 are whole, and strip 13 closes the case, so every broken
strip has a strip after it. Strip 10 has a cluster across rows 0 and 1,
centred near column 1021. Cut at beat 255 of row 1, row 0 is judged with
zeros under columns 1020 to 1023 and gains a maximum at column 1021 that the
whole strip would not have. On the wire, a strip cut right after beat 511 is
the same as a strip of two rows without ``pix_tuser[1]``, so strips 7 and 11
stand for both rows of the table.

After strip 13 the run sends strips 1 to 13 again, with both streams
disturbed:

* ``pix_tvalid`` gaps of 1 to 6 clocks before 20% of the beats, and of up to
  200 clocks before 10% of the rows.
* ``tmpl_tready`` high with a chance that is drawn again every 300 clocks
  between 5% and 95%, starting at 60%, and low stretches of 200 to 2,000
  clocks, each followed by 50 to 300 clocks high, started in 2 of every
  1,000 clocks.
* ``rst_n`` three times, with the outcome of the interface specification's
  section "Resets alone". The first comes within 100 clocks after beat 20 of
  strip 2, shortly after its start beat has cut strip 1. The second comes
  within 60 clocks after beat 150 of the row that strip 6 discards after its
  end beat. The third comes within 600 clocks after the last beat of strip
  11, while strip 11 waits for the start beat of strip 12. The run fails if
  a reset comes after the next start beat instead.

In the sign-off run under Results, the resets came 36, 683 and 512 beats
into strips 2, 6 and 11, and lost strips 1 and 2, 6 and 11. Every other strip
of the second pass was checked under gaps and back-pressure.

A strip that sends nothing has a single line in the expected list whose
record field is all ones, which no record can be because ``x`` never reaches
16,383. The template sink counts such a strip complete when a record of the
strip after it arrives, and fails the run if it sends anything, the all-zero
record included. The sink also fails a run when ``tmpl_tlast`` of a strip
that ends at the next start beat (a cut strip, or one without
``pix_tuser[1]``) comes before a later strip has started.

When that start beat follows the last beat of a row (strips 7 and 11), the
records of that row must wait for it as well. The model lists, for each such
strip, the records that a candidate of its last row became or merged with,
in the case's ``waiting.hex``. A merged record is listed even where it keeps
the fields of an earlier, brighter candidate, because the merge cannot be
made before the last row is judged. The sink fails a run when a listed record
is taken before a later strip has started, and when the list is missing or
names a record that the strip does not send. For a cut with ``b`` above 0 the
specification says nothing about when the records of row ``n-1`` leave, and
the sink checks only ``tmpl_tlast``.

Every check of this section and every new strip was seen to fail once on a
bad input, in a scratch build with the simulator or a scratch copy of the
model:

=============================================== ================================================================
Bad input                                       Failure
=============================================== ================================================================
Whole strip 4 marked as sending nothing         "strip 4 must send nothing"
Strip 7 given its ``pix_tuser[1]`` back, with   "strip 7: tlast came before the next start beat"
the sink still expecting it to wait
The same, with the waiting list unchanged       "strip 7: record 0de1b87d80038050 of its last row came before the
                                                next start beat", for 20 records before the error limit
Case without ``waiting.hex``                    "tests/cases/high/waiting.hex: line 0 is missing or names no
                                                expected record"
Model listing the records of the row before     Model check: "FAIL missing end holds the last row: got [],
the last                                        expected [...]" and "FAIL cut after a row end holds that row"
One line dropped from the waiting list          Model check of the case: "FAIL high: waiting records differ"
Model judging the cut at beat 255 with the      "strip 10: record 0c57d8b460003fcb is not expected (record 124
whole of the unfinished row                     of 123)"
Model ignoring ``pix_tuser[1]`` on the first    "strip 12: record 8dbd985050000006 is not expected (record 1 of
row's last beat                                 411)"
Reset in strip 11 allowed up to 5,000 clocks    "rst_n planned after beat 512 of position 24 came at beat 1 of
after its last beat, past the pause             position 25"
=============================================== ================================================================

Results
-------

The figures are from ``signoff run signoff/ctg.toml --only
lock,design,bench,coverage,mutants`` on the working tree over commit a4cc534,
with the tests above.

=============================== =================== =========================
Check                           Bar                 Result
=============================== =================== =========================
Bench                           every run passes    12 of 12, 23.9 s together
``bench_row_cycles``            at most 256         256
Lines covered                   90%                 100% (1,040 of 1,040)
Branches covered                90%                 100% (432 of 432)
Mutants caught                  26 of 30            29 of 30
Control mutants caught          14 of 20            18 of 20
=============================== =================== =========================

The ``high`` run takes 2.8 s of the 23.9 s. Before its second pass it took
1.3 s of 22.3 s, in ``signoff run signoff/ctg.toml --only lock,design,bench``
on commit a4cc534 as committed. The same three mutants survive (22, 95 and
109), and two others of the draw (1 and 6) were proved equivalent.

Mutant 106, ``row_end`` inverted in the strip close of ``ctg_pix_rx.sv``
(line 69), survived every run before the strips above were added. It is now
caught by ``high``, where the end beat in mid-row closes strip 5 early and
its records no longer match the model's.

The sign-off bench runs the delivered window of 20 slots alone.
``make slot-sizes`` runs the workload run, with its check that fails on any
pixel stall, at every size from 8 to 28 slots, setting the size through a
defparam top, on three cases of exactly the stated number of scattered
candidates in every row: ``scattered`` (16 rows of 110), ``tall`` (one strip
of 64 rows of 110) and ``crowded`` (16 rows of 120). ``make long-strips``
runs one strip of 256 rows of 110 at every size in tests/slots/strip_tb.sv,
a bench of our own that streams the beats from the case file, because the
testbench's pixel source holds at most 128 rows. It fails on any stall and
on a missing, extra or wrong record. Every run passes, with every record
right (R56). On the RTL before merge-split's drain, ``tall`` stalled at 8
slots for 248 clocks, ``crowded`` at 8, 9 and 12 slots for 209, 64 and 19,
and the 256-row strip at 8 slots for 1,764 (R55, R56). ``make
slot-sizes-bad`` and ``make long-strips-bad`` show that the checks fail on
the dense case's stalls and on a case with one template record changed.
``make stall-draws``, outside CI, runs many draws of scattered strips back
to back, each strip drawn with a seed of its own, at several sizes in the
same bench, which counts the stall clocks of each strip; it fails on any
wrong record or missing result, and failed every run of a command with a
source file missing. The plan's stall figures come from batches of draws
with separate seeds, and later batches, run after the figures were
written, check them (R68 to R71). ``tests/slots/stall_bounds.py`` gives
each figure's bounds from the runs' results.
The skip and the drain are built only below 20 slots, so the sign-off
bench, at 20 slots, does not run them. ``make function-slots`` runs the
sign-off command's bench, coverage and mutants on a copy of the design
whose ``SLOTS`` default is another accepted size (8 unless
``FUNCTION_SLOTS`` says otherwise), with the long-strip bench on the cases
``tall`` and ``crowded`` as an extra bench (signoff/ctg_slots.toml). At 8
slots every run passed, with 99.9% of lines, 99.8% of branches, 28 of 30
mutants and 18 of 20 in control logic, and so it did at 12 and 19 (R64).

Known gaps
----------

* Merge-split's skip, pass queue, write stage and slot reuse are not in
  the sign-off bench, which runs 20 slots. ``make function-slots`` gives
  them coverage and mutants at one size at a time, outside CI and outside
  the levels' sign-off, and was run at 8, 12 and 19 slots (R64). At each, the
  branch that sends the write stage's head to the template output
  (``ctg_merge_split.sv`` line 755) is never taken, and two mutants survive
  besides two of the kind that survive at 20 slots (lines 375 and 858): a
  constant bit of ``retire_x_bound`` at a
  strip start or row swap (line 947), and ``~skip_template`` stuck at 0 in
  ``pass_template_go`` (line 689). From the RTL, the branch and the mutant at
  line 689 need a record in the stage or pass queue when a strip ends without its
  last row's swap, since a swap waits for both to empty. We found no legal
  stream for that, but have no proof that none exists. The bench's twelve
  runs passed at every size from 8 to 28 (R55). tests/slots/strip_tb.sv
  checks only strips with both streams always ready, and no cut, broken
  stream or reset.

* The window-size runs in CI check one draw of each case. ``crowded``
  (16 rows of 120) passes at 8 slots, but other draws of 16 rows of 120
  stall there (R68 to R71); the plan and signoff/pending (``window_rate``)
  say so.

* Three mutants survive. We looked again for a test from the interface
  specification and found none that a legal stream can make. A scratch copy
  of the RTL with each of them passed all twelve runs with the tests above.

  - ``ctg_merge_split.sv`` line 375, bit 1 of the decide stage's distance key
    inverted. The key is that of the record that the candidate two clocks
    earlier wrote with its own fields, and it only orders matches of equal
    squared distance. A row close waits for the pipeline to empty, so that
    candidate lies in the same row, at least two columns to the left, with
    ``|dx|`` of 17 or more and ``|dy|`` of 15 at most. The flipped bit is the
    lowest bit of ``dy``, so it can only change the choice against a record
    whose ``dy`` is equal or one away. At equal squared distance that record
    would need a ``dx^2`` within 31 of the first one, so the same ``|dx|``,
    which leaves the same position or its mirror to the right in the same
    row. Neither record can exist.
  - ``ctg_merge_split.sv`` line 858, ``closing`` never reset. While the core
    is in reset, every other term of the swap condition is at its reset
    value, so the swap is enabled and ``closing`` clears at the first
    ``clk`` edge. A ``rst_n`` pulse lasts at least 4 ``clk`` periods, so
    nothing of the mutant is left when reset ends.
  - ``ctg_handshake_tx.sv`` line 57, ``delivered`` stuck at 1. The request
    shrinks to one ``hclk`` pulse, which still spans two ``clk`` edges at the
    specified clocks, so ``STATUS.THRESH_BUSY`` falls at most one ``clk``
    period before the set reaches the pending set. A STATUS read returns its
    value at the end of its data phase, after the set has arrived, and a
    start beat that software sends after that read always gets the new set.
* In the second pass of ``high`` the resets lose strips 1, 2 and 6, so the
  cuts with ``b`` = 100 and ``b`` = 1 and the early end of strip 6 are not
  checked under gaps and back-pressure. Strips 10 and 12 stand in for them.
  The pass runs at one seed.
* For a cut with ``b`` above 0, when the records of the last complete row
  leave is not checked, because the specification does not state it.
* The read dropped at ``ctg_line_buffer.sv`` line 219, where a read meets
  the write of the beat before it, is rare. A counter in a scratch copy of
  the RTL saw one such read over the twelve runs, at 57 us in the first pass
  of ``high``, and that run passes. The earlier figure of 26, none of them in
  ``high``, came from a line and expression coverage build that we did not
  repeat.
* Zero-delay simulation cannot show a torn capture in a handshake. The
  handshake data registers load only under a synchronized request, which the
  sign-off crossing check holds to its structure.

Revision B1
-----------

B1's testbench is the frozen one with eco/ctg_b1/tb.patch applied to a copy
(``make b1-source``), written from the interface specification's section on
revision B1 before the RTL change was read. The patched model writes the
copy's cases again, and only two counts move (``dense`` strip 2, ``EDGE``
8 to 7, and ``thresholds`` strip 2, 4 to 3). The twelve runs stay, and the
new checks stand in them:

* ``ID`` reads 0x43544702 in ``bus_reset``, ``bus_protocol`` and both
  ``power_up`` runs.
* Every compared snapshot must hold an ``EDGE`` equal to the number of edge
  flags among the first ``TEMPLATES`` records taken since ``rst_n``, the
  snapshot read before ``hresetn`` included. Where a strip-end snapshot may
  lack one record in ``TEMPLATES``, ``EDGE`` may lack only that record's flag.
* Strip ends whose next strip is already open are compared too. The base's
  bench skipped them. ``template_stalls`` has one under back-pressure and the
  second pass of ``high`` 18, nine of them ending on an edge record.
* In ``template_stalls`` the sink holds each edge record that does not end a
  strip, the bench writes ``CTRL.SNAPSHOT``, and the record is released 0 to
  15 clocks later (29 such probes), so that snapshots land before, on and
  after the edge on which ``EDGE`` and ``TEMPLATES`` move.
* Empty strips (``corners`` strips 2 and 4), strips cut by a start beat
  (``high``, ``corners``) and either reset alone (``core_reset``,
  ``bus_reset``, ``high``) pass through the same checks.
* Each strip's ``EDGE`` in the case files must equal the edge flags of its
  records, so the base's cases stop the run at time zero.

On the patched copy the twelve runs pass in Verilator and in our simulator.
On the base's RTL with the same bench and cases, ten of the twelve fail
(``workload`` and ``pixel_gaps`` pass). Sign-off's function checks on the patched copy
give 100% of lines (1,042) and branches (432), and 29 of 30 and 18 of 20
mutants caught, the base's own three survivors. No mutant was drawn in the
changed lines, so eleven faults were made by hand in a scratch copy of the
first form of the change, a register of the whole event (taken, sum not
zero, edge flag set):

============================================== =============
Fault in the changed logic                     Runs failing
============================================== =============
Edge flag ignored, or inverted                 12 of 12
Event stuck at 0                               12 of 12
``taken`` stuck at 1                           12 of 12
``EDGE`` one clock late                        6 of 12
``ID`` bit 0 or bit 1 flipped                  4 of 12
``EDGE`` one clock early (not registered)      2 of 12
``EDGE`` counted on acceptance, not when taken 2 of 12
"sum not zero" dropped                         0 of 12
Reset lost on the new event register           0 of 12
============================================== =============

The layout then needed the change in another form (the plan's section on
revision B): the edge flag of the output register is registered alone and
ANDed with ``event_template`` after the registers. The twelve runs and the
function checks passed on it again (100% of lines and branches, 29 of 30
and 18 of 20 mutants, ``signoff run --only
lock,design,bench,coverage,mutants`` on the patched copy of commit
12a4c6a), but the hand-made faults were not made again in this form.

Gaps of revision B1:

* The early and the acceptance faults are caught only by ``template_stalls``
  and ``high``. The probes assume that a snapshot lands 7 to 8 clocks after
  the ``CTRL.SNAPSHOT`` write, a latency that the bench does not read, so
  they would lose their hits if it grew past 15 clocks.
* We take the last two faults to be equivalent, without a proof. Every
  record with the edge flag has a non-zero sum, because a maximum is
  strictly greater than its later neighbours, and the event register is
  cleared on the first ``clk`` edge in reset while nothing is taken. The
  present form has no "sum not zero" term of its own, since it counts only
  records that ``TEMPLATES`` counts.
* The hand-made faults were run on the first form of the change only.
