R06 wire estimates that foretell extraction
===========================================

R04 found that every stage after placement estimated wires from the
technology LEF, at about half of the extracted capacitance, so repair sized
cells for half of their load and the routed layout missed 10 ns by 2.6 ns.
For this run the stages take their estimates from the kit's Calibre max
rules, through the place-and-route hook ``estimates``. On the placement of
R05 the rules read -2.85 ns where extraction gave -2.59 ns, against +0.05 ns
on the LEF values (R04). The other changes of the run:

* The candidate FIFO holds its head entry in a register loaded a clock
  ahead, and each storage row has four clock gates of about 29 bits each
  instead of one for 115 (commit c9d3a5d). The bench, coverage (100% lines,
  99.76% branches) and mutants (29/30 and 18/20) are unchanged.
* Every switching port gets a buffer, and ``scan_en`` and ``test_mode`` one
  each by hand. ``and2_0`` is barred from the layout, since all 32 npc.2
  markers of R05 lay at one.
* The clock tree copies its gates among their registers and aims at a sink
  slew. Hold margins fall to 0.05 ns, because the estimates now match
  extraction. The route stage repairs on extracted wires.
* The scan ports take 20% of the period outside in func mode (2 ns), as the
  tester does in shift mode. With the 8 ns of R05, ``scan_out[0]`` missed by
  0.37 ns after repair, because every clk chain ends in the band and its pin
  stands past the south wall.
* The outline is sized for a growth of 1.27 over the floorplan's cells
  (1973.9 x 2769.0 um trial, then 1968.3 x 2763.5 um), and the floorplan
  check judges the finished layout at 56 +/- 2%.

Trials on the old RTL
---------------------

On the R05 outline (4.90 mm2), repair on the rules' estimates took the cells
from 1.21 mm2 at the floorplan to 1.54 mm2 after the tree, 69% of the core
less macros, and the global route of the route stage overflowed 5,099
tracks. The cause was the area that the real loads ask for, 11,182 hold
buffers among it, so the outline was grown rather than the repair held back.
On the grown outline (5.47 mm2) the same RTL routed without markers, with
+0.146 ns of setup at ss and +0.031 ns of hold at ff on extracted wires, and
a finished utilization of 54.2%.

Sign-off of the layout at commit c28bc32
----------------------------------------

``make signoff`` rebuilt the level from the merged FIFO change, and the whole
sign-off judged it (41 minutes, 4 threads). 24 checks passed, among them
bench, coverage, mutants, gatesim, equiv, rtl, crossings, routing, power, IR
drop, LVS and sdc. Every slack check passed, and every pending row for slack,
clocks, capacitance and port buffers failed as "nothing fails under the
pending row".

.. code-block:: text

   FAIL  electrical   15 of 21 items passed
         fail slew/func/ss_100C_1v60: 727 pins over; worst
           u_cand_fifo.g_bank[0].g_row[9].g_group[3].u_row_gate.u_cell/SCE 1.272 ns (at most 0.75)
   OPEN  antenna      0 of 1 items passed
         fail nets: 19 nets break an antenna rule: net16050 on met4 at
           u_merge_split._44890_/B1_N (ratio 3187.17, at most 3130.28) ...
   OPEN  drc          3 of 4 items passed
         fail rule/npc.2: 1 at (228.70, 991.60)

===================================== =============== ===============
Figure                                R05             R06
===================================== =============== ===============
Setup slack at ss (sign-off)          -2.22 ns        +0.919 ns
Hold slack, worst corner (sign-off)   -0.28 ns        +0.085 ns (ff)
Clock-pin slew at tt                  373 ps          132 ps
Port skew at ss                       0.503 ns        0.153 ns
Slew over the limit at ss             4,388 pins      727 pins
Antenna nets                          27              19
npc.2 markers                         32              1
Power (workload)                      271.7 mW        297.2 mW
IR drop                               0.62%           0.61%
Insertion at ss (clock report)        5.13 ns         4.73 ns
Skew at ss (clock report)             1.29 ns         0.655 ns
Finished utilization                  60.44%          55.93%
===================================== =============== ===============

Diagnosis
---------

* The slew misses are all on the ``scan_en`` tree. The flow's constraints
  held ``scan_en`` at 0 by case analysis, under which the timer shows no
  slew on the net, so no repair saw that a leaf inverter drove ten gates and
  twelve buffers. Sign-off measures the slew of held nets too.
* The antenna misses are met4 nets 2 to 10% over the side-area limit that
  the router's own check passed. The run that followed traced this to the
  kit's cell LEF, which gives the diode's pin a gate area, so each diode
  lowered its net's ratio in the flow's check (R07).
* The clock tree misses insertion by 0.23 ns and skew by 0.055 ns at ss. The
  latest sinks are FIFO groups behind gate copies of drive 2 (0.65 ns at
  ss, against 0.42 ns for drive 4), and 1,163 of the 1,729 gates were of
  drive 1 or 2.

Not checked
-----------

* The own checks that ``make signoff`` runs after the command were not
  taken from this run, because flow files were edited while it ran and make
  rebuilt the level before them. The clock report and the utilization above
  come from a run of the same layout just before.
* The npc.2 marker was not examined, because the layout was rebuilt before
  its DRC finished.
