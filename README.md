# Kawarau-CTG cluster template generator

`ctg` builds the cluster map of a random flowcell tile from the first five
sequencing cycles of an image-processing chip. Registered, background-corrected
pixels arrive four per clock on an 800-bit AXI4-Stream, in strips 1,024 pixels
wide. The block finds 3x3 intensity maxima, refines them to 1/16 pixel by a
quadratic fit, merges or splits neighbouring candidates in a window of slots,
and sends one 64-bit template per cluster on a 64-bit AXI4-Stream. An AHB-Lite
slave sets the thresholds and reads the counts. It is one flat sky130hd level
with twelve SRAM macros, built for 100 MHz at ss_100C_1v60 and, by timing ECO
on the frozen routed database, for 104 MHz.

![Routed layout](doc/layout.png)

The picture is the finished layout of run R19 (commit 4d72ce8), drawn by
`make final-picture` and reduced to 400 pixels wide by `make doc-picture`.

At 100 MHz the sign-off command gives **SIGNOFF PASS** on run R19: `make
signoff` from a clean checkout of commit 4d72ce8, in a checkout where the
lock check runs, rebuilt the level from synthesis to GDS and views, passed 29
checks (lock and goals among them; record written by `--record`, not
compared) and then every check of our own (runs/r19_outline_closure.rst,
runs/excerpts/r19_signoff_pass.txt). The 104 MHz stepping is built by
timing ECO on that database and is not signed off yet (below). The table
gives each target of the base against its measured figure and the run that
made it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_row_cycles`) | at most 256 clocks per strip row | 256 | sign-off bench `+test=workload`, R19 |
| Size | about 85,000 cells, 12 macros | 89,492 synthesized cells at `SLOTS` = 20, 12 macros | sign-off, R19 |
| Outline | 1.4:1, 56% utilization; die at most 5.45 mm2 | 1968.80 x 2755.36 um die (5.425 mm2), 5.327 mm2 core; 46.2% at the floorplan, 56.96% finished | sign-off goals and `make check-utilization`, R19 |
| Setup at 10 ns, ss_100C_1v60 | no negative slack | +0.728 ns | sign-off, R19 |
| Hold, every corner | no negative slack | +0.014 ns at ff | sign-off, R19 |
| Clock tree, clk | insertion at most 4.5 ns, skew at most 0.6 ns, port registers within 0.25 ns | 4.247 ns, 0.551 ns, -0.163 ns at ss; met at tt and ff | `make clock-report`, R19 |
| Static IR drop | at most 3% per rail | 0.64% worst rail, fed at the 202 met5 strap ends; an estimate on the SRAMs' typical views | sign-off, R19 |
| Power at tt | recorded | 289.9 mW, an estimate | sign-off, R19 |
| Routing | no router marker, no DRC | 0 router markers, 0 markers in the kit's deck, 0 antenna nets | sign-off, R19 |
| LVS, gate-level simulation, equivalence | pass | pass; our own proof of the finished netlist pairs all 28,743 registers | sign-off and `make equiv-final`, R19 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off, R19 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off, R19 |
| Scan shift, reset check | every chain, no unknown output | 16 of 16 chains, no unknown output, on the finished netlist | `make signoff`, R19 |
| Sign-off at 100 MHz and 104 MHz | SIGNOFF PASS | 100 MHz: SIGNOFF PASS, R19; 104 MHz: not signed off | R19 |

## What is closed and what is open

Closed: the specification (doc/interface.rst, with the outcome of streams
against the rules), the reference model and its cases, the full-size RTL of
every unit, the self-checking testbench with its twelve runs, constraints for
both modes, and the flow from synthesis to GDS and hand-off views. `make
signoff` passes as one command on the base, with the lock compared, the die
within the outline goal and every own check passing (floorplan and scan
targets, utilization within 56 +/- 1%, feed points against the grid as built,
clock report at every corner, equivalence of the finished netlist, scan shift,
reset check).

Base freeze: the 100 MHz base is frozen at commit 4d72ce8, whose `make`
rebuilds the signed-off database of R19. Its RTL, constraints and flow change
from here only with a reason from a report, a review or a failing test. The
RTL changed once after the earlier freeze at c28bc32 (43dc5af), because the
bench run with malformed streams failed.

Open:
- Global routing ahead of detailed routing still overflows (254 tracks on
  233 edges in R19, all with free physical tracks), against the flow's aim of
  none; detailed routing ends without a marker. The causes found and the one
  that stays are in runs/r19_outline_closure.rst.
- Hold at ff has only +0.014 ns in hand on R19.
- The clock tree meets its insertion limit by 0.25 ns, and the insertion moved
  by up to 0.6 ns between outlines a few microns apart.
- The record check of the base was not compared: R19 wrote the record.
- The 104 MHz stepping `ctg_104` (timing ECO on the R19 database) is in
  progress and not signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own check, the function sign-off (lock, design, bench,
coverage, mutants), the layout flow at full size through global route, the
early sign-off run on the placed design, the floorplan and scan check with its
refusal of a broken input, equivalence of the global-route netlist with the
RTL, the scan shift and reset checks with their refusal of broken copies, and
then detailed routing, judged by the sign-off command's routing and slack
checks against signoff/pending, equivalence of the routed netlist and the
feed-point check. `make signoff` rebuilds the level to GDS and its views,
runs the whole sign-off and then our own checks on the final layout
(floorplan, utilization, feed points, clock report, equivalence, scan shift,
reset check); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

Other targets: `make cases` (regenerates tests/cases from the model),
`make synth`, `floorplan`, `pdn`, `place`, `groute`, `cts`, `repair`,
`route`, `final`, `gds`, `views`, `picture`, `bench`, `early`, `equiv`,
`loop-timing`, `clock-report`, and `power-sources`, which writes the
sign-off configuration's feed points from the power grid as built and must
run after every change of the outline. `THREADS` sets the thread count of
every tool run (default 4), and a stage runs again only when the content of
its inputs changes.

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
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | floorplan, power grid, placement, scan and routing stages |
| scripts/ | own checks and helper scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | plan, interface specification, units, design review |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | all that names the team's tools |
