R15 double spacing on the upper levels of the clock tree
========================================================

Up to R12 every clock net was routed with the default rule. This run gives
the upper levels of the tree twice the spacing on met3 and met4, the tree's
layers, to keep switching neighbours off the long trunk wires. A clock net
carries the rule ``clock_upper`` when all of its loads are tree buffers,
inverters or clock gates. The leaf nets into registers and SRAMs keep the
default rule.

The tree is still built without a rule. The route stage assigns the rule
after the repair stage and ahead of its own global route, so the repair on
global routes, the incremental reroute, the antenna rounds and the repair on
extracted wires all ran with the rule in place. None of them stopped, and no
ODB-0445 or GRT-0183 appeared in the log.

The run is commit 7c64236, built by ``make THREADS=4 gds views`` into an
empty build folder. A second build from empty gave a byte-identical routed
DEF. The reference is the build of commit c015333 (the R12 flow). Up to the
repair stage both builds are byte-identical (``4_2_repair.def``), so every
difference below comes from the route stage.

Results
-------

The timing figures are from the route stage's last report on extracted
wires, the clock report is ``make clock-report``, and the sign-off figures
are from ``signoff run signoff/ctg.toml --only lock,slack,clocks``
(runs/excerpts/r15_signoff.txt).

========================================== ============= =============
Figure                                     Reference     R15
========================================== ============= =============
Clock nets with the rule                   0 of 5,316    2,290 of 5,316
Ruled wire on met3 and met4                --            272 mm
Ruled wire written as taper near pins      --            8.8 mm
Closest other signal or clock net          --            0.600 um
Global-route overflow, first route         13 tracks     67 tracks
Overflow before detailed routing           46 tracks     194 tracks
Global-route wire length                   8.528 m       8.607 m
Routed wire length                         6.222 m       6.263 m
Clock net wire                             866 mm        875 mm
Vias                                       1,095,907     1,115,825
Router markers                             0             0
Antenna violations (route stage)           0             0
First detailed route, CPU time             55 s          402 s
Setup WNS at ss (route stage)              +0.232 ns     +0.235 ns
Hold WNS at ff (route stage)               +0.082 ns     +0.071 ns
Setup slack (sign-off)                     +0.416 ns     +0.420 ns
Hold slack (sign-off)                      +0.058 ns     +0.042 ns
Clock skew (sign-off)                      0.478 ns      0.438 ns
Port skew at ss (sign-off)                 0.133 ns      0.176 ns
Insertion at ss (clock report)             4.381 ns      4.374 ns
Skew at ss (clock report)                  0.483 ns      0.462 ns
Port spread at ss (clock report)           -0.142 ns     -0.162 ns
========================================== ============= =============

The clock report was met at every corner in both runs (R15 at tt
2.431 ns / 0.247 ns, at ff 1.639 ns / 0.175 ns). The sign-off slack and
clocks groups passed in both runs, with 48 and 16 items.

``make clock-spacing`` measures every ruled wire, via pad and patch on met3
and met4 against the shapes of all other nets
(runs/excerpts/r15_clock_spacing.txt). No signal or clock net comes closer
than 0.600 um. The supply grid's met3 shapes at its via stacks come to
0.436 um of 131 wire pieces and 100 via pads. Supply shapes are quiet neighbours, so the check
lists them but does not fail on them. ``make clock-spacing-bad`` plants a
wire of another net 0.300 um beside the root net ``clknet_0_clk``, and the
check refuses it.

Cost
----

* The ruled wires take about 18,000 more track units of met3 in the global
  route, and signals move down to met1 (usage 34.3% to 38.0%). Overflow
  before detailed routing rose from 46 to 194 tracks on 189 gcell edges,
  all with free physical tracks. The router still ended with no marker.
* The first detailed route took 402 s of CPU time instead of 55 s. Its wall
  time (127 s against 15 s) was measured on a busier machine.
* Hold at the fast corner lost 16 ps at sign-off (+0.042 ns), and the ss port
  skew grew from 0.133 to 0.176 ns against a limit of 0.5 ns.
* The router wrote 4.7 mm of 120 ruled nets as taper, because it could not
  keep the rule near their pins. Those parts have the default spacing.

Other trials
------------

Both ran on the same repaired placement, through the route stage only.

* Twice the width as well as twice the spacing: routed with no marker, but
  overflow before detailed routing was 402 tracks and the first detailed
  route took 205 s of CPU time. Setup at ss came out +0.612 ns
  and hold at ff +0.057 ns. The clock report and sign-off were not run.
* The tree builder's own rule (``-apply_ndr half``): it ruled only the 22
  nets nearest the roots. The repair stage and the route stage ran through
  with no ODB-0445 or GRT-0183 and no marker, so that failure was not
  reproduced on this design. The rule covers too little of the tree to
  serve.

Not checked
-----------

* The whole sign-off was not run on R15. Only lock, slack and clocks ran.
  Routing, antenna, DRC, LVS and the record check are untried on the ruled
  layout. The record check compares with runs/signoff.csv, whose hold slack
  of +0.058 ns R15 misses by 27% (+0.042 ns), so it will fail until a whole
  run with the rule writes the file again. Wire length (+0.7%) and setup
  slack (+0.8%) lie within its 2%.
* The spacing check does not judge wire written as taper, cell or macro
  shapes. The extraction does not tell how much coupling the rule saves on
  the trunk nets.
* The flow's aim of no overflow before detailed routing was already missed
  at 46 tracks, and the rule makes the miss four times larger.

Decision
--------

The rule is not adopted, and the flow keeps the default rule on every clock
net. The flow aims at no overflow before detailed routing, and the rule
quadrupled it (46 to 194 tracks) on the same repaired placement, with seven
times the detailed router's CPU time. The tree meets its skew limits without
it. The trial stays on the branch that holds commit 7c64236, and the tree
stage's notes say why the rule is left out. The trial also showed that a
rule no longer stops repair after the tree (ODB-0445) on this design, so
that reason is withdrawn.
