R64 and R65 the design at 8 slots
=================================

The sign-off bench runs the delivered window of 20 slots, where
merge-split builds neither the skip of unreachable list heads nor the pass
queue and write stage of the drain. These two runs look at the design at
8 slots, the smallest accepted size, where both are built. Both ran on the
RTL of commit f54554f, R64 with the target, configuration and bench change
that the commit after it adds. The excerpt of R64's report is
runs/excerpts/r64_function_slots.txt.

R64 function checks at 8 slots
------------------------------

``make function-slots FUNCTION_SLOTS=8`` writes a copy of the design file
and of rtl/ctg.sv with the ``SLOTS`` default set to 8
(tests/slots/size_design.py), and runs ``signoff run signoff/ctg_slots.toml
--only lock,design,bench,coverage,mutants`` on it. The configuration adds
the long-strip bench as an extra bench, on the committed cases ``tall``
(one strip of 64 rows of 110) and ``crowded`` (16 rows of 120).

The first run with the extra bench failed: under Verilator, the bench's
verdict task went on past ``$finish`` and printed a failure after its pass.
The task now returns after ``$finish``, and the bench prints ``BENCH PASS``
as the sign-off command asks. The run then passed (16:43 to 16:47 UTC):

=============================== =============== ===================================
Check                           Bar             Result at 8 slots
=============================== =============== ===================================
Bench                           every run       12 of 12, and both extra runs
``bench_row_cycles``            at most 256     256
Lines covered                   90%             99.9% (1,081 of 1,082)
Branches covered                90%             99.8% (453 of 454)
Mutants caught                  26 of 30        28 of 30, one other proved
                                                equivalent
Control mutants caught          14 of 20        18 of 20
=============================== =============== ===================================

The extra runs changed none of these figures: the sign-off command gave the
same percentages for the design's own bench alone. The same target at 12
and at 19 slots (``FUNCTION_SLOTS=12`` and ``19``, 17:20 to 17:29 UTC on
commit 12fc0ed) gave the same figures, the same uncovered branch and the
same four survivors, under other draw numbers at 19 slots.

Not covered: the branch of ``out_record`` that sends the write stage's head
to the template output (rtl/ctg_merge_split.sv, line 755). Four mutants
survive:

* 1: a constant bit of ``retire_x_bound`` inverted at a strip start or row
  swap (line 947), which sets the bound to 512 (32 pixels) for one clock.
* 21: bit 1 of ``a_key_d`` inverted (line 375), one of the survivors at 20
  slots.
* 94: ``closing`` without its reset (line 858), one of the survivors at 20
  slots.
* 108: ``~skip_template`` stuck at 0 in ``pass_template_go`` (line 689),
  so that the pass queue's head and a skipped list head could take the
  template output at the same clock.

We read the RTL for the uncovered branch and for mutant 108. A record in
the stage or the pass queue is bound for the list when it enters, and
``list_y_min`` rises only at a row swap, which waits for both to empty, and
at a strip's end item. So both need a record in the stage or the pass queue
when a strip ends without its last row's swap, and we have found no legal
stream that does that. This reading is not a proof, and no test kills the
two mutants. Mutant 1 changes the bound for the clock after a swap alone;
no test of ours reaches a record that this moves.

R65 trial layout at 8 slots
---------------------------

``make BUILD=build/try8 SYNTH_DIR=build/try8/synth RTL_FILES=...`` with the
8-slot copy of the top took the base's flow through global route. Synthesis
gave 79,471 cells (27,520 registers) against 89,492 at 20 slots. The
floorplan script sized the core to 1914.52 x 2687.36 um (5.145 mm2) at the
base's 46.2% utilization. Global route ended with no overflow, and with
``-0.37`` ns worst and ``-1.09`` ns total setup slack at ss, before the
clock tree and repair, with the flow's parasitic estimate. The base at
20 slots read ``-0.13`` and ``-0.13`` ns at the same step (R63).

Four endpoints missed. The worst is the pair stage's key comparison in
merge-split (``pair_nearer``, ``deciding_nearer``), which every size
builds, and then the lanes' ``cycle_purity``. Paths into the skip and the
drain had at least +0.39 ns (the write stage's entries), and the
asynchronous resets of the stage and pass queue at least +1.64 ns.

The layout went no further: there is no clock tree, repair, detailed
route or sign-off at 8 slots, so its timing is an estimate from global
route alone.
