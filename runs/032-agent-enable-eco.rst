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
estimates.

Sign-off
--------

``signoff run signoff/sdir_b0_eco.toml --record`` on run 32's ECO database
(commit 2f1c1a9's configuration) took 64 minutes on 8 threads:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 16 pins over; worst agent_enable_done_1/A 0.3783 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dir_rst_n
   FAIL  slack        37 of 39 items passed
           fail hold/shift/FF: -0.00135 ns (at least 0), ... agent_enable[7]$_SDFFE_PN1P_/SI; 2 of 25105 endpoints miss
   FAIL  rtl          3 of 6 items passed
           fail outputs: 1 of 514 outputs differ from the RTL: host_txrspflit[0]
           fail registers: 20 of 11840 registers' next states differ from the RTL: regs.access_read_data[0], ...
   FAIL  goals        14 of 15 items passed
           fail cells_removed: 64 (at most 0)
   OPEN  equiv        4 of 6 items passed, 3838 s
           error registers: 297 of 11778 registers' next states are undecided: core.bank[0].pipeline.ecc_way[0], ...
   SIGNOFF FAIL sdir_b0_eco (not signed off): 23 passed; failed: rtl, frozen, slack, electrical, goals; open: equiv

Passed, among the rest: bench (16 of 16 on the patched copy), coverage,
mutants, gate simulation of the patched bench on both netlists (24 of 24),
crossings, structure, placement, routing, the kit's DRC deck, LVS, power, IR
drop, clocks (port registers within 46.1 ps of the mean against 55.6), the
SDC and the exceptions. The causes and fixes:

- The fillers are not counted by the frozen check, so ``FILLER_*`` is no
  longer excepted.
- The wait's AND tree stands at the register block and the wait flops at the
  tracker's valid registers, and the design repair met their long nets only
  on placement estimates: its slew margin is 30% since.
- ``dir_rst_n`` went from its pin straight into the rebuilt reset: the edit
  takes the net behind the pin's input buffer since.
- The two hold misses: a 15 ps hold margin.
- The renamed ``r_targets`` registers count as removed and added: the goals
  allow 64 removed and count them among the added.
- The RTL read bank 0's copy of the enable and the netlist bank 3's. The copies
  are equal only in reachable states, and the register-by-register comparison
  of the 16 read data registers starts from any state, so they differ. The RTL
  reads bank 3's copy since (the bench passes 16 of 16 on it). The four other
  differing registers and ``host_txrspflit[0]`` were not traced, and this
  check has not been run again.
- Equivalence stays undecided on the ECC trees of the four banks (see
  ``signoff/pending``).

The run wrote the level's figures into ``runs/signoff.csv``. They are not
committed, since the run failed.

================================  ==================  ==================
Figure                            B0, release 1.1     ECO, run 32
================================  ==================  ==================
setup slack, func at SS           +4.5 ps             +2.0 ps
hold slack, worst (FF)            +3.1 ps             -1.4 ps
data slew, worst at SS            0.282 ns            0.378 ns
clock slew at TT, worst           28.5 ps             33.1 ps
port registers from the mean      45.6 ps             46.1 ps
cells added, removed, moved                           494, 64, 0
nets rerouted                                         1,078
routed wire                       810,558 um          821,721 um
power, workload at TT             138.76 mW           138.90 mW
IR drop, worst rail               1.41%               1.41%
placed cells                      75,719              76,149
================================  ==================  ==================

B0's column is the sign-off run of the same ``make signoff``.

The slack script on the routed ECO database and the final stage's extraction
(``runs/eco/targets_slack_eco_run32.rpt``) reads the output of ``r_targets``,
now through the mask, at 271.7 ps worst (bank 1, 299.3 ps before the edit),
and the paths out of the enable copies at 197.8 ps worst (bank 3). The worst
path through the mask runs from ``core.bank[0].pipeline.r_targets[2]`` into a
result queue entry at +428.8 ps in bank 0. The worst paths of the level are
B0's own, and the new logic's setup misses none.

.. image:: images/layout_b0_eco_run32.png

The routed ECO database of run 32, with the cells that B0's routed database
lacks marked (``make images IMAGE_REFERENCE=build/flow_b0/final.odb``): the
430 new cells and the 64 ``r_targets`` registers under their new names.
