Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in mode
``func`` with ideal clocks until the clock tree is built and on extracted
parasitics after routing; hold is not timed before the tree. DRC counts the
router's markers before sign-off and the kit's deck at sign-off. R03 ran on
a scratch copy of the R02 placement while the back-end stages were written,
and R04 is an analysis of R05's layout with no run of its own; R07 to R11
were trial builds, recorded in the R12 record, and R14 the trial builds
recorded in the R19 record. Overflow is left out where the run's log was
not kept. R20 is the 104 MHz stepping, timed at 9.615 ns on sign-off's
extraction, with hold at ff_n40C_1v95; its round 0 is the frozen base of
commit 4d72ce8, and R21 the whole sign-off of its round 1. R22 is ``make
signoff`` of both revisions from a clean checkout of commit a4cc534 (one row
for each revision, the second at 9.615 ns), and R23 the release bars of both
on R22's layouts. R24 is the 110 MHz stepping, timed at 9.091 ns on
sign-off's extraction in the same way, and R25 the whole sign-off of its
round 1. R26 is ``make signoff`` of the three revisions from a clean
checkout of commit 983576a (one row each, at 10, 9.615 and 9.091 ns), and
R27 the release bars of the three on R26's layouts (release 1.1). Records
of the runs are beside this file. signoff.csv is generated: the sign-off
command's ``--record`` wrote the rows of ``ctg`` from run R19, those of
``ctg_104`` from R21 and those of ``ctg_110`` from R25, and the record
check compares later runs with it. Route-stage rows give the flow's own
extraction, sign-off rows the sign-off command's. R28 to R35 are layouts of
the compact derivative ``ctg_compact`` (R31 a trial outline 5 um larger),
and R32 is the one that stands. R36 is the derivative's part of ``make
signoff`` from a clean checkout of commit b92b1ed. R37 is ``make signoff``
of the four levels side by side from a clean checkout of commit a57e07e
(one row each: ``ctg``, ``ctg_104``, ``ctg_110``, ``ctg_compact``), and R38
the release bars of the four on R37's layouts (release 1.2). R39 to R45 are
revision B on this machine: R39, R41 and R43 layouts of the base layers
``ctg_b0`` (R43 the one that stands, R44 its whole sign-off), and R40 and
R42 the metal-only change ``ctg_b1`` on R39 and R41 (R42 the last of six
tries, with the sign-off command's frozen, slack and electrical checks) and
R45 the change on R43 with its whole sign-off. Their timing is sign-off's,
and R43's row repeats R44's figures, since the flow's own report was not
kept for it. R46 to R48 are simulations of the RTL: the window sizes, the
cost of strip ends and the crossing times. R49 simulates merge-split's skip,
and R50 is two trial layouts of the base with the skip built at 20 slots.
R51 is ``.ci/run`` on a clean clone with the window sizes and B1's steps.
R52 is ``make signoff`` of the six levels from a clean checkout of commit
2df5a48 (one row each for ``ctg``, ``ctg_104``, ``ctg_110``,
``ctg_compact`` and ``ctg_b0``, where ``ctg_b1`` missed), and R53 B1's
sign-off from a clean checkout of commit 8f1f5d4; R54 the release bars of
``ctg_b0`` and ``ctg_b1`` in that checkout. R55 to R57 are simulations of
the RTL: merge-split's drain at every window size, the new window-size and
long-strip runs, and strip ends on strips drawn at their stated density.
R58 is ``.ci/run`` on a clean clone of commit 0aa20d8 with an empty home
folder (1,865 s, exit 0).
R59 is ``make signoff`` of the six levels from a clean checkout of commit
07ebdb8 (one row each for ``ctg``, ``ctg_104``, ``ctg_110``,
``ctg_compact``, ``ctg_b0`` and ``ctg_b1``), and R60 the release bars of
the six in that checkout (release 1.3). R61 to R63 are ``.ci/run`` on
clean clones of commits b453950, 6f26136 and 0d43f40 with an empty home
folder (1,933, 1,516 and 1,705 s, exit 0). R64 is the sign-off command's
function checks on the design at 8 slots, and R65 a trial layout at 8
slots through global route. R66 is ``.ci/run`` on a clean clone of commit
0d07fae (1,522 s, exit 0), and R67 on one of commit 3f2c971 (1,536 s, exit
0). R68 to R71 are simulations of the RTL on hundreds of draws of scattered
strips at many window sizes, for the plan's stall figures; their record
tells which runs set each figure and which checked it. R72 is ``.ci/run``
on a clean clone of commit 4432ecd, beside R70 and R71 (2,762 s, exit 0).

===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
Run   Commit   Stage        WNS (ns)   TNS (ns)  Hold   Overflow  DRC    Core (mm2)  Record
===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
R01   2691f44  synthesis    +0.26      0         --     --        --     --          r01_trial_synthesis.rst
R02   546d29a  placement    +0.46      0         --     --        --     4.707       r02_floorplan_routability.rst
R02   546d29a  global route -0.91      -6.5      --     15,914    --     4.707       r02_floorplan_routability.rst
R02   528949d  placement    -0.09      -0.09     --     --        --     4.897       r02_floorplan_routability.rst
R02   528949d  global route -0.33      -1.59     --     4         --     4.897       r02_floorplan_routability.rst
R03   (dev)    route        -2.82      -1444     +0.003 620       0      4.897       r03_backend.rst
R05   486e9f9  sign-off     -2.22      -898.2    -0.28  580       32     4.897       r05_first_signoff.rst
R06   c28bc32  sign-off     +0.919     0         +0.085 --        1      5.440       r06_estimates.rst
R12   3c2cef9  sign-off     +0.416     0         +0.058 46        0      5.440       r12_clean_signoff.rst
R13   f5908a3  route        +0.223     0         +0.061 97        0      5.325       r19_outline_closure.rst
R15   7c64236  route        +0.235     0         +0.071 194       0      5.440       r15_clock_rule.rst
R16   51a187e  route        +0.692     0         +0.065 32        0      5.327       r19_outline_closure.rst
R17   3cda275  route        +0.943     0         +0.077 47        0      5.347       r19_outline_closure.rst
R18   faff0d9  route        +0.772     0         +0.035 36        0      5.347       r19_outline_closure.rst
R19   4d72ce8  sign-off     +0.728     0         +0.014 254       0      5.327       r19_outline_closure.rst
R20   4d72ce8  ECO round 0  +0.340     0         +0.013 --        --     5.327       r20_eco_round1.rst
R20   (dev)    ECO round 1  +0.340     0         +0.031 --        0      5.327       r20_eco_round1.rst
R20   (dev)    sign-off     +0.343     0         +0.031 --        0      5.327       r20_eco_round1.rst
R21   f0010e9  sign-off     +0.343     0         +0.031 --        0      5.327       r20_eco_round1.rst
R22   a4cc534  sign-off     +0.728     0         +0.014 254       0      5.327       r22_release.rst
R22   a4cc534  sign-off     +0.343     0         +0.031 --        0      5.327       r22_release.rst
R23   a4cc534  release      +0.728     0         +0.014 --        0      5.327       r22_release.rst
R23   a4cc534  release      +0.343     0         +0.031 --        0      5.327       r22_release.rst
R24   (dev)    ECO round 0  -0.184     -0.184    +0.013 --        --     5.327       r24_eco_110.rst
R24   (dev)    ECO round 1  +0.058     0         +0.031 --        0      5.327       r24_eco_110.rst
R25   (dev)    sign-off     +0.059     0         +0.031 --        0      5.327       r24_eco_110.rst
R26   983576a  sign-off     +0.728     0         +0.014 --        0      5.327       r26_make_signoff.rst
R26   983576a  sign-off     +0.343     0         +0.031 --        0      5.327       r26_make_signoff.rst
R26   983576a  sign-off     +0.059     0         +0.031 --        0      5.327       r26_make_signoff.rst
R27   983576a  release      +0.728     0         +0.014 --        0      5.327       r27_release.rst
R27   983576a  release      +0.343     0         +0.031 --        0      5.327       r27_release.rst
R27   983576a  release      +0.059     0         +0.031 --        0      5.327       r27_release.rst
R28   (dev)    route        +0.664     0         +0.053 44        0      4.971       r28_compact_layout.rst
R29   (dev)    route        +0.115     0         +0.023 229       0      4.907       r28_compact_layout.rst
R30   1f31e28  route        +0.447     0         +0.046 0         0      4.907       r28_compact_layout.rst
R31   1f31e28  route        +0.077     0         +0.012 3         0      4.932       r28_compact_layout.rst
R32   f14fc99  route        +0.551     0         +0.034 1         0      4.907       r28_compact_layout.rst
R33   (dev)    route        +0.462     0         +0.044 2         0      4.907       r28_compact_layout.rst
R34   (dev)    route        +0.551     0         +0.034 1         0      4.907       r28_compact_layout.rst
R35   (dev)    route        +0.493     0         +0.031 1         0      4.907       r28_compact_layout.rst
R32   f14fc99  sign-off     +0.703     0         +0.011 1         0      4.907       r32_compact_signoff.rst
R36   b92b1ed  sign-off     +0.703     0         +0.011 --        0      4.907       r32_compact_signoff.rst
R37   a57e07e  sign-off     +0.728     0         +0.014 --        0      5.327       r37_make_signoff.rst
R37   a57e07e  sign-off     +0.343     0         +0.031 --        0      5.327       r37_make_signoff.rst
R37   a57e07e  sign-off     +0.059     0         +0.031 --        0      5.327       r37_make_signoff.rst
R37   a57e07e  sign-off     +0.703     0         +0.011 --        0      4.907       r37_make_signoff.rst
R38   a57e07e  release      +0.728     0         +0.014 --        0      5.327       r38_release.rst
R38   a57e07e  release      +0.343     0         +0.031 --        0      5.327       r38_release.rst
R38   a57e07e  release      +0.059     0         +0.031 --        0      5.327       r38_release.rst
R38   a57e07e  release      +0.703     0         +0.011 --        0      4.907       r38_release.rst
R39   (dev)    route        +0.442     0         +0.048 0         0      5.327       r39_revision_b.rst
R40   (dev)    metal ECO    -6.119     -6.119    +0.039 --        0      5.327       r39_revision_b.rst
R41   171bd0f  sign-off     +0.931     0         +0.041 1         0      5.327       r39_revision_b.rst
R42   12a4c6a  metal ECO    +0.064     0         +0.041 --        0      5.327       r39_revision_b.rst
R43   10d5948  route        +0.754     0         +0.035 2         0      5.327       r39_revision_b.rst
R44   10d5948  sign-off     +0.754     0         +0.035 2         0      5.327       r39_revision_b.rst
R45   10d5948  sign-off     +0.044     0         +0.036 --        0      5.327       r39_revision_b.rst
R46   730bbfd  simulation   --         --        --     --        --     --          r46_window_and_bounds.rst
R47   b62fdd1  simulation   --         --        --     --        --     --          r46_window_and_bounds.rst
R48   b62fdd1  simulation   --         --        --     --        --     --          r46_window_and_bounds.rst
R49   (dev)    simulation   --         --        --     --        --     --          r46_window_and_bounds.rst
R50   (dev)    route        +0.699     0         +0.033 --        --     5.368       r46_window_and_bounds.rst
R50   (dev)    route        +0.396     0         +0.035 --        --     5.347       r46_window_and_bounds.rst
R51   730bbfd  CI           --         --        --     --        --     --          r46_window_and_bounds.rst
R52   2df5a48  sign-off     +0.728     0         +0.014 --        0      5.327       r52_make_signoff.rst
R52   2df5a48  sign-off     +0.343     0         +0.031 --        0      5.327       r52_make_signoff.rst
R52   2df5a48  sign-off     +0.059     0         +0.031 --        0      5.327       r52_make_signoff.rst
R52   2df5a48  sign-off     +0.703     0         +0.011 --        0      4.907       r52_make_signoff.rst
R52   2df5a48  sign-off     +0.754     0         +0.035 2         0      5.327       r52_make_signoff.rst
R53   8f1f5d4  sign-off     +0.044     0         +0.036 --        0      5.327       r52_make_signoff.rst
R54   8f1f5d4  release      +0.754     0         +0.035 2         0      5.327       r52_make_signoff.rst
R54   8f1f5d4  release      +0.044     0         +0.036 --        0      5.327       r52_make_signoff.rst
R55   b53e716  simulation   --         --        --     --        --     --          r55_window_drain.rst
R56   6ecce3c  simulation   --         --        --     --        --     --          r55_window_drain.rst
R57   b53e716  simulation   --         --        --     --        --     --          r55_window_drain.rst
R58   0aa20d8  CI           --         --        --     --        --     --          r55_window_drain.rst
R59   07ebdb8  sign-off     +0.728     0         +0.014 --        0      5.327       r59_make_signoff.rst
R59   07ebdb8  sign-off     +0.343     0         +0.031 --        0      5.327       r59_make_signoff.rst
R59   07ebdb8  sign-off     +0.059     0         +0.031 --        0      5.327       r59_make_signoff.rst
R59   07ebdb8  sign-off     +0.703     0         +0.011 --        0      4.907       r59_make_signoff.rst
R59   07ebdb8  sign-off     +0.754     0         +0.035 2         0      5.327       r59_make_signoff.rst
R59   07ebdb8  sign-off     +0.044     0         +0.036 --        0      5.327       r59_make_signoff.rst
R60   07ebdb8  release      +0.728     0         +0.014 --        0      5.327       r60_release.rst
R60   07ebdb8  release      +0.343     0         +0.031 --        0      5.327       r60_release.rst
R60   07ebdb8  release      +0.059     0         +0.031 --        0      5.327       r60_release.rst
R60   07ebdb8  release      +0.703     0         +0.011 --        0      4.907       r60_release.rst
R60   07ebdb8  release      +0.754     0         +0.035 2         0      5.327       r60_release.rst
R60   07ebdb8  release      +0.044     0         +0.036 --        0      5.327       r60_release.rst
R61   b453950  CI           --         --        --     --        --     --          r61_ci_disk.rst
R62   6f26136  CI           --         --        --     --        --     --          r61_ci_disk.rst
R63   0d43f40  CI           --         --        --     --        --     --          r61_ci_disk.rst
R64   f54554f  simulation   --         --        --     --        --     --          r64_eight_slots.rst
R65   f54554f  groute       -0.37      -1.09     --     0         --     5.145       r64_eight_slots.rst
R66   0d07fae  CI           --         --        --     --        --     --          r61_ci_disk.rst
R67   3f2c971  CI           --         --        --     --        --     --          r61_ci_disk.rst
R68   9c00d22  simulation   --         --        --     --        --     --          r68_stall_draws.rst
R69   9c00d22  simulation   --         --        --     --        --     --          r68_stall_draws.rst
R70   9c00d22  simulation   --         --        --     --        --     --          r68_stall_draws.rst
R71   9c00d22  simulation   --         --        --     --        --     --          r68_stall_draws.rst
R72   4432ecd  CI           --         --        --     --        --     --          r68_stall_draws.rst
===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
