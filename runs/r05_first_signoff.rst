R05 first whole sign-off
========================

The routed layout of commit 486e9f9, built by ``make gds views`` from the
placed design of R02 (88,626 synthesized cells, 12 macros), went through
``signoff run signoff/ctg.toml`` in both modes at every corner. The run took
33 minutes, most of it in DRC. Twenty-four checks passed and six failed. The
misses stand in signoff/pending with their figures.

=========== ======= ==============================================================
Check       Result  Figure or first failing line
=========== ======= ==============================================================
bench       pass    12 runs, ``bench_row_cycles`` 256
coverage    pass    100% lines, 99.8% branches
mutants     pass    29 of 30, 18 of 20 in control
gatesim     pass    24 of 24 (synthesized and final netlists, four starts each)
equiv, rtl  pass    final netlist against synthesis and against the RTL
structure   pass    two constant outputs and eleven unread inputs listed
crossings   pass    264 crossings, each under its scheme
placement   pass    111,829 placed cells, taps within 15 um
macros      pass    12 macros, legal, on the grid
grid        pass    VPWR and VGND in one piece each
routing     pass    0 router markers, 6.04 m of signal wire
power       pass    271.7 mW at tt with the workload's activity (macros 137.4 mW,
                    an estimate from their typical views)
ir          pass    11.2 mV (0.62%) fed at the 96 met5 strap ends
lvs         pass    every pin on its net
sdc         pass    both modes
constrained pass
exceptions  pass    12 exceptions
antenna     fail    27 nets, ratio up to 5,784 against 2,774 (input port nets at
                    hold buffers)
drc         fail    32 markers of npc.2
slack       fail    setup -2.22 ns at ss (1,347 ends), hold -0.28 / -0.13 /
                    -0.10 ns at ss / tt / ff, recovery -0.16 ns
clocks      fail    clock-pin slew 373 ps at tt (limit 150 ps), port skew 0.503 ns
                    (limit 0.5 ns)
electrical  fail    slew 2.18 ns at ss on 4,388 pins, capacitance on 10 pins,
                    108 ports without a buffer
record      error   no row in runs/signoff.csv yet; a second whole run of the
                    same layout with ``--record`` wrote it and gave the same
                    figures
=========== ======= ==============================================================

Our own checks on the same layout:

=============================== ============================= ===================
Check                           Figure                        Limit
=============================== ============================= ===================
Clock insertion, clk at ss      5.13 ns                       4.5 ns
Clock skew, clk at ss / tt      1.29 ns / 0.72 ns             0.6 ns
Port spread, clk at ss / tt     0.50 ns / 0.29 ns             0.25 ns
Clock, ff corner                1.83 ns, 0.43 ns, 0.17 ns     met
hclk at every corner            1.54 ns insertion, 0.02 ns    met
                                skew at ss
Utilization, finished layout    60.44%                        56%
Scan shift, routed netlist      16 of 16 chains               all
Reset check, routed netlist     0 unknown control outputs     none
Equivalence, routed netlist     equivalent                    equivalent
=============================== ============================= ===================

The setup miss comes from data paths, not from skew (R04). Every stage before
extraction estimated wires from the LEF, at about half the capacitance that
the Calibre rules give, so repair aimed at the wrong target. The FIFO read
mux, the decide-to-slot paths of merge-split and the decision loop lead the
list. The hold misses are scan hops into late FIFO rows, and the clock slew
and most of the skew come from the FIFO row gates, each driving its 115 flops
with no tree below it. Repair after the tree also grew the cells by 8%, so the
finished layout stands at 60.4% utilization against the 56% that the outline
was sized for.

Next run, from R04: wire estimates from the Calibre rules from placement on,
a registered FIFO read, clock gates for about 30 flops each in the FIFO,
placement padding against npc.2, buffers on every input port, and an outline
sized for the finished area as the check then measures it.
