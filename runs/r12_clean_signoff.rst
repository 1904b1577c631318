R12 clock-tree aims, free test ports, antenna repair after routed repair
========================================================================

R06 (commit c28bc32) left four kinds of miss in the whole sign-off: slew
on the ``scan_en`` tree (727 pins at ss), 19 antenna nets on met4, one
npc.2 marker, and a clock tree 0.23 ns over the insertion limit and
0.055 ns over the skew limit at ss by the project's clock report. This run
is the layout of commit 3c2cef9, rebuilt by ``make THREADS=4 gds views``
into an empty build folder, then judged by the whole sign-off (both modes,
every corner) and by the project's own checks.

Trial builds
------------

The trials ran at 4 threads on the R06 netlist, each in a build folder of
its own; the figures are the project's clock report at ss_100C_1v60 on the
routed layout.

=========  ===============================================  =========  =======
Trial      Change against the one before                    Insertion  Skew
=========  ===============================================  =========  =======
R06        (reference)                                      4.729 ns   0.655 ns
r07        no sdlclkp_1 or sdlclkp_2 (gate copies, repair)  4.383 ns   0.633 ns
r08        tree skew bound 0.25 ns instead of 0.3           5.059 ns   0.587 ns
r07 + a    cluster size 20                                  4.367 ns   0.676 ns
r07 + c    sink slew aim 0.18 ns instead of 0.22            4.469 ns   0.510 ns
r09        r07 + c again (same figures: the run repeats)    4.469 ns   0.510 ns
r10        r09 with the layout constraints (test ports      --         --
           free): sign-off electrical passes, 14 antenna
           nets left
r11        r10 with the diode LEF fix and antenna rounds    4.381 ns   0.483 ns
           after the routed repair
=========  ===============================================  =========  =======

The skew bound of 0.25 ns bought 0.05 ns of skew for 0.68 ns of insertion
and was dropped; the sink slew aim took the skew under the limit. R12 is
r11 rebuilt from the commits.

Diagnosis of the R06 misses
---------------------------

* ``scan_en`` slew: the flow's constraints held ``scan_en`` and
  ``test_mode`` at 0 by case analysis, which hides their nets from repair.
  The layout now times with both ports free (constraints/ctg_layout.sdc,
  2.0 ns of input delay, as the tester takes in shift mode); sign-off holds
  them in each mode as before.
* Antennas: the kit's cell LEF gives ``diode_2`` a gate area beside its
  diffusion area, so every diode lowered its net's ratio in the router's
  check, which then passed met4 nets that sign-off finds 2 to 10% over. The
  flow reads a run-time copy of the cell LEF without that gate area
  (flow/macro_views.py, which fails if it finds none to remove), and runs up
  to two rounds of diode repair and detailed routing after the routed
  repair, whose reroutes broke the rule again.
* npc.2: R12 has no marker; the placement still pads the tie cell and bars
  ``and2_0``. The R06 marker was not examined.

Sign-off of R12
---------------

Whole ``signoff run signoff/ctg.toml --record`` on the build of commit
3c2cef9 (37.5 minutes): 27 checks pass; the one failure was the pending
npc.2 row, since the kit's deck found no marker ("nothing fails under the
pending row"). The row was removed, and the command's ``--record`` wrote
runs/signoff.csv from this run. Excerpt in runs/excerpts/r12_signoff.txt.
A second whole run on the same build with the row removed (commit 923f6ac)
gave SIGNOFF PASS with 29 checks, the record check among them; lock was not
applicable in that checkout (runs/excerpts/r12_signoff_pass.txt).

===================================== =============== ===============
Figure                                R06             R12
===================================== =============== ===============
Setup slack at ss (sign-off)          +0.919 ns       +0.416 ns
Hold slack, worst corner (sign-off)   +0.085 ns       +0.058 ns
Slew over the limit at ss             727 pins        0
Antenna nets                          19              0
npc.2 markers                         1               0
Router markers                        0               0
Power (workload, sign-off)            297.2 mW        293.0 mW
IR drop (sign-off, worst rail)        0.61%           0.59%
Insertion at ss (clock report)        4.73 ns         4.381 ns
Skew at ss (clock report)             0.655 ns        0.483 ns
Port spread at ss (clock report)      --              -0.142 ns
Finished utilization                  55.93%          54.11%
Wire length                           --              6.22 m
===================================== =============== ===============

The project's own checks on R12 (runs/excerpts/r12_clock_report.txt):
``make check-utilization`` 54.11% finished (56 +/- 2%), 44.38% at the
floorplan (56.36% grown by 1.27); ``make clock-report`` met at every
corner (clk at tt 2.439 ns / 0.263 ns, at ff 1.635 ns / 0.182 ns; hclk
at ss 1.237 ns / 0.018 ns).

Setup slack fell from +0.919 ns to +0.416 ns with the test ports free:
repair now sizes for their slew, and the shift paths take hold buffers.

CI from a clean clone with an empty HOME (``.ci/run`` at commit fc03ac8)
passed in 15 minutes, with the same routed wire length (6.2219 m) as R12.

Not checked
-----------

* Detailed routing began with global-route overflow: after the repair on
  global routes and the incremental reroute, 46 gcell edges stood 46
  tracks over their adjusted capacity, all with free physical tracks
  (route stage log, GRT-9010; 13 tracks before the repair, against 12,045
  on the first routes). The router ended with no marker and the deck with
  none, but the flow does not yet meet its own rule of no overflow before
  detailed routing.

* ``make signoff`` as one command was not run on R12: the command and the
  own checks ran separately on layouts of the same flow. The final-netlist
  checks ran on a rebuild of the layout at commit 6e44fce in another build
  folder, whose routed DEF is byte for byte R12's: the scan shift passed
  through all 16 chains (28,178 flops) and the reset check found no unknown
  output, but ``make equiv-final`` ended inconclusive (no proof, 608
  registers without partner): the tree's copies of the clock gates have no
  partner in the RTL. This is a miss of our own equivalence check, listed
  in the README; the sign-off command's equivalence passed on R12, and CI's
  equivalence of the global-route netlist (before the tree) passed.
* The npc.2 marker of R06 was never traced to its cells; R12 simply has
  none, so a later layout may show it again.
