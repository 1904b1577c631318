Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in mode
``func`` with ideal clocks until the clock tree is built; hold is not timed
before the tree. Records of the runs are beside this file.

===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
Run   Commit   Stage        WNS (ns)   TNS (ns)  Hold   Overflow  DRC    Core (mm2)  Record
===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
R01   2691f44  synthesis    +0.26      0         --     --        --     --          r01_trial_synthesis.rst
R02   546d29a  placement    +0.46      0         --     --        --     4.707       r02_floorplan_routability.rst
R02   546d29a  global route -0.91      -6.5      --     15,914    --     4.707       r02_floorplan_routability.rst
R02   528949d  placement    -0.09      -0.09     --     --        --     4.897       r02_floorplan_routability.rst
R02   528949d  global route -0.33      -1.59     --     4         --     4.897       r02_floorplan_routability.rst
===== ======== ============ ========== ========= ====== ========= ====== =========== ==========================
