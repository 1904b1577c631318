# Kawarau-CTG cluster template generator

`ctg` builds the cluster map of a random flowcell tile from the first five
sequencing cycles of an image-processing chip. Registered, background-corrected
pixels arrive four per clock on an 800-bit AXI4-Stream, in strips 1,024 pixels
wide. The block finds 3x3 intensity maxima, refines them to 1/16 pixel by a
quadratic fit, merges or splits neighbouring candidates in a window of slots,
and sends one 64-bit template per cluster on a 64-bit AXI4-Stream. An AHB-Lite
slave sets the thresholds and reads the counts. It is one flat sky130hd level
with twelve SRAM macros, built for 100 MHz at ss_100C_1v60 and, by timing ECO
on the frozen routed database, for 104 MHz and 110 MHz. A compact derivative,
`ctg_compact`, lays out the same netlist at 65% utilization in a 5.0 mm2 die.
Revision B lays the netlist out again with spare cells (`ctg_b0`, base
layers) and changes `ID` and the `EDGE` count in metal alone on that layout
(`ctg_b1`).

![Routed layout](doc/layout.png)

The picture is the finished layout of run R19 (commit 4d72ce8), drawn by
`make final-picture` and reduced to 400 pixels wide by `make doc-picture`.

Release 1.0 is commit a4cc534. From a clean checkout of it beside the
locked files, `make signoff` rebuilt both revisions from RTL to GDS, the ECO
rounds included, and passed (run R22): **SIGNOFF PASS** for `ctg` at 100 MHz
with 30 checks, **SIGNOFF PASS** for `ctg_104` at 104 MHz with 31 checks
(frozen and goals among them), and every check of our own on both. `make
release` then passed the sign-off command's release bars on both layouts
(run R23, `signoff run --release`, SIGNOFF PASS for each). The record is
runs/r22_release.rst, with excerpts in runs/excerpts/r22_make_signoff.txt and
runs/excerpts/r23_release.txt.

Release 1.1 is commit 983576a, with the three revisions. From a clean
checkout of it beside the locked files, `make signoff` rebuilt all three
from RTL to GDS, the ECO rounds of both steppings included, and passed (run
R26): **SIGNOFF PASS** for `ctg` (30 checks), `ctg_104` (31) and `ctg_110`
at 110 MHz (31), and every check of our own on each. `make release` then
passed the release bars on the three layouts (run R27, SIGNOFF PASS for
each). The records are runs/r26_make_signoff.rst and runs/r27_release.rst,
with excerpts in runs/excerpts/r26_make_signoff.txt and
runs/excerpts/r27_release.txt. Release 1.0 stands: `ctg` and `ctg_104` of
release 1.1 have the same layouts and figures.

Release 1.2 is commit a57e07e, with the four levels. From a clean checkout
of it beside the locked files, `make signoff SIGNOFF_LEVELS=4` rebuilt all
four from RTL to GDS, the ECO rounds of both steppings included, and ran
their whole sign-offs side by side (run R37, 06:04 to 07:30 UTC):
**SIGNOFF PASS** for `ctg` (30 checks), `ctg_104` (31), `ctg_110` (31) and
`ctg_compact` (30), every check of our own on each, and each finished DEF
equal to that of the level's earlier runs. `make release SIGNOFF_LEVELS=4`
then passed the release bars on the four layouts (run R38, SIGNOFF PASS for
each). The records are runs/r37_make_signoff.rst and runs/r38_release.rst,
with excerpts in runs/excerpts/r37_make_signoff.txt,
runs/excerpts/r37_make_signoff_reports.txt and
runs/excerpts/r38_release_reports.txt. The derivative's three own misses
stay open (see below). Releases 1.0 and 1.1 stand: the
three revisions of the base have the same layouts and timing figures in
release 1.2.

Release 1.3 is commit 07ebdb8, with the six levels: revision B and the
window's drain below 20 slots join the four levels of release 1.2. From a
clean checkout of it beside the locked files, `make signoff
SIGNOFF_LEVELS=3` rebuilt all six from RTL to GDS, every layout byte for
byte, and passed (run R59): **SIGNOFF PASS** for `ctg` (30 checks),
`ctg_104` (31), `ctg_110` (31), `ctg_compact` (30), `ctg_b0` (31) and
`ctg_b1` (31), with every check of our own on each. `make release
SIGNOFF_LEVELS=3` then passed the release bars on the six layouts (run R60,
SIGNOFF PASS for each, every figure equal to R59's). The records are
runs/r59_make_signoff.rst and runs/r60_release.rst, with excerpts in
runs/excerpts/r59_make_signoff.txt, runs/excerpts/r60_release.txt and
runs/excerpts/r60_release_reports.txt. Later commits change merge-split's
RTL only in how it is written: the 20-slot netlist they synthesize is that
of the release, byte for byte.

There are three revisions of the base's layout and one derivative. The
base `ctg` runs at 100 MHz. Its layout was first signed off in run R19 (commit 4d72ce8), and R22 rebuilt the same
database bit for bit. The stepping `ctg_104` runs at 104 MHz on the frozen
routed database of the base, after one ECO round (R20) that repaired hold at
six ends, and was first signed off in run R21 (runs/r20_eco_round1.rst).
The stepping `ctg_110` runs at 110 MHz on its own copy of the same frozen
database, after one ECO round (R24) that resized 40 cells for setup, mostly on
the FIFO row-gate enables and the decision loop, and one port buffer and five
added buffers for hold, and was first signed off in run R25
(runs/r24_eco_110.rst). `make signoff` from a clean checkout of commit
983576a then rebuilt all three revisions, the rounds of both steppings
included, and passed (run R26, runs/r26_make_signoff.rst): SIGNOFF PASS for
each, with every check of our own, and `make release` passed the release
bars on the three (run R27, runs/r27_release.rst): release 1.1.
The compact derivative `ctg_compact` lays out the base's synthesized netlist
in a 1.4:1 outline 6.2% smaller, at 65.73% finished utilization, with a
placed clock trunk and each FIFO row gate's registers placed together. Its
layout of run R32 (commit f14fc99, runs/r28_compact_layout.rst) passed
its whole sign-off, **SIGNOFF PASS** with 29 checks, and every check of our
own (runs/r32_compact_signoff.rst). Run R36 repeated it from a clean
checkout of commit b92b1ed, with the same layout and figures, SIGNOFF PASS
with 30 checks. `make signoff` and `make release` of all four levels
(R37, R38) rebuilt it with the same finished DEF and passed: release 1.2.
The derivative is not signed off against its own plan, though: three of
its targets stay unmet after three or more attempts each, and stand in
signoff/pending with their figures and causes. They are the band's density
after repair (68 to 96% against about 75%), 1 track of global-route
overflow ahead of detailed routing (against none), and the clock budgets at
ss (trunk 1.370 ns against 1.3, tree below the root 2.850 ns against 2.7,
insertion 4.220 ns against 4.0). The specification's limits, which the
sign-off command judges, hold. Its picture is doc/ctg_compact_layout.png.

Revision B: the base layers `ctg_b0` (`make LEVEL=ctg_b0`) lay out the
base's netlist in the base's outline, pins and grid with 159 groups of
spare cells and the derivative's clock trunk, and passed their whole
sign-off (R44, **SIGNOFF PASS**, commit 10d5948) and every check of our
own. The metal-only change `ctg_b1` (`make b1-eco`, patches and script in
eco/ctg_b1) makes `ID` read 0x43544702 and counts in `EDGE` the template
records taken with the edge flag. It uses 11 spares, reroutes 30 nets on
met1 to met3 with every other wire held, and leaves met4, via4 and met5 as
they were; its whole sign-off gave **SIGNOFF PASS** (R45, commit 10d5948), with our layout, mask,
equivalence, scan and reset checks passing (runs/r39_revision_b.rst). Its
picture is doc/ctg_b1_layout.png. `make signoff` of all six levels from a
clean checkout of commit 2df5a48 (R52) rebuilt every layout byte for byte
and passed five levels with every check of our own; B1's target lacked a
step on a clean checkout, and after its fix B1 passed from a clean checkout
of commit 8f1f5d4 (R53), where `make release` then passed the release bars
of B0 and B1 (R54; runs/r52_make_signoff.rst). `make signoff` of all six
levels from a clean checkout of commit 07ebdb8, with merge-split's drain,
passed every level with every check of our own and rebuilt every layout
byte for byte (R59, runs/r59_make_signoff.rst). Three of B0's plan targets
stay open (see Open).

The table gives each target against the measured figures, with the run
(runs/runs.rst); the hand-off notes are in doc/integration.rst.

| Target | Specification | `ctg`, 100 MHz (R19: commit 4d72ce8) | `ctg_104`, 104 MHz (R20, R21: ECO round 1 of commit 6511951 on R19) | `ctg_110`, 110 MHz (R24, R25: ECO round 1 on R19, on a development tree; R26, R27: commit 983576a; R37, R38: commit a57e07e) | `ctg_compact`, 100 MHz, 65% (R32: commit f14fc99; R36: commit b92b1ed; R37, R38: commit a57e07e) | `ctg_b0`, revision B base layers (R43, R44: commit 10d5948) | `ctg_b1`, metal-only change on R43 (R45: commit 10d5948) |
|---|---|---|---|---|---|---|---|
| Throughput (`bench_row_cycles`) | at most 256 clocks per strip row | 256 (R19) | 256 (R21) | 256 (R25, R26, R27) | 256 (R32) | 256 (R44) | 256 (R45) |
| Size | a window of 24 slots planned, 8 to 28 accepted; about 85,000 cells, 12 macros | 20 slots against the planned 24, a miss: 24 slots synthesized to 92,312 cells (R01, commit 2691f44), whose die at 56% derives to about 5.57 mm2, past the 5.45 mm2 goal (see Open); 89,492 synthesized cells at `SLOTS` = 20, 12 macros (R19) | the same netlist, 6 instances touched (0.005%, limit 4%) (R20) | the same netlist, 46 instances touched (0.038%, limit 4%) (R24, R26) | the base's netlist, 12 macros; 152,294 finished cells with taps (R32) | the base's netlist, 12 macros, and 2,385 spare cells in 159 groups (R43) | B0's cells and places; 11 spares in use, 30 nets rerouted on met1 to met3 (R45) |
| Outline | 1.4:1, 56% utilization; die at most 5.45 mm2 | 1968.80 x 2755.36 um die (5.425 mm2); 46.2% at the floorplan, 56.96% finished (R19) | the same outline, frozen (R21) | the same outline, frozen (R25, R26, R27) | 1889.68 x 2646.56 um die (5.001 mm2, its own goal at most 5.12 mm2); 54.6% at the floorplan, 65.73% finished, within 64.5 to 66% (R32) | A0's outline, pins and pin order, frozen; 56.52% finished with the spares (R43, R44) | B0's outline, pins and base layers, frozen; met4, via4 and met5 unchanged (R45) |
| Setup at ss_100C_1v60 | no negative slack | +0.728 ns at 10 ns (R19) | +0.343 ns at 9.615 ns (R21) | +0.059 ns at 9.091 ns (R25, R26, R27) | +0.703 ns at 10 ns (R32) | +0.754 ns at 10 ns (R44) | +0.044 ns at 10 ns (R45) |
| Hold, every corner | no negative slack | +0.014 ns at ff (R19) | +0.031 ns at ff (R21) | +0.031 ns at ff (R25, R26, R27) | +0.011 ns at ff (R32) | +0.035 ns at ff, at least 0.025 ns as planned (R44) | +0.036 ns at ff (R45) |
| Clock tree, clk | insertion at most 4.5 ns, skew at most 0.6 ns, port registers within 0.25 ns | 4.247 ns, 0.551 ns, -0.163 ns at ss; met at tt and ff (R19) | unchanged by the round, same figures (R20) | 4.242 ns, 0.551 ns, -0.160 ns at ss; met at tt and ff (R24, R26) | 4.220 ns, 0.386 ns, +0.161 ns at ss; met at tt and ff (R32); the derivative's budgets of 1.3 ns for the trunk and 2.7 ns below the root missed by 0.07 and 0.15 ns (see Open) | 4.030 ns, 0.326 ns, +0.136 ns at ss; mean 3.854 ns against A0's 3.913 ns; met at tt and ff (R43); the mean moved 0.224 ns with the spare grid shifted (see Open) | B0's tree (R45) |
| Static IR drop | at most 3% per rail | 0.64% worst rail, an estimate (R19) | 0.66% worst rail, an estimate (R21) | 0.70% worst rail, an estimate (R25, R26, R27) | 0.69% worst rail, an estimate (R32) | 0.66% worst rail, an estimate (R44) | 0.66% worst rail, an estimate (R45) |
| Power at tt, workload | recorded | 289.9 mW, an estimate (R19) | 298.0 mW at 9.615 ns, an estimate (R21) | 310.2 mW at 9.091 ns, an estimate (R25, R26, R27) | 296.4 mW, an estimate (R32) | 299.5 mW, an estimate (R44) | 299.5 mW, an estimate (R45) |
| Routing | no router marker, no DRC | 0 router markers, 0 deck markers, 0 antenna nets (R19) | 0 router markers, 0 deck markers, 0 antenna nets (R21) | 0 router markers, 0 deck markers, 0 antenna nets (R25, R26, R27) | 0 router markers, 0 deck markers, 0 antenna nets; 1 track of global-route overflow ahead of detailed routing (R32) | 0 router markers, 0 deck markers, 0 antenna nets; 2 tracks of global-route overflow ahead of detailed routing (R43, R44) | 0 router markers, 0 deck markers, 0 antenna nets (R45) |
| LVS, gate-level simulation, equivalence | pass | pass; our proof pairs all 28,743 registers (R19) | pass; proved equal to the frozen netlist and to the RTL (R20, R21) | pass; proved equal to the frozen netlist and to the RTL (R24, R25, R26) | pass; our proof pairs all 28,743 registers (R32) | pass; our proof pairs all 28,743 registers, with the idle spares left out (R44) | pass; proved against the netlist synthesized from the patched RTL, and our proof against the patched RTL (R45) |
| Coverage | 90% lines and branches | 100% lines, 100% branches (R19) | 100% lines, 100% branches (R21) | 100% lines, 100% branches (R25, R26, R27) | 100% lines, 100% branches (R32) | 100% lines, 100% branches (R44) | 100% lines, 100% branches on the patched copy (R45) |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 (R19, R37, R38); 28 of 30, 18 of 20 in R26 and R27 (see Open) | 29 of 30, 18 of 20 (R21, R37, R38); 28 of 30, 18 of 20 in R26 and R27 (see Open) | 29 of 30, 18 of 20 (R25, R37, R38); 28 of 30, 18 of 20 in R26 and R27, where the sign-off command's proof of one mutant reached no verdict within its time limit | 29 of 30, 18 of 20 (R32, R37, R38) | 29 of 30, 18 of 20 (R44) | 29 of 30, 18 of 20 on the patched copy (R45) |
| Scan shift, reset check | every chain, no unknown output | 16 of 16 chains, no unknown output (R19) | 16 of 16 chains, no unknown output (R20) | 16 of 16 chains, no unknown output (R24, R25, R26) | 16 of 16 chains, no unknown output (R32) | 16 of 16 chains, no unknown output (R44) | 16 of 16 chains, the used spare flop in a `clk` chain, no unknown output (R45) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (R19, commit 4d72ce8); again in R22 and with the release bars in R23 (commit a4cc534); again in R26 and R27 (commit 983576a); again in R37 and R38 (commit a57e07e); again in R52 (commit 2df5a48) and R59 (commit 07ebdb8), with the release bars in R60 | SIGNOFF PASS (R21, round 1 of commit 6511951); again in R22 and with the release bars in R23 (commit a4cc534); again in R26 and R27 (commit 983576a); again in R37 and R38 (commit a57e07e); again in R52 (commit 2df5a48) and R59 (commit 07ebdb8), with the release bars in R60 | SIGNOFF PASS (R25, round 1 on a development tree); again in R26 from a clean checkout of commit 983576a, and with the release bars in R27; again in R37 and R38 (commit a57e07e); again in R52 (commit 2df5a48) and R59 (commit 07ebdb8), with the release bars in R60 | SIGNOFF PASS (R32, commit f14fc99); again from a clean checkout of commit b92b1ed, with the record compared (R36); again in R37 and with the release bars in R38 (commit a57e07e); again in R52 (commit 2df5a48) and R59 (commit 07ebdb8), with the release bars in R60 | SIGNOFF PASS (R44, commit 10d5948); again in `make signoff` from a clean checkout (R52, commit 2df5a48), and with the release bars in R54 (commit 8f1f5d4); again in R59 (commit 07ebdb8), with the release bars in R60 | SIGNOFF PASS (R45, commit 10d5948); again from a clean checkout of commit 8f1f5d4 (R53), and with the release bars (R54); again in R59 (commit 07ebdb8), with the release bars in R60 |

## What is closed and what is open

Closed: the specification (doc/interface.rst, with the outcome of streams
against the rules), the reference model and its cases, the full-size RTL of
every unit, the self-checking testbench with its twelve runs, constraints for
both modes and the steppings, the flow from synthesis to GDS and hand-off views
(abstract LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, and a
flat SDC for each mode), and the ECO stage (eco/) with its own limit check,
which serves both steppings.
`make signoff` passes as one command on all four levels, with the lock
compared, each die within its goal and every own check passing (R37).
Strips of any height with 110 scattered candidates a row pass without a
stall at every size from 8 to 28 slots, and 16-row strips with 120 from 9
slots up (`make slot-sizes`, `make long-strips` and `make stall-draws`; R55,
R56, R68 to R71), and the interface
specification gives the longest time of each crossing that software waits
for (R48 measured them below those bounds).
`make release` passed the release bars of the first two (R22, R23, release
1.0), those of the three revisions on R26's layouts (R27, release 1.1), and
those of all four levels on R37's layouts (R38, release 1.2), and those of
all six on R59's layouts (R60, release 1.3).
The compact derivative (`make LEVEL=ctg_compact`) has its plan, review
rows DR18 to DR22, flow, sign-off configuration with its own feed points
and record rows, integration notes and a whole sign-off that passed (R32, R36, R37, R38).
Its flow and early sign-off run in CI beside the base's. Rebuilt with the
present scripts, the base's finished DEF equals the one that the scripts of
release 1.1 built on this machine (SHA-256 2ddffe7d...), round 1 of
`ctg_104` has the finished DEF of R20, R22 and R26 (c262ca28...), and round
1 of `ctg_110` came out the same in two rebuilds (6b0ad625...), though no
earlier record gives its hash.

After the release, commit a76adf6 extended the testbench (the broken streams
again under gaps, back-pressure and resets, cuts at a row's last beat, and
the records that must wait for the next start beat). Its function sign-off
(`signoff run --only lock,design,bench,coverage,mutants`) passed on that tree
with the figures in doc/verification.rst. The bench is no input of the
layout, so both databases stay those of release 1.0, but its runs did not
include the new tests. The runs of release 1.1 (R26, R27) include them.

Base freeze: the 100 MHz base is frozen at commit 4d72ce8, whose `make`
rebuilds the signed-off database of R19. Its RTL, constraints and flow change
from here only with a reason from a report, a review or a failing test. The
RTL changed once after the earlier freeze at c28bc32 (43dc5af), because the
bench run with malformed streams failed. The only later change to the base's
files is in the hand-off views (flat SDCs), which leaves the database as it
was.

Open:
- The window has 20 slots against the planned 24. Trial synthesis gave
  92,312 cells at 24 slots against 86,337 at 20 (R01), and at the base's
  56% utilization and 1.4:1 outline 24 slots derive to a die of about
  5.57 mm2, past the 5.45 mm2 goal, so every level keeps 20 (doc/plan.rst,
  Floorplan; signoff/pending, `slot_count`).
- Merge-split's skip and drain, which let windows of 8 to 19 slots pass
  what 20 slots pass, are built only below 20 slots: at 20 slots the skip
  alone would cost 1.5% of the cells, and the trial layouts of R50 then
  missed the die goal or the 56% utilization. The delivered netlist is the
  same, byte for byte, as before them. The sign-off bench runs 20 slots, so
  its coverage and mutants do not reach them. `make function-slots` at 8,
  12 and 19 slots (R64) passed with 99.9% of lines and 28 of 30 mutants, but left one
  branch of the write stage untaken and two mutants of the skip and the
  retirement bound alive (doc/verification.rst, Known gaps). A trial layout
  at 8 slots ended global route at -0.37 ns before the clock tree and
  repair, on the decision's key comparison, which every size builds (R65);
  no layout at 8 to 19 slots went further, so their timing is not known.
- Above the design density the window still sets the rate at 8 to 11
  slots: strips of 64 rows of 115 and 120 scattered candidates a row, 16
  rows of 120 at 8 slots, and back-to-back strips of 4 and 8 rows of 110
  stall longer there than from 12 slots up (doc/plan.rst, Throughput, gives
  the figures; R68 to R71; signoff/pending, `window_rate`).
- CI (`.ci/run`) took 25.4 minutes on a clean clone of commit 0d07fae
  with an empty home folder (R66), under the aim of 30. Memory in use
  peaked at 42.0 GB of the machine's 47 GB while the three levels' routing
  and slack runs went side by side (45.8 GB in R62), and the build folder
  at 14.1 GB, so a CI host with much less memory or disk can fail where
  this one passes (runs/r61_ci_disk.rst).
- `ctg_b0`: with the spare grid shifted half a pitch, the mean `clk`
  arrival moved 0.224 ns at ss, against the 0.1 ns that the chip's clock
  spine allows; R43 itself lies within 0.059 ns of A0's mean at every
  corner. The spares are 2.7% of the netlist's cells (159 groups of 15)
  against about 1.5%, because the walls' channels need groups of their own.
  The global route ahead of detailed routing ends with 2 tracks of
  overflow (R43), where the first B0 layout had none. All three stand in
  signoff/pending (runs/r39_revision_b.rst).
- `ctg_b1` keeps 0.044 ns of setup at ss, on the new event from
  `event_template` through a 1,000 um `buf_8` hop into the `EDGE`
  counter's carry chain.
- `ctg_compact`: the band between the walls reads 68 to 96% of its room
  after repair, against the plan's aim of about 75%, because three moves of
  band logic into the walls failed on timing or routing; its global route
  ahead of detailed routing ends with 1 track of overflow; the trunk and
  the tree below the root miss their budgets at ss by 0.07 and 0.15 ns, so
  insertion is 4.220 ns against the 4.0 ns budget and keeps 0.28 ns to the
  limit; hold at ff keeps 0.011 ns. The first three stand in signoff/pending
  (runs/r28_compact_layout.rst).
- The GDS step stamped the write time into its records until this change,
  so no earlier GDS can be compared byte for byte. The base's GDS made
  again from its DEF differed from the earlier one only in those dates.
- Global routing ahead of detailed routing still overflows (254 tracks on
  233 edges in R19, all with free physical tracks), against the flow's aim of
  none; detailed routing ends without a marker. The causes found and the one
  that stays are in runs/r19_outline_closure.rst.
- Hold at ff has little in hand on the base (+0.014 ns).
- The clock tree meets its insertion limit by 0.25 ns, and the insertion moved
  by up to 0.6 ns between outlines a few microns apart.
- The testbench's remaining gaps and the three surviving mutants, with the
  reasons we found no test for them, are listed in doc/verification.rst
  under Known gaps.
- In R26 and R27 the mutants check read 28 of 30 (bar 26), where the
  function sign-off after commit a76adf6 read 29 of 30: the sign-off
  command's proofs of mutant 1, which it runs under limits of 20 and 40 s
  of CPU time and which had found it equivalent before, ended without a
  verdict in every revision, so the mutant counted as surviving
  (runs/r26_make_signoff.rst, runs/r27_release.rst). The derivative's
  sign-off (R32) read 29 of 30, with a verdict on every mutant, and so did
  every level in R37 and R38, where the command proved mutant 1 equivalent;
  why the proofs of R26 and R27 ended without a verdict is not known.
- A whole sign-off takes 40 to 66 minutes; its longest checks are the DRC
  deck, on the two threads that the sign-off command gives it, and the
  mutants. Four side by side (R37)
  took 60 to 66 minutes each and needed 48 GB of memory and 30 GB of swap
  at peak, on a machine of 47 GB to which a 32 GB swap file had been added
  outside the project; R38 needed 48 GB and 39 GB of swap, with another
  16 GB swap file added. Without such room the levels must
  take turns, so `make signoff` and `make release` keep `SIGNOFF_LEVELS` = 1
  as their default; the derivative's whole sign-off alone took 43 minutes
  (R36), and the four one after the other have not been timed on this
  machine. `make signoff SIGNOFF_LEVELS=3` of the six levels (R52) took
  2 h 10 min and needed 48.3 GB of memory and 27.0 GB of swap at peak,
  with one 32 GB swap file added; `make release SIGNOFF_LEVELS=3` of the
  six (R60) took 1 h 41 min and read 48.3 GB and 30.5 GB of swap.
- `ctg_110` keeps 0.058 ns of setup slack at ss in the decision loop, whose
  ripple carry of five full adders the frozen netlist keeps.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own check, the function sign-off (lock, design, bench,
coverage, mutants), the bench's workload run at every size from 8 to 28
slots on 16 rows of 110, 64 rows of 110 and 16 rows of 120 scattered
candidates with its refusal of a stalled stream (`make slot-sizes
slot-sizes-bad`), one strip of 256 rows of 110 at every size in
tests/slots/strip_tb.sv with its refusals of a changed record and a stalled
stream (`make long-strips long-strips-bad`), and synthesis, and then for the base, the compact
derivative and revision B's base layers side by side: the layout flow at full size through global route, the
early sign-off run on the placed design, the floorplan and scan check with its
refusal of a broken input, equivalence of the global-route netlist with the
RTL, the scan shift and reset checks with their refusal of broken copies, and
then detailed routing, judged by the sign-off command's routing and slack
checks against signoff/pending, equivalence of the routed netlist and the
feed-point check. Beside these it runs B1's bench on the patched RTL
(`signoff run signoff/ctg_b1.toml --only lock,design,bench`). Once B0 is
routed and its GDS made, and beside B0's routing and slack run, it makes
B1's change on B0's layout and runs the comparisons of B1's layout and
masks with B0's and the proof of B1's netlist against the patched RTL, each
with its refusal of a broken copy, and, once B0's run has ended, the
sign-off command's frozen, routing and slack checks. `.ci/run` first stops, with the reason, on a host
with less than 20 GB of free disk (`CI_DISK_GB`), and CI removes each
sign-off run's folder once the run has printed its verdict.
`make function-slots FUNCTION_SLOTS=N` runs the sign-off command's bench,
coverage and mutants on the design at another accepted window size, outside
CI (R64). `make stall-draws` runs many draws of back-to-back scattered
strips at several sizes in tests/slots/strip_tb.sv (`DRAW_STRIPS`,
`DRAW_ROWS`, `DRAW_PER_ROW`, `DRAW_COUNT`, `DRAW_SEED`, `DRAW_SIZES`), also
outside CI; the plan's stall figures come from it (R68 to R71).
`make signoff` rebuilds each level to GDS and its views,
runs each whole sign-off and then our own checks on its final layout
(floorplan, utilization, feed points, clock report, equivalence, scan shift,
reset check). The two steppings are levels of their own that wait only for
the base's layout (`make eco-signoff STEPPING=ctg_104`, and `ctg_110`: the
ECO rounds, the stepping's whole sign-off, and the ECO check, clock report,
both netlist proofs, scan shift and reset check on the last round). The
levels take turns, or run `SIGNOFF_LEVELS` at a time with the 15 cores shared
out among them (`LEVEL_JOBS`), where memory allows. Every step
runs, and the target fails at the end, naming what missed;
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make release` then runs
the sign-off command's release bars (`signoff run --release`) on the
levels' layouts that `make signoff` left in build/, `SIGNOFF_LEVELS` at a time. `LEVEL=ctg_compact`
gives any layout target the derivative, in build/ctg_compact, and
`TRIAL=FILE BUILD=FOLDER` a trial with settings of its own (R31). The ECO targets
(`eco`, `eco-roundN`, `eco-timing-roundN`, `eco-check`, `eco-equiv`,
`eco-signoff`, `eco-release`) take the stepping from `STEPPING` (default
`ctg_104`), whose period, constraints and rounds stand in
eco/STEPPING/stepping.mk. `LEVEL=ctg_b0` gives any layout target revision
B's base layers, in build/ctg_b0. B1 has targets of its own: `b1-source`
(the patched copy of RTL, model and testbench in build/ctg_b1/src),
`b1-synth`, `b1-eco` (the change on B0's finished layout, to GDS and
views), `b1-compare`, `b1-masks`, `b1-equiv`, `b1-scan`, `b1-clock-report`,
each with its `-bad` refusal where it has one, `b1-quick`, `b1-signoff`
(the level's part of `make signoff`) and `b1-release`. `make signoff` and
`make release` take all six levels; `RELEASE_LEVELS` limits the release
bars to some of them.

Other targets: `make cases` (regenerates tests/cases from the model),
`make synth`, `floorplan`, `pdn`, `place`, `groute`, `cts`, `repair`,
`route`, `final`, `gds`, `views`, `picture`, `bench`, `early`, `equiv`,
`loop-timing`, `clock-report`, `congestion-repair` (the band's density
by slice after repair), and `power-sources`, which writes the level's feed
points (the base's shared part, or the derivative's own configuration) from
the power grid as built and must run after every change of the outline. `THREADS` sets the thread count of
every tool run (default 4), `SIGNOFF_JOBS` the cores of a whole sign-off
(default 8, and 7 for each level when `make signoff` runs two side by
side), and a stage runs again only when the content of its
inputs changes.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and which one runs each
step, are described in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `ctg` |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected results |
| tests/slots/ | window-size runs, the long-strip bench (`strip_tb.sv`) and the stall draws |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | floorplan, power grid, placement, scan and routing stages |
| eco/ | timing ECO rounds of the steppings, and revision B1's patches and metal-only change (eco/ctg_b1) |
| scripts/ | own checks and scripts |
| signoff/ | sign-off configurations of each level, locked limits, pending list |
| doc/ | plan, interface specification, units, design review |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | all that names the team's tools |
