Run 32: the agent-enable ECO on B0's routed database
====================================================

``make signoff`` of commit f04d88e (release 1.1) in a clean checkout with an
empty ``build/`` rebuilt A0 and B0, and the ECO stages of this commit then ran
on that B0 (``make eco-slack eco``). The frozen sources are byte for byte the
lock's, so the B0 database is the one that every later ``make`` builds.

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
