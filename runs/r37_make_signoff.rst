R37 make signoff of four levels
===============================

A fresh clone of commit a57e07e stood beside the locked files, so that the
lock check ran, and its build folder was empty at the start. ``make signoff
SIGNOFF_LEVELS=4`` ran from 06:04:49 to 07:30:35 UTC and exited 0 with no
step missed (no missed list was written): **SIGNOFF PASS** for ``ctg``,
``ctg_104``, ``ctg_110`` and ``ctg_compact``, and every check of our own on
each.

It synthesized the netlist once, then laid out the base and the derivative
side by side to GDS and views (06:06 to 06:09). Four levels then ran at
once with three sign-off jobs each (``LEVEL_JOBS`` = 15 / 4): the whole
sign-offs of ``ctg`` and ``ctg_compact`` with our own checks on their final
layouts, and for each stepping its ECO round on a copy of the base's
database, its whole sign-off on round 1 and our own checks on that round.

The layouts
-----------

Each level's finished layout came out as in the runs that it was first
signed off in, or in the rebuilds that the R32 record gives:

=============== ========================= ========================= ==========================================
Level           Finished DEF, SHA-256     GDS, SHA-256              Compared with
=============== ========================= ========================= ==========================================
``ctg``         2ddffe7d1d85651a...       3282b073ece7d502...       the rebuild in the R32 record: both equal
``ctg_104``     c262ca280eb63d2a...       19dd2617ddd4e6e9...       R20, R22, R26 (DEF) and the rebuild in the
                                                                    R32 record (both): equal
``ctg_110``     6b0ad625cc1dbedc...       16077063542c343a...       the rebuilds in the R32 record: both equal
``ctg_compact`` cd449dba4a68a829...       c932cc236f66545e...       R32 (DEF) and R36 (both): equal
=============== ========================= ========================= ==========================================

The GDS of R26 and earlier runs held their write time, so only the DEF can
be compared with them (R32 record). The sign-off reports give the full
hashes of the files they read (runs/excerpts/r37_make_signoff_reports.txt).

Figures
-------

============================== ================= ================= ================= =================
Figure (R37)                   ``ctg``, 10 ns    ``ctg_104``,      ``ctg_110``,      ``ctg_compact``,
                                                 9.615 ns          9.091 ns          10 ns
============================== ================= ================= ================= =================
Sign-off verdict               SIGNOFF PASS, 30  SIGNOFF PASS, 31  SIGNOFF PASS, 31  SIGNOFF PASS, 30
                               checks            checks            checks            checks
Record against runs/signoff.csv 16 of 16 items   16 of 16 items    16 of 16 items    16 of 16 items
Setup WNS at ss_100C_1v60      +0.728 ns         +0.343 ns         +0.059 ns         +0.703 ns
Hold WNS, every corner         +0.0136 ns        +0.0314 ns        +0.0314 ns        +0.0114 ns
Power at tt, workload          289.9 mW          298.0 mW          310.2 mW          296.4 mW
Static IR drop, worst rail     0.64%             0.66%             0.70%             0.69%
Wire length                    6.503 m           6.503 m           6.503 m           5.999 m
Die                            5.425 mm2         5.425 mm2         5.425 mm2         5.001 mm2
Mutants, all and control       29 of 30,         29 of 30,         29 of 30,         29 of 30,
                               18 of 20          18 of 20          18 of 20          18 of 20
Coverage, lines and branches   100%, 100%        100%, 100%        100%, 100%        100%, 100%
Floorplan and utilization      passed; 56.96%    (outline frozen)  (outline frozen)  passed; 65.73%
check                          finished                                              finished
Feed points                    202 of 202        (grid frozen)     (grid frozen)     194 of 194
Clock report, ss/tt/ff         met at every      met at every      met at every      met at every
                               corner            corner            corner            corner; budgets
                                                                                     missed (below)
Equivalence with the RTL       EQUIVALENT,       EQUIVALENT,       EQUIVALENT,       EQUIVALENT,
                               28,743 paired     28,743 paired     28,743 paired     28,743 paired
Equivalence with the frozen    --                EQUIVALENT,       EQUIVALENT,       --
netlist                                          28,743 paired     28,743 paired
ECO check                      --                passed, 6         passed, 46        --
                                                 touched; broken   touched; broken
                                                 copy refused      copy refused
Scan shift                     16 of 16 chains   16 of 16 chains   16 of 16 chains   16 of 16 chains
Reset check                    passed            passed            passed            passed
============================== ================= ================= ================= =================

Every figure equals the one that the level's earlier sign-off gave, to the
digits that the command prints (R26 for the base and the steppings, R32 and
R36 for the derivative), with one exception: the mutants check read 29 of
30 in every level, where R26 and R27 read 28 of 30. The sign-off command
proved mutant 1 (a constant bit of ``retire_x_bound`` in
``ctg_merge_split.sv``) equivalent in all four runs; in R26 and R27 its
proofs had ended without a verdict. The survivors are mutants 22, 95 and
109, the three listed under Known gaps in doc/verification.rst.

The clock report at ss gave the same figures as in R19 and R32: the base
4.247 ns insertion, 0.551 ns skew and -0.163 ns port spread, and the
derivative 4.220 ns, 0.386 ns and +0.161 ns. The derivative's own budgets
at ss (4.0 ns insertion, 0.45 ns skew) are reported beside the limits; its
insertion stays over that budget, as signoff/pending says.

Run time and memory
-------------------

=============== ===================== ============= ============= =============
Level           Whole sign-off, UTC   DRC deck      LVS           Mutants
=============== ===================== ============= ============= =============
``ctg``         06:09:37 to 07:13:12  2,773 s       1,955 s       3,817 s
``ctg_104``     06:23:00 to 07:24:27  2,552 s       1,940 s       3,658 s
``ctg_110``     06:23:23 to 07:29:26  2,768 s       2,475 s       3,792 s
``ctg_compact`` 06:09:15 to 07:09:36  2,536 s       1,913 s       3,624 s
=============== ===================== ============= ============= =============

The four whole sign-offs took 60 to 66 minutes each side by side, against
over 80 minutes each one after the other in R26 on the machine of that
time. A sampler of ``free`` every 30 s read at most 48.3 GB of memory in
use and 30.1 GB of swap. The machine has 47 GB of memory; a 32 GB swap file
was added to it before this run, outside the project, since a second whole
sign-off had been stopped for want of memory before (R36 record). Without
that swap the run would not have fitted, so ``make signoff`` keeps
``SIGNOFF_LEVELS`` = 1 as its default.

Not run
-------

* ``make release`` ran after this run, in the same checkout, as R38
  (runs/r38_release.rst).
* The own checks' logs are in the build folder, which is not committed. The
  lines of the make log that give each check's result are in
  runs/excerpts/r37_make_signoff.txt, and each sign-off's checks, one line
  each, in runs/excerpts/r37_make_signoff_reports.txt (written by
  scripts/signoff_excerpt.py from the four report.json files).
