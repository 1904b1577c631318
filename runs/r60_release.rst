R60 release bars of six levels; release 1.3
===========================================

``make release SIGNOFF_LEVELS=3`` ran in the checkout of run R59, a clone
of commit 07ebdb8 beside the locked files, on the layouts that R59's ``make
signoff`` left in its build folder. It ran ``signoff run --release`` on
``ctg``, ``ctg_compact``, ``ctg_b0``, round 1 of ``ctg_104``, round 1 of
``ctg_110`` and ``ctg_b1``, three at a time with five jobs each, from
13:24:52 to 15:05:31 UTC, and exited 0 with no level missed:

.. code-block:: text

   SIGNOFF PASS ctg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_b0: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ctg_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ctg_104: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ctg_110: 31 passed; not applicable: rebuilt, levels, faults

Each report has the release flag set. Compared on the two report.json files
of each level, every check had the same status and item count as the same
level's sign-off in R59, every figure equalled R59's exactly but the RTL
simulation's own run time, and the input files (finished DEF, GDS,
netlists) had the same SHA-256. So the figures of R59's table
(runs/r59_make_signoff.rst) are those of the release bars as well:

============================= ========== =========== =========== =============== ========== ==========
Figure (R60)                  ``ctg``    ``ctg_104`` ``ctg_110`` ``ctg_compact`` ``ctg_b0`` ``ctg_b1``
============================= ========== =========== =========== =============== ========== ==========
Verdict, release bars         PASS, 30   PASS, 31    PASS, 31    PASS, 30        PASS, 31   PASS, 31
Setup WNS at ss (ns)          +0.728     +0.343      +0.059      +0.703          +0.754     +0.044
Hold WNS, every corner (ns)   +0.0136    +0.0314     +0.0314     +0.0114         +0.0351    +0.0361
Power at tt, workload (mW)    289.9      298.0       310.2       296.4           299.5      299.5
IR drop                       0.64%      0.66%       0.70%       0.69%           0.66%      0.66%
Mutants, all and control (%)  96.7, 90.0 96.7, 90.0  96.7, 90.0  96.7, 90.0      96.7, 90.0 96.7, 90.0
DRC deck, time in the run (s) 2,757      3,146       3,238       2,785           2,767      2,899
============================= ========== =========== =========== =============== ========== ==========

signoff/pending holds rows under keys of the project's own (the
derivative's band density, global-route overflow and clock budgets, B0's
clock robustness, spare count and global-route overflow, and the window's
slot count and rate), none of them a check of the sign-off command, so the
release bars found nothing open. Those rows stay open as the README says.

A sampler of ``free`` every 30 s, started 32 minutes into the run, read at
most 48.3 GB of memory in use and 30.5 GB of swap, out of the machine's
47 GB and the 32 GB swap file added outside the project. An earlier start of
the same command in this checkout was stopped after its first three levels
had passed, to free the machine; its outputs were overwritten by this run,
which ran every level again.

Release 1.3 is therefore commit 07ebdb8 with runs R59 (``make signoff``)
and R60 (``make release``): ``ctg`` at 100 MHz, ``ctg_104`` at 104 MHz,
``ctg_110`` at 110 MHz, ``ctg_compact`` at 100 MHz in 5.001 mm2, and
revision B, ``ctg_b0`` and ``ctg_b1`` at 100 MHz. Its RTL holds merge-split's
skip and drain for windows below 20 slots; the delivered 20-slot netlist is
that of release 1.2. Releases 1.0 to 1.2 stand as they were. Commit de72bf7,
after the release, rewrote merge-split's reload, entry and retirement logic
once for both builds; the 20-slot netlist it synthesizes is the same, byte
for byte, so the layouts of release 1.3 stand for it too.

The verdict lines and commands of the log are in
runs/excerpts/r60_release.txt, and each run's checks, one line each, in
runs/excerpts/r60_release_reports.txt (written by
scripts/signoff_excerpt.py from the six report.json files).
