Design review findings
======================

The plan was reviewed once before design work, by readers who had no part in
it and worked concrete cases through it. A second set of cases came from a
later reading of the plan and the requirements, with nothing run. Each
finding below was shown by a worked case. The last column names the bench run,
assertion or layout run that covers it. The bench runs are those of
design.json (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - At about 85 candidates a row, 3N = 255 records leave the window in the row that brings them, so one exit a clock plus bank turnaround throttles the stream
     - Reload, list write and template on three separate paths, each taking the lowest column of its kind; about 120 candidates a row fit; FIFO sized for the end-of-strip burst
     - ``workload`` prints ``FIGURE row_cycles`` (at most 256); ``high`` runs about 120 candidates a row
   * - DR2
     - serious
     - Back-pressure raised only when the FIFO is full loses the candidates of the beats still in flight
     - The FIFO stops stage 1 while its free entries are at most twice the beats in flight plus two
     - ``dense`` with ``tmpl_tready`` low for long stretches, compared with the model; FIFO overflow assertion in the RTL
   * - DR3
     - serious
     - A zero row after each strip costs 256 clocks, so the row goal of 256 clocks cannot be met
     - A strip's last row is judged during the next strip's first-row pass, with that row masked; a lone zero pass only while no beat is offered
     - ``workload`` (back-to-back strips) keeps ``row_cycles`` at 256
   * - DR4
     - serious
     - ``hresetn`` through a synchronizer loses an AHB-Lite write in the first cycles after release
     - ``hresetn`` drives the ``hclk`` domain directly and is timed against ``hclk``; only its copy toward ``clk`` is synchronized
     - ``bus_reset``: write and read in the first ``hclk`` cycle after release
   * - DR5
     - serious
     - Line buffers in four rows of two, with the wide list macros stacked, leave the slots less area than they need
     - Macro walls on the north and south edges, data flow west to east in the middle band, channels sized to pins, region table before placement
     - Region table and global-route run in runs/ (no overflow at the 56% outline)
   * - DR6
     - serious
     - An asynchronous ``rst_n`` assertion changes the stream outputs between clock edges, and a reset cleared handshake data mid-capture
     - Assertion and release both through the synchronizer; handshake data registers have no reset and load only under the handshake
     - ``core_reset``: stream outputs change only on ``clk`` edges, at random reset phases; thresholds resent and applied
   * - DR7
     - moderate
     - Records exactly 2.0 px apart three rows apart should merge under "within", but the first has already left
     - Match strictly: squared distance below the squared radius
     - ``corners``: maxima 2.0 px apart (kept apart) and 31/16 px (merged)
   * - DR8
     - moderate
     - An 8.5 ns loop, derated and with scan flop setup, misses 9.615 ns
     - Loop budget 8.3 ns derated on the scanned netlist; slot write enable as a data mux
     - Placed timing report of the loop at 10 and 9.615 ns in runs/
   * - DR9
     - moderate
     - Met4 straps over the SRAMs short to their met4 pins and obstructions
     - Met4 straps stop at macro halos; met5 crosses the macros and drops vias onto their rings
     - Sign-off grid, routing and LVS on the first routed layout (not yet run)
   * - DR10
     - moderate
     - A tree within 0.6 ns of skew can put a port register group over 300 ps from the mean
     - Our clock script also holds port registers within 0.25 ns of their clock's mean
     - Own clock script and sign-off ``clocks`` on the first routed layout (not yet run)
   * - DR11
     - moderate
     - A threshold written during a strip reaches some of its candidates or not, depending on stalls
     - Thresholds captured at the start beat and carried with the strip
     - ``thresholds`` under random back-pressure, compared with the model
   * - DR12
     - moderate
     - A row without candidates gives merge-split no signal to move the list
     - Reload and retirement follow the column that the NMS has reached (progress items)
     - ``workload`` has an empty band and keeps ``row_cycles`` at 256
   * - DR13
     - moderate
     - A cluster on a strip seam is judged against zero padding and never merged across the seam
     - Edge flag on candidates whose window touches column 0 or 1023
     - ``corners``: clusters at columns 0 and 1023 carry the flag
   * - DR14
     - minor
     - Shift-mode setup uncertainty below 3% of 40 ns
     - 1.20 ns for both clocks in shift mode
     - Sign-off ``sdc`` in mode ``shift``
   * - DR15
     - minor
     - The 256x32 read port has pins on three edges, and address and mask pins carry a 0.04 ns limit that no cell meets
     - Drivers on each pin edge; the pins listed with that reason in the sign-off configuration
     - Sign-off ``electrical`` on the first routed layout (not yet run)
   * - DR16
     - minor
     - Per-cycle purity is 0/0 when all four channels are zero
     - The specification sets it to 0
     - ``corners``: an all-zero cycle
   * - DR17
     - minor
     - A non-convex plateau gives two maxima, so "one maximum per plateau" was wrong
     - Claim corrected: no two maxima touch, at most 2 a beat
     - ``corners`` and ``workload``: L-shaped saturated plateau, compared with the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR1
     - serious
     - Reload fills every slot ahead of a waiting candidate that needs a free slot, and no record can retire before it moves, so the stream stops for good
     - Reload only while a slot is free beyond one for each candidate in the three decision stages and one for the candidate that enters them, so that every candidate finds a slot when it is decided
     - ``corners`` and both ``power_up`` runs: records at columns 100 to 146 and a candidate that agrees with none, with the template stream stalled for 4,000 clocks, at ``SLOTS`` = 20
   * - SR2
     - serious
     - The start tag reached the NMS with the next strip's first beat, so the previous strip's last row was judged with the new set, and NMS and merge-split could take different sets
     - All four thresholds captured when stage 1 accepts the start beat and carried with the strip; each stage applies the set of the row it judges
     - ``thresholds``: half the sets written during strip A's last row, with gaps of 0, 300 and 1,000 clocks before B and back-pressure on both streams
   * - SR3
     - serious
     - A gap between strips that ends the zero pass part-way judged the last row's first groups twice or not at all
     - The zero pass writes nothing and keeps the last position judged; the next strip's first-row pass makes only the judgements left
     - ``pixel_gaps``: gaps of 0, 1, 2, 40, 255, 256, 257, 300 and 1,000 clocks between strips
   * - SR4
     - serious
     - ``rst_n`` released before ``hresetn`` lets the first strip run with thresholds never loaded
     - ``pix_tready`` stays low after ``rst_n`` until a complete threshold set has arrived
     - ``power_up`` runs with either reset ending first

Review of the compact derivative
--------------------------------

One reading of the requirements and the whole plan, hunting budget faults in
the derivative's section and between it and the rest. The last two rows are
faults that the derivative's own runs found.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR18
     - serious
     - The band of the smaller core is 843 x 1887 um. The base's band cells (1.36 mm2 after repair) fill 85% of it, and moving only the line-buffer and list registers into the walls leaves it at 83 to 84%
     - About 0.17 mm2 of band logic along the data flow into the walls' free rows, no band region above about 75% after repair. Three such moves failed on timing or routing, so only the list wrappers moved, and the FIFO row gates' registers were grouped instead
     - Region table at the floorplan and band density by slice after repair in runs/r28_compact_layout.rst (R28 to R32). Missed: slices read 68 to 96% (R32), listed in signoff/pending. Global route ahead of detailed routing overflows 1 track (R32), against 254 in the base
   * - DR19
     - moderate
     - A tree at 3.3 ns clocks the port registers about 0.95 ns before the base's, so neighbours balanced to the base lose that much of the pixel input's inside budget
     - Ports stay timed from their clock's mean arrival, so the chip balances to the derivative's insertion; the integration notes and the hand-off Liberty give insertion and port spread at each corner
     - Clock report at ss, tt and ff on the finished layout (R32) and the clock table of doc/integration.rst
   * - DR20
     - moderate
     - A budget of 2.5 ns below the root is shorter than R19's own tree, so a 1.5 ns trunk gives about 4.6 ns
     - Trunk at most 1.3 ns and at most 2.7 ns below the root, with grouped FIFO row-gate registers
     - Trunk checked at CTS (1.223 ns, R32). Clock report at ss: trunk 1.370 ns routed, 2.850 ns below the root, insertion 4.220 ns, skew 0.386 ns (R32). The budgets of trunk and tree are missed by 0.07 and 0.15 ns on extracted wires, the limits are met
   * - DR21
     - moderate
     - 805 west pins spread over the whole 2,670 um edge send about 275 nets per wall up beside the macros, which needs about 84 um of channel that no budget holds
     - Pixel pins on the band's west edge as in the base, about 1.05 um apart
     - Own floorplan check of pin sides and of the west pins beside no macro (1.02 um apart on average, R32), which refuses a copy with one pin moved beside the north wall
   * - DR22
     - minor
     - Utilization within one point of 65% allows 64%, whose die (5.13 mm2) breaks the 5.12 mm2 limit
     - Finished utilization held between 64.5 and 66%
     - Own utilization check on the finished layout (65.73%, R32) and sign-off ``goals`` (die 5.001 mm2)
   * - CR1
     - moderate
     - A gate's FIFO registers drawn to its centroid after placement pile up in the middle of the FIFO, because every gate's centroid lies there, and legalization then moves other cells up to 279 um (setup -5.1 ns)
     - The gates' clock nets weigh eight times in global placement instead
     - Placement trials in runs/r28_compact_layout.rst; r.m.s. distance of a gate's registers 6 x 19 um
   * - CR2
     - moderate
     - A list bank's fence over its row channel also takes the capture registers of the macro whose read pins face the band, and one read-data pin then drove 29.3 fF against its 27.56 fF limit (R30)
     - Electrical repair keeps 10% of each capacitance limit in hand in the derivative
     - Sign-off ``electrical`` on R32

Review of revision B
--------------------

One reading of the requirements and the plan's section on revision B,
working the drop-in, the clock budgets, the scan chains of a used spare and
the sign-off configuration of the metal-only change through concrete cases.
The last two rows are faults that B1's own layouts found.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR23
     - serious
     - The chip's clock spine is balanced to A0's mean ``clk`` arrival (3.913 ns at ss), from which every port budget counts. The derivative's trunk moved the mean 0.08 ns later and turned the port spread from -0.163 to +0.161 ns, and a budget of up to 4.3 ns with no floor would let B0 take the neighbours' setup and ff hold margin while its frozen pins and outline still pass
     - B0's mean ``clk`` arrival within 0.1 ns of A0's at ss, tt and ff (3.913, 2.185, 1.465 ns), set by the trunk, with the port spread within 0.25 ns; B0's hand-off Liberty compared with A0's
     - Our clock report on R43 holds B0 to A0's mean: 3.854, 2.133 and 1.436 ns at ss, tt and ff, port spread at most +0.136 ns; Liberty comparison in runs/excerpts/r43_b0_liberty.txt. Missed: with the spare grid shifted half a pitch the mean moved 0.224 ns, listed in signoff/pending
   * - DR24
     - serious
     - A used spare flop near the counters in the south gap can take a chain-15 (``hclk``) flop as its nearest neighbour. In shift ``hclk`` arrives at about 1.16 ns and ``clk`` at about 3.9 ns at ss, so the new bit races through on the same edge, and the clocks are false paths for hold in both modes while the zero-delay shift simulation passes
     - A used spare flop joins the nearest chain of its own clock (0 to 14 for ``clk``), and shift hold at ff is checked on the changed segments
     - The used spare flop joins a ``clk`` chain (R45); our scan check refuses a chain that mixes ``clk`` and ``hclk`` (``make b1-scan-bad``), and the scan shift passes on B1's netlist; sign-off ``slack`` in mode ``shift`` at ff (R45)
   * - DR25
     - moderate
     - Budgets of 2.85 ns below the root and 4.3 ns insertion were the derivative's own figures, not scaled to the base's band, which is 103 um taller. The trunk script's pitch of 800 um over the base's 2,470 um path places six inverters instead of four, two more stages at 0.23 to 0.42 ns each
     - Trunk pitch set to keep four inverters. Trunk and below-root budgets derived from a B0 trial at CTS, with 4.5 ns and 0.6 ns as the only bounds until then
     - Four ``clkinv_16`` in the trunk of every B0 layout; budgets 1.4, 2.9 and 4.3 ns derived from R39's trial at CTS; clock report at ss on R43: trunk 1.269 ns, below the root 2.761 ns, insertion 4.030 ns
   * - DR26
     - minor
     - The base's feed points sat in the shared configuration that also includes the frozen design file, and included files cannot override one another, so a B1 configuration built like the steppings' would run the bench, gate-level simulation and ``rtl`` check on the frozen sources and fail on ``ID`` and ``EDGE``
     - B1's configuration names a design file for the patched copy and does not include the base's. The feed points and the shared checks stand in files of their own that every level includes
     - ``signoff run`` on ``ctg_b1`` runs bench, gate-level simulation and ``rtl`` on the patched copy (R45); the released levels' configurations merge to the same settings, though their layouts were not rebuilt after the change
   * - CR3
     - serious
     - With spares of the smallest size only, the edge event had to cross about 1,450 um from the template output registers to the counters in eight hops of up to 1 ns at ss, and the first B1 layout missed setup by 6.1 ns on the new register's data
     - Each spare group also holds a ``buf_8``, which drives about six times as far within the slew limit
     - R40 against R42a in runs/r39_revision_b.rst
   * - CR4
     - serious
     - The registered event of the plan (taken, sum not zero, bit 63 set) takes ``event_template``'s D signal, whose only copy without met4 wiring is the output of an ``a21oi_1`` at the core's east edge, about 130 um from the nearest spare. The tap loaded it to a slew of 1.247 ns at ss against the 0.75 ns limit
     - The edge flag of the output register is registered alone every clock, and ``EDGE`` counts ``event_template`` AND that register, which moves on the same edge as ``TEMPLATES`` for the same record. The change then reaches no gate of the template event's data path
     - R42a against R42b to R42f in runs/r39_revision_b.rst; the twelve bench runs and the function checks on the patched copy
