Run 16: B0's routed ECO again
=============================

Run 15's routed B0 (``detail_route.odb``, same netlist and placement) taken
through the routed ECO of commit bc2a82f, which repairs slew a second time
after its setup and hold repairs and finds pin access again before its
detailed route, by ``make SDIR_REVISION=B0 gds`` with the earlier stages held
(``-o``), on 8 threads (12 in detailed routing). It answers run 15's slew
misses, which the ECO of run 15 repaired only before its setup and hold
repairs.

.. code-block:: text

   eco: before the repairs     setup -138.4 ps, TNS -3,540.6 ps, hold -60.5 ps
   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0094] Found 164 endpoints with setup violations.
   [INFO RSZ-0046] Found 79 endpoints with hold violations.
   [INFO RSZ-0034] Found 10 slew violations.
   eco: 771 instances added, resized or moved; 1689 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: after the repairs      setup -39.3 ps, TNS -652.6 ps, hold -8.7 ps

The stage took 1,643 s. Its detailed route ended with no violation and no
DRT-1231.

Sign-off
--------

``signoff run signoff/sdir_b0.toml`` ends SIGNOFF OPEN with 26 checks passed:
every failing item stands in ``signoff/pending``. The figures are those of run
15 to the last digit, although the database differs:

.. code-block:: text

   fail setup/func/SS: -0.039252 ns, acc1_cmp_ready to core.tracker.entry[4].status_gate.gate/ENA; 54 of 25014 endpoints miss
   fail hold/func/FF: -0.008717 ns, core.walk_set[6]$_SDFFE_PP0P_/QN to core.bank[2].pipeline.wb_valid$_SDFF_PN0_/SI; 2 of 25009 endpoints miss
   fail slew/func/SS: 30 pins over; worst _105412_/A 0.4756 ns (at most 0.32)
   fail port_skew/func/SS/dir_clk: 0.080696 ns (at most 0.05555); 27 of 1573 port registers over
   fail slew/func/TT: 89.704 ps (at most 60), core.results.output_stage[3].out_held[62]$_DFF_P_/CLK; 44 of 11693 pins over
   fail logic: 10883 changes

The second slew repair found 10 misses on the ECO's own parasitics and
repaired them, but the 30 pins that sign-off reads over the limit on the
extracted wires are those of run 15, on the 19-load enable net of tracker
entry 0. Slew repair on the routed database left that net as it was in both
rounds, so a third round of the same kind was not tried; the net would have to
be split before routing. The frozen logic item is answered in the flow by taking
A0's scan chains (commit a2877ca), not by this run.

.. image:: images/routed_b0_run16.png
