R59 make signoff of six levels
==============================

A fresh clone of commit 07ebdb8, the RTL with merge-split's drain below 20
slots, stood beside the locked files with its build folder empty at the
start. ``make signoff SIGNOFF_LEVELS=3`` ran from 09:21:01 to 11:35:55 UTC
(2 h 15 min) and exited 0 with no level missed. Peak memory was 48.3 GB with
up to 29.4 GB of swap in use (sampled every 30 s), on a machine of 47 GB
with a 32 GB swap file added outside the project.

Every level passed its whole sign-off and every check of our own:

=============== ================= ========= ========= ======== =======
Level           Verdict           Setup at  Hold,     Power at IR drop
                                  ss (ns)   every     tt (mW)
                                            corner
=============== ================= ========= ========= ======== =======
``ctg``         SIGNOFF PASS, 30  +0.728    +0.0136   289.9    0.64%
``ctg_104``     SIGNOFF PASS, 31  +0.343    +0.0314   298.0    0.66%
``ctg_110``     SIGNOFF PASS, 31  +0.059    +0.0314   310.2    0.70%
``ctg_compact`` SIGNOFF PASS, 30  +0.703    +0.0114   296.4    0.69%
``ctg_b0``      SIGNOFF PASS, 31  +0.754    +0.0351   299.5    0.66%
``ctg_b1``      SIGNOFF PASS, 31  +0.044    +0.0361   299.5    0.66%
=============== ================= ========= ========= ======== =======

The own checks are those of R52 and R53: floorplan, utilization, feed
points, clock report, equivalence, scan shift and reset check for the
base, the derivative and B0; the ECO check with its refusal, clock report,
both proofs, scan and reset for the steppings; and B1's layout and mask
comparisons, proof, scan and clock report, each with its refusal.

Synthesis of the new RTL gave the netlist of R52, and the flow rebuilt
every layout byte for byte:

=============== ==================== ====================
Level           Finished DEF         GDS
=============== ==================== ====================
``ctg``         2ddffe7d1d85651a...  3282b073ece7d502...
``ctg_104``     c262ca280eb63d2a...  19dd2617ddd4e6e9...
``ctg_110``     6b0ad625cc1dbedc...  16077063542c343a...
``ctg_compact`` cd449dba4a68a829...  c932cc236f66545e...
``ctg_b0``      114f7ac7abfbee6e...  f39379fad6f188eb...
``ctg_b1``      604863b69f494f74...  1d1faf3572c6604c...
=============== ==================== ====================

Every figure above equals the one of R52 and R53, and every level's proof
of its layout netlist against the new RTL came out equivalent. This is the
first single ``make signoff`` that passed all six levels. The excerpt is
runs/excerpts/r59_make_signoff.txt.
