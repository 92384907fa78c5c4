Run 32: the agent-enable ECO on B0's routed database
====================================================

``make signoff`` of commit f04d88e (release 1.1) in a clean checkout with an
empty ``build/`` rebuilt A0 and B0, and the ECO stages of commit cd59e8d then ran
on that B0 (``make eco-slack eco``). The frozen sources are byte for byte the
lock's, so the B0 database is the one that every later ``make`` builds.

A0 and B0 rebuilt
-----------------

The clean ``make signoff`` of commit f04d88e ended after 4 h 47 min (beside
the ECO's trials and the helpers' benches on the same machine) with both
revisions signed off and every figure equal to release 1.1's:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

A0's setup slack is +1.936 ps and hold +2.713 ps, B0's +4.541 ps and
+3.125 ps, and the project's own checks pass on both, with the B0 pin check
(898 pins on A0's coordinates, 120 east pins in A0's order) and the port
registers of B0 within 45.6 ps of the mean (8 of 2,262 beyond 30 ps).

Insertion point
---------------

``make eco-slack`` on B0's final database and its extracted parasitics, setup
slack at SS in ps, worst over each group of four agents:

========  =======  =========  ==========
Bank      Agents   Input      Output
========  =======  =========  ==========
0         all      59.0       422.8
1         all      75.7       299.3
2         all      33.3       325.5
3         0-3      25.6       359.8
3         4-7      21.5       368.5
3         8-11     23.0       370.9
3         12-15    23.2       349.5
========  =======  =========  ==========

The whole table is ``runs/eco/targets_slack_b0.rpt``. The input of bank 3's
register misses the 30 ps bar by up to 8.5 ps, and every output has 299 ps or
more, so the AND goes at the output, as the RTL patch has it.

The edit
--------

.. code-block:: text

   eco: before the edit, B0 as signed off
   worst slack max 4.3
   worst slack min 3.3
   eco: 303 cells added by the edit, 83 of them flops; the read term takes bank 3's copy
   eco: 256 ungated leaves with room
   eco: directory chain lengths 1456 1456 1456 1455 1455 1455 1455 1456
   [INFO RSZ-0038] Inserted 62 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: after the repairs
   worst slack max 3.8
   worst slack min 2.8
   eco: 430 cells added, 0 removed, 0 resized, 0 moved; 742 nets to route again

The 430 cells are the edit's 303, the 16 buffers at the ends of the scan
runs, 62 buffers of the design repair on the new long nets (the write strobe
and the set terms to four banks, the reset copies) and 49 hold buffers on new
nets. Setup repair found no new path below its 5 ps margin, and no cell of the
signed-off database was sized, moved or removed. The directory chains went
from 1,445 or 1,446 flops to 1,455 or 1,456.

Trials on earlier databases
---------------------------

The edit was tried on B0's tree-repair and detailed-route databases of the
same build before B0's final database existed:

- On the tree-repair database the new flops first went each to the shortest
  chain after its nearest flop. A copy of the enable then drove a scan input
  far away, 18.5 fF at 234 ps of slew. The runs with a buffer at each end
  followed.
- The first equivalence trial failed on the acknowledge and directory-ready
  registers: the released netlist forms the acknowledge's next state from the
  access terms and not from ``regs.access_now``, so gating that net was not
  enough. The acknowledge's next state is now built from its old one. The same
  trial paired bank 1's ``r_targets`` registers wrongly, since their released
  name is the bank's output port, and they now take the patched synthesis's
  name.
- On the detailed-route database every repair stopped with EST-0104 on
  global-route estimates, with and without the extracted values read over
  them and after a fresh incremental global route alike. The repairs run on
  placement estimates of the new nets since.
- The unrepaired edit of that trial routed with the frozen flow's ECO route in
  one pass to 0 violations (the router's own count) in 2,045 s.

Route and final
---------------

The frozen flow's ECO route took the 742 nets in one pass, without DRT-1231,
and its router ended at 0 violations (4,683, 576, 494, 82, 0 over its
iterations, 1,798 s). The first attempt at it was stopped by the kernel's
out-of-memory killer at 19:43, with both sign-off runs of A0 and B0 and a trial
equivalence run beside it. The final stage filled the die again and read, on
its own extraction with both corners loaded:

.. code-block:: text

   worst slack max 2.0
   worst slack min -1.4
   tns max 0.0

The two hold misses are shift inputs of new flops, whose scan run starts with
a buffer behind a flop of another leaf (49 ps of skew at FF):

.. code-block:: text

   core.bank[0].pipeline.tracker_alloc_request[29]$_DFF_P_/QN
     -> agent_enable_scan_in_3 -> hold17323
     -> core.bank[0].pipeline.agent_enable[7]$_SDFFE_PN1P_/SI   -1.4 ps at FF
   spill_fill.return_queue[87]$_DFFE_PP_
     -> core.bank[3].pipeline.agent_enable[14]$_SDFFE_PN1P_/SI  -1.0 ps at FF

The hold repair of the edit had met them with its 5 ps margin on placement
estimates. Run 33 repeats the ECO with a 15 ps hold margin.

.. image:: images/layout_b0_eco_run32.png

The routed ECO database of run 32, with the cells that B0's routed database
lacks marked (``make images IMAGE_REFERENCE=build/flow_b0/final.odb``): the
430 new cells and the 64 ``r_targets`` registers under their new names.
