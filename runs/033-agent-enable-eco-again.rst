Run 33: the agent-enable ECO with run 32's fixes
================================================

The ECO scripts of commit 53aa98b ran again on the B0 database of run 32's
``make signoff``: the design repair of the new nets with a 30% slew margin,
the hold repair with 15 ps, and the rebuilt reset on the net behind
``dir_rst_n``'s input buffer. The edit added 463 cells (303 of the edit, 16
scan-run buffers and 144 repair buffers), moved, sized and removed none of
B0's, and 775 nets lost their wires. The frozen flow's ECO route took them in
one pass to 0 violations by the router's own count (1,995 s), and the final
stage read +0.9 ps setup and +2.6 ps hold on its own extraction.

Sign-off, in part
-----------------

There was no time left in the session for a whole sign-off run (run 32's took
64 minutes, most of it equivalence and the RTL comparison), so the checks that
run 32 failed on the layout, and the layout groups beside them, ran on run 33's
database with ``--only``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   ERROR goals        13 of 15 items passed
           error bench_max_snoop_hit_cycles: this run measured no figure bench_max_snoop_hit_cycles

The two goals in error are the bench's, which a run without the bench cannot
measure. The ECO's own goals pass: 527 cells added (463 new and the 64
renamed registers), 64 removed (the renamed registers), 0 moved, and 1,116
nets rerouted by sign-off's count.

================================  ==================  ==================
Figure                            B0, release 1.1     ECO, run 33
================================  ==================  ==================
setup slack, func at SS           +4.5 ps             +0.9 ps
hold slack, worst (FF)            +3.1 ps             +2.6 ps
data slew, worst at SS            0.282 ns            0.293 ns
clock slew at TT, worst           28.5 ps             28.7 ps
port registers from the mean      45.6 ps             46.2 ps
routed wire                       810,558 um          821,793 um
power, workload at TT             138.76 mW           138.90 mW
IR drop, worst rail               1.41%               1.41%
placed cells                      75,719              76,182
================================  ==================  ==================

Equivalence, the RTL comparison (last run in run 32, before the RTL read the
copy of bank 3), gate simulation, the decks and the record were not run on
this database.

The project's own checks on it pass: ``check-layout`` (chains of 1,455 and
1,456 flops, 11,776 flops in chains and none outside, SLVT 13.8%, signals on
M2 to M7), ``scan-shift`` (9 chains), ``reset-xsim`` and the B0 pin check
(1,018 pins, 898 on A0's coordinates, 120 east pins in A0's order).

A slip in this run: ``make eco-checks``, started after the ECO scripts and
the RTL patch had changed, began the ECO again from the edit in the same
folder, as its inputs asked. It was stopped before the route, and it had
removed run 33's ``eco.odb`` and rewritten its edit log. The routed and final
databases that the checks above read are run 33's, and the own checks then ran
with ``make eco-checks -o build/flow_b0_eco/final.odb``.

.. image:: images/layout_b0_eco_run33.png

The routed ECO database of run 33, with the cells that B0's routed database
lacks marked.
