R61 to R63 and R66 CI disk, time and memory
===========================================

The CI run of commit f9c15b8 stopped after 457 s. While the levels' flows
ran side by side, the base's global route could not write its database:

.. code-block:: text

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   4_groute failed, see build/ctg/logs/4_groute.log
   make[1]: *** [checks.mk:170: ci-ctg] Error 2

The log does not say how much disk the host had. A local ``.ci/run`` of
commit c2e99d3 (R58) had left 18 GB in its build folder: 6.4 GB in the
sign-off runs' folders (1.3 to 1.7 GB for each routing and slack run, about
270 MB for each early run), 2.4 to 2.7 GB in each level's flow folder, and
1.2 GB of window-size logs, nearly all of them lines that the memory models
print at every access (up to 37 MB a log).

We changed three things:

* The window-size logs leave out the memory models' access lines and count
  them (tests/slots/sim_log.py, shared with the long-strip runs). A log is
  now about 1 kB. The size checks also run eight simulations at a time
  (``SIM_JOBS``).
* In ``make ci`` each sign-off run's folder is removed once the run has
  printed its verdict, since no later step reads it.
* ``.ci/run`` prints the free disk and stops at once, with the reason, if
  less than ``CI_DISK_GB`` is free; it prints the free disk again at the
  end. We saw it stop on a bad input (``CI_DISK_GB=100000``: "not enough free
  disk for CI: 27 GB, against 100000 GB", exit 1).

R61 is ``.ci/run`` on a clean clone of commit b453950 with an empty home
folder. It passed in 1,933 s (32.2 minutes). Sampled every 20 s, the build
folder held at most 12.1 GB. File times showed that B1's steps had waited
from 15:17 to 15:25 for the routing and slack run on B0, which they do not
read, and that B1's own run of about 8 minutes ended the job.

Commit 6f26136 therefore splits each level's CI into its layout checks and
that sign-off run, makes B0's GDS with its layout, and lets B1's change
start as soon as B0's layout checks end. R62 is ``.ci/run`` on a clean clone
of it, R63 on one of commit 0d43f40, which followed, and R66 on one of
commit 0d07fae, with the 8-slot checks of R64 added outside CI:

======================= ============== ============== ============== ==============
Figure                  R61 (b453950)  R62 (6f26136)  R63 (0d43f40)  R66 (0d07fae)
======================= ============== ============== ============== ==============
Result                  exit 0         exit 0         exit 0         exit 0
Wall time               1,933 s        1,516 s        1,705 s        1,522 s
Build folder, peak      12.1 GB        14.9 GB        14.1 GB        14.1 GB
Memory in use, peak     43.8 GB        45.8 GB        44.3 GB        42.0 GB
======================= ============== ============== ============== ==============

The function sign-off ended 3.8 minutes into R62, the size checks 1.1
minutes later, and synthesis 15 s after them. B0's layout and GDS were done
6 minutes after synthesis, and B1's steps ran beside B0's run from then on.

The samples show where the memory goes. B1's change, comparisons and
proofs took under 3 GB, but each routing and slack run of the sign-off
command took up to about 15 GB, and the three levels' runs, which start
within a minute of each other, reached 43.8 GB together in R61. In R62
B1's steps ran beside them, and memory in use reached 45.8 GB of the
machine's 47 GB, with 1.5 GB of swap. B1's own run started later, when the
three were past their peak (at most 36 GB from then on), but on a host with
other relative speeds it could meet their peak, and a CI host without swap
could then stop a run. Commit 0d43f40 therefore keeps B1's early start
but makes B1's own run wait for B0's, so that no more than three such runs
go at once. B1 and B0 now overlap, so the build folder's peak rose by 3 GB,
and ``CI_DISK_GB`` is 20 GB. The samples were 20 s apart, so a shorter peak
can be missed.

R63 took 28.4 minutes, under the aim of 30. The function sign-off ended
4.2 minutes in and synthesis 1.3 minutes later; B0's GDS was made 6.4
minutes after synthesis, B1's change, comparisons and proofs ran from then
for 7.7 minutes beside the levels' sign-off runs, and B1's own run of about
8 minutes ended the job. Memory peaked with the three levels' runs and
B1's steps side by side, as in R62.

R66 took 25.4 minutes: function sign-off 4.1 minutes, synthesis done at
5.4, B0's GDS at 11.4, B1's steps until 16.9, and B1's own run to the end.
Memory and disk are sizes in GiB, as ``free`` and ``du`` give them.

R67 is ``.ci/run`` on a clean clone of commit 3f2c971, after a clean-up of
the size-check scripts that changes no verdict: exit 0 in 1,536 s.
