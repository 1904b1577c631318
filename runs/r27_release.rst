R27 release bars of three revisions; release 1.1
================================================

``make release THREADS=4 SIGNOFF_JOBS=8`` ran in the checkout of run R26, a
clone of commit 983576a beside the locked files, on the layouts that R26's
``make signoff`` left in its build folder. It ran ``signoff run --release``
on ``ctg``, then on round 1 of ``ctg_104`` and on round 1 of ``ctg_110``,
one after the other, from 18:24 to 22:25 UTC, and exited 0. The lock check
passed before the run (``signoff lock``: 0 of 6 locked files missing or
changed, no pending row).

Each run gave the same check lines and figures as the same revision's
sign-off in R26 (compared on the two excerpts, times left out), with the
release flag set in each report:

.. code-block:: text

   SIGNOFF PASS ctg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_104: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ctg_110: 31 passed; not applicable: rebuilt, levels, faults

=================================== ===================== ===================== =====================
Figure (R27)                        ``ctg``, 10 ns        ``ctg_104``, 9.615 ns ``ctg_110``, 9.091 ns
=================================== ===================== ===================== =====================
Sign-off verdict, release bars      SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31
Setup WNS at ss_100C_1v60           +0.728 ns             +0.343 ns             +0.059 ns
Hold WNS, every corner              +0.0136 ns            +0.0314 ns            +0.0314 ns
Power at tt, workload               289.9 mW              298.0 mW              310.2 mW
Wire length                         6.503 m               6.503 m               6.503 m
Synthesized cells                   89,492                89,492                89,492
Frozen check                        not applicable        6 of 6 items          6 of 6 items
Goals                               2 of 2 items          3 of 3 items          3 of 3 items
Record against runs/signoff.csv     16 of 16 items        16 of 16 items        16 of 16 items
Lock                                3 of 3 items          2 of 2 items          2 of 2 items
Mutants, all and control            28 of 30, 18 of 20    28 of 30, 18 of 20    28 of 30, 18 of 20
DRC deck, time in the run           4,538 s               4,653 s               5,172 s
=================================== ===================== ===================== =====================

signoff/pending was empty and no [[fault]] is listed, so the faults check
was not applicable in any of the three. The record check compared all 16
figures of each revision with runs/signoff.csv within 2%. The lines of the
log that give each check's result and the figures are in
runs/excerpts/r27_release.txt.

The testbench in this checkout is that of commit a76adf6, extended after
release 1.0, so the bench, coverage, mutants and gate-level checks of these
runs include the new tests.

Release 1.1 is therefore commit 983576a with runs R26 (``make signoff``)
and R27 (``make release``): ``ctg`` at 100 MHz, ``ctg_104`` at 104 MHz and
``ctg_110`` at 110 MHz. Release 1.0 (commit a4cc534, runs R22 and R23)
stands as it was; ``ctg`` and ``ctg_104`` of release 1.1 have the same
layouts and figures.

Mutants
-------

Each run caught 28 of 30 mutants and 18 of 20 in control (bars 26 and 14),
with the same survivors as in R26: mutants 1 and 22 of the whole draw and
95 and 109 of the control draw. Mutants 22, 95 and 109 are listed under
Known gaps in doc/verification.rst. Mutant 1, a constant bit of
``retire_x_bound`` in ``ctg_merge_split.sv`` (line 704), was proved
equivalent in the function sign-off after commit a76adf6. Here the sign-off
command reached no verdict on it: in the base's run its second attempt,
under a limit of 40 s of CPU time, started at 18:30:27, the next command at
18:31:07, and its log is empty, where the attempt that decided mutant 6
wrote its result. The runs of ``ctg_104`` and ``ctg_110`` gave the same
verdicts for every mutant, and so did R26. We read this as the proof running
out of its time limit on this machine; the command's logs do not say so.
No test and no RTL changed.

Run time
--------

``ctg`` from 18:24 to 19:40, ``ctg_104`` from 19:40 to 20:58 and
``ctg_110`` from 20:58 to 22:25. In each, most of the time went to the DRC
deck (4,538, 4,653 and 5,172 s), which the sign-off command runs on two
threads of its own choosing.

Not run
-------

* CI was not repeated in the release checkout. CI from a clean clone of
  commit 983576a with an empty HOME passed alongside R26 (11:57 to 12:33
  UTC), and from a clean clone of commit 00e4ea2, which added this record,
  after R27 (22:31 to 23:02 UTC).
* No own check runs in ``make release``; those of R26 stand for the same
  layouts.
