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

The block is **not signed off**. The table gives each target against the
latest measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_row_cycles`) | at most 256 clocks per strip row | 256 | bench `+test=workload`, commit 618289d |
| Size | about 85,000 cells, 12 macros | 88,626 synthesized cells at `SLOTS` = 20 (86,337 before the FIFO grew to 128 entries) | R01 and R02 |
| Outline | 1.4:1, 56% utilization, within 7 mm2 | 4.897 mm2 core, 54.1% at floorplan, 56.0% placed | R02, commit 528949d |
| Setup at 10 ns, placed | WNS no worse than -0.5 ns before the tree | -0.09 ns (ideal clocks), -0.33 ns with global-route wires | R02, commit 528949d |
| Merge-split loop, placed | derated arrival at most 8.3 ns | 7.23 ns (7.91 ns worst into the slots); all merge-split paths +0.19 ns at 9.615 ns | `make loop-timing`, commit 444d1bd; R02 |
| Global route | no overflow | 4 tracks of overflow (open) | R02, commit 528949d |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | `signoff --only coverage,mutants`, commit 618289d |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 15 of 20 | the same run |
| Clock tree | insertion at most 4.5 ns, skew at most 0.6 ns | not built yet | |
| Static IR drop | at most 3% per rail | not run yet | |
| Sign-off at 100 MHz and 104 MHz | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the reference model and its
cases, the full-size RTL of every unit, the self-checking testbench with its
twelve runs, constraints for both modes, and the flow through global route
with its own floorplan and scan check. The early sign-off run on the placed
design passes.

Open: global route leaves 4 tracks of overflow at the specified 56%
utilization, and clock tree, detailed routing, GDS, the whole sign-off, power
and IR drop and the 104 MHz ECO have not been run. signoff/pending lists every
miss with its figure.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own check, the function sign-off (lock, design, bench,
coverage, mutants), the layout flow at full size through global route, the
early sign-off run on the placed design, the floorplan and scan check with its
refusal of a broken input, and equivalence of the last layout netlist with the
RTL. Other targets: `make cases` (regenerates tests/cases from the model),
`make synth`, `make floorplan`, `make place`, `make groute`, `make picture`,
`make bench`, `make early`, `make equiv`. `THREADS` sets the thread count of
every tool run (default 4).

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
