R24 and R25 ECO round 1 of the 110 MHz stepping
===============================================

The 110 MHz stepping ``ctg_110`` times ``clk`` at 9.091 ns on the frozen
routed database of the base (run R19, commit 4d72ce8, rebuilt bit for bit in
R22). Its rounds start from a copy of that database, not from round 1 of
the 104 MHz stepping, so that every instance it touches is its own and the
two steppings share nothing but the base. Hold does not depend on the
period, so the 104 MHz round's hold buffers would have served here too, but
they come back in this round at the same six ends.

Both runs were made on a development tree. Its ECO stage was committed as
commit 35dee1a with three changes made after the runs: make stops when a
stepping has no stepping.mk, the round's timing stops when an aimed end
names no pin, and round 1 prints its mission-mode report before it frees
the test ports again rather than after. None of them changes an edit of the
round. R26 rebuilt the round from a clean checkout of commit 983576a (see
r26_release_1_1.rst).

Round 0
-------

Round 0 is the frozen copy, timed at 9.091 ns on sign-off's own extraction
(``make STEPPING=ctg_110 eco-timing-round0``). One end misses, the enable of
a FIFO row gate, and eight more lie within 0.1 ns:

.. code-block:: text

   mode func, signoff parasitics
   ss_100C_1v60 setup WNS   -0.184 ns  TNS     -0.184 ns  ends under 0.100 ns 9
     fifo_row_gate    ends      1  WNS   -0.184 ns  TNS     -0.184 ns
     merge_split_loop ends      6  WNS    0.028 ns  TNS      0.000 ns
     sram             ends      1  WNS    0.062 ns  TNS      0.000 ns
     port             ends      0  WNS    0.170 ns  TNS      0.000 ns
     other            ends      1  WNS    0.094 ns  TNS      0.000 ns
   ff_n40C_1v95 hold  WNS    0.013 ns  TNS      0.000 ns  ends under 0.100 ns 1494

The worst path of each class is in runs/excerpts/r24_round0_paths.txt, stage
by stage with fanout, load, slew, delay and the place of each cell. What
limits each class:

================ ========= ==================================================
Class            Setup     Worst path and its cause
================ ========= ==================================================
FIFO row gate    -0.184 ns ``write_bank`` to the enable of row 26, group 1 of
                           bank 0. The gate's clock arrives 2.6 ns into the
                           tree against 4.1 ns at the launching flop, so the
                           enable has 1.5 ns less than a path between flops
                           of that depth. The flop is a ``sdfrtp_1`` (0.94 ns
                           to Q at 0.31 ns of slew). From the row select at
                           (946, 1425) the net runs through seven buffers of
                           the base's repair, the first beside the select,
                           then over (661, 1420), (447, 1322), (324, 1520)
                           and (466, 1635) to the gate at (661, 1643), about
                           1.1 mm between the cells' places where the
                           straight way from (661, 1420) is 0.22 mm. Three
                           ``buf_2`` lie on it, of which two take 0.65 and
                           0.72 ns at 0.59 and 0.46 ns of slew.
Decision loop    +0.028 ns ``a_record`` to ``a_match``, the compare of the
                           next candidate with the slot written in this clock.
                           Five ``fa_2`` in a ripple carry take 3.85 ns of the
                           8.25 ns from the clock pin to D, and a
                           ``buf_6`` drives 250 um back to the ``a_match``
                           flops.
SRAM             +0.062 ns ``zero_position`` to a line-buffer macro's
                           ``csb1``.
Other            +0.094 ns The FIFO head's sum into the subpixel divisor.
Ports            +0.170 ns ``pix_tuser[0]`` to the enable of the input
                           register's clock gate, behind the 3.8 ns budget.
================ ========= ==================================================

In ``shift`` setup has 4.884 ns in hand, and hold at ff is +0.013 ns in both
modes, with the same ends as in the 104 MHz stepping (scan inputs into the
first flop of their chains).

Round 1
-------

The round (eco/ctg_110/round1.tcl) repairs setup at ss with the ECO stage's
setup hook, used as it stood and not replaced, to a margin of 0.1 ns, and then hold at ff to 0.03 ns at the
ends that miss it, as the 104 MHz round did. The margin leaves room for the
difference between the estimates that the repair sees on the nets it
changes and the extraction of the rerouted nets. The repair may size, move
and buffer, but it found its way by sizing alone:

* Setup: 44 resizes on 9 ends under the margin. The FIFO row-gate path
  took a ``sdfrtp_2`` for ``write_bank`` and larger buffers on the detour,
  and the decision loop about 30 resizes in the merge-split block, some of
  them smaller cells on side loads. No buffer was added. Legalization put
  19 of the resized cells on other sites nearby, which the ECO check counts
  as resized only (a comparison of the finished DEF with round 0, made on
  the rebuild described below).
* Hold: five ``clkbuf_1`` hold buffers and one port buffer a size smaller
  (``input37028``, ``buf_6`` to ``buf_4``), as in R20.

The 130 nets on the pins of the 46 changed cells lost their wires and were
routed again, and detailed routing moved neighbours too: 263 nets of the
finished DEF differ from round 0 (5 of them new), and one net took antenna
jumpers. No marker and no antenna violation remained, and the round took
15 s at 4 threads.

The round's own session times the layout constraints, in which ``scan_en``
and ``test_mode`` are free, and there reads a setup WNS of -0.718 ns. That is
R20's path from ``scan_en`` to the test enable of two FIFO row gates
(-0.194 ns at 9.615 ns) less the 0.524 ns of period. The session prints no
path, so this is inferred from the figures. Neither sign-off mode has that
path, so the setup repair runs with both ports held at 0 as in ``func``.
In R24 the round printed its report after the repair only once the ports
were free again, so it showed the same path. The committed round prints it
while the ports are still held.

Results
-------

Figures of sign-off's extraction, timed by eco/timing.tcl, unless the row
says otherwise. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95.

======================================= ================= =================
Figure                                  Round 0           Round 1
======================================= ================= =================
Setup WNS / TNS, func                   -0.184 / -0.184   +0.058 / 0 ns
Setup WNS / TNS, shift                  +4.884 / 0 ns     +4.885 / 0 ns
Hold WNS / TNS, func                    +0.013 / 0 ns     +0.031 / 0 ns
Hold WNS / TNS, shift                   +0.013 / 0 ns     +0.031 / 0 ns
Setup, FIFO row gate                    -0.184 ns         +0.302 ns
Setup, decision loop                    +0.028 ns         +0.058 ns
Setup, SRAM                             +0.062 ns         +0.417 ns
Setup, other                            +0.094 ns         +0.150 ns
Setup, ports                            +0.170 ns         +0.169 ns
The end that missed (row 26 gate)       -0.184 ns         +0.342 ns
Touched in the round                    --                46 (0.038%)
Touched in all rounds                   0                 46 (0.038%)
Router markers, antenna violations      --                0, 0
======================================= ================= =================

The worst path of each class after the round and the path to the end that
missed are in runs/excerpts/r24_round1_paths.txt. The row-gate path now
arrives at 10.857 ns against 11.386 ns, mostly on the larger flop (0.89 ns
to Q at 0.16 ns of slew) and the two detour buffers (0.57 ns each). The
decision loop stays the limit at 9.091 ns, with 0.058 ns in hand.

The ECO check (``make STEPPING=ctg_110 eco-check-round1``), against the
120,977 instances of the frozen netlist:

.. code-block:: text

   all rounds, against build/ctg_110/round0/6_final.def:
     resized             41
     moved                0
     added buffers        5
     touched             46  0.038% (limit 4.0%)
   flops: 28198 frozen, 28198 now
   clock tree cells: 6215, 0 changed or moved
   clock nets: 6217, 0 with other pins
   macros: 12, 0 moved, turned or changed
   pins: 1006, 0 changed
   ECO CHECK PASSED

The repairs report 45 resizes (44 for setup and one for hold), where the
check finds 41 instances on another cell than in the frozen database. We
traced the difference on a rebuild of the round on the current base
(``make STEPPING=ctg_110 THREADS=4 SIGNOFF_JOBS=4 eco``, finished DEF with
SHA-256 6b0ad625...), which gave the same repair counts and the same
check counts. The four extra resizes fall on two instances, not four.
``rebuffer35022`` (``inv_12``) and ``u_merge_split._34522_`` (``nand2_2``)
were sized down in the first pass of the setup repair and back up to their
frozen cells in its third. Each of them counts twice in the repair's total,
and the check, which compares only the finished DEF with the frozen one,
sees neither. Both also keep their frozen places.

The round's log gives counts only, with 32 resizes after the first pass of
the setup repair, a second pass taken back and 44 after the third. Its two
DEFs (5_route.def and 6_final.def) hold the same 41 resized instances and
5 new hold buffers, and nothing was removed. To name the rest, the round's
edits were replayed from round 0 in a scratch folder outside the build
tree, with the cell of every instance noted before and after each repair.
The plain replay wrote a 5_route.def identical to the round's. After its
setup repair 40 instances stood on another cell, and the hold repair
changed only ``input37028``. A second replay, whose setup repair was set to
end early, printed the same first rows as the round and stopped after the
first pass with 32 resizes on 32 instances. The two instances above are in
that set but not in the final 40, and the 12 resizes of the third pass
match the 12 instances whose cell differs between the two states (these
two and 10 that the first pass had left alone).

``make STEPPING=ctg_110 eco-check-bad`` refused the broken copy of round 1
with a breach for the shifted macro and one for ``clkbuf_0_clk``.

Both netlist proofs (``make STEPPING=ctg_110 eco-equiv-round1``) passed with
exit 0: against the frozen finished netlist (28,743 registers paired, scan
and clock tree included) and against the RTL in mission mode (28,743
paired, the same 33 registers of the reference without a partner as in R22,
none of the netlist). The scan shift passed all 16 chains of the round's
netlist and the reset check passed (0 unknown outputs over 836 ``clk`` and
418 ``hclk`` edges).

Our clock report met its limits at every corner. The tree's cells, places
and sinks are those of the base, but the router rewired 9 of its 6,217 nets
near the changed cells: the leaf of the resized ``write_bank`` flop and
eight nets behind FIFO row gates (a comparison of the two finished DEFs).
The figures therefore moved by a few picoseconds:

=========== ============================== ==============================
Corner      Base (R19), insertion / skew   Round 1, insertion / skew
            / port spread                  / port spread
=========== ============================== ==============================
ss_100C     4.247 / 0.551 / -0.163 ns      4.242 / 0.551 / -0.160 ns
tt_025C     2.362 / 0.302 / -0.080 ns      2.359 / 0.302 / -0.082 ns
ff_n40C     1.566 / 0.181 / +0.048 ns      1.564 / 0.181 / -0.049 ns
=========== ============================== ==============================

At ff the farthest port register changed sides. In the base it was the
late ``count[180]`` behind ``scan_in[9]`` (+48 ps), and in round 1 it is the
early ``entry0_data[749]`` behind ``pix_tdata[749]`` (-49 ps). The report
gives only the farthest register, so the other's new figure is not known.

R25, whole sign-off of round 1
------------------------------

``make STEPPING=ctg_110 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
eco-signoff`` ran the sign-off command in full on round 1 (``signoff run
signoff/ctg_110.toml`` with the round and the frozen base), then our own
checks, in 41 minutes. The command gave SIGNOFF PASS with 30 checks passed.
Rebuilt, levels and faults were not applicable, as for ``ctg_104`` in R22,
and record too, because the run wrote the record: the ``ctg_110`` rows of
runs/signoff.csv come from it. The frozen check found no change of logic,
clock tree, ports, pins, pin order or outline, and the goals check passed
its three goals, ``period_ns`` at most 9.091 among them.

================================ ==========================================
Figure (R25)                     ``ctg_110``, round 1, 9.091 ns
================================ ==========================================
Setup slack at ss                +0.059 ns
Hold slack, every corner         +0.031 ns
Power at tt, workload            310.2 mW at 9.091 ns, an estimate
Static IR drop                   VPWR 12.6 mV (0.70%), VGND 12.0 mV
                                 (0.67%), estimates
Router, deck and antenna markers 0, 0, 0
Frozen items, goals              6 of 6, 3 of 3
Coverage                         100% of 1,040 lines, 100% of 432 branches
Mutants killed                   29 of 30, 18 of 20 in control
Throughput                       256 clocks per strip row
================================ ==========================================

Our own checks on the round all passed: the ECO check and the refusal of
the broken copy, the clock report at every corner, both netlist proofs, the
scan shift of 16 chains and the reset check. The log of R25 stood in the
build folder of a machine that has since been replaced, so no excerpt of
it is committed. R26 repeated the whole sign-off from a clean checkout,
and its excerpt is.

Not checked
-----------

* The state after the first pass of the setup repair was read from the
  replay that ended early, not from the round itself. The two printed the
  same figures up to the end of that pass.
* The flow's own extraction was not used for the round's figures.
* In R24 the mission-mode slack after the setup repair was printed only by
  the repair, on its estimates (tools/logs/eco_repair_ctg_110_round1.txt).
  The figures above come from the finished round on sign-off's extraction.
