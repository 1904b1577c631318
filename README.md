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

![Placed design](doc/layout.png)

The picture is the placed design of run R02 (commit 528949d), drawn by
`make picture` and reduced to 400 pixels wide by `make doc-picture`.

The block is **not signed off**. The table gives each target against the
latest measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_row_cycles`) | at most 256 clocks per strip row | 256 | bench `+test=workload`, R05 (commit 486e9f9) |
| Size | about 85,000 cells, 12 macros | 88,626 synthesized cells at `SLOTS` = 20, 12 macros | R01, R05 |
| Outline | 1.4:1, 56% utilization, within 7 mm2 | 4.897 mm2 core (4.99 mm2 die); 54.1% at floorplan, 56.0% placed, 60.4% finished (open) | R02, R05 |
| Setup at 10 ns, ss_100C_1v60 | no negative slack | -2.22 ns, 1,347 ends (open) | sign-off, R05 |
| Hold, every corner | no negative slack | -0.28 ns at ss, -0.10 ns at ff (open) | sign-off, R05 |
| Merge-split loop, placed | derated arrival at most 8.3 ns | 7.23 ns (7.91 ns worst into the slots) | `make loop-timing`, commit 444d1bd |
| Clock tree, clk | insertion at most 4.5 ns, skew at most 0.6 ns, port registers within 0.25 ns | 5.13 ns, 1.29 ns, 0.50 ns at ss (open) | `make clock-report`, R05 |
| Static IR drop | at most 3% per rail | 0.62% (11.2 mV), an estimate on the SRAMs' typical views | sign-off, R05 |
| Power at tt | recorded | 271.7 mW, an estimate | sign-off, R05 |
| Routing | no router marker, no DRC | 0 router markers; 32 npc.2 markers in the kit's deck (open) | sign-off, R05 |
| LVS, equivalence, gate-level simulation | pass | pass | sign-off, R05 |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off, R05 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off, R05 |
| Scan shift, reset check | every chain, no unknown output | 16 of 16 chains, none | `make scan-shift reset-check` on the routed netlist, R05 |
| Sign-off at 100 MHz and 104 MHz | SIGNOFF PASS | not signed off at 100 MHz: 24 checks pass and antenna, drc, slack, clocks and electrical fail, each listed in signoff/pending; 104 MHz not started | R05 |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the reference model and its
cases, the full-size RTL of every unit, the self-checking testbench with its
twelve runs, constraints for both modes, and the flow from synthesis to GDS
and hand-off views, with our own floorplan, clock, scan-shift and reset
checks. The first whole sign-off passes the function, logic, placement,
grid, routing, power, IR-drop and LVS checks.

RTL freeze: the RTL is frozen at commit c28bc32 (last RTL change c9d3a5d,
the candidate FIFO's registered head and row gate groups). From here an RTL
change needs a reason from a report, a review finding or a failing test.

Run R12 (commit 3c2cef9, 4 threads, `signoff run --only
lock,routing,slack,electrical,antenna,clocks,macros`): setup +0.416 ns,
hold +0.058 ns, no antenna net, every electrical and clock item met, 0
router markers; each former pending row for these now fails only as
"nothing fails under the pending row", so the rows are removed. Own checks
on R12: finished utilization 54.11% (56 +/- 2%), clk insertion 4.381 ns and
skew 0.483 ns at ss, port spread -0.142 ns.

Open: the whole sign-off of the R12 layout has not been run, so DRC
(1 npc.2 marker on R06), power, IR drop and LVS of this layout are not
measured; the record check's figures (runs/signoff.csv) date from R05.
The 104 MHz ECO has not started. The table above still gives the R05
figures where no later run measured them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own check, the function sign-off (lock, design, bench,
coverage, mutants), the layout flow at full size through global route, the
early sign-off run on the placed design, the floorplan and scan check with its
refusal of a broken input, equivalence of the global-route netlist with the
RTL, the scan shift and reset checks with their refusal of broken copies, and
then detailed routing, judged by the sign-off command's routing and slack
checks against signoff/pending. `make signoff` rebuilds the level to GDS and
its views, runs the whole sign-off and then our own checks on the final
layout (floorplan, clock report, equivalence, scan shift, reset check).

Other targets: `make cases` (regenerates tests/cases from the model),
`make synth`, `floorplan`, `pdn`, `place`, `groute`, `cts`, `repair`,
`route`, `final`, `gds`, `views`, `picture`, `bench`, `early`, `equiv`,
`loop-timing`, `clock-report`. `THREADS` sets the thread count of every tool
run (default 4), and a stage runs again only when the content of its inputs
changes.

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
