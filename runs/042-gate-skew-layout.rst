Run 42: clock gate skew in the timing ECO, B0 and the agent-enable ECO laid out again
=====================================================================================

Run 41's layout of the repaired RTL left B0 and its agent-enable ECO 16 ps
short of setup, on ``acc1_cmp_ready`` into the clock gates of the tracker's
status registers. This run takes run 41's build folder (its databases up to
detailed routing, and A0 to GDS) and redoes what the changes below touch:

=========  ========================================================  ==============================
Commit     Change                                                    Stages redone
=========  ========================================================  ==============================
a2545a2    the timing ECO moves balancing buffers from a clock       A0 and B0 from the first
           gate's output to its clock pin when the gate's enable     timing ECO on
           misses its target (``flow/gate_skew.tcl``)
ac695ca    a stage's input database is an order-only prerequisite    none (A0's stages after the
                                                                     first ECO, rebuilt equal, are
                                                                     no longer redone)
2560542    the ECO edit takes ``init_busy`` through a buffer         the agent-enable ECO
           beside its flip-flop
=========  ========================================================  ==============================

The stages of a2545a2 ran first in a scratch checkout with that commit's flow
files, on a copy of run 41's build folder. Its A0 make redid A0's first
timing ECO, route and clock slew stage, each equal to run 41's byte for byte,
and was stopped in the clock slew route, which it redid only because its
input's date had moved; that database was put back from run 41's folder. ``make signoff`` of commit ac695ca in
a clean checkout on that folder then found every stage of A0 and B0 up to date
but A0's second timing round and the copies after it, built the agent-enable
ECO, and ran A0's sign-off and the project's own checks of both revisions. A
stop command whose pattern also matched the make recipe's own command line
ended that make, and B0's sign-off run with it, as B0's sign-off began. B0's
sign-off was run again by hand in that checkout, with ``--record``, on the same
databases. The ECO of that make missed setup at its final report (-5.0 ps,
``init_busy`` into bank 0's SRAM addresses) and was not signed off; commit
2560542 mends the edit, and ``make eco-slack eco eco-slack-after``,
``make eco-checks`` and the ECO level's sign-off ran in a clean checkout of
commit fd83b3b on the same folder.

Clock gates in the timing ECO
-----------------------------

Each of the eight tracker status gates drives registers at both ends of the
band (``held_dropped`` at x = 31 to 57 um, ``held_resp``, ``held_sent`` and
``held_pass_dirty`` at x = 120 to 141 um) and a second gate, from x = 87 um,
with its enable driven from x = 130 to 141 um. On run 41's routed B0 at SS
(sign-off's parasitics) entry 7's gate had its clock pin at 314.7 ps and its
registers at 494.7 to 519.8 ps, 41 to 62 ps after the registers' mean; its
gated net began with two of ``clock_balance.tcl``'s buffers (28.8 and 29.5 ps)
ahead of the register branch, so the second gate's branch did not take their
delay.

``flow/gate_skew.tcl`` moves such a buffer in front of the gate's clock pin.
In B0's first ECO round it moved 10 buffers in front of 7 gates, each moving
the gate's clock pin by about 21 ps, and one more in the second setup pass.
A0's enables all stood above the 10 ps target, so A0's ECO moved nothing and
wrote a database equal to run 41's byte for byte.

===========================================  ======================  ======================
B0, ``func`` at SS (flow's reports)          run 41                  run 42
===========================================  ======================  ======================
First ECO round, before (extracted)          -32.2 ps, hold -23.8    the same
After gate skew, repair's count              (no such step)          -32.2 ps
After useful skew and sizing, its count      -16.3 ps                +10.6 ps
After the second useful skew pass            -16.3 ps                +12.8 ps
First ECO round, routed (extracted)          -15.4 ps, hold +2.7     -8.9 ps, hold +3.0
Second ECO round                             21 cells, 46 nets       18 cells, 41 nets
Final (extracted)                            -15.3 ps, hold +5.0     +6.7 ps, hold +5.1
===========================================  ======================  ======================

The first round's routed worst was ``core.results.read_pointer[6]`` to
``core.results.output_stage[3].out_held[22]`` (-8.9 ps), a flip-flop path that
the second round's useful skew and sizing took to +6.7 ps. The status gates'
port paths ended at +15.4 ps (entry 1) and above.

Sign-off
--------

A0, ``make signoff`` of commit ac695ca (its figures compared with run 41's):

.. code-block:: text

   OPEN  sdc          22 of 23 items passed, 1436 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN sdir (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

A0 is run 41's layout byte for byte: setup +21.02 ps, hold +4.67 ps.

B0, ``signoff run signoff/sdir_b0.toml --record`` on the databases of that
make:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 378 s
   OPEN  sdc          22 of 23 items passed, 1314 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sdir_b0 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

The open item is the shift mode's 10 ns bound on ``scan_en`` in
``signoff/pending``. Setup +6.68 ps at SS, hold +5.06 ps at FF, clock slew
31.95 ps at TT, IR drop 1.41%, 138.96 mW, 808,476 um of wire, 76,367 cells
placed. Frozen (logic and pin order against A0), equivalence, the RTL
comparison, gate simulation (24 of 24), crossings, LVS, DRC and the bench (16
of 16) passed. B0's 28 figures are in ``runs/signoff.csv``.

The project's own checks on the routed B0, in that make: floorplan and layout
rules (0 failures), scan shift through nine chains, the reset simulation, the
B0 pin check (898 west, north and south pins on A0's coordinates and layers,
120 east pins in A0's order) and the clock tree report; ``port-skew`` finds 4
of 2,330 port registers beyond 30 ps of the mean, worst 36.9 ps. The latest
register, ``core.tracker.entry[0].held_error``, stands 97 ps after the mean
(not a port register). On A0 the same checks passed as in run 41.

.. image:: images/layout_b0_run42.png

The agent-enable ECO
--------------------

The ECO took three edits on the new B0, each built with
``make eco-slack eco eco-slack-after`` (the first inside ``make signoff``):

===========  =========================  ===========================  ====================================
Edit         Cells (edit + repairs)     Flow's final report          Sign-off
===========  =========================  ===========================  ====================================
ac695ca      303 (83 flip-flops) + 422  setup -5.0 ps, hold +3.4 ps  not run
2560542      304 + 423                  setup +3.4 ps, hold +3.7 ps  FAIL: electrical (one pin)
4e35327      305 + 422                  setup +4.4 ps, hold +3.8 ps  OPEN: sdc alone
===========  =========================  ===========================  ====================================

The first edit's worst paths ran from ``core.init_busy`` into the addresses of
bank 0's SRAMs:

.. code-block:: text

   core.init_busy$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_SL)   fanout 4, 16.3 fF, slew 142.9 ps, 107.0 ps
   -5.0  core.init_busy -> core.bank[0].pipeline.way[1].macro.macro (addr_in[4])
   -4.0  core.init_busy -> core.bank[0].pipeline.way[0].macro.macro
   +0.1  core.init_busy -> core.bank[0].pipeline.way[2].macro.macro

It had put the register block's new AND (``agent_enable_idle``) on
``init_busy``'s inverted output, a net of the signed-off B0 that the repairs
may not touch, so the long wire to the register block loaded the flip-flop.
Commit 2560542 puts a BUFx2 beside the flip-flop for that load.

The second edit's ECO routed in two passes (DRT-1231 on a scan input of
``core.bank[3].pipeline.wb_data[41]`` in the first; its nets and those of 108
cells beside it were cleared) and its sign-off run with ``--record`` in a
clean checkout of commit fd83b3b failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 705 s
           fail slew/func/SS: 1 pins over; worst agent_enable_done_1/D 0.3313 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst agent_enable_done_1/D 0.3313 ns (at most 0.32)
   OPEN  sdc          22 of 23 items passed, 1570 s
   SIGNOFF FAIL sdir_b0_eco (not signed off): 27 passed; failed: electrical; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Slack (42 of 42), frozen, equivalence, gate simulation (24 of 24), LVS, DRC,
routing and the rest passed. The pin's net, ``agent_enable_wait_n_6``, ran
from the wait register of tracker entry 6 at (121.9, 96.4) um to the wait's
AND tree at the register block, (193.9, 71.3) um, one of sixteen such nets
that the placement estimate had read below the repair's slew margin. Commit
4e35327 puts the AND gates of the wait registers at their centroid at twice
the drive, so that four new nets cross to the register block.

The third edit's ECO routed in one pass. Its sign-off run with ``--record``,
in a clean checkout of commit 4e35327:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 327 s
   PASS  slack        42 of 42 items passed, 329 s
   OPEN  sdc          22 of 23 items passed, 1384 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sdir_b0_eco (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.45 ps at SS (``core.results.queue_valid[15]`` to
``core.results.output_stage[3].out_held[22]``), hold +3.78 ps at FF, worst data
slew 0.296 ns (``regs.agent_wait[1]`` SI), clock slew 33.75 ps at TT, port
registers within 37.0 ps of the mean, IR drop 1.41%, 139.10 mW, 818,574 um of
wire, 76,789 cells placed. Frozen (no cell of B0 moved: 486 added, 64 removed
as the renamed ``r_targets`` registers, 0 moved or resized; 1,033 nets
rerouted), equivalence with the incremental synthesis (all 11,845 registers
and 1,456 macro inputs), the RTL comparison (no difference in 64 random runs
of 20,000 cycles), gate simulation (24 of 24), the ECO's goals, LVS, DRC and
the bench passed. Its 28 figures are in ``runs/signoff.csv``.

The new logic's worst setup path at SS has 96.0 ps (``init_busy`` to an
enable copy of bank 2), its worst hold 48.8 ps; ``r_targets`` keeps at least
33.2 ps at its input and 259.4 ps at its output (``make eco-slack-after``).
``make eco-checks`` passed: the layout rules, scan shift through nine chains
(1,463 or 1,464 flops on ``dir_clk``), the reset simulation, the B0 pin check,
``eco-cones`` (48,016 of 50,140 compare points with B0's cones) with its bad
case, and ``eco-premap-bad``. Its port skew report finds 20 of 2,413 port
registers beyond 30 ps of the mean, worst 112.2 ps early, among them the new
``agent_enable`` registers (earliest at 345.6 ps against a mean of 457.8 ps).

.. image:: images/layout_b0_eco_run42.png

Repeat on the final commit
--------------------------

``make signoff`` of commit 1743986 in a clean checkout on the same build folder
ended with status 0 in 64 min 44 s. It redid no stage but B0's clock slew route.
That stage only copies its input when the clock slew stage made no edits,
and its output keeps the input's date. It then ran the sign-off of all three
levels with their recorded figures compared, and the project's own checks on
each routed database:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN sdir (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN sdir_b0 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF OPEN sdir_b0_eco (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The B0 pin check passed on B0 and on the ECO. ``eco-cones`` passed too. The
port skew reports gave the figures above: 0, 4 and 20 port registers beyond
30 ps. Beside it, ``.ci/run`` in a clean clone with an empty HOME passed in
16 min 51 s.
