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
