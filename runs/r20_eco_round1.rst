R20 ECO round 1 of the 104 MHz stepping
=======================================

The round starts from the frozen base, the finished layout of commit 4d72ce8
as rebuilt for its whole sign-off, copied as round 0 with its views. Round 0
was timed at 9.615 ns on sign-off's own extraction (``--only parasitics``)
with ``make eco-timing-round0``. Nothing misses, and no setup end comes
within 0.1 ns:

.. code-block:: text

   ss_100C_1v60 setup WNS    0.340 ns  TNS      0.000 ns  ends under 0.100 ns 0
   ff_n40C_1v95 hold  WNS    0.013 ns  TNS      0.000 ns  ends under 0.100 ns 1494
     merge_split_loop ends      2  WNS    0.060 ns  TNS      0.000 ns
     fifo_read        ends    695  WNS    0.027 ns  TNS      0.000 ns
     port             ends    523  WNS    0.013 ns  TNS      0.000 ns
     other            ends    274  WNS    0.027 ns  TNS      0.000 ns

The three lowest hold ends are scan inputs into the first flop of their
chain (``scan_in[13]``, ``scan_in[6]`` and ``scan_in[10]``, 13 to 16 ps). With the window opened to
0.8 ns, the nearest setup ends at ss are a FIFO row gate's enable from
``write_bank`` (+0.340 ns), the decision loop from ``a_record`` to
``a_match`` (+0.552 ns), a line-buffer SRAM's ``csb1`` (+0.586 ns) and
``pix_tuser[0]`` to its gate (+0.694 ns). Sign-off's own timer read the same
database at +0.343 ns setup and +0.0136 ns hold.

Setup therefore needed no round, and the base flow was left as it is. The
round only repairs hold at ff to 0.03 ns, at the ends that miss that margin
(eco/round1.tcl). The repair found six ends, resized one port buffer
(``input37028``, buf_6 to buf_4) and inserted five clkbuf_1 hold buffers.
The router then rewired 12 nets with no marker and no antenna violation, in
13 s for the whole round at 4 threads.

Results
-------

Figures of sign-off's extraction, timed by eco/timing.tcl, unless the row
says otherwise. Hold is at ff_n40C_1v95 in both modes.

===================================== =============== ===============
Figure                                Before          After
===================================== =============== ===============
Setup WNS / TNS, func, ss             +0.340 / 0 ns   +0.340 / 0 ns
Setup WNS / TNS, shift, ss            +4.884 / 0 ns   +4.884 / 0 ns
Hold WNS / TNS, func, ff              +0.013 / 0 ns   +0.031 / 0 ns
Hold WNS / TNS, shift, ff             +0.013 / 0 ns   +0.031 / 0 ns
Setup and hold (sign-off, --only)     +0.343 / +0.014 +0.343 / +0.031
Touched in the round                  --              6 (0.005%)
Touched in all rounds                 0               6 (0.005%)
Router markers after detailed_route   --              0
Antenna violations                    --              0
Run time of the round                 --              13 s
===================================== =============== ===============

The ECO check (``make eco-check-round1``), against 120,977 instances of the
frozen netlist:

.. code-block:: text

   all rounds, against build/ctg_104/round0/6_final.def:
     resized              1
     moved                0
     added buffers        5
     touched              6  0.005% (limit 4.0%)
   flops: 28198 frozen, 28198 now
   clock tree cells: 6215, 0 changed or moved
   clock nets: 6217, 0 with other pins
   macros: 12, 0 moved, turned or changed
   pins: 1006, 0 changed
   ECO CHECK PASSED

``make eco-check-bad`` refused the broken copy with a breach for the
shifted macro and one for ``clkbuf_0_clk`` at clkbuf_8.

Both netlist proofs of ``make eco-equiv-round1`` passed with exit 0: the
round's finished netlist against the frozen one (28,743 registers paired,
scan and clock tree included, 2 s), and against the RTL in mission mode
(28,743 paired, 33 registers of the reference without partner, none of the
netlist, 9 s). On a copy with one clock gate's enable moved, the first
proof ended NOT-EQUIVALENT (exit 1) and the second INCONCLUSIVE (exit 2)
(``make equiv-netlists-bad equiv-final-bad`` with FINAL_NETLIST at the
round's netlist).

Our own clock report (``make eco-clock-report``) met its limits at every
corner, with figures identical to those of round 0 to the picosecond:

.. code-block:: text

   clock clk at ss_100C_1v60: 27901 sinks, 27877 flops, 0 unreached
     insertion   4.247 ns  limit 4.500
     skew        0.551 ns  limit 0.600
     port spread -0.163 ns limit 0.250

The scan shift passed all 16 chains of the round's netlist (28,198 scan
flops), and the reset check passed (0 unknown outputs over 836 clk and 418
hclk edges). Their runs on broken copies failed as they must.

The layout constraints leave ``scan_en`` and ``test_mode`` free, and the
round's own session read -0.194 ns at ss there, from ``scan_en`` to the
test enable (SCE) of two FIFO row gates. Neither sign-off mode has that
path, so it was left.

Sign-off
--------

The whole sign-off of round 1 (``signoff run signoff/ctg_104.toml --record``,
8 cores, 38 minutes) ended in SIGNOFF FAIL, with 28 checks passed and power
and ir in error:

.. code-block:: text

   ERROR power        0 of 1 items passed, 305 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   PASS  slack        48 of 48 items passed, 374 s
   PASS  frozen       6 of 6 items passed, 511 s
   figures: ... period_ns=9.615 setup_slack_ns=0.34291 hold_slack_ns=0.031371 ...
   SIGNOFF FAIL ctg_104 (not signed off): 28 passed; failed: power, ir; ...

The workload of the configuration mixed a run name with a plusarg
(``test=workload +period_ns=9.615``), which the sign-off command reads as
neither. It is now written as plusargs alone, ``+test=workload +seed=1
+period_ns=9.615``. A run of power and ir only on the same round then passed
both: 297.99 mW at tt, and 0.663% of static drop on the worse rail. That
run is partial, so the stepping is not signed off until a whole run passes.
Its figures went into signoff.csv under ``ctg_104``.

Not checked
-----------

No whole sign-off has run with the corrected workload. The flow's own
extraction was not used for this round's figures. ``make eco-signoff`` was
not run end to end: its parts ran one by one as listed above, with the
sign-off run started by hand on the same arguments and 8 cores.

Whole sign-off of round 1 (R21)
-------------------------------

With the workload written as plusargs, the whole run
``signoff run signoff/ctg_104.toml -j 8 --record`` on round 1 gave
**SIGNOFF PASS**: 30 checks passed, frozen (logic, clock tree, ports, pins,
pin order and outline unchanged) and goals (period at most 9.615 ns) among
them, and record written rather than compared
(runs/excerpts/r21_signoff_pass.txt). Setup +0.343 ns at ss, hold
+0.031 ns at ff, 0 DRC and router markers, power 298.0 mW at tt with the
workload at 9.615 ns and static IR drop 0.66% (VPWR) and 0.63% (VGND), both
estimates on the SRAMs' typical views. The run wrote the ``ctg_104`` rows of
runs/signoff.csv.
