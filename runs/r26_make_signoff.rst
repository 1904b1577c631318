R26 make signoff of three revisions
===================================

A fresh clone of commit 983576a stood beside the locked files, so that the
lock check ran, and its build folder was empty at the start. ``make signoff
THREADS=4 SIGNOFF_JOBS=8`` ran from 11:42 to 16:52 UTC and exited 0, with SIGNOFF PASS for each
revision.
It synthesized and laid out the base to GDS and views, ran the whole
sign-off of ``ctg`` and our own checks on it, then, for each stepping in
turn, rebuilt its ECO rounds on that database and ran its whole sign-off and
our own checks on its last round. The testbench in it is that of commit
a76adf6, extended after release 1.0, so these sign-offs include the new
tests.

The base came out as in R19 and R22: its figures equal those of R19 to the
digits that the sign-off command prints, and the record check compared all
16 figures within 2% for each revision. Round 1 of ``ctg_104`` has the same
finished DEF (SHA-256 c262ca28...) as in R20 and R22. Round 1 of ``ctg_110``
made the same repair as in R24 (44 resizes for setup, one resize and five
buffers for hold), the same ECO check counts, and the same timing on
sign-off's extraction to the picosecond: setup at ss +0.058 ns in ``func``
(decision loop) and +4.885 ns in ``shift``, hold at ff +0.031 ns in both.
Its report after the setup repair now holds the test ports as in ``func``
and reads +0.102 ns on the repair's estimates
(tools/logs/eco_repair_ctg_110_round1.txt).

=================================== ===================== ===================== =====================
Figure                              ``ctg``, 10 ns        ``ctg_104``, 9.615 ns ``ctg_110``, 9.091 ns
=================================== ===================== ===================== =====================
Sign-off verdict                    SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31
                                    checks                checks                checks
Setup WNS at ss_100C_1v60           +0.728 ns             +0.343 ns             +0.059 ns
Hold WNS, every corner              +0.0136 ns            +0.0314 ns            +0.0314 ns
Power at tt, workload               289.9 mW              298.0 mW              310.2 mW
Wire length                         6.503 m               6.503 m               6.503 m
Floorplan and utilization check     passed                (outline frozen)      (outline frozen)
Feed points                         passed                (grid frozen)         (grid frozen)
Clock report, ss/tt/ff              met at every corner   met at every corner   met at every corner
Equivalence with the RTL            EQUIVALENT, 28,743    EQUIVALENT, 28,743    EQUIVALENT, 28,743
                                    paired                paired                paired
Equivalence with the frozen netlist --                    EQUIVALENT, 28,743    EQUIVALENT, 28,743
                                                          paired                paired
ECO check                           --                    passed, 6 touched;    passed, 46 touched
                                                          broken copy refused   (0.038%); broken
                                                                                copy refused
Scan shift                          16 of 16 chains       16 of 16 chains       16 of 16 chains
Reset check                         passed                passed                passed
=================================== ===================== ===================== =====================

The mutants check passed in each revision with 28 of 30 mutants caught and
18 of 20 in control, where the function sign-off after commit a76adf6 read
29 of 30 (doc/verification.rst). The difference is mutant 1, a constant bit
of ``retire_x_bound`` in ``ctg_merge_split.sv`` (line 704). The sign-off
command proved it equivalent before; here its proofs, which the command
runs under limits of 20 and 40 s of CPU time, reached no verdict and the
mutant was counted as surviving. Its logs are empty and do not say why;
the R27 record gives the timing of the attempts (runs/r27_release.rst).
The other survivors are the three listed under Known gaps in
doc/verification.rst. No test changed.

The lines of the log that give each check's result, the figures and our own
checks' summaries are in runs/excerpts/r26_make_signoff.txt.

Run time
--------

The layout of the base took about 8 minutes from RTL to its views. Each
whole sign-off took most of the rest: the base's from 11:51 to 13:12 and
``ctg_104``'s from 13:37 to 14:58, and ``ctg_110``'s from 15:30 to 16:49. In each, the DRC deck ran
for over an hour on two threads (4,824 s of the base's run), against
2,334 s in R22 on the machine of that time. The sign-off command sets the
deck's threads itself, and ``-j 8`` did not change them.

Not run
-------

* ``make release`` did not run in the same session: with three whole
  sign-offs of over an hour each, it did not fit in the time left after
  this run. It ran later on these layouts, in the same checkout, as R27
  (runs/r27_release.rst), and release 1.1 is commit 983576a with R26 and
  R27.
* CI from a clean clone of commit 983576a with an empty HOME passed (exit 0,
  11:57 to 12:33 UTC), alongside this run.
