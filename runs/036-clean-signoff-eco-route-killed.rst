Run 36: make signoff of commit 2630aef in a clean checkout
==========================================================

``make signoff`` of commit 2630aef ran in a clean checkout with an empty
``build/``, on the 15-core, 47 GB machine, with no other run beside it. It
started at 05:20. A0's GDS was written at 08:40 and B0's at 08:53. It was to
build A0, B0 and the ECO with their sign-off runs. It failed in the ECO route,
so it did not give one run of one commit that signs off all three levels.

A0 and B0
---------

Both revisions rebuilt exactly as in release 1.1. Their ``final.def`` files
have the MD5 sums of run 32's (86c4ce83... for A0, e458e177... for B0).

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks pass on both routed databases: the floorplan rules,
scan shift through the nine chains (3,148 cycles), reset simulation, port-skew
and clock-tree reports, and on B0 the pin check (898 pins on A0's coordinates,
120 east pins in A0's order).

=====================================  ==============  ==============
Figure (sign-off)                      A0              B0
=====================================  ==============  ==============
Setup slack, ``func`` at SS            +1.936 ps       +4.541 ps
TNS                                    0               0
Hold slack, worst (FF)                 +2.713 ps       +3.125 ps
Data slew, worst at SS                 0.2845 ns       0.2821 ns
Clock slew at TT, worst                30.5 ps         28.5 ps
Port registers from the mean at SS     26.6 ps         45.6 ps
Static IR drop, worst rail (VSS)       1.41%           1.41%
Power, workload at TT                  138.90 mW       138.76 mW
Routed wire                            767,378 um      810,558 um
=====================================  ==============  ==============

These are release 1.1's figures.

The ECO
-------

The synthesis of the patched copy and the incremental synthesis were built
beside A0's and B0's flows. The reference has the same content as run 35's
(68,504 cells). The ``r_targets`` slack table on the rebuilt B0 equals
``runs/eco/targets_slack_b0.rpt``. The edit took 703 s.

The ECO route ran beside both revisions' sign-off runs. After 932 s the
kernel's out-of-memory killer ended it (``openroad.bin``, 12.8 GB resident),
and ``make signoff`` stopped there with an error. The two sign-off runs went
on to their verdicts above. Commit 06a90c6 changes ``make signoff``. The ECO
is edited and routed beside A0's sign-off run only, and B0's sign-off run
starts once the ECO is routed. That order has not been run yet.

After both sign-off runs had ended, ``make eco-slack eco eco-slack-after`` ran
again in the same checkout, by hand (ECO route 1,385 s in one pass, final stage
249 s). Its ``final.def`` and ``final.v`` equal run 34's byte for byte
(f0c20b0f... and 10f3d2b3...), and so does its ``r_targets`` table after the
edit (``runs/eco/targets_slack_eco_run34.rpt``). So run 33's layout picture,
``runs/images/layout_b0_eco_run33.png``, is this database's as well.

Beside that rebuild, the ECO level's whole sign-off run with ``--record`` ran
on run 34's equal database, with commit 06a90c6's files. Its configuration and
reference are commit 2630aef's. It took 44 minutes on 6 threads:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 1390 s
   PASS  rtl          7 of 7 items passed, 2530 s
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdir_b0_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved all 11,778 registers and 1,456 macro inputs equal to the
incremental synthesis. The RTL comparison proved 11,351 of 11,809 registers
and left the rest to its random runs, as for B0. The figures are run 34's:
setup +0.897 ps, TNS 0, hold +2.561 ps, data slew 0.2925 ns, clock slew at TT
28.7 ps, port registers within 46.2 ps of the mean, IR drop 1.41%, power
138.90 mW, wire 821,793 um, and 527 cells added, 64 removed and 0 moved, with
1,116 nets rerouted. ``synth_cells`` is 68,484, the size of the incremental
synthesis.

This signs off the ECO's database at the configuration of commit 2630aef. It
is not one ``make signoff`` of one commit: the ECO stages were resumed by hand
after the failure, and the sign-off read run 34's copy of the database.

``make eco-checks`` on the rebuilt ECO database in the clean checkout passes:
the floorplan and layout rules, chains of 1,455 or 1,456 flops on the eight
``dir_clk`` chains, scan shift, reset simulation, the B0 pin check, port skew,
the clock tree report, ``make eco-cones`` and the bad cases
``make eco-cones-bad`` and ``make eco-premap-bad``.
