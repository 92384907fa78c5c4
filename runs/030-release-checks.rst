Run 30: the release runs on run 29's databases
===============================================

``signoff run --release`` of both revisions, on commit a6bbc79, in a clone
beside the project whose ``build/`` is run 29's (the databases of
``runs/029-release-run.rst``). Commit a6bbc79 differs from run 29's commit
4691eba in the stage hashes (now the content of the inputs, not their paths),
the records, ``signoff/pending`` (empty) and ``runs/signoff.csv`` (run 29's
figures); no script or input of a stage differs. Both runs ran side by side
on 4 threads each, while the clean ``make signoff`` of run 31 was in
synthesis, placement and the tree.

Unlike run 29's ``--record`` runs, which ran where no locked limits were
beside the project, these runs compared the project with the lock and the
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   ...
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` of each has ``"release": true``, verdict PASS and nothing in
``not_run``. The figures equal run 29's (the same databases): setup
+1.936 / +4.541 ps, hold +2.713 / +3.125 ps, power 138.9 / 138.76 mW, routed
wire 767,378 / 810,558 um (A0 / B0). The kit's DRC deck left 63,920 and
62,802 markers in the 17 rules that stock blocks break too, which the check
does not judge; the three judged items passed.

=====================================  ==============  ==============
Check ends, seconds from the start     A0              B0
=====================================  ==============  ==============
``power``                              1,398           1,574
``slack``                              1,650           1,259
``routing``                            3,030           1,937
``rtl``                                3,732           4,526
``drc``                                4,307           4,129
``mutants``                            4,424           4,358
=====================================  ==============  ==============

Each run took 74 to 76 minutes on 4 threads, beside the other and beside
run 31's stages.

Not applicable, with signoff's reasons: ``frozen`` on A0 (the configuration
freezes nothing; B0 freezes A0's pins and passed), ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no
macro is a hardened block) and ``faults`` (no fault of the project's own is
listed).

These verdicts judge run 29's databases, whose stages from synthesis to the
tree repair were built by run 26 and the rest by run 29. That a clean build
of the same commit gives the same figures is run 31's to show.
