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
``high``                                 high         About 120 candidates a row. Then, at that density, a strip cut by
                                                      the next start beat 100 beats into its fourth row, one cut a beat
                                                      into its third, one with ``pix_tlast`` high twice in mid-row
                                                      and low once on beat 255, and a whole strip
``core_reset``                           thresholds   ``rst_n`` alone in mid-traffic and at row ends, outputs only on
                                                      ``clk`` edges, an access in the first clock after reset
``bus_reset``                            thresholds   ``hresetn`` alone in mid-traffic, a write and a read in the first
                                                      ``hclk`` cycle after release
``power_up`` (``core_first``,            corners      Either reset ending first; no beat is taken before a
``bus_first``)                                        threshold set has arrived
``bus_protocol``                         small        IDLE, BUSY, narrow writes, unmapped and read-only addresses,
                                                      back-to-back write and read, saturation, counts
======================================== ============ ===============================================================

Results
-------

The figures are from ``signoff run signoff/ctg.toml --only
lock,design,bench,coverage,mutants`` on commit db8764a of the tests.

=============================== =================== =========================
Check                           Bar                 Result
=============================== =================== =========================
Bench                           every run passes    12 of 12, 11.4 s together
``bench_row_cycles``            at most 256         256
Lines covered                   90%                 100%
Branches covered                90%                 99.8%
Mutants caught                  26 of 30            29 of 30
Control mutants caught          14 of 20            18 of 20
=============================== =================== =========================

With the broken streams added to ``high``, ``signoff run signoff/ctg.toml
--only lock,design,bench,coverage`` on the working tree gives:

=============================== =================== =========================
Check                           Bar                 Result
=============================== =================== =========================
Bench                           every run passes    11 of 12, ``high`` fails
``bench_row_cycles``            at most 256         256
Lines and branches covered      90%                 not measured, the check
                                                    stops on the failed run
=============================== =================== =========================

The mutants were not judged either, because every run must pass without a
mutant first.

Known gaps
----------

* ``high`` fails on the strip cut 100 beats into its fourth row, at one
  record. At 54,635 ns the block sent ``0dde50c59007d8d6`` (column 397,
  ``y`` = 31) where the model expects ``0dde50c5900818d6`` (``y`` = 32).
  Column 397 lies in group 99, the last beat sent of the unfinished row. The
  block judged that group of row 2 after the start beat, with zeros below it
  and with the unfinished row's pixel (sum 1,129) in place of row 1's (sum
  1,374) above it, because the unfinished row had already overwritten row 1
  in the line buffer. Every other record of the strip, and the whole strip
  cut one beat into a row, match the model.
* ``high`` fails on the strip with ``pix_tlast`` out of place. The block ends
  a row on ``pix_tlast`` rather than on its own beat count, so the beats after
  the early ``pix_tlast`` become the next row, and the row with ``pix_tlast``
  missing runs into the one after it. Of 515 records, 389 were sent and 342 of
  them are not in the model's set, the first at 67,255 ns (``8defc89930013fef``,
  column 1023 with the edge flag, where the model has the same sum and calls at
  column 311). ``tmpl_tlast`` came on the 389th record, and the whole strip
  after it matched the model. ``ROWS`` matched, so it counts ``pix_tlast``
  beats as specified. ``CANDIDATES`` and ``TEMPLATES`` ended at 3,329
  against 3,455, ``REJECTED`` at 504 against 510 and ``EDGE`` at 18 against 14.
* The specified outcomes of ``pix_tuser[1]`` out of place and of a start beat
  in a strip's first row are not run.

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
* The branch of ``ctg_line_buffer.sv`` line 129, a start beat that closes an
  unfinished strip, is reached twice by ``high`` in a line and expression
  coverage build of the bench. The sign-off coverage check has not confirmed
  it, because it does not run while ``high`` fails. The same build never saw
  the read dropped at line 206, where a read meets the write of the beat
  before it.
* Zero-delay simulation cannot show a torn capture in a handshake. The
  handshake data registers load only under a synchronized request, which the
  sign-off crossing check holds to its structure.
