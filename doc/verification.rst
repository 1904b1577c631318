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
                                                      whole strips after them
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

The ``high`` case follows its 16-row strip with nine short strips at the
same density, which break the stream rules one at a time. Strips are counted
from 0 in the case, and beats and rows from the strip's start beat. The model
gives each strip the outcome that the interface specification's section
"Streams against the rules" states, and the testbench sends the faults from
the case's hints.

=================================================== ==========================================================
Case                                                Strips of ``high``
=================================================== ==========================================================
``pix_tuser[0]`` after ``n`` rows and ``b`` beats   Strip 1 with ``n`` = 3 and ``b`` = 100, strip 2 with
                                                    ``n`` = 2 and ``b`` = 1, and strip 7 with ``n`` = 2 and
                                                    ``b`` = 0, through its missing end
``pix_tuser[0]`` in the first row of a strip        Strip 8, cut 100 beats in, which sends nothing
``pix_tlast`` on a beat other than 255, or missing  Strip 3, high on beat 77 of row 1 and beat 3 of row 3 and
                                                    low on beat 255 of row 2, and strip 6, high on beat 60 of
                                                    a discarded row
``pix_tuser[1]`` on a beat other than 255           Strip 5, on the start beat, beat 100 of row 1 and beat 254
                                                    of the last row
``pix_tuser[1]`` missing from the last row          Strip 7, two rows long, followed by a pause of 1,500
                                                    clocks before the next start beat
``pix_tuser[1]`` on beat 255 of an earlier row      Strip 6, which ends after row 1 of 3, so row 2 is
                                                    discarded and counted only in ``ROWS``
=================================================== ==========================================================

Strips 4 and 9 are whole, and strip 9 closes the case, so every broken strip
has a strip after it.

A strip that sends nothing has a single line in the expected list whose
record field is all ones, which no record can be because ``x`` never reaches
16,383. The template sink counts such a strip complete when a record of the
strip after it arrives, and fails the run if it sends anything, the all-zero
record included. The sink also fails a run when ``tmpl_tlast`` of a strip
that ends at the next start beat (a cut strip, or one without
``pix_tuser[1]``) comes before a later strip has started. Both checks were
seen to fail once on a bad input, in a scratch build. With whole strip 4
marked as sending nothing, the run failed on "strip 4 must send nothing",
and with strip 7 given its ``pix_tuser[1]`` back while the sink still
expected it to wait, on "strip 7: tlast came before the next start beat".

Results
-------

The figures are from ``signoff run signoff/ctg.toml --only
lock,design,bench,coverage,mutants`` on the working tree over commit 43dc5af,
with the tests above.

=============================== =================== =========================
Check                           Bar                 Result
=============================== =================== =========================
Bench                           every run passes    12 of 12, 27.0 s together
``bench_row_cycles``            at most 256         256
Lines covered                   90%                 100% (1,040 of 1,040)
Branches covered                90%                 100% (432 of 432)
Mutants caught                  26 of 30            29 of 30
Control mutants caught          14 of 20            18 of 20
=============================== =================== =========================

Mutant 106, ``row_end`` inverted in the strip close of ``ctg_pix_rx.sv``
(line 69), survived every run before the strips above were added. It is now
caught by ``high``, where the end beat in mid-row closes strip 5 early and
its records no longer match the model's.

Known gaps
----------

* Three mutants survive, and we found no test that can reach them:

  - ``ctg_merge_split.sv`` line 364, bit 1 of the decide stage's distance key
    inverted. The bit is the lowest bit of ``dy`` and changes the result only
    in an exact tie of squared distance between the previous candidate of the
    same row and another record, which the geometry of the maxima rule does
    not allow.
  - ``ctg_merge_split.sv`` line 615, ``closing`` never reset. After a reset
    during a row close its only effect is one extra swap of two list banks
    that are both empty. ``core_reset`` hits a row close two or three times a
    run.
  - ``ctg_handshake_tx.sv`` line 57, ``delivered`` stuck at 1. The request
    shrinks to one ``hclk`` pulse, which still spans two ``clk`` edges at the
    specified clocks, so ``STATUS.THRESH_BUSY`` falls at most one ``clk``
    period early and no AHB-Lite read can see it.
* The broken streams run only in ``high``, with ``tmpl_tready`` high and no
  pixel gaps but the one pause. They are not combined with back-pressure or
  resets, and a cut on beat 255 of a row and an end beat on the first row's
  last beat are not run.
* For a strip without ``pix_tuser[1]`` the sink checks the timing of
  ``tmpl_tlast`` only. That the records of its last row also wait for the
  next start beat is not checked.
* The read dropped at ``ctg_line_buffer.sv`` line 219, where a read meets
  the write of the beat before it, is reached 26 times over the twelve runs
  in a line and expression coverage build of the bench, by ``pixel_gaps``,
  ``corners``, ``thresholds``, ``core_reset`` and both ``power_up`` runs,
  and never by ``high``. Every one of those runs passes.
* Zero-delay simulation cannot show a torn capture in a handshake. The
  handshake data registers load only under a synchronized request, which the
  sign-off crossing check holds to its structure.
