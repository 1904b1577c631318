R52 and R53 make signoff of six levels
======================================

A fresh clone of commit 2df5a48 stood beside the locked files, with its
build folder empty at the start. ``make signoff SIGNOFF_LEVELS=3`` ran from
02:24:49 to 04:35:05 UTC (2 h 10 min). It synthesized the netlist once, laid
out the base, the derivative and revision B's base layers, and ran three
levels at a time with five sign-off jobs each. Peak memory was 48.3 GB with
27.0 GB of swap in use (75.4 GB together, sampled every 30 s), on a machine
of 47 GB with a 32 GB swap file added outside the project.

Five levels passed their whole sign-off and every check of our own:

=============== ================= ========= ========= ======== ======= ===================================
Level           Verdict           Setup at  Hold,     Power at IR drop Own checks
                                  ss (ns)   every     tt (mW)
                                            corner
=============== ================= ========= ========= ======== ======= ===================================
``ctg``         SIGNOFF PASS, 30  +0.728    +0.0136   289.9    0.64%   floorplan, utilization, feed
                                                                       points, clock report, equivalence,
                                                                       scan shift, reset check
``ctg_104``     SIGNOFF PASS, 31  +0.343    +0.0314   298.0    0.66%   ECO check (6 touched), clock
                                                                       report, both proofs, scan, reset
``ctg_110``     SIGNOFF PASS, 31  +0.059    +0.0314   310.2    0.70%   ECO check (46 touched), clock
                                                                       report, both proofs, scan, reset
``ctg_compact`` SIGNOFF PASS, 30  +0.703    +0.0114   296.4    0.69%   as ``ctg``
``ctg_b0``      SIGNOFF PASS, 31  +0.754    +0.0351   299.5    0.66%   as ``ctg``, and the mean clk
                                                                       arrival within 0.059 ns of A0's
=============== ================= ========= ========= ======== ======= ===================================

``ctg_b1`` missed. Its target started B1's whole sign-off on B0's layout
without first making the patched sources and their netlist, which earlier
runs had left in build/, so every function, size and RTL check of it failed
for missing files, and the run was stopped by hand. Its layout and mask
comparisons, scan and clock checks passed, and its proof against the patched
RTL failed for the same missing files. Commit 8f1f5d4 makes ``b1-signoff``
build them first.

R53 is ``make signoff-ctg_b1`` from a clean checkout of commit 8f1f5d4,
after synthesis and the layouts of the base and B0 in the same checkout
(03:22 to 04:30 UTC, three levels of R52 running beside it): **SIGNOFF
PASS** with 31 checks (setup +0.044 ns at ss, hold +0.0361 ns, 299.5 mW,
0.66%), and every own check of B1 passed: the layout and mask comparisons
with their refusals (masks changed: mcon, met1, via, met2, via2, met3),
the proofs against the base's RTL and against the patched RTL (28,742
registers paired) with its refusal, scan shift of 16 chains, the reset
check and the clock report.

Every finished layout came out as before, byte for byte:

=============== ==================== ==================== ====================
Level           Finished DEF         GDS                  Equal to
=============== ==================== ==================== ====================
``ctg``         2ddffe7d1d85651a...  3282b073ece7d502...  R37
``ctg_104``     c262ca280eb63d2a...  19dd2617ddd4e6e9...  R37
``ctg_110``     6b0ad625cc1dbedc...  16077063542c343a...  R37
``ctg_compact`` cd449dba4a68a829...  c932cc236f66545e...  R37
``ctg_b0``      114f7ac7abfbee6e...  f39379fad6f188eb...  R43
``ctg_b1``      604863b69f494f74...  1d1faf3572c6604c...  R45
=============== ==================== ==================== ====================

Every figure above equals the one of the level's earlier sign-off (R37, R44,
R45), mutants included: 29 of 30 and 18 of 20 in every level. The
excerpts are runs/excerpts/r52_make_signoff.txt and
runs/excerpts/r53_b1_signoff.txt.

R54 release bars of revision B
------------------------------

``make release SIGNOFF_LEVELS=2 RELEASE_LEVELS="ctg_b0 ctg_b1"`` ran in the
checkout of R53 (commit 8f1f5d4) from 04:30 to 05:15 UTC and exited 0:
**SIGNOFF PASS** with the release bars for ``ctg_b0`` and ``ctg_b1``, 31
checks each (runs/excerpts/r54_release.txt). The release bars of the other
four levels passed in R38 on layouts that R52 rebuilt byte for byte.

No single ``make signoff`` has yet passed all six levels: R52 passed five
and R53 the sixth, from commits that differ only in B1's sign-off target.
Release 1.3 is therefore not named.
