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

The picture is the finished layout of run R12 (commit 3c2cef9), drawn by
`make final-picture` and reduced to 400 pixels wide by `make doc-picture`.

At 100 MHz the sign-off command gives **SIGNOFF PASS** on run R12 (commit
3c2cef9 layout, whole run with signoff/pending at commit 923f6ac, 29 checks
pass; excerpt in runs/excerpts/r12_signoff_pass.txt). The lock check was
not applicable in that run's checkout. Our own equivalence of the finished
netlist still fails (below). The 104 MHz stepping (run R20, one ECO round)
passes every sign-off check but power and ir, whose workload setting was
corrected after the run and passed on its own; a whole run is still due. The table gives each target against the latest
measured figure and the run that made it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_row_cycles`) | at most 256 clocks per strip row | 256 | sign-off bench `+test=workload`, R12 (commit 3c2cef9) |
| Size | about 85,000 cells, 12 macros | 89,559 synthesized cells at `SLOTS` = 20, 12 macros | sign-off, R12 |
| Outline | 1.4:1, 56% utilization, within 7 mm2 | 5.440 mm2 core (5.539 mm2 die); 44.4% at the floorplan (56.4% grown by 1.27), 54.1% finished | sign-off and `make check-utilization`, R12 |
| Setup at 10 ns, ss_100C_1v60 | no negative slack | +0.416 ns | sign-off, R12 |
| Hold, every corner | no negative slack | +0.058 ns | sign-off, R12 |
| Merge-split loop, placed | derated arrival at most 8.3 ns | 7.23 ns (7.91 ns worst into the slots) | `make loop-timing`, commit 444d1bd |
| Clock tree, clk | insertion at most 4.5 ns, skew at most 0.6 ns, port registers within 0.25 ns | 4.381 ns, 0.483 ns, -0.142 ns at ss; met at tt and ff | `make clock-report`, R12 |
| Static IR drop | at most 3% per rail | 0.59% worst rail, an estimate on the SRAMs' typical views | sign-off, R12 |
| Power at tt | recorded | 293.0 mW, an estimate | sign-off, R12 |
| Routing | no router marker, no DRC | 0 router markers, 0 markers in the kit's deck, 0 antenna nets | sign-off, R12 |
| LVS, gate-level simulation, sign-off equivalence | pass | pass | sign-off, R12 |
| Own equivalence of the finished netlist | pass | **fails**: inconclusive, 608 registers without partner (the tree's clock-gate copies) | `make equiv-final`, R12 layout |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off, R12 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off, R12 |
| Scan shift, reset check | every chain, no unknown output | 16 of 16 chains, no unknown output, on the finished netlist of the R12 layout | `make scan-shift reset-check` |
| Sign-off at 100 MHz and 104 MHz | SIGNOFF PASS | 100 MHz: SIGNOFF PASS, 29 checks; 104 MHz: SIGNOFF FAIL on power and ir alone (workload setting, corrected since) | R12, pending at 923f6ac; R20 |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the reference model and its
cases, the full-size RTL of every unit, the self-checking testbench with its
twelve runs, constraints for both modes, and the flow from synthesis to GDS
and hand-off views, with our own floorplan, clock, scan-shift and reset
checks. On run R12 every check of the sign-off command passes: function,
coverage, mutants, gate-level simulation, equivalence, logic, placement,
grid, routing, antennas, DRC, LVS, slack, clocks, electrical limits, power
and IR drop.

RTL freeze: the RTL is frozen at commit c28bc32 (last RTL change c9d3a5d,
the candidate FIFO's registered head and row gate groups). From here an RTL
change needs a reason from a report, a review finding or a failing test.

Open:
- `make equiv-final`, our own equivalence of the finished netlist with the
  RTL, is inconclusive since the clock tree copies clock gates (608
  registers without partner); the sign-off command's own equivalence
  passes. `make signoff` fails on it until the check is taught the copies.
- Detailed routing starts with 46 tracks of global-route overflow, all on
  edges with free physical tracks; the router and the deck end clean.
- The npc.2 marker of R06 was never traced to its cells; R12 has none.
- The 104 MHz stepping needs a whole sign-off run with the corrected
  power workload (R20).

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
layout (floorplan, feed points, clock report, equivalence, scan shift,
reset check). It then runs `make eco-signoff` on that layout as the frozen
base: the timing-ECO rounds of the 104 MHz stepping, the whole sign-off of
the last round (signoff/ctg_104.toml), and our own checks on it (ECO limit
check, clock report, equivalence with the frozen netlist and the RTL, scan
shift, reset check).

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
