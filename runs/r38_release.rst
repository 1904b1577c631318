R38 release bars of four levels; release 1.2
============================================

``make release SIGNOFF_LEVELS=4`` ran in the checkout of run R37, a clone
of commit a57e07e beside the locked files, on the layouts that R37's ``make
signoff`` left in its build folder. It ran ``signoff run --release`` on
``ctg``, ``ctg_compact``, round 1 of ``ctg_104`` and round 1 of
``ctg_110``, side by side with three jobs each, from 07:30:43 to 08:31:01
UTC, and exited 0 with no level missed:

.. code-block:: text

   SIGNOFF PASS ctg_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_110: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ctg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_104: 31 passed; not applicable: rebuilt, levels, faults

Each report has the release flag set. Its checks had the same status and
item count as the same level's sign-off in R37, and every figure in it
equalled R37's exactly, the RTL simulation's own run time aside (compared
on the two report.json files of each level). The layout files that each
run read had the same SHA-256 as in R37. So the figures of R37's table
(runs/r37_make_signoff.rst) are those of the release bars as well:

=================================== ============== ============== ============== ==============
Figure (R38)                        ``ctg``        ``ctg_104``    ``ctg_110``    ``ctg_compact``
=================================== ============== ============== ============== ==============
Sign-off verdict, release bars      PASS, 30       PASS, 31       PASS, 31       PASS, 30
Setup WNS at ss_100C_1v60           +0.728 ns      +0.343 ns      +0.059 ns      +0.703 ns
Hold WNS, every corner              +0.0136 ns     +0.0314 ns     +0.0314 ns     +0.0114 ns
Power at tt, workload               289.9 mW       298.0 mW       310.2 mW       296.4 mW
Frozen check                        not applicable 6 of 6 items   6 of 6 items   not applicable
Goals                               2 of 2 items   3 of 3 items   3 of 3 items   2 of 2 items
Record against runs/signoff.csv     16 of 16 items 16 of 16 items 16 of 16 items 16 of 16 items
Lock                                3 of 3 items   2 of 2 items   2 of 2 items   3 of 3 items
Mutants, all and control            29 of 30,      29 of 30,      29 of 30,      29 of 30,
                                    18 of 20       18 of 20       18 of 20       18 of 20
DRC deck, time in the run           2,347 s        2,406 s        2,967 s        3,021 s
=================================== ============== ============== ============== ==============

signoff/pending holds three rows of the derivative under keys of the
project's own (band density, global-route overflow and the clock budgets,
none of them a check of the sign-off command), so the release bars found
nothing open. Those three stay open as the README says.

A sampler of ``free`` every 30 s read at most 48.3 GB of memory in use and
39.2 GB of swap, out of the 47 GB of memory and the 48 GB of swap files
that the machine then had; a 16 GB swap file was added after R37, outside
the project.

Release 1.2 is therefore commit a57e07e with runs R37 (``make signoff``)
and R38 (``make release``): ``ctg`` at 100 MHz, ``ctg_104`` at 104 MHz,
``ctg_110`` at 110 MHz and ``ctg_compact`` at 100 MHz in 5.001 mm2.
Releases 1.0 (commit a4cc534, R22 and R23) and 1.1 (commit 983576a, R26 and
R27) stand as they were.

The verdict lines and commands of the log are in
runs/excerpts/r38_release.txt, and each run's checks, one line each, in
runs/excerpts/r38_release_reports.txt (written by
scripts/signoff_excerpt.py from the four report.json files).
