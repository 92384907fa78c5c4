Run 37: make signoff of commit 7f5e48a, release 1.2
==================================================

``make signoff`` of commit 7f5e48a ran in a clean checkout with an empty
``build/``, on a newly installed 15-core, 47 GB machine (the same versions of
OpenROAD, Yosys and ``signoff`` as before), with the order of commit 06a90c6.
It started at 23:15. A0's GDS was written at 00:52 and B0's at 00:59. The ECO
edit ended at 01:06 and the ECO's GDS at 01:28, beside A0's sign-off run. B0's
and the ECO's sign-off runs ended at 02:08, and the whole run took 166 minutes.
No job was killed: at most two heavy jobs ran at once.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  rtl          7 of 7 items passed, 1610 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS sdir_b0_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the first single run of one commit that builds and signs off all three
levels, so commit 7f5e48a is release 1.2. The record check compared each
level's figures with ``runs/signoff.csv`` and found all within their bounds.

The databases are those of earlier runs, byte for byte. A0's and B0's
``final.def`` have release 1.1's MD5 sums (86c4ce83... and e458e177...), and
the ECO's ``final.def`` and ``final.v`` have run 34's (f0c20b0f... and
10f3d2b3...). The layout pictures of runs 31 and 33 therefore show these
databases, and no new picture was made.

The incremental synthesis that equivalence compares against gave run 35's
counts again: 24,595 compare points and 18,923 named nets of equal logic, and
68,504 cells. The ECO's stages took 344 s (edit), 1,145 s (route) and 155 s
(final).

The project's own checks pass on each routed database: the floorplan rules,
scan shift through the nine chains, the reset simulation, the port-skew and
clock-tree reports, the B0 pin check on B0 and on the ECO, and the ECO's cone
check, with both of its bad cases failing as they must.

=====================================  ==========  ==========  ==========
Figure (sign-off)                      A0          B0          ECO
=====================================  ==========  ==========  ==========
Setup slack, ``func`` at SS            +1.936 ps   +4.541 ps   +0.897 ps
TNS                                    0           0           0
Hold slack, worst (FF)                 +2.713 ps   +3.125 ps   +2.561 ps
Clock slew at TT, worst                30.5 ps     28.5 ps     28.7 ps
Port registers from the mean at SS     26.6 ps     45.6 ps     46.2 ps
Static IR drop, worst rail             1.41%       1.41%       1.41%
Power, workload at TT                  138.90 mW   138.76 mW   138.90 mW
Routed wire                            767,378 um  810,558 um  821,793 um
=====================================  ==========  ==========  ==========

Release checks
--------------

After the run, ``signoff run --release`` of each level ran in the same
checkout on these databases, with the lock and the recorded figures compared:

.. code-block:: text

   SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdir_b0_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views (``make handoff``) were not rebuilt in this run.

Shift-mode timing of scan_en
----------------------------

Release 1.2 was signed off with the shift mode holding ``scan_en`` at 1, so
no mode timed a path from it. The shift constraints now leave it free with the
tester's input delays. They were tried with ``signoff run --only`` on this
run's A0 and B0 databases, in a checkout of commit 76615c3 with the shift SDC
replaced:

- ``scan_en`` on ``dir_clk`` alone: ``slack`` fails in shift at every corner,
  -4.93 ns at SS on 135 endpoints, the ring chain's SE pins, which the 1 ns
  crossing bound from ``dir_clk`` to ``ring_clk`` holds to a path that starts
  5 ns late.
- With a second input delay on ``ring_clk`` and false paths between the
  clocks through ``scan_en``: ``slack`` passes (39 of 39) on both, but
  ``constrained`` fails, since the crossing then has no bound.
- With the false paths replaced by a 10 ns bound, one shift cycle:
  ``slack``, ``constrained`` and ``exceptions`` pass on both. ``sdc`` fails on
  the specification's 1 ns limit for the longest ``set_max_delay``, which is
  now listed in ``signoff/pending``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 1591 s
   PASS  constrained  19 of 19 items passed, 1591 s
   FAIL  sdc          22 of 23 items passed, 1592 s
           fail limits/shift: set_max_delay: 10 (at most 1)

An OpenSTA session on sign-off's SS and FF parasitics and libraries of A0
gave the worst ``scan_en`` paths:

=========================  =============  ============
Capture                    Setup at SS    Hold at FF
=========================  =============  ============
``dir_clk`` scan flops     +3.62 ns       +16.5 ps
``ring_clk`` scan flops    +4.53 ns       +70.1 ps
=========================  =============  ============
