R04 routed timing: setup, hold and the clock tree
=================================================

The routed layout of R03 (commit 486e9f9, ``make gds`` from the placement of
R02) misses 10 ns at ss by 2.6 ns once its wires are extracted, misses hold by
up to 0.23 ns, and its clock tree misses every limit of the
clock report at ss. We timed the final database in one session with the
extracted parasitics of the hand-off views (Calibre max rules with ss, min
with ff), the func constraints read with the tree built and all clocks
propagated, and sorted every failing end by unit, by register pair and by
where its time goes. Nothing in the layout or the flow was changed.

.. code-block:: text

   scene slow  setup WNS  -2.586 ns  TNS -1224.626 ns
   scene slow  hold  WNS  -0.233 ns  TNS    -1.832 ns
   scene fast  setup WNS   1.041 ns  TNS     0.000 ns
   scene fast  hold  WNS  -0.085 ns  TNS    -2.863 ns

The route stage read -2.571 ns (TNS -1163 ns) on the same wires. It read the
constraints before extraction, so its port delays count from a reference
register chosen on placement estimates. Hold is the same in both.

In short, the data paths are too slow. Skew is not the cause. The paths were
repaired against wire estimates that carry half the extracted capacitance.
Hold fails only on scan hops into late FIFO rows, and it fails because of
skew. The tree is deep because every FIFO row's clock gate drives a subtree
that spans the whole FIFO.

Setup at ss
-----------

1,643 ends fail, 1,624 of them register to register in ``clk`` and 19
recovery checks behind the reset synchronizer. Arrivals below are at the
register clock pins, midway between early and late as the clock report takes
them. Data is from the launch clock pin to the end. Skew is launch less
capture. Derate is the cost of the 5% clock derates on the part of the tree
that launch and capture do not share, after pessimism removal.

=================================================== ===== ======= ======= ====== ====== =======
Start to end (ss, ns)                               Ends  Worst   Median  Data   Skew   Derate
=================================================== ===== ======= ======= ====== ====== =======
merge-split to merge-split                          466   -2.363  -1.171  10.29  +0.02  0.21
merge-split to slots                                574   -1.603  -0.559  9.71   -0.03  0.21
FIFO to FIFO                                        199   -2.586  -1.078  10.08  +0.09  0.29
slots to slots                                      135   -0.991  -0.316  9.48   +0.03  0.21
FIFO to subpixel                                    41    -1.641  -1.310  9.93   +0.34  0.28
slots to merge-split                                49    -2.114  -1.001  10.03  +0.09  0.21
all other unit pairs                                140   -1.708  -0.246  9.24   +0.02  0.27
All register ends                                   1,604 -2.586  -0.678  9.77   0.00   0.21
=================================================== ===== ======= ======= ====== ====== =======

The merge-split unit with its slots and list holds 79% of the TNS and the
FIFO 16%. The 20 ends from the scan ports are left out of the table. By register pair, the largest groups are:

============================================================== ===== ======= =======
Register pair                                                  Ends  Worst   Median
============================================================== ===== ======= =======
``fresh_decide`` to the slot records                           554   -1.603  -0.573
``fresh`` to ``pair_nearer``                                   179   -2.075  -1.248
``g_slot[*].u_slot.valid`` to the slots                        130   -0.991  -0.319
``read_row`` to ``read_row`` (FIFO)                            64    -1.652  -1.216
``head_x_bound``, ``list_y_min`` to ``lw_record``              62    -2.363  -1.637
``retire_x_bound``, ``list_y_min`` to ``pending_record``       47    -2.329  -1.318
``read_row`` to ``queue_*``, ``strip_row``, ``count`` (FIFO)   115   -2.586  -0.880
``queue_*`` (FIFO) to ``stage_remainder``, ``stage_divisor``   41    -1.641  -1.310
============================================================== ===== ======= =======

These are logic paths in the RTL, and they are slow on this layout because
of what drives their wires. Over all failing ends the data path splits into
40% logic, 30% buffers, 17% wire, 8% clock to output and 4% setup. The median
end has 13 gates and 7 buffers, and its path runs 1.48 mm between registers
0.46 mm apart. Most of that length is the buffer trees of high-fanout selects
and enables. The worst FIFO path shows it. One bit of the one-hot
``read_row`` drives the 64-row AND-OR read mux of both banks. Five repeaters,
each 0.65 to 0.85 ns, carry it over hops of 60 to 360 um, and then the head decode
drives the load of the queue register through one ``and4b_4`` at 0.41 pF:

.. code-block:: text

   5.674        u_cand_fifo.read_row[20]$_DFFE_PP0P_/Q
   6.471 +0.797 u_cand_fifo._11098_/Y   inv_2     C=0.130 slew=0.93
   7.312 +0.816 rebuffer8920/Y          bufinv_8  316 um away
   8.162 +0.817 rebuffer8921/Y          inv_2     C=0.136 slew=0.97
   9.045 +0.845 rebuffer8922/Y          inv_2     363 um away
  14.800 +1.850 u_cand_fifo._18382_/X   and4b_4   C=0.414 slew=2.08
  16.080        u_cand_fifo.queue_right_sum[10]$_DFF_P_/D   slack -2.586

The slot path is the same in kind. ``fresh_decide[6]`` and the winner logic
reach the record enable of ``g_slot[4]`` through 13 repeaters over 2.2 mm of
wire. Those cells were sized for half of the load they drive.

Skew is not what fails setup. The median skew of a failing end is 0.00 ns,
because launch and capture sit in the same unit. With skew set to zero only
71 of the 1,604 ends would meet, and with the clock derates removed as well
335 would. The exception is FIFO to subpixel, where the queue registers are
clocked 0.34 ns after the divider's first stage and skew with derate is about
half of the miss. Long wires across the die matter for 50 ends only. Those
are the event strobes of the NMS, merge-split and template units into the
counters in the south gap (worst -0.84 ns), and ``start_delay`` of the line
buffer into the macro wrappers in the walls (-1.71 ns, 2.4 mm). The recovery
misses (worst -0.30 ns) come from the synchronized reset, which reaches the
lanes and the FIFO through a chain of 16 repeaters.

Wire estimates against extraction
---------------------------------

We timed the same database on placement estimates of three kinds and on the
extraction. The placement estimates use the same cells and clock tree as the
extraction.

================================= ============== ========= ============= ============ ===============
Parasitics (ss unless noted)      Setup WNS (ns) TNS (ns)  ss hold (ns)  ff hold (ns) clk sinks (ns)
================================= ============== ========= ============= ============ ===============
LEF values (what the stages saw)  +0.051         0         +0.238        +0.083       2.65 to 2.88
Fitted values of R03              -2.320         -785      -0.018        -0.056       3.97 to 4.77
Calibre max rules as estimates    -2.847         -1221     +0.232        --           3.67 to 4.53
Extracted                         -2.586         -1225     -0.233        -0.085       3.84 to 5.13
================================= ============== ========= ============= ============ ===============

On the LEF values the 1,638 failing ends had a median slack of +2.31 ns. The
estimates from the Calibre rules predict 1,535 of them to fail, with a median
error of 0.01 ns an end. The fitted values predict 1,190, with an error of
0.29 ns. The session took one rules file, so its ff column was not judged.
For the clock, the rules put the mean sink 0.25 ns early and leave a spread
of 0.12 to 0.71 ns (1st to 99th percentile). That is what routing the clock
nets adds. The routed clock wire is 1,047 mm against the 980 mm of the tree
builder.

Hold at ss and ff
-----------------

Every hold miss is a scan hop, a Q pin wired straight to the SCD pin of a
FIFO entry (21 ends at ss, 96 at ff, and 396 ends under 0.05 ns at ff, 393 of
them in the FIFO). There is no logic on these paths. The capture flops sit in
late FIFO rows (most in bank 0 rows 35 and 63 and bank 1 row 2), and the
launch flops sit in earlier rows or in the subpixel unit.

================ ===== ======= ======= ====== ======= ======= ====== ======
Corner           Ends  Worst   Median  Data   Launch  Capture Skew   Derate
================ ===== ======= ======= ====== ======= ======= ====== ======
ss_100C_1v60     21    -0.233  -0.090  0.67   4.27    5.05    -0.77  -0.24
ff_n40C_1v95     96    -0.085  -0.029  0.23   1.57    1.75    -0.19  -0.08
================ ===== ======= ======= ====== ======= ======= ====== ======

Hold repair saw 0.22 ns of skew at ss on the LEF values, where the extraction
gives 1.29 ns. The hold buffers that these hops needed were never inserted.

Clock tree
----------

.. code-block:: text

   clock clk at ss_100C_1v60: 27766 sinks, 27742 flops, 0 unreached
     insertion   5.133 ns  limit 4.500  u_cand_fifo.g_bank[0].g_row[12].entry[21]$_DFF_P_/CLK
     earliest    3.842 ns               u_pix_rx.entry1_data[401]$_DFF_P_/CLK
     skew        1.292 ns  limit 0.600
     port spread -0.499 ns limit 0.250  u_pix_rx.entry1_data[401]$_DFF_P_ (pix_tdata[401])

The tree has 8 to 10 levels, with 2,264 buffers and inverters and 160 clock
gates: 128 FIFO rows and the queue register, 24 in the lanes, three each in the receiver and the
subpixel unit, and one in the NMS. Along the way to the latest sink (late
arrivals at ss):

============================================== ========== ===========================================
Stage                                          Input (ns) Note
============================================== ========== ===========================================
clk pin, north-east corner (1869, 2628)        0.05       root ``clkbuf_16`` at the pin
level 1 (1142, 2094)                           0.52       1,269 um from the root
level 2 (937, 1515)                            --         784 um further
level 3, eight cells across the band           1.72       level 2 is one ``clkinv_16`` on 2.8 mm
                                                          of wire, 0.73 pF, slew 0.71 ns
leaf above the row gate                        2.39
row gate ``sdlclkp_1``                         2.79       gates are reached at 2.50 to 3.61 ns
root of the row's subtree                      3.32       one ``clkbuf_16`` on 1.74 mm of wire
next level of the subtree                      4.27
flops of the row                               4.94-5.13  mid arrivals
============================================== ========== ===========================================

Getting from the pin to the band takes 1.7 ns at ss before the tree branches
at all. The gated FIFO rows cost the next largest share. The 115 flops of a
row are placed by bit, along the write data and the read mux, so each row
spans 800 by 620 um (median) of the FIFO. Below its gate each row needs a
tree of its own, three or four levels deep, that adds 0.6 to 2.2 ns (median
1.6 ns). The gated FIFO subtrees hold 866 mm of the 1,047 mm of clock wire.
Where a subtree's first net is long (1.74 mm in bank 0 row 12, against
0.34 mm in row 56), that row comes 0.6 ns late.

===================== ======= ======== ======== ======== =========================
Sinks at ss (ns)      Flops   Min      Median   Max      Note
===================== ======= ======== ======== ======== =========================
receiver, gated       2,468   3.84     3.92     4.02     port registers, gates at 2.51
lanes, gated          3,088   3.86     4.11     4.29
subpixel, gated       670     4.14     4.18     4.53
ungated, all units    6,337   4.09     4.37     4.66
FIFO rows, gated      14,844  4.17     4.41     5.13     15 rows reach 4.77 or more
===================== ======= ======== ======== ======== =========================

The skew of 1.29 ns is the late FIFO rows (5.13 ns) against the receiver's
entry registers (3.84 ns). The receiver's gates are reached first, and its
compact subtrees are mostly cell delay. The FIFO subtrees are mostly wire, so
the doubled capacitance slowed them far more. On the LEF values the builder
saw all sinks within 2.65 to 2.88 ns. The port spread is the same effect. The
receiver's port registers sit 0.34 to 0.50 ns before the mean of 4.34 ns.

To meet 4.5, 0.6 and 0.25 ns at ss after routing, the tree must be built at
about 4.1 ns and 0.25 ns of skew on estimates that foretell extraction,
because routing adds 0.25 ns to the mean and about 0.35 ns of spread here. We
budget 1.0 ns from the pin to the band instead of 1.7 ns, 2.6 ns for the tree
in the band, and at most 0.5 ns below a clock gate. That last figure needs a
gate for about 30 flops of a row, near them, instead of one gate for 115
flops across the FIFO. These figures are an estimate from the stage delays
above, not a tree that was built.

Clock pins at ss have a median slew of 0.22 ns (FIFO 0.24 ns, worst 0.62 ns).
Leaves inside the FIFO subtrees see 1.07 ns at their inputs. The 0.4 ns at
tt that the sign-off trial found at FIFO flops fits these figures.

Electrical limits at ss
-----------------------

4,946 pins exceed the 0.75 ns slew limit and 19 nets exceed their capacitance
limit. The worst slew is 2.25 ns (behind ``u_cand_fifo._18382_``, the queue
load of the FIFO) and the worst load is 0.41 pF on a 0.30 pF limit, on the
same cell. On this layout the SRAM data inputs reach 0.99 ns (``din0[9]`` of
the list macros), and the largest load over a limit is 0.41 pF. The 9.8 ns and
840 fF of the older trial were not seen. Both misses follow from the same
doubled capacitance as the setup misses.

Changes for the next run
------------------------

In order of value:

1. **Estimates from the Calibre rules at every stage after placement** (clock
   tree, repair, repair on global routes), max rules with ss and min rules
   with ff. On this layout they foretell the extracted TNS to 0.3%, and each
   failing end to 0.01 ns (median). The LEF values showed +0.05 ns where the
   extraction shows -2.59 ns. Until the stages see the real miss, no other
   change can be judged. It costs repair area (R03 took utilization from
   82.9% to 86.2% on the fitted values and global routing then failed), so
   items 4 and 5 must come with it.
2. **A registered FIFO read** in ``ctg_cand_fifo``. The head entry is loaded
   into a register one clock ahead from the AND-OR mux, so ``pop``,
   ``count``, ``rx_stop``, ``read_row`` and the queue register see a register
   instead of 64 rows of mux and the repeater tree of each ``read_row`` bit.
   This removes the 199 FIFO ends (worst -2.59 ns, TNS -192 ns) and the
   0.41 pF queue load, and it gives the subpixel input a register near the
   FIFO edge. The stop level must count the extra entry, so ``rx_stop``
   asserts one entry earlier.
3. **Fewer high-fanout enables in the merge-split unit.** Each slot should
   keep a registered copy of its reload decision (``slot_take`` and
   ``fresh_decide``), so that a record's enable is made inside its slot. That
   serves the 554 ends from ``fresh_decide`` (median -0.57 ns, seven
   repeaters over 1.9 mm). The decision loop (``fresh`` to ``pair_nearer``,
   the bounds into ``lw_record`` and ``pending_record``, about 300 ends,
   worst -2.36 ns, 15 to 22 gates) is about 2 ns short on these wires, where
   R02 found +0.19 ns at 9.615 ns on the LEF values. It needs a further
   compare-ahead stage or a bound computed a clock earlier. That change is
   larger, and it must keep the function that the Kawarau-CTG interface specification
   gives.
4. **Clock tree.** Build and balance it on the estimates of item 1, with a
   slew limit at the register pins. Give the FIFO rows a clock gate for each
   group of about 30 flops, either as copies of the gate placed among their
   flops or as four gates a row in the RTL, which shortens the 1.6 ns below
   the gates to about 0.5 ns. Bring the clock into the band's height on the
   east edge, or run a trunk of large buffers at about 1 mm steps and split
   the level-2 net, to save about 0.7 ns of the 1.7 ns before the band. After
   detailed routing, rebalance the routed tree on extraction, to take out
   the 0.35 ns of spread that routing adds. Stitch the scan chains within
   clock branches, so that the scan hops that fail hold share their clock.
5. **Floorplan and placement.** Time global placement with the same
   estimates, and grow the outline for the repair area that they call for.
   With the area of R03's second run the west side of the core overflowed
   (3,006 nets over 2,722 tracks). The growth that this needs
   lies outside the floorplan check's window of 56 +/- 2% (growth at most
   1.037), so the window or the way the growth is counted has to change
   first.
6. **Repair settings.** Keep the hold margin of 0.05 ns after global routing
   once the tree is balanced, because the present misses are skew, not
   margin. Give the synchronized reset a buffered tree instead of the
   repeater chain. Repair slew with a margin against the rules' estimates
   instead of the LEF values.

Not checked
-----------

* The tt corner was not timed in this session. Only the clock report gives
  it (skew 0.72 ns, port spread -0.285 ns).
* None of the changes above was tried, and their effects are estimates from
  this layout's reports.
* The SCD hold checks are timed in the func mode although ``scan_en`` is held
  low. Sign-off times them as well, so they were counted as misses.
* The session could read one set of rules for its estimates, so the ff
  figures of the rules estimate were not judged. Whether every stage can pair
  max with ss and min with ff in one session has to be checked before item 1.
* Sign-off was not run on this layout.
