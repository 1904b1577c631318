R13 to R19 outline for 56%, clock tree and global route
=======================================================

R12 passed sign-off on a 5.539 mm2 die whose finished layout stood at
54.1%, below the 56% that the specification asks for, and the locked limits
now hold the die to 5.45 mm2. These runs size the outline from measured
growth, bring the RTL change for streams against the rules (43dc5af), and
look for the cause of the global-route overflow ahead of detailed routing.
Every build ran at 4 threads from the floorplan, in a folder of its own.
Overflow is given as the first global route of the route stage and the one
before detailed routing, in gcell edges; the clock figures are our own clock
report at ss_100C_1v60 on the finished layout.

R13, the outline for a growth of 1.219
--------------------------------------

Commit f5908a3, the R12 netlist. The floorplan script derived a core of
1948.1 x 2733.6 um in a 1968.3 x 2755.4 um die (5.423 mm2). The finished
layout stood at 56.83% (growth 1.230). The judging global route of the
placement overflowed 57 tracks in the strip under the lane-3 line buffer's
capture region, and the route stage 133 and 97 edges, all in the FIFO's part
of the band. The clock report missed insertion (4.705 ns, skew 0.532 ns).

R14, trials on the R13 outline
------------------------------

Each trial changes one thing against the row it names. The changes after
the tree stage (E3, E3b, E1 b, E1 c) keep E1's placement and tree.

====== ======================================== ============ ========= ======= ========
Trial  Change                                   Overflow     Insertion Skew    Finished
====== ======================================== ============ ========= ======= ========
R13    clock-gate copies, incremental reroute   133 / 97     4.705     0.532   56.83%
E1     R13 without copies                       36 / 70      4.017     0.472   --
E3     E1, no reduction on met3 and met4        4 / 31       --        --      --
E3b    E3, full global route after repair       4 / 8        --        --      --
E1 b   E1, full global route after repair       36 / 40      --        --      --
E1 c   E1, hold margin 0.02 on global routes    36 / 35      --        --      --
E2     E1, clock nets on met1 to met4           23 / 43      --        --      --
E5     E3b, placement density 0.55              25 / 27      --        --      --
E6     E3b, routability-driven placement        4 / 8        --        --      --
====== ======================================== ============ ========= ======= ========

Equivalence of E1's finished netlist (no copies) with the RTL: equivalent,
exit 0. The hold margin of E1 c took the hold buffers on global routes from
2,587 to 2,420, so they are not what overflows.

The RTL change of 43dc5af (89,504 cells) then moved every figure:

====== ======================================== ============ ========= ======= ========
Trial  Change                                   Overflow     Insertion Skew    Finished
====== ======================================== ============ ========= ======= ========
F      E3b on the new netlist                   73 / 117     4.660     0.617   56.68%
G      F, clock nets on met2 to met4            159 / 45     4.416     0.546   --
X1     F, clock nets on met1 to met4            354 / 99     --        --      --
R16    F, sink clusters of 32 over 150 um       172 / 31     4.153     0.459   57.39%
X3     R16, clock nets on met2 to met4          112 / 151    --        --      --
X4     R16, met4 straps 0.8 um wide             PDN failed   --        --      --
====== ======================================== ============ ========= ======= ========

X4's grid stage stopped, because no via fits between a 0.8 um met4 strap
and met5. R16 is commit 51a187e rebuilt, byte-identical to its trial. It met the clock
limits but its finished cells (57.39%) missed the band of 56 +/- 1%.

R17 and R18, the outline for a growth of 1.229
----------------------------------------------

1.229 is the largest growth whose die (1972.5 x 2760.8 um, 5.446 mm2) stays
within the goal. R17 is commit 3cda275 with the R16 settings.

====== ======================================== ============ ========= ======= ========
Trial  Change                                   Overflow     Insertion Skew    Finished
====== ======================================== ============ ========= ======= ========
R17    R16 settings                             33 / 41      4.743     0.549   57.06%
t1     clusters of 32 over 300 um               27 / 67      4.678     0.618   56.79%
t2     clusters of 64 over 300 um               18 / 26      4.689     0.505   55.71%
t3     R17, 500 um between tree cells           60 / 102     4.765     0.520   57.65%
u1     R17 with clock-gate copies               187 / 128    4.328     0.536   57.66%
u2     t2 with clock-gate copies                156 / 250    4.590     0.438   57.02%
v1     R17, clkbuf_8 at the sink clusters       46 / 84      4.588     0.555   56.93%
v2     R17, clkbuf_4 at the sink clusters       98 / 147     4.645     0.591   56.30%
v3     v1 with clock-gate copies                202 / 310    5.007     0.592   57.34%
R18    R17, hold buffers only where hold misses 28 / 36      4.712     0.536   56.35%
w2     u1, hold buffers only where hold misses  174 / 457    4.417     0.644   56.81%
====== ======================================== ============ ========= ======= ========

Two more trials on R18 (a load derate of 0.5 for the tree's cells, and no
clkinv_8 in the tree) gave the same tree and a later one (5.02 ns at the
tree stage). Only u1 met both clock limits on this outline, and it missed
the utilization band and quadrupled the overflow.

The hold repair of R17 buffered 7 ends that missed and padded 2,709 ends
that met hold (RSZ-9495, "meet hold too narrowly for coupling and
variation"): 4,557 buffers in all. R18 buffers only the ends that miss
(``-hold_missed_only`` in the hold hook), about 50 buffers, and the finished
utilization fell by 0.7 points with hold on extracted wires still +0.035 ns
at ff.

R19, the base
-------------

Commit 4d72ce8: the outline for 1.219 (R13's), the R16 tree settings and
hold buffers only where hold misses. Die 1968.80 x 2755.36 um (5.425 mm2),
core 5.327 mm2, floorplan 46.22%, finished 56.96% (growth 1.232). Clock
report met at every corner (ss 4.247 ns / 0.551 ns / -0.163 ns, tt 2.362 /
0.302 / -0.080, ff 1.566 / 0.181 / +0.048). Router markers 0. Equivalence of
the finished netlist with the RTL proved with every register paired
(28,743, exit 0, 8 s).

Global route before detailed routing
------------------------------------

The edges that overflow lie in the FIFO's part of the band, mostly on gcell
columns under met4 straps (x = 655, 711 and 1090 um, under the straps at
661.5, 715.8 and 1095.7 um), whose via stacks take horizontal tracks. On
those edges 30 to 50% of the nets are clock nets of FIFO row gates, whose
25 registers lie spread along the row's bit columns, and the cells around
them stand at 90 to 95% of the rows (E3, x 590 to 720 um, y 1090 to
1250 um) where the band averages 75% after repair.

Three causes were removed, each shown on the same placement: the clock-gate
copies (133 to 36 edges at the first route), the incremental route after
repair, which keeps the overflow of the routes that it does not touch (70 to
40), and the 10% reduction on met3 and met4 (36 to 4). What stays is the
band's density and the FIFO's clock nets. The last overflow moves a lot
between layouts that differ in little: R16 ended at 31 edges and R19, the
same tree with fewer hold buffers, at 233 (254 tracks). The router ends its
rounds at the 26th of 50 in every run, still gaining, and
``-congestion_iterations 100`` did not change that. The flow's aim of no
overflow before detailed routing is therefore not met (before: 46 tracks in
R12; after: 254 tracks in R19). Detailed routing ended with no marker in
every run.

Sign-off of R19
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
4d72ce8, beside the locked files so that the lock check ran, rebuilt the
level from synthesis to GDS and views (its routed DEF is byte-identical to
the R19 trial build) and gave **SIGNOFF PASS**: 29 checks passed, lock
among them, with frozen, rebuilt, levels and faults not applicable and
record not compared, because ``--record`` wrote runs/signoff.csv in this
run (runs/excerpts/r19_signoff_pass.txt). All our own checks passed after
it: floorplan and scan targets, utilization (56.96% finished), feed points
(202 points on 202 strap ends), the clock report at every corner,
equivalence of the finished netlist with the RTL (28,743 registers paired),
scan shift through 16 of 16 chains and the reset check (0 unknown outputs).

=================================== ===============================================
Figure                              R19
=================================== ===============================================
Die                                 1968.80 x 2755.36 um, 5.425 mm2 (goal 5.45 mm2)
Synthesized cells                   89,492
Setup WNS, ss, func                 +0.728 ns
Hold WNS, ff, func and shift        +0.014 ns
Routed wire length                  6.503 m
DRC markers, router markers         0, 0
Power (workload, tt)                289.9 mW, an estimate
Static IR drop, worst rail          0.64%, an estimate
=================================== ===============================================

The five worst setup paths at ss in func and the five worst hold paths at
ff in each mode are in runs/excerpts/r19_setup_ss_func.txt,
r19_hold_ff_func.txt and r19_hold_ff_shift.txt.

* The worst setup path is the clock-gating check from the FIFO's
  ``write_bank`` register to the enable of a row gate (+0.728 ns). The bank
  select fans out to the row gates across the FIFO, and the gate's clock
  pin sits high in the tree, so the check gets less of the clock's latency
  than a register would. Next come the merge-split decision loop's
  ``a_record`` to ``a_match`` paths (+0.938 ns and up).
* Toward 9.615 ns the period shrinks by 0.385 ns, which leaves about
  +0.34 ns on the gate enable and +0.55 ns on the loop, if nothing else
  moves.
* Hold is thin: +0.014 ns at ff from ``scan_in`` ports to SRAM capture
  registers and a counter, then +0.027 ns between scan neighbours. It is
  met with the hold buffers placed only where hold missed (R18); R12, with
  every narrow end padded, had +0.058 ns.
* No npc.2 marker: the kit's deck found no violation.

Not run
-------

* The trials were judged by the clock report, the utilization check and the
  route log only; no sign-off ran on them.
* The record check was not compared in the first R19 run, because that run
  wrote the record. A second whole run of the same database, without
  ``--record``, gave SIGNOFF PASS with 30 checks, record among them (16 of
  16 figures within 2%; runs/excerpts/r19_signoff_record.txt).
* The trials after R17 were not repeated, so their spread is not known
  beyond the table. The tree's insertion changed by 0.6 ns between R16 and
  R17, whose outlines differ by 4 and 5 um.
