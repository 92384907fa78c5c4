Run 34: the agent-enable ECO from committed files, and its whole sign-off run
============================================================================

``make eco`` of commit 87f24fd rebuilt the ECO on the B0 database of run 32's
``make signoff`` (release 1.1's B0). The edit script and the RTL patch had
changed since run 33 (the read term names bank 3's copy outright, the RTL reads
bank 3's copy back), so the edit, the ECO route and the final stage all ran
again: edit 621 s, ECO route 1,779 s (one pass, 0 violations by the router's
own count), final stage 327 s. The edit chose bank 3's copy in run 33 too, and
the routed result is run 33's byte for byte: ``final.def`` and ``final.v`` have
the same MD5 sums (f0c20b0f... and 10f3d2b3...), so run 33's layout picture is
this run's as well.

RTL comparison
--------------

Before the whole run, ``--only rtl,equiv`` on run 33's database with the RTL of
commit 516c679 (bank 3's copy read back) cleared every difference that run 32
reported: the 16 read data registers, the four ``out_held`` registers and
``host_txrspflit[0]``. The last two were not faults of their own: they are
constant in the netlist, and the comparison could not pair them while the
read data registers differed. The pending row of the RTL comparison went with
commit 4f1eaac.

Sign-off
--------

``signoff run signoff/sdir_b0_eco.toml --record`` on this database (commit
4f1eaac's configuration: patience 10, no pending row for the RTL comparison)
took 101 minutes on 8 threads (00:08 to 01:49), most of it equivalence (6,032 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 98.0%, branches 96.7%
   PASS  mutants      29 of 30 and 20 of 20 caught
   PASS  gatesim      every run on both netlists from three seeds and all ones
   PASS  rtl          7 of 7 items passed, 2475 s
           note: not a full proof: 502 of 37345 compare points rest on 20000 random cycles
   PASS  frozen       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks, drc, lvs, routing, power, ir, crossings, sdc, goals, ...
   OPEN  equiv        4 of 6 items passed, 6032 s
           error registers: 84 of 11778 registers' next states are undecided: core.bank[0].pipeline.ecc_way[0], ...
           error macros: 12 of 1456 macro inputs are undecided: core.bank[2].pipeline.way[3].macro.macro/wd_in[57], ...
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row sdir_b0_eco:record: remove the row
   SIGNOFF FAIL sdir_b0_eco (not signed off): 28 passed; failed: record; open: equiv;
          not applicable: antenna, rebuilt, levels, faults

The run recorded the level's figures in ``runs/signoff.csv`` (committed with
this record), and the record check then failed only on its own pending row,
which is gone since. The whole run again on the same database with commit
b93ec44's configuration (the row removed, the figures recorded) took 85
minutes:

.. code-block:: text

   OPEN  equiv        4 of 6 items passed, 5100 s
           error registers: 84 of 11778 registers' next states are undecided: ...
           error macros: 12 of 1456 macro inputs are undecided: ...
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN sdir_b0_eco (not signed off): 29 passed; open: equiv;
          not applicable: antenna, rebuilt, levels, faults

The same 96 points stayed undecided.

Equivalence left 349 points undecided at patience 3 (runs 32 and 33, cut at
1,800 s) and 96 at patience 10. Every undecided point is in the ECC logic: the
syndrome, correction and error registers and the SRAMs' check-bit inputs, whose
XOR trees in the edited netlist are the released synthesis's and in
``files.synth`` a new synthesis's. None differs. For diagnosis, equivalence's
own ABC step was run alone on run 32's miter with no time-out: it ended after
4,100 s with 87 of its 310 outputs still undecided. No patience closes it, so
the row in ``signoff/pending`` now starts with ``tool:``.

The stand-in is ``make eco-cones`` (``scripts/eco_cone_check.py``, run by
``make eco-checks``). It follows the fan-in cone of every compare point of the
ECO netlist back to flip-flops, macros and ports, and compares each cell with
B0's routed netlist:

.. code-block:: text

   cells: 76202 in the ECO netlist, 75557 as before, 527 added, 118 with another master or net, 64 removed
   compare points: 49872, 47747 with unchanged cones, 2125 changed
   selected points: 620, 620 with unchanged cones
   eco_cone_check: PASS

The 620 selected points are the D inputs of ``wb_data``, ``r_ecc_word``,
``r_ecc_way``, ``ecc_way``, ``r_ce`` and ``r_ue`` in the four banks and the
check-bit inputs ``wd_in[57]`` to ``wd_in[63]`` of the 16 directory SRAMs. All
349 points that equivalence left undecided at patience 3 are among them. Their
logic is B0's gate for gate, and B0's sign-off proved that logic equal to the
released synthesis. It does not prove those points equal to the new synthesis.
The changed points are the ones the ECO was meant to change: result queue
items (1,008), the tracker's pending bits (256), the register block's write
enables behind the held access, and the new and renamed flops. The bad case
(``make eco-cones-bad``) gives the driver of bank 0 way 0's ``wd_in[63]`` the
net of ``wd_in[0]``. The check fails on it and names ``wd_in[63]`` of ways 0
and 1, which share that buffer.

The own checks on this database pass: ``check-layout``, ``scan-shift`` (9
chains), ``reset-xsim``, the B0 pin check, port skew and the clock tree report.
``make eco-handoff`` wrote all twelve views, with each corner's timing model
from a session of its own (the first output arc, ``acc0_cmp_valid`` from
``dir_clk``, reads 895 ps in the slow model and 548 ps in the fast one).

================================  ==================  ==================
Figure                            B0, release 1.1     ECO, run 34
================================  ==================  ==================
setup slack, func at SS           +4.5 ps             +0.9 ps
TNS                               0                   0
hold slack, worst (FF)            +3.1 ps             +2.6 ps
data slew, worst at SS            0.282 ns            0.293 ns
clock slew at TT, worst           28.5 ps             28.7 ps
port registers from the mean      45.6 ps             46.2 ps
cells added, removed, moved                           527, 64, 0
cells resized                                         0
nets rerouted                                         1,116
routed wire                       810,558 um          821,793 um
power, workload at TT             138.76 mW           138.90 mW
IR drop, worst rail               1.41%               1.41%
placed cells                      75,719              76,182
================================  ==================  ==================

The 527 added cells are the 463 new ones and the 64 ``r_targets`` registers
under their patched-synthesis names. Those 64 also count as removed.

New logic
---------

``make eco-slack-after`` (``runs/eco/targets_slack_eco_run34.rpt``) reads setup
slack at SS on the ECO's database and the final stage's extraction. The output
of ``r_targets``, where the AND now stands, has 243.3 ps or more (bank 1,
agents 0 to 3). Its input has 13.3 ps or more, on paths that the ECO did not
touch. B0 read 16.8 to 21.5 ps there, and the difference comes from the
neighbours' new loads and the rerouted nets. The worst paths through the new
logic's 319 output pins:

.. code-block:: text

   new logic, worst setup at SS: 72.3 ps from core.init_busy$_SDFF_PP1_/QN
       to core.bank[1].pipeline.agent_enable[5]$_SDFFE_PN1P_/D
   new logic, worst hold at SS: 43.2 ps from core.bank[0].pipeline.agent_enable[11]$_SDFFE_PN1P_/QN
       to core.bank[0].pipeline.agent_enable[0]$_SDFFE_PN1P_/SI

The register read path through the new read term has 155.5 ps against the
ring-to-directory crossing's 1 ns maximum delay. Sign-off's hold figure, at FF
over all paths, is +2.6 ps.

.. image:: images/layout_b0_eco_run33.png

The routed ECO database of runs 33 and 34 (the same DEF), with the cells that
B0's routed database lacks marked.
