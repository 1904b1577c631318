RNN ECO round N of a stepping
=============================

Say which stepping the round belongs to, which frozen base it starts from
(its run and commit) and which round before it, and give the misses that
the round was meant to mend, by class, from the timing report of the round
before, with the worst path of each class from its .paths file:

.. code-block:: text

   ss_100C_1v60 setup WNS   ...  ns  TNS   ...  ns  ends under 0.100 ns ...
     merge_split_loop ends   ...  WNS   ...  ns  TNS   ...  ns

Then the edits of eco/STEPPING/roundN.tcl in a sentence or two, with their margins,
and what the repair reported (cells resized, buffers added, ends left).

Results
-------

Figures of the round's own extraction unless the row says sign-off. Hold is
at ff_n40C_1v95 in both modes.

===================================== =============== ===============
Figure                                Before          After
===================================== =============== ===============
Setup WNS / TNS, func, ss             ... / ... ns    ... / ... ns
Setup WNS / TNS, shift, ss            ... / ... ns    ... / ... ns
Hold WNS / TNS, func, ff              ... / ... ns    ... / ... ns
Hold WNS / TNS, shift, ff             ... / ... ns    ... / ... ns
Setup and hold (sign-off, --only)     ... / ... ns    ... / ... ns
Touched in the round                  --              ... (...%)
Touched in all rounds                 ...             ... (...%)
Router markers after detailed_route   --              ...
Antenna violations                    --              ...
Run time of the round                 --              ... s
===================================== =============== ===============

A few lines of the ECO check (``make STEPPING=... eco-check-roundN``), such as:

.. code-block:: text

   all rounds, against .../round0/6_final.def:
     touched            ...  ...% (limit 4.0%)
   ECO CHECK PASSED

Not checked
-----------

List what was not run on this round, such as the netlist proof
(``make STEPPING=... eco-equiv-roundN``), the whole sign-off, or the corners that were
not timed, and any miss that stays open with its reason.
