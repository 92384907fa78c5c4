Run 41: the repaired RTL with the clock-stop repair, laid out at every level
============================================================================

``make signoff`` ran in clean checkouts on one build folder, which began
empty. It was started on commit b4205a8 and stopped and started again on
three later commits, each time once the stages whose inputs had not changed
were done, since every stage is redone only when the content of its inputs
changes:

=========  ======================================================  ==========================
Commit     Change that caused the restart                          Stages it built
=========  ======================================================  ==========================
b4205a8    start, with the clock-stop repair and the second         synthesis to placement,
           timing ECO round                                         the ECO's synthesis
7a3e598    ECO repairs without pin swaps (run 40), then a race      clock tree, A0's global
           of two makes on the synthesis hash                       route
0a137ae    the ``clock_stop`` bench run (a stop script that         A0's detailed route and
           matched its own command line restarted it early)         ECO rounds, B0's global
                                                                    and detailed route and
                                                                    first ECO round, and an
                                                                    A0 sign-off run
fc1fdf6    the clock slew repair stage, after that A0 sign-off      everything after the
           run failed ``electrical``                                first ECO round
=========  ======================================================  ==========================

Between commits, the flow's inputs differ only in the ECO stage, the stage
list and the file name of the hash step, so the stages that a later commit
took over are those it would have built itself. The sign-off runs of A0 and
B0 below are those of ``make signoff`` of commit fc1fdf6. That run stopped at
the agent-enable ECO's edit, which named the acknowledge flip-flop by its
former cell name. Commit 7fcfc9d mends the edit, and ``make eco-slack eco
eco-slack-after`` in a checkout of it built the ECO on the same B0.

A0
--

A0's flow ended with setup +21.0 ps and hold +5.1 ps on its own extraction.
The first timing ECO round read +21.0 ps in its own count and +21.0 ps once
routed, since it no longer swaps pins (run 40). The second round found
nothing to mend.

The first A0 sign-off run (commit 0a137ae, no ``--record``) failed
``electrical`` alone, besides ``record`` and the pending ``sdc`` item:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 673 s
           fail slew/func/SS: 2 pins over; worst leafclone_102/A 0.4036 ns (at most 0.32), leafclone_104/A 0.38 ns (at most 0.32)

Both pins are leaf copies of tracker entry 2's gated clock, placed at
x = 156 and 179 um while the net's driver stands at 85 um. The clock slew
stage of commit fc1fdf6 put one BUFx12 at (167.5, 115.8) for the two and read
no pin over the limit afterwards. Every other check of that run passed:
crossings with the new asynchronous handshake flip-flops, gate simulation
(24 of 24), equivalence, the RTL comparison, LVS, DRC, slack (42 of 42) and the
bench (16 of 16).

B0
--

B0's global-route repair rounds lost again in their reroutes (-13.2, -18.5,
-18.2 and -22.0 ps in their own count, -76.0, -243.8, -89.8 and -51.9 ps
after), and the stage kept round 4. The timing ECO's count and the routed
result now agree (-16.3 against -15.4 ps), but sizing cannot mend the worst
paths:

.. code-block:: text

   -15.3 acc1_cmp_ready -> core.tracker.entry[7].status_gate.gate
    -6.8 acc1_cmp_ready -> core.tracker.entry[1].status_gate.gate
    +0.5 acc1_cmp_ready -> core.tracker.entry[0].status_gate.gate

They run from the accelerator port's budget into tracker clock gates, whose
clock pins arrive at about 280 ps against the registers' mean of 436 ps, so
the gate's setup check comes about 155 ps earlier than a register's would.
The timing ECO's useful skew takes only flip-flop endpoints, and the port
margin before the tree is a single figure for every endpoint.

===========================================  ======================  ======================
Stage, ``func`` at SS (flow's reports)       A0                      B0
===========================================  ======================  ======================
Placement, with the 50 ps port margin        -96.6 ps, TNS -638.7    -79.4 ps, TNS -551.8
Clock tree repair                            -14.0 ps, TNS -36.7     -6.7 ps, TNS -20.4
Global route, kept repair round              +12.5 ps                -51.9 ps, TNS -240.2
First ECO round, before (extracted)          -12.7 ps, hold -87.5    -32.2 ps, hold -23.8
First ECO round, routed (extracted)          +21.0 ps, hold +5.2     -15.4 ps, hold +2.7
Clock slew stage                             one buffer              no edits
Second ECO round                             no edits                21 cells, 46 nets
Final (extracted)                            +21.0 ps, hold +5.1     -15.3 ps, hold +5.0
===========================================  ======================  ======================

Sign-off
--------

A0, ``make signoff`` of commit fc1fdf6 with ``--record``:

.. code-block:: text

   OPEN  sdc          22 of 23 items passed, 1493 s
   SIGNOFF OPEN sdir (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the shift mode's 10 ns bound on ``scan_en`` in
``signoff/pending``. Setup +21.02 ps at SS, hold +4.67 ps at FF, clock slew
28.5 ps at TT, port registers within 54.8 ps of the mean (sign-off's bar is
55.6 ps; ``port-skew`` found none of 2,330 beyond 30 ps, worst 24.4 ps), IR
drop 1.41%, 138.85 mW, 778,266 um of wire, 76,199 cells placed. The record
check wrote A0's 28 figures to ``runs/signoff.csv``. The project's own checks
passed on the routed A0: floorplan and layout rules, scan shift through nine
chains, the reset simulation, the port skew and clock tree reports.

The agent-enable ECO
--------------------

The edit of commit 7fcfc9d served the new B0: 303 cells added, 83 of them
flip-flops, then 422 cells added by its repairs, none removed, resized or
moved, and 738 nets routed again in one pass with no DRT-1231. With commit
fc1fdf6's stage list the ECO then took the clock slew stage (no clock pin
over the limit) and a second timing round (36 cells changed, setup -15.9 ps
before and after, the same port paths as B0). Its sign-off run stopped early
on the frozen check:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 226 s
           fail placement: 11 changes: _067685_ (was 38.934 83.16 MY, is 38.934 83.16 R0), _075416_ (was 69.768 77.22 MY, is 69.768 77.22 R0), ...

The second round had resized cells of B0 and the legalizer flipped 11 of them
in place. Commit 3298bb2 takes the two stages out of the ECO level, and its
final stage reads the ECO's routed database. That run was stopped, and the ECO
was finished again from its routed database with commit 3298bb2
(``make eco-slack eco eco-slack-after``, then its sign-off run and
``make eco-checks``).

The ECO's final report read setup -15.9 ps and hold +3.8 ps. Its sign-off
run with ``--record``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 843 s
           fail setup/func/SS: -0.016957 ns (at least 0), acc1_cmp_ready to core.tracker.entry[7].status_gate.gate/ENA; 5 of 25310 endpoints miss, by 0.03115 ns in all
   OPEN  sdc          22 of 23 items passed, 1732 s
   SIGNOFF FAIL sdir_b0_eco (not signed off): 27 passed; failed: slack; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Frozen (no cell of B0 moved), equivalence with the incremental synthesis, the
RTL comparison, gate simulation (24 of 24) and the ECO's goals passed. Hold
+3.84 ps, clock slew 35.4 ps at TT, IR drop 1.41%, 139.07 mW, 819,189 um of
wire, 76,785 cells placed. As for B0, the written figures are not committed.
``make eco-checks`` passed: the layout rules, scan shift, the reset
simulation, the B0 pin check, ``eco-cones`` (48,016 of 50,140 compare points
with B0's cones) with its bad case, and ``eco-premap-bad``. Its port skew
report finds 19 of 2,413 port registers beyond 30 ps of the mean, worst
111.5 ps early, among them the new ``agent_enable`` registers (earliest at
345.9 ps against a mean of 457.5 ps).

.. image:: images/layout_b0_eco_run41.png

.. image:: images/layout_a0_run41.png

B0, ``make signoff`` of commit fc1fdf6 with ``--record``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 559 s
           fail setup/func/SS: -0.016051 ns (at least 0), acc1_cmp_ready to core.tracker.entry[7].status_gate.gate/ENA; 3 of 25143 endpoints miss, by 0.02381 ns in all
   OPEN  sdc          22 of 23 items passed, 1697 s
   SIGNOFF FAIL sdir_b0 (not signed off): 27 passed; failed: slack; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

Hold +5.00 ps, clock slew 32.5 ps at TT, IR drop 1.41%, 138.92 mW,
808,391 um of wire, 76,363 cells placed. Every other check passed, frozen
(B0's logic and pin order against A0) among them. The record check wrote
B0's 28 figures, which are left out of the committed ``runs/signoff.csv``,
since a later B0 that meets setup would be compared with a failing one. The
project's own checks passed on the routed B0: floorplan and layout rules, scan
shift, the reset simulation, the B0 pin check (898 west, north and south pins
on A0's coordinates and layers, 120 east pins in A0's order) and the clock
tree report; ``port-skew`` found 3 of 2,330 port registers beyond 30 ps of the
mean, worst 33.7 ps.

.. image:: images/layout_b0_run41.png
