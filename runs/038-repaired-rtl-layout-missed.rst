Run 38: make signoff of commit 2d69e3e, the repaired RTL, missed setup at both revisions
=========================================================================================

``make signoff`` of commit 2d69e3e (the liveness repairs of commit 2cb2fc0 and
the shift mode's free ``scan_en``) ran in a clean checkout with an empty
``build/`` on the 15-core, 47 GB machine, from 05:15. It built A0 and B0 from
the sources with the flow of release 1.2, unchanged, and the ECO level's
synthesis and incremental synthesis of the patched RTL. No sign-off run was
made: A0's timing ECO stopped on a flow fault, and both revisions then missed
setup in the flow's own final report. The ECO of B0 was not built on them.

Synthesis and the ECO level's reference
---------------------------------------

The ECO level's incremental synthesis (``make eco-synth-reuse``) served the new
RTL unchanged: 26,293 compare points in the released synthesis, 26,363 in the
patched one and 26,290 in both, 24,729 of them with equal logic; 19,111 named
nets of equal logic; 68,652 cells (68,504 in run 37).

A0: the timing ECO stopped
--------------------------

The ECO stage (``flow/eco.tcl``) stopped after its sizing round with
``Empty command name ""``: the second useful-skew pass (``flow/useful_skew.tcl``)
looked up each failing endpoint with ``get_pins``, and one endpoint was the
output port ``host_rxsnplcrdv``, whose name is no pin name. Commit 0e7e0aa
keeps whether an endpoint is a port when the endpoints are collected. The
stage then ran again in the same checkout with that commit, from A0's routed
database of this run, and A0 went on to GDS. B0's ECO stage ran with the fix
from the start.

Timing through the stages
-------------------------

Slow corner, ``func``, the flow's own reports (global route and the ECO on
estimated or extracted wires, final on the extracted SPEF):

===========================================  ======================  ======================
Stage                                        A0                      B0
===========================================  ======================  ======================
Placement (ideal clocks)                     +0.2 ps                 -0.8 ps, TNS -1.2
Global route, kept repair round              -54.9 ps, TNS -561.1    -21.3 ps, TNS -186.5
ECO stage, before its repairs (extracted)    -45.5 ps, hold -30.2    -15.1 ps, hold -19.9
ECO stage, after them (global routes)        -49.9 ps, hold -4.7     -20.3 ps, hold -2.6
Final (extracted)                            -34.3 ps, TNS -110.3    -16.7 ps, TNS -102.9
Final hold at FF                             -2.3 ps                 +1.6 ps
===========================================  ======================  ======================

Release 1.2's A0 kept +1.4 ps at global route and B0 -15.9 ps (run 37).
The ECO routes of both ended with 0 violations in one pass. Stage times: A0
global placement 646 s, global route 1,564 s, detailed route 1,767 s, ECO
401 s, ECO route 856 s; B0 631, 2,064, 1,938, 464 and 898 s.

The worst paths
---------------

A0's worst endpoints at the end are all fed by the input ``acc1_cmp_ready``:

.. code-block:: text

   -34.3 acc1_cmp_ready -> core.tracker.entry[7].status_gate.gate (clock gate enable)
   -33.5 acc1_cmp_ready -> core.results.read_pointer[7]
    -9.1 acc1_cmp_ready -> core.results.read_pointer[6]
    -7.9 acc1_cmp_ready -> core.tracker.entry[3].status_gate.gate
    -5.5 acc1_cmp_ready -> core.results.queue_valid[14]
    -3.5 core.bank[2].pipeline.l_same_set -> core.bank[2].pipeline.victim_pointer[0]
    -2.3 mem_rid[4] -> spill_fill.pick_entry[4]

The path into the read pointer, before the ECO's repairs (routed A0,
``reports/eco_before_setup.rpt``), launches at the mean clock arrival with the
late derate and captures at an early-derated register:

.. code-block:: text

                      462.0  462.0   clock network delay (propagated)
                      555.0 1017.0 v input external delay
     1   10.0   32.5   15.9 1032.9 v acc1_cmp_ready (in)
   ...
                      402.2 1513.2   clock network delay (propagated)
                             -45.5   slack (VIOLATED)

So the tree costs this port path 60 ps, which placement, on ideal clocks, does
not see: it had the path met. The path's cells sit at three places: the pin at
(119, 158) um, the output stage's pop logic at (203 to 207, 135) beside the
tracker, and the read pointer's last gates at (99, 106); its wire buffers make
up about 165 ps. Into the tracker's clock gates it is worse, since a gate's
clock pin arrives at 272 ps against the registers' 462 ps. B0's worst final
path is also at a port: ``dir_reset_sync.second_stage`` to the output
``host_rxlinkactiveack``, -16.7 ps, ahead of bank 0's SRAM inputs at -13.3 ps.

Commit 194a6cf lets placement see that loss: before the tree the flow sets
``sdir_port_margin`` to 50 ps, which ``constraints/sdir_func.sdc`` adds to the
host, accelerator and memory input and output budgets; sign-off and every
session after the tree read the budgets unchanged.

Layout
------

.. image:: images/layout_a0_run38.png

.. image:: images/layout_b0_run38.png

``make images`` of each revision's ``final.odb`` of this run. A0's results
unit is spread from the north edge's middle to the north-east corner, beside
the tracker, where run 31's A0 had it together in the middle of the north
band.

Not run
-------

No sign-off run, the project's own layout checks, the B0 pin check, nor the
ECO of B0 ran on these databases, since both miss setup in the flow's own final
report and the next run replaces them.
