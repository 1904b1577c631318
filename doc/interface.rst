Kawarau-CTG interface specification
=====================================

The cluster template generator ``ctg`` takes registered, background-corrected
pixels of one flowcell tile, for the first five sequencing cycles, and returns
one template record for each cluster that it finds. This document states what
is seen at the ports and registers, fully enough to verify the block from. The
plan (doc/plan.rst) gives the structure behind it.

Clocks and resets
-----------------

=========== ======================================================================
Port        Function
=========== ======================================================================
``clk``     Core clock, 100 MHz for the base revision and 104 MHz for the next
            stepping. Every stream port is sampled and driven on its rising edge.
``rst_n``   Core reset, active low, asynchronous at the pin. Assertion and release
            both pass through a two-stage synchronizer, so the ``clk`` domain
            enters and leaves reset on a ``clk`` edge, two to three edges after
            the pin changes. ``clk`` must run while ``rst_n`` is low, and a pulse
            must last at least 4 ``clk`` periods.
``hclk``    AHB-Lite clock, 50 MHz, asynchronous to ``clk``.
``hresetn`` AHB-Lite reset, active low. It is applied to the ``hclk`` domain
            directly and must be released on an ``hclk`` edge, as AHB-Lite
            requires. A pulse must last at least 2 ``hclk`` periods.
=========== ======================================================================

Pixel stream (AXI4-Stream slave, west edge)
-------------------------------------------

==================== ===== ==============================================================
Port                 Dir   Function
==================== ===== ==============================================================
``pix_tdata[799:0]`` in    Four pixels of one row (a beat)
``pix_tvalid``       in    Beat offered
``pix_tready``       out   Beat accepted when high with ``pix_tvalid``; driven by a flop
``pix_tuser[0]``     in    Start of strip: first beat of the strip's first row
``pix_tuser[1]``     in    End of strip: last beat of the strip's last row
``pix_tlast``        in    End of row: last beat of every row
==================== ===== ==============================================================

A strip is 1,024 pixels wide and 1 to 1,024 rows high. Every row is exactly
256 beats, sent left to right, and rows are sent top to bottom. Beat ``g`` of a
row carries columns ``4g`` to ``4g+3``. Pixel ``p`` of the beat (column
``4g+p``) occupies ``pix_tdata[200p+199:200p]``. Within a pixel, the value of
sequencing cycle ``c`` (0 to 4) and channel ``k`` (0 to 3) is the unsigned
10-bit field at bit offset ``10(4c+k)``.

The block counts beats itself, so every row ends after its 256th beat.
``pix_tlast`` must be high exactly on beat 255 of each row, ``pix_tuser[0]``
only on beat 0 of a strip's first row and ``pix_tuser[1]`` only on beat 255 of
its last row. `Streams against the rules`_ gives the outcome of a stream that
breaks them.

``pix_tready`` is low while the ``clk`` domain is in reset and, after reset
ends, until one complete threshold set has arrived from the AHB-Lite side (see
`Thresholds`_). After that it is low only while the candidate pipeline is
full. Beats accepted before the first start-of-strip beat after a reset are
discarded.

Template stream (AXI4-Stream master, east edge)
-----------------------------------------------

==================== ===== ==============================================================
Port                 Dir   Function
==================== ===== ==============================================================
``tmpl_tdata[63:0]`` out   One template record
``tmpl_tvalid``      out   Record offered; driven by a flop
``tmpl_tready``      in    Record taken when high with ``tmpl_tvalid``
``tmpl_tlast``       out   Last record of a strip; driven by a flop
==================== ===== ==============================================================

Once offered, a record and ``tmpl_tlast`` are held until taken. Records of a
strip are sent after every record of the strip before it. The order of the
records within a strip is not specified: it follows the stream timing, and a
receiver must treat a strip's records as a set. ``tmpl_tlast`` is high on the
last record of each strip. A strip with no template sends one record of all
zeros with ``tmpl_tlast`` high; no real template has an intensity sum of 0.

Record format
~~~~~~~~~~~~~

The same 64-bit record is used in the candidate lists and on the template
stream.

======= ===== ================ ====================================================
Bits    Width Field            Meaning
======= ===== ================ ====================================================
13:0    14    ``x``            Column in 1/16 pixel from the strip's left edge
27:14   14    ``y``            Row in 1/16 pixel from the strip's first row
42:28   15    ``sum``          Intensity sum of the kept maximum
52:43   10    ``signature``    Base calls, cycle ``c`` at bits ``2c+1:2c``
59:53   7     ``purity``       Purity of the kept maximum
62:60   3     ``merges``       Candidates merged into the record, saturating at 7
63      1     ``edge``         The cluster touches column 0 or 1023
======= ===== ================ ====================================================

Thresholds
----------

The thresholds are written over AHB-Lite in the ``hclk`` domain. Each write
sends the whole set of four to the ``clk`` domain, where it becomes the
pending set. The pending set in force when a strip's start-of-strip beat is
accepted applies to every candidate of that strip, however the streams stall.
``STATUS.THRESH_BUSY`` is high from a threshold write until its set has
arrived in the pending set. After either reset, ``THRESH_BUSY`` is high until
the set sent after it has arrived. Software that changes thresholds between
strips writes them, waits for ``THRESH_BUSY`` low, and then starts the next
strip.

``THRESH_BUSY`` falls at most 7 ``hclk`` cycles after the data phase of a
threshold write, or 17 when the write meets a transfer in flight. These
bounds, and those under `Counts`_ and `Resets alone`_, hold for ``clk`` at
100 MHz or faster with ``hclk`` at 50 MHz, and include one extra cycle at
each synchronizer.

Pixel function
--------------

For each pixel, the lane computes:

* ``sum``: the sum of the 20 values (15 bits, at most 20,460).
* Base call of cycle ``c``: the channel with the largest value. Equal values
  go to the lower channel number.
* Purity of cycle ``c``: ``floor(127 * m1 / (m1 + m2))``, where ``m1`` is the
  largest and ``m2`` the second largest of the cycle's four values (``m2 = m1``
  when two are equal). A cycle whose four values are all zero has purity 0.
* ``purity``: the smallest of the five cycle purities (7 bits).
* ``signature``: the five base calls.

Pixels outside the strip (left of column 0, right of column 1,023, above its
first row and below its last row) read as zero in every field.

Maxima and qualification
~~~~~~~~~~~~~~~~~~~~~~~~

A pixel is a maximum when its ``sum`` is at least the sum of each of its four
neighbours that come earlier in raster order (up-left, up, up-right, left) and
strictly greater than the sum of each of the four that come later (right,
down-left, down, down-right). So no two maxima touch, a row of four pixels
holds at most two, and a maximum always has a sum above zero.

A maximum qualifies as a candidate when ``sum >= INTENSITY_MIN`` and
``purity >= PURITY_MIN``, using its strip's thresholds. Otherwise it is
rejected. A candidate at column 0, 1, 1022 or 1023, whose 3x3 window touches
the strip's left or right column, carries the edge flag.

Subpixel position
~~~~~~~~~~~~~~~~~

Along each axis, with ``a`` the sum of the neighbour before the maximum
(left, or up), ``b`` the maximum's sum and ``c`` the sum of the neighbour
after it (right, or down):

* ``d = 2b - a - c`` (never negative at a maximum).
* If ``d = 0`` the offset is 0. Otherwise the offset is
  ``floor(8 * |c - a| / d)``, negative when ``a > c``. It lies in -8 to 7,
  because the later neighbour is always strictly below the maximum.
* ``x = 16 * column + offset_x`` and ``y = 16 * row + offset_y``, where
  ``row`` counts from 0 at the strip's first row.

This is the three-point quadratic fit ``(a - c) / (2 (a - 2b + c))`` in
1/16 pixel, rounded toward zero.

Merge and split
~~~~~~~~~~~~~~~

Candidates are taken in raster order of their pixel positions (row, then
column). The records of a strip start empty. For each candidate, a record
matches when both hold:

* ``dx^2 + dy^2 < MERGE_RADIUS^2``, with ``dx`` and ``dy`` the differences of
  ``x`` and ``y`` in 1/16 pixel, and
* at least ``AGREE_MIN`` of the five base calls of the candidate and the
  record are equal.

If no record matches, the candidate becomes a new record with ``merges = 0``.
Otherwise it merges with the matching record of the smallest ``dx^2 + dy^2``;
among equal distances the record with the smaller ``y`` is taken, then the
one with the smaller ``x``. The merged record keeps ``x``, ``y``, ``sum``,
``signature`` and ``purity`` of the candidate if the candidate's ``sum`` is
greater, and of the record otherwise. Its ``merges`` is the record's plus one,
saturating at 7, and its ``edge`` is the OR of both flags.

Because the bound is strict and ``MERGE_RADIUS`` is at most 32 (2.0 pixels),
a record can match only candidates of its own row and the two rows after it.
At the end of a strip every record leaves as a template.

Counts
~~~~~~

Every count is a 32-bit counter in the ``clk`` domain that wraps, cleared by
``rst_n``.

================ ===============================================================
Count            Adds one for
================ ===============================================================
``ROWS``         each accepted beat with ``pix_tlast`` high, from the first
                 start-of-strip beat since reset on, that beat included
``CANDIDATES``   each maximum that qualifies
``REJECTED``     each maximum that does not qualify
``MERGED``       each candidate that merges with a record
``EDGE``         each candidate that carries the edge flag
``TEMPLATES``    each template record taken, the all-zero record of an empty strip
                 excepted
``STALLS``       each ``clk`` cycle out of reset with ``pix_tvalid`` high and
                 ``pix_tready`` low
================ ===============================================================

The counts are copied into a snapshot when the last record of a strip is
taken and when software writes ``CTRL.SNAPSHOT``. The snapshot crosses to the
``hclk`` domain, and AHB-Lite reads return the latest snapshot that has
arrived, so a read never waits for ``clk``.

A strip's end snapshot arrives at most 5 ``hclk`` cycles after the strip's
last record is taken, or 17 when another snapshot is in transfer.
``SNAPSHOT_BUSY`` falls at most 14 ``hclk`` cycles after the data phase of a
``CTRL.SNAPSHOT`` write made while it is low, or 26 when the request meets a
strip's end snapshot in transfer. A write while ``SNAPSHOT_BUSY`` is high is
served after the request in flight, and ``SNAPSHOT_BUSY`` then falls at most
43 ``hclk`` cycles after it.

AHB-Lite slave (south edge)
---------------------------

Ports: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``,
``hreadyout``, ``hresp``, ``hrdata[31:0]``, all on ``hclk``.

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` (NONSEQ or SEQ) are high. Every transfer completes with zero
wait states, so ``hreadyout`` is always high, and ``hresp`` is always OKAY.
IDLE and BUSY transfers have no effect. ``hburst``, ``hprot`` and
``hmastlock`` are ignored, and bursts are taken as single transfers. Only
word transfers (``hsize = 2``) write; a narrower write is ignored, and a
narrower read returns the whole word. ``haddr[1:0]`` is ignored. Reads of an
unmapped address return 0 and writes to it, or to a read-only register, are
ignored.

A write takes effect at the end of its data phase, so a read of the same
register in the next transfer returns the new value. The whole 32-bit write
value of a threshold is saturated to the field's range before it is stored
(writing 0x8000 to ``INTENSITY_MIN`` stores 0x7FFF), and reads return the
stored value.

======== ================= ==== ========== =====================================================
Address  Register          Type Reset      Fields
======== ================= ==== ========== =====================================================
0x000    ``ID``            RO   0x43544701 Block identifier
0x004    ``CTRL``          WO   0          bit 0 ``SNAPSHOT``: writing 1 requests a snapshot of the
                                           counts; reads return 0
0x008    ``STATUS``        RO   0          bit 0 ``THRESH_BUSY``, bit 1 ``SNAPSHOT_BUSY`` (a
                                           requested snapshot has not arrived yet)
0x010    ``INTENSITY_MIN`` RW   1024       bits 14:0
0x014    ``PURITY_MIN``    RW   80         bits 6:0
0x018    ``MERGE_RADIUS``  RW   24         bits 5:0, in 1/16 pixel, saturated to 32
0x01C    ``AGREE_MIN``     RW   4          bits 2:0, saturated to 5
0x020    ``ROWS``          RO   0          count
0x024    ``CANDIDATES``    RO   0          count
0x028    ``REJECTED``      RO   0          count
0x02C    ``MERGED``        RO   0          count
0x030    ``EDGE``          RO   0          count
0x034    ``TEMPLATES``     RO   0          count
0x038    ``STALLS``        RO   0          count
======== ================= ==== ========== =====================================================

Revision B1
-----------

Revisions A0 (``ctg``, ``ctg_104``, ``ctg_110``), B0 (``ctg_b0``) and the
compact derivative behave as this document describes. Revision B1
(``ctg_b1``) differs in two ways, and in no other:

* ``ID`` reads 0x43544702, so that software can tell B1 from A0 and B0.
* ``EDGE`` adds one for each template record taken whose edge flag (bit 63)
  is set, in place of each candidate with the edge flag, because the strips
  are joined downstream by their edge templates and a candidate may later
  merge. The all-zero record of an empty strip has the flag clear and moves
  neither ``EDGE`` nor ``TEMPLATES``. ``EDGE`` moves on the same ``clk`` edge
  as ``TEMPLATES`` for the same record, so the snapshot taken when a strip's
  last record is taken holds both counts for that strip and for no record of
  the next.

Requests that meet
------------------

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
Threshold write while a strip streams               The strip keeps the set in force at its start beat; the new
                                                    set applies from the first start beat accepted after
                                                    ``THRESH_BUSY`` falls.
Threshold write while an earlier set is in transfer The later values are sent in a second transfer; the pending
                                                    set never mixes values of two transfers.
Two threshold writes in consecutive transfers       Both take effect in the ``hclk`` registers; the last set
                                                    is sent.
Read after write, same register                     Returns the written (saturated) value.
``CTRL.SNAPSHOT`` while a strip's last record is    One snapshot may serve both. Once ``SNAPSHOT_BUSY`` is low,
taken                                               reads include every event before the write ended, and a
                                                    strip's end once its own snapshot has arrived.
Count read while a snapshot is in transfer          Returns the previous snapshot; a snapshot is never seen in
                                                    part.
=================================================== ==============================================================

Streams against the rules
-------------------------

An accepted start-of-strip beat always starts a new strip, and the records of
that strip are exact whatever came before it. The table gives what the
integrator sees of the strip that breaks the rules. A strip's beats are
numbered from its start-of-strip beat, 256 to a row.

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
``pix_tuser[0]`` after ``n`` complete rows of a     The strip in progress ends with its ``n`` complete rows. Its
strip and ``b`` beats of the next (``n`` at least   records are sent before those of the new strip, with
1, ``b`` from 0 to 255)                             ``tmpl_tlast`` on the last one, or as the all-zero record if
                                                    it has no template. Row ``n-1`` is judged with the ``b`` beats
                                                    of the unfinished row below it and zeros below its other
                                                    columns. The unfinished row gives no maximum. The counts move
                                                    for the maxima of the ``n`` rows and the records sent.
``pix_tuser[0]`` in the first row of a strip        The strip in progress sends nothing, not even the all-zero
                                                    record, and moves no count.
``pix_tlast`` high on a beat other than 255 of a    The records and ``tmpl_tlast`` are those of the stream with
row, or low on beat 255                             ``pix_tlast`` in place. ``ROWS`` counts the accepted beats with
                                                    ``pix_tlast`` high, so it is one higher for each extra
                                                    ``pix_tlast`` and one lower for each missing one.
``pix_tuser[1]`` on a beat other than 255 of a row  No effect.
``pix_tuser[1]`` missing from the last row          The strip ends at the next accepted start-of-strip beat
                                                    (``b`` = 0 above), with the records it would have had. Its
                                                    ``tmpl_tlast`` and the records of its last row wait until
                                                    then, and records of earlier rows can be sent sooner.
``pix_tuser[1]`` on beat 255 of an earlier row      The strip ends after that row. The beats that follow, up to
                                                    the next start-of-strip beat, are discarded, and only ``ROWS``
                                                    counts them.
=================================================== ==============================================================

Resets alone
------------

``rst_n`` alone, in mid-traffic:

* On the ``clk`` edge that enters reset, ``pix_tready`` and ``tmpl_tvalid``
  fall. The strip in progress is lost, including any of its records already
  sent, and its ``tmpl_tlast`` never comes. The candidate lists are emptied
  and the counts cleared.
* The ``hclk`` domain keeps its registers. A threshold transfer in progress
  is abandoned and the current threshold set is sent again after reset ends.
  A snapshot of the cleared counts is sent, so count reads return 0 once it
  has arrived.
* After reset ends, ``pix_tready`` rises once the threshold set has arrived,
  at most 15 ``hclk`` cycles after the later of the two resets ends at its
  pin. Beats before the next start-of-strip beat are accepted and discarded, and
  the first template record follows that strip.

``hresetn`` alone, in mid-traffic:

* While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY,
  ``hrdata`` is 0 and the registers hold their reset values.
* The ``clk`` domain goes on streaming. After ``hresetn`` ends, the default
  threshold set is sent and applies from the next start beat accepted after
  it arrives. The ``clk`` domain sends its current snapshot again, and count
  reads return 0 until it has arrived.
* A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken
  like any other: a write is stored, and a read returns the register's
  current value.
