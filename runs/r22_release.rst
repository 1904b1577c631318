R22 and R23 release 1.0
=======================

Both revisions were built and signed off from one checkout. A fresh clone of
commit a4cc534 stood beside the locked files, so that the lock check ran, and
its build folder was empty at the start. Every tool ran at 4 threads.

* R22, ``make signoff`` (02:37 to 04:32 UTC, exit 0). It synthesized and
  laid out the base to GDS and views, ran the whole sign-off of ``ctg`` and
  our own checks on it, then rebuilt the ECO rounds 0 and 1 on that database
  and ran the whole sign-off of ``ctg_104`` and our own checks on round 1.
* R23, ``make release``: ``signoff run --release`` on both revisions'
  layouts of R22, one after the other.

The base came out bit for bit as in R19: the finished DEF and the synthesis
netlist have the same SHA-256 as those of R19, and round 1 has the same DEF
as in R20. So the figures of both revisions equal those of R19 and R21, and
the record check of either run compared all 16 figures within 2%.

R22, make signoff
-----------------

=================================== ========================= =========================
Figure                              ``ctg``, 10 ns            ``ctg_104``, 9.615 ns
=================================== ========================= =========================
Sign-off verdict                    SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
Setup WNS at ss_100C_1v60           +0.728 ns                 +0.343 ns
Hold WNS, every corner              +0.0136 ns                +0.0314 ns
Power at tt, workload               289.9 mW                  298.0 mW
Wire length                         6.503 m                   6.503 m
Floorplan and utilization check     passed, 56.96% finished   (outline frozen)
Feed points                         passed, 202 points        (grid frozen)
Clock report, ss/tt/ff              met at every corner       met at every corner
Equivalence with the RTL            EQUIVALENT, 28,743 paired EQUIVALENT, 28,743 paired
Equivalence with the frozen netlist --                        EQUIVALENT, 28,743 paired
ECO check                           --                        passed; broken copy refused
Scan shift                          16 of 16 chains           16 of 16 chains
Reset check                         passed                    passed
=================================== ========================= =========================

The verdict lines and our own checks' summary lines are in
runs/excerpts/r22_make_signoff.txt. ``ctg_104`` has one check more than
``ctg`` because its configuration freezes the base (``frozen``).

Two notes in the reports are worth knowing. The sign-off command's ``rtl``
check proves the next state of 28,183 of 28,198 registers and leaves 15 to its
64 random runs of 20,000 cycles, which found no difference. The report names
three of them (bits 10 to 12 of ``g_lane[0].u_lane.sum_2``) and counts the
rest. Our own proof leaves no register of the netlist without a partner, so
it proves those 15 as well. It reports 33 registers of the reference without
a partner. They are the bits that synthesis removes as constant or unread:
``merges`` (bits 62 to 60) of the nine record registers ahead of the decide
stage, whose candidates always carry ``merges = 0``, and the top bit of each
of the six 17-bit fields of ``u_subpixel.stage_remainder``.

R23, release bars
-----------------

``make release`` ran from 04:32 to 05:59 UTC and exited 0. Both runs gave
the same checks, items and figures as in R22, with the release flag set in
each report:

.. code-block:: text

   SIGNOFF PASS ctg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ctg_104: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending was empty, and no [[fault]] is listed, so the faults check
had nothing to judge in either run. The verdict lines are in
runs/excerpts/r23_release.txt. Release 1.0 is therefore commit a4cc534 with
runs R22 and R23.

Not run
-------

* The release checkout's CI was not repeated. CI from a clean clone with an
  empty HOME passed at commit a4cc534 in about 20 minutes, alongside R22.
* The testbench was extended after the release (commit a76adf6). The
  release runs did not include those tests.
